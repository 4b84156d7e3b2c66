# ----------------------------------------------------------------------------
# timing.tcl: placed timing at the slow corner in one mode
# ----------------------------------------------------------------------------

source flow/load.tcl
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report $::env(REPORTS)/timing_$mode.txt

# ----------------------------------------------------------------------------
# Summary and worst paths
# ----------------------------------------------------------------------------

report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report

set findings [open $::env(REPORTS)/findings_$mode.txt w]
puts $findings [format "%-6s %-9s %-6s %-8s %-60s %s" mode slack stages arrival startpoint endpoint]
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend worst [list [get_property $path slack] $path]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 24] {
    lassign $entry slack path
    set points [get_property $path points]
    set stages 0
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] eq "output"} {
            incr stages
        }
    }
    puts $findings [format "%-6s %-9.1f %-6d %-8.1f %-60s %s" $mode $slack $stages \
        [get_property [lindex $points end] arrival] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $findings

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

check_setup -unconstrained_endpoints -verbose > $::env(REPORTS)/unconstrained_$mode.txt
set unconstrained 0
set file [open $::env(REPORTS)/unconstrained_$mode.txt]
regexp {There are (\d+) unconstrained endpoints} [read $file] -> unconstrained
close $file
puts "timing: $mode mode, $unconstrained unconstrained endpoints"
if {$unconstrained > 0 && $mode eq "func"} {
    error "timing: $unconstrained unconstrained endpoints in func mode"
}
