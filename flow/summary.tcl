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
    set drv [format "%-10s max_slew %d  max_capacitance %d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $drv
    puts $report $drv
    with_output_to_variable area { report_design_area }
    puts $report $area
    close $report
    report_tns -max >> $::env(REPORTS)/$stage.txt
    report_tns -min >> $::env(REPORTS)/$stage.txt
    report_tns -max
    report_tns -min
    puts $area
}

# Registers on port paths, each with its first port
proc port_registers {} {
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
    set found {}
    dict for {name ports} $registers {
        if {[get_pins -quiet $name/CLK] eq "" || [string match ICG* [get_property [get_cells $name] ref_name]]} continue
        dict set found $name [lindex $ports 0]
    }
    return $found
}

# {clock {corner seconds}}: mean clock arrival of each clock's registers
proc clock_means {} {
    set means {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name pins clock_means
        dict set means $name $clock_means
    }
    return $means
}

# {register {clock {corner ps}}}: clock arrival of each port register against its clock's mean
proc port_register_offsets {} {
    set means [clock_means]
    set offsets {}
    dict for {name port} [port_registers] {
        set vertex [lindex [[get_pins $name/CLK] vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            dict for {corner seconds} $corners {
                dict set offsets $name $clock $corner [expr {($seconds - [dict get $means $clock $corner]) * 1e12}]
            }
        }
    }
    return $offsets
}

# Clock arrival of the registers on port paths against the mean of all registers
proc report_port_registers {file} {
    set report [open $file w]
    set ports [port_registers]
    set worst {}
    dict for {name clocks} [port_register_offsets] {
        dict for {clock corners} $clocks {
            dict for {corner offset} $corners {
                puts $report [format "%-8s %-5s %8.1f  %-60s %s" $clock $corner $offset $name [dict get $ports $name]]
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
