# ----------------------------------------------------------------------------
# place.tcl: timing-driven global placement
# ----------------------------------------------------------------------------

source flow/load.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

global_placement \
    -timing_driven \
    -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PADDING) \
    -pad_right $::env(CELL_PADDING)

estimate_parasitics -placement
file mkdir $::env(REPORTS)
report_worst_slack -max > $::env(REPORTS)/3_1_global_slack.txt
report_tns >> $::env(REPORTS)/3_1_global_slack.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    > $::env(REPORTS)/3_1_global_paths.txt

global_connect
write_db $::env(OUT_DB)
