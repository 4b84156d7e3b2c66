# ----------------------------------------------------------------------------
# summary.tcl: slack at each corner for a stage
# ----------------------------------------------------------------------------

proc worst_path_slack {corner delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "none" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# One line a corner, with area and TNS, to the log and the stage report
proc report_stage {stage} {
    set report [open $::env(REPORTS)/$stage.txt w]
    foreach corner {slow fast} {
        set line [format "%-10s %-5s setup_wns %8s  hold_wns %8s" $stage $corner \
            [worst_path_slack $corner max] [worst_path_slack $corner min]]
        puts $line
        puts $report $line
    }
    with_output_to_variable area { report_design_area }
    puts $report $area
    close $report
    report_tns -max >> $::env(REPORTS)/$stage.txt
    report_tns -min >> $::env(REPORTS)/$stage.txt
    report_tns -max
    report_tns -min
    puts $area
}
