# ----------------------------------------------------------------------------
# grt.tcl: global route, antenna check and routed-estimate repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The placed congestion map peaks on M2 at a third of its tracks, with every other layer
# lower. M2 and M3 keep room for pin access so that the detailed router has less to mend.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

global_route \
    -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt_routed

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS)/5_1_antenna.rpt

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design

unset_dont_use $::env(REPAIR_CELLS)
repair_timing -setup -setup_margin 5 -repair_tns 20 -skip_last_gasp
set_dont_use $::env(REPAIR_CELLS)
repair_timing -hold -hold_margin 10 -allow_setup_violations

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_1_grt
global_connect
write_db $::env(OUT_DB)
