# ----------------------------------------------------------------------------
# cts_repair.tcl: tree reports, setup and hold repair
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
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Built-tree constraints
# ----------------------------------------------------------------------------

# Port delays now take their reference pins from the built trees.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -scenes slow > $::env(REPORTS)/4_cts_latency.txt
report_clock_latency -scenes fast >> $::env(REPORTS)/4_cts_latency.txt
report_clock_skew -setup -scenes slow >> $::env(REPORTS)/4_cts_latency.txt
report_clock_skew -hold -scenes fast >> $::env(REPORTS)/4_cts_latency.txt

# SRAM clock arrival against the register mean
set latency_report [open $::env(REPORTS)/4_cts_latency.txt a]
foreach corner {slow fast} {
    puts $latency_report [format "%-24s %-5s %8.1f ps" "clk_core registers" $corner [mean_clock_arrival clk_core $corner]]
    puts $latency_report [format "%-24s %-5s %8.1f ps" "clk_ctrl registers" $corner [mean_clock_arrival clk_ctrl $corner]]
}
foreach macro [get_cells -filter "ref_name == $::env(MACRO_MASTER)"] {
    set vertex [lindex [[get_pins [get_full_name $macro]/clk] vertices] 0]
    dict for {corner seconds} [dict get [::clock_arrival::at_vertex $vertex rise] clk_core] {
        puts $latency_report [format "%-24s %-5s %8.1f ps" [get_full_name $macro] $corner [expr {$seconds * 1e12}]]
    }
}
close $latency_report
report_stage 4_cts_built

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_design
size_up_constant_drivers

unset_dont_use $::env(REPAIR_CELLS)
repair_timing -setup -setup_margin 5 -repair_tns 20 -skip_last_gasp
set_dont_use $::env(REPAIR_CELLS)

# Hold is repaired at both corners with 10 ps beyond the SDC's 8 ps uncertainty, because
# flat timing at the chip's top reads hold inside a block a few ps worse than alone.
repair_timing -hold -hold_margin 10 -allow_setup_violations

# POWER_RECOVERY downsizes cells on paths with more setup slack than the repair's margin,
# in the given percentage of those paths, and the hold repair then runs again.
if {[info exists ::env(POWER_RECOVERY)]} {
    repair_timing -setup -setup_margin 5 -recover_power $::env(POWER_RECOVERY)
    repair_timing -hold -hold_margin 10 -allow_setup_violations
}

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts
global_connect
write_db $::env(OUT_DB)
