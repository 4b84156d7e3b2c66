# ----------------------------------------------------------------------------
# clock_branches.tcl: register clock arrival by coarse gate branch
# ----------------------------------------------------------------------------

# A reading aid for trial trees, not a check. For each outermost clock gate, and for the
# registers with no gate above them, the count, the arrival range and mean at the slow
# corner on placement estimates, and the most balancing buffers (delaybuf_*) on one path.

source flow/corners.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd max

proc branch_of {iterm} {
    set gate ungated
    set chain 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        if {[string match *delaybuf_* [$inst getName]]} {
            incr chain
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list $gate $chain]
}

set branches {}
foreach pin [sta::all_registers -clock_pins] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        set arrival [expr {[dict get $corners slow] * 1e12}]
    }
    lassign [branch_of [sta::sta_to_db_pin $pin]] gate chain
    dict lappend branches $gate [list $arrival $chain]
}

set all {}
dict for {gate entries} $branches {
    set arrivals [lmap entry $entries {lindex $entry 0}]
    set chains [lmap entry $entries {lindex $entry 1}]
    lappend all {*}$arrivals
    puts [format "%-36s %5d registers  %6.1f to %6.1f ps, mean %6.1f  chain buffers %2d" $gate \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$chains]]
}
puts [format "%-36s %5d registers  %6.1f to %6.1f ps, mean %6.1f" all [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
