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

# Clock arrival of the registers on port paths against the mean of all registers
proc report_port_registers {file} {
    set report [open $file w]
    set means {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name pins clock_means
        dict set means $name $clock_means
    }
    set registers {}
    foreach port [all_inputs] {
        if {[sta::is_clock_src [sta::get_port_pin $port]] || [get_name $port] eq "scan_en"} continue
        foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
            dict lappend registers [get_full_name $cell] [get_name $port]
        }
    }
    foreach port [all_outputs] {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
            dict lappend registers [get_full_name $cell] [get_name $port]
        }
    }
    # Clock gates take the enable from a port path too, but they are no sinks of the tree.
    set worst {}
    dict for {name ports} $registers {
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq "" || [string match ICG* [get_property [get_cells $name] ref_name]]} continue
        set vertex [lindex [$clock_pin vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            dict for {corner seconds} $corners {
                set offset [expr {($seconds - [dict get $means $clock $corner]) * 1e12}]
                puts $report [format "%-8s %-5s %8.1f  %-60s %s" $clock $corner $offset $name [lindex $ports 0]]
                set key $clock,$corner
                if {![dict exists $worst $key] || abs($offset) > abs([dict get $worst $key])} {
                    dict set worst $key $offset
                }
            }
        }
    }
    dict for {key offset} $worst {
        set line [format "port registers %-16s worst offset from mean %8.1f ps" $key $offset]
        puts $line
        puts $report $line
    }
    close $report
}
