# ----------------------------------------------------------------------------
# grt.tcl: global route, antenna check and routed-estimate repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl
source flow/constant_nets.tcl

# HOLD_CELLS frees delay cells for the session, since the resizer takes its buffer list
# once. Hold repair then uses them, each worth several buffers.
if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use $::env(HOLD_CELLS)
}
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Detailed route of the first pass left two thirds of its violations on M2, mostly end-of-line
# keep-outs beside cell pins, while M5 and M7 carried under a tenth of their tracks. M2 and
# M3 keep most of their room for pin access, so that wire moves up to M4 and above.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

global_route \
    -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt \
    -verbose

# Port delays count from the register nearest the mean clock arrival when the SDC is read,
# so it is read again over the routed parasitics, as sign-off reads it over its extraction.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_stage 5_1_grt_routed

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS)/5_1_antenna.rpt

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Routed wires outgrow the global-route estimate. Run 6 had 12 pins over the slew limit after
# the tree and 51 once extracted at sign-off, so the repair keeps room for the difference.
# Run 11's four pins over the limit at sign-off (worst output6450/A, 359 ps against 320 ps)
# were each the far end of a two-pin net of 122 to 135 um from a BUFx2 to an output port
# buffer, which passed here on estimates; wires over 100 um are buffered whatever their
# estimate (36 two-pin nets on run 12's tree).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
size_up_constant_drivers

# Run 6 lost 6 ps of setup from here to sign-off (-15.6 to -21.9 ps), so the repair aims 15 ps high.
unset_dont_use $::env(REPAIR_CELLS)
repair_timing -setup -setup_margin 15 -repair_tns 20 -skip_last_gasp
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
report_port_registers $::env(REPORTS)/5_1_port_registers.txt
global_connect
write_db $::env(OUT_DB)
