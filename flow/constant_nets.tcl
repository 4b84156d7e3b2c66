# ----------------------------------------------------------------------------
# constant_nets.tcl: drive strength on nets held constant
# ----------------------------------------------------------------------------

# A tie cell in one kept module can hold logic in the next one constant, which synthesis
# cannot remove across the boundary (r2_addr[5] into the register file). repair_design skips
# such nets, yet sign-off still limits their slew, so their drivers are sized up here.
proc size_up_constant_drivers {} {
    with_output_to_variable text { report_check_types -max_slew -violators -scenes slow }
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set net [get_nets -of_objects [get_pins $pin]]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            if {[sta::pin_sim_logic_value $driver] in {0 1}} {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
    }
    dict for {name unused} $drivers {
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {x([0-9]*)(p[0-9]+)?_ASAP7} $master match drive]} continue
        if {$drive eq ""} {
            set drive 0
        }
        foreach strength {2 3 4 6 8} {
            if {$strength <= $drive} continue
            set bigger [get_lib_cells -quiet */[regsub {x[0-9p]+(_ASAP7)} $master "x$strength\\1"]]
            if {[llength $bigger]} {
                replace_cell $name [get_name [lindex $bigger 0]]
                puts "constant net driver $name: $master -> [get_name [lindex $bigger 0]]"
                break
            }
        }
    }
}
