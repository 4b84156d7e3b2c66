# ----------------------------------------------------------------------------
# pictures.tcl: placement image and global route congestion
# ----------------------------------------------------------------------------

source flow/load.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
file mkdir $::env(REPORTS)/images

save_image -width 1600 $::env(REPORTS)/images/placement.png

# The routing is thrown away. Its usage table and overflow markers stand in for a congestion map.
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt
