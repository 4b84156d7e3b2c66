# ----------------------------------------------------------------------------
# power_estimate.tcl: workload power of a database before sign-off
# ----------------------------------------------------------------------------

# A reading aid for trial layouts, not a check: sign-off's power figures come from its own
# simulation of the final netlist. This takes the pin activity of an earlier sign-off run
# (its activity/activity.tcl, IN_ACTIVITY) for every pin whose name is unchanged. Clock
# buffers that the earlier run did not have take the activity of the gate or port above
# them, since the timer would otherwise give every clock pin the full clock rate, gated or
# not. Other new cells (repair and hold buffers) take the timer's propagated activity.
# Parasitics come from IN_SPEF if given, else from global routing (GRT=1) or placement.
# POWER_FLAVOUR=R gives every LVT and SLVT cell its RVT twin first, with no timing judged,
# to bound what threshold flavours alone can save.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners typ
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner typ [string map {_SS_ _TT_} $lib]
}
read_db $::env(IN_DB)
if {[info exists ::env(POWER_FLAVOUR)]} {
    if {$::env(POWER_FLAVOUR) ne "R"} {
        error "power_estimate: POWER_FLAVOUR must be R"
    }
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base]} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
        if {$twin eq "NULL"} {
            error "power_estimate: $name has no RVT twin"
        }
        $inst swapMaster $twin
        incr swapped
    }
    puts "power_estimate: $swapped cells in RVT"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(IN_SPEF)]} {
    read_spef $::env(IN_SPEF)
} else {
    set_wire_rc -clock -layer M5
    if {[info exists ::env(GRT)]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

namespace eval ::so {}
source $::env(IN_ACTIVITY)

# Clock buffers, from each port and gate output down to the next gate or register
set annotated 0
set pending {}
foreach port {clk_core clk_ctrl} {
    lappend pending [list [get_nets $port] $::so::activity($port)]
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [string map {\\ {} / .} [get_full_name $gate]].GCLK
    if {![info exists ::so::activity($name)]} {
        error "power_estimate: no activity for $name"
    }
    lappend pending [list [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] $::so::activity($name)]
}
while {[llength $pending]} {
    set next {}
    foreach entry $pending {
        lassign $entry net activity
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            set output [get_pins [get_full_name $cell]/Y]
            sta::set_power_pin_activity $pin {*}$activity
            sta::set_power_pin_activity $output {*}$activity
            incr annotated
            lappend next [list [get_nets -quiet -of_objects $output] $activity]
        }
    }
    set pending [lmap entry $next {expr {[lindex $entry 0] eq "" ? [continue] : $entry}}]
}
puts "power_estimate: $annotated clock buffers take the activity above them"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -corner typ
