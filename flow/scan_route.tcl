# ----------------------------------------------------------------------------
# scan_route.tcl: scan chains in a shorter order on the routed database, up to global route
# ----------------------------------------------------------------------------

# Each line of SCAN_ORDER (flow/scan_order.py on the same database) names a register and
# the net that its scan input joins, the output of the register before it in the new order.
# The scan inputs move, new links short of SCAN_HOLD_MARGIN_PS of hold at the fast corner
# get a SCAN_HOLD_CELL ahead of the scan input, and every net that gained or lost a pin, or
# lies on a new or moved cell or beside one, loses its wire. The routing layers outside the
# abstract's extent are obstructed as in the fence stage, and flow/unfence.tcl removes the
# obstructions after the route.

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

foreach name {SCAN_ORDER SCAN_HOLD_CELL SCAN_HOLD_MARGIN_PS ABSTRACT_OBSTRUCTION HOLD_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan_route: $name is not set"
    }
}
unset_dont_use $::env(HOLD_CELLS)

set block [ord::get_db_block]
estimate_parasitics -placement
report_stage 5_scan_before

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

# Instances are recorded first, so that new and moved cells are known afterwards.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc add_net {touched_name net} {
    upvar $touched_name touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

global_route -start_incremental

# Names hold backslashes before their brackets, so each line is split as plain text.
set touched {}
set moved {}
set f [open $::env(SCAN_ORDER)]
foreach line [split [read $f] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line " "]
    if {[llength $fields] != 2} {
        error "scan_route: line not understood: $line"
    }
    lassign $fields inst_name net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "scan_route: $inst_name or $net_name not found"
    }
    set shift_in [$inst findITerm SI]
    if {$shift_in eq "NULL"} {
        error "scan_route: $inst_name has no scan input"
    }
    add_net touched [$shift_in getNet]
    $shift_in disconnect
    $shift_in connect $net
    add_net touched $net
    dict set moved $inst_name 1
}
close $f
puts "scan_route: [dict size $moved] scan inputs reconnected"

# ----------------------------------------------------------------------------
# Hold of the new links
# ----------------------------------------------------------------------------

# Placement parasitics stand in for the moved nets, whose extracted ones no longer apply.
# The scan enable is free in the flow's constraints, so the new links are timed as in shift.
proc short_links {moved margin} {
    estimate_parasitics -placement
    set short {}
    foreach pin [get_pins -hierarchical */SI] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![dict exists $moved [[$iterm getInst] getName]]} continue
        # In the constraints' units, ps
        set slack [get_property $pin slack_min]
        if {$slack < $margin} {
            lappend short $pin $slack
        }
    }
    return $short
}

set margin $::env(SCAN_HOLD_MARGIN_PS)
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
    set short [short_links $moved $margin]
    puts "scan_route: round $round, [expr {[llength $short] / 2}] new links under $margin ps of hold"
    if {![llength $short]} break
    foreach {pin slack} $short {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lassign [$inst getLocation] x y
        puts [format "scan_route:   %-60s %6.1f ps" [$inst getName] $slack]
        insert_buffer -buffer_cell $::env(SCAN_HOLD_CELL) -load_pins [list $pin] -buffer_name scan_hold \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr inserted
    }
}
set short [short_links $moved $margin]
puts "scan_route: $inserted hold cells inserted, [expr {[llength $short] / 2}] new links still under $margin ps"
foreach {pin slack} $short {
    if {$slack < 0} {
        error "scan_route: [get_full_name $pin] misses hold by [format %.1f [expr {-$slack}]] ps"
    }
}

# ----------------------------------------------------------------------------
# Placement and wires
# ----------------------------------------------------------------------------

# Cells that were there before are locked, so that legalization moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# New cells and every cell within 1 um across and one row up or down of one lose their
# nets' wires, as in the routed repair (flow/eco.tcl).
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
}
set reach_x [ord::microns_to_dbu 1.0]
set reach_y [ord::microns_to_dbu 0.1]
set neighbours 0
if {[llength $changed]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        foreach other $changed {
            set near [$other getBBox]
            if {[$box xMax] > [$near xMin] - $reach_x && [$box xMin] < [$near xMax] + $reach_x
                && [$box yMax] > [$near yMin] - $reach_y && [$box yMin] < [$near yMax] + $reach_y} {
                foreach iterm [$inst getITerms] {
                    add_net touched [$iterm getNet]
                }
                incr neighbours
                break
            }
        }
    }
}
puts "scan_route: [llength $changed] new or moved cells; $neighbours cells within reach, the new ones included"
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "scan_route: [dict size $touched] nets to route again"

# ----------------------------------------------------------------------------
# Fence
# ----------------------------------------------------------------------------

# Every routing layer up to the top signal layer is obstructed between the extent and the
# die edge, so that the router keeps the moved nets inside the abstract's extent.
lassign [lmap value $::env(ABSTRACT_OBSTRUCTION) {ord::microns_to_dbu $value}] x0 y0 x1 y1
set die [$block getDieArea]
set top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(ROUTING_LAYERS) -] end]] getRoutingLevel]
set fences 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    foreach {bx0 by0 bx1 by1} [list \
            [$die xMin] $y1 [$die xMax] [$die yMax] \
            [$die xMin] [$die yMin] [$die xMax] $y0 \
            [$die xMin] $y0 $x0 $y1 \
            $x1 $y0 [$die xMax] $y1] {
        if {$bx1 > $bx0 && $by1 > $by0} {
            odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
            incr fences
        }
    }
}
puts "scan_route: $fences fence obstructions"

# The routed wires of the other nets fill the global-route grid, so the rerouted nets are
# allowed to overflow there and detailed route settles them.
global_route -end_incremental -allow_congestion
report_stage 5_scan_grt

# flow/eco_route.tcl routes the database in sessions of its own (flow/eco_route.py).
write_db $::env(OUT_DB)
