# ----------------------------------------------------------------------------
# final.tcl: fill, extraction, final timing and netlist
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers of every threshold flavour, so that each gap matches its neighbours' implant.
# Decap cells are left out, because placed after routing they can break spacing to the wires.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so everything layout is written ahead of it.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_NETLIST)
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same parasitics, and
# sign-off's extraction reads the same rules with the platform's via resistance.
source flow/cut_rc.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef -corner slow $::env(OUT_SPEF)
read_spef -corner fast $::env(OUT_SPEF)

# Port delays count from the register nearest the mean clock arrival when the SDC is read,
# so it is read again over the extraction. Read before it, run 6 showed hold +3.7 ps at the
# fast corner where sign-off found -6.8 ps.
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Final timing and electrical checks
# ----------------------------------------------------------------------------

report_stage 6_final
report_port_registers $::env(REPORTS)/6_final_port_registers.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS)/6_final_electrical.txt
report_clock_skew -setup -scenes slow > $::env(REPORTS)/6_final_clock.txt
report_clock_skew -hold -scenes fast >> $::env(REPORTS)/6_final_clock.txt
report_clock_latency -scenes slow >> $::env(REPORTS)/6_final_clock.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow \
    > $::env(REPORTS)/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast \
    > $::env(REPORTS)/6_final_hold_paths.txt
