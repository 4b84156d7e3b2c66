# ----------------------------------------------------------------------------
# clock_slew_tt.tcl: clock-pin slew at TT, worst pins with their leaf nets
# ----------------------------------------------------------------------------

# A reading aid for the clock tree, not a check: sign-off judges clock slew at TT on its
# own extraction. The flow loads only the slow and fast corners, so this reads the typical
# libraries in a session of its own. Parasitics come from IN_SPEF if given, else from
# global routing (GRT=1) or placement, with the clock wire estimate on M5.
#
# Output: the count of clock pins over 50 and 60 ps, then the 40 worst pins, each with its
# driver, fanout, the span of its net and its distance from the driver.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners typ
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner typ [string map {_SS_ _TT_} $lib]
}
read_db $::env(IN_DB)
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

# Slew in ps at every register and SRAM clock pin, worst first
sta::worst_slack_cmd max
set rows {}
foreach pin [sta::all_registers -clock_pins] {
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {![llength $rows]} {
    error "clock_slew_tt: no clock pin found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over_50 0
set over_60 0
foreach row $rows {
    if {[lindex $row 0] > 50} { incr over_50 }
    if {[lindex $row 0] > 60} { incr over_60 }
}
puts "clock_slew_tt: [llength $rows] clock pins, $over_50 over 50 ps, $over_60 over 60 ps"

foreach row [lrange $rows 0 39] {
    lassign $row slew name
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set box [[sta::sta_to_db_net $net] getTermBBox]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] sink_x sink_y
    puts [format "%6.1f ps  %-55s driver %-40s %-22s fanout %3d  span %.0f x %.0f um  %.1f um from the driver" \
        $slew $name [get_full_name $driver_cell] [get_property $driver_cell ref_name] $fanout \
        [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]] \
        [ord::dbu_to_microns [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]]]
}
