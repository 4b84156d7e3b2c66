# ----------------------------------------------------------------------------
# repair.tcl: port buffers, electrical repair and legalization
# ----------------------------------------------------------------------------

source flow/load.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

# scan_en is released from its case analysis here, so that it gets a port buffer and a buffered tree.
# Setup repair then sees it held low again, as in functional operation.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Setup repair and legalization
# ----------------------------------------------------------------------------

# SLVT is released for setup repair alone, which swaps it in on failing paths only.
estimate_parasitics -placement
unset_dont_use $::env(REPAIR_CELLS)
repair_timing -setup -skip_last_gasp -repair_tns 10

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS)/3_3_repair_slack.txt
report_tns >> $::env(REPORTS)/3_3_repair_slack.txt
report_design_area >> $::env(REPORTS)/3_3_repair_slack.txt

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
