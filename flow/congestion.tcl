# ----------------------------------------------------------------------------
# congestion.tcl: global route estimate of the placed design
# ----------------------------------------------------------------------------

source flow/load.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# The routing is thrown away. Its usage table and overflow markers stand in for a congestion map.
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt
