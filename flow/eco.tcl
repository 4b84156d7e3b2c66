# ----------------------------------------------------------------------------
# eco.tcl: slew, setup and hold repair on the routed database, up to global route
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

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The SPEF is extracted in a session of its own, because extraction drops the router's
# patches from the wires. Run 6's database lost all 135,466 of them that way, and the
# router then counted 912,059 violations at 30% of its first pass.
read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF)

# Port delays count from the mean clock arrival found when the SDC is read, so it is read
# again over the parasitics. Read before them, the fast corner showed hold +3.7 ps on run 6
# where sign-off found -6.8 ps.
read_sdc $::env(SDC_FILE)
report_stage 5_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Instances are recorded first, so that only the nets on new, resized or moved cells lose
# their wires and are routed again. Untouched wires stay, with their extracted parasitics.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

repair_design -slew_margin 10
size_up_constant_drivers

# Databases routed before the clock tree stage sized the SRAM clock gates still carry ICGx1
# there, which the repair above leaves alone.
foreach macro [get_cells -hierarchical -filter "ref_name == $::env(MACRO_MASTER)" *] {
    set clock_net [get_nets -of_objects [get_pins [get_full_name $macro]/clk]]
    foreach driver [get_pins -of_objects $clock_net -filter "direction == output"] {
        set gate [get_cells -of_objects $driver]
        if {[get_property $gate ref_name] ne "ICGx4_ASAP7_75t_R"} {
            replace_cell [get_full_name $gate] ICGx4_ASAP7_75t_R
        }
    }
}

unset_dont_use $::env(REPAIR_CELLS)
repair_timing -setup -setup_margin 5 -skip_last_gasp
set_dont_use $::env(REPAIR_CELLS)
# The tree and global-route stages repair hold with 10 ps to spare. Here the margin only
# covers what sign-off needs: run 11 read hold +3.8 ps at FF both here and at sign-off, and
# its ECO at a 10 ps margin added 146 hold buffers, each one more cell for the router to fit
# among routed wires. ROUTED_HOLD_MARGIN_PS sets another margin.
set hold_margin 2
if {[info exists ::env(ROUTED_HOLD_MARGIN_PS)]} {
    set hold_margin $::env(ROUTED_HOLD_MARGIN_PS)
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Cells that were there before are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

proc add_signal_nets {touched_name inst} {
    upvar $touched_name touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

set touched {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
    add_signal_nets touched $inst
}

# Cells beside a new, resized or moved one lose their nets' wires too. In run 11 the router
# twice lost the access point of a scan-enable pin on an untouched register that kept its wire
# (DRT-1231), and routed it once the wire was gone. Neighbours are the cells within 1 um
# across and one row up or down of a changed cell.
set reach_x [ord::microns_to_dbu 1.0]
set reach_y [ord::microns_to_dbu 0.1]
set changed_boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set neighbours 0
set changed_nets [dict size $touched]
if {[llength $changed_boxes]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        foreach reach $changed_boxes {
            lassign $reach rx0 ry0 rx1 ry1
            if {$x1 > $rx0 && $x0 < $rx1 && $y1 > $ry0 && $y0 < $ry1} {
                add_signal_nets touched $inst
                incr neighbours
                break
            }
        }
    }
}
puts "eco: [llength $changed] changed cells on $changed_nets nets; $neighbours cells within reach, the changed ones included"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# The routed wires of the other nets fill the global-route grid, so the rerouted nets are
# allowed to overflow there and detailed route settles them.
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# flow/eco_route.tcl routes the repaired database in sessions of its own (flow/eco_route.py).
write_db $::env(OUT_DB)
