# ----------------------------------------------------------------------------
# views_abstract.tcl: abstract read back, placed and routed in a test top
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(IN_LEF)

set failures 0
proc check {condition message} {
    set passed [uplevel 1 [list expr $condition]]
    puts [expr {$passed ? "ok    " : "FAIL  "}]$message
    if {!$passed} {
        incr ::failures
    }
}

set master [[ord::get_db] findMaster stevia_zfp]
check {$master ne "NULL"} "stevia_zfp read from [file tail $::env(IN_LEF)]"
if {$master eq "NULL"} {
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
check {[$master getType] eq "BLOCK"} "class BLOCK, [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $name]
    set layers {}
    if {$term ne "NULL"} {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    check {$term ne "NULL" && [$term getSigType] eq $type && [lsort -unique $layers] eq "M7"} \
        "$name is $type on M7 ([llength $layers] straps)"
}

# ----------------------------------------------------------------------------
# Signal pins by edge and layer
# ----------------------------------------------------------------------------

# The channel stream enters on the west edge, weights leave on the east, and the
# rest is on the south. An edge pin must sit on a layer that runs across that edge.
set wrong {}
set count 0
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr count
    set name [$term getName]
    switch -glob $name {
        ch_*    { set edge west;  set direction HORIZONTAL }
        wt_*    { set edge east;  set direction HORIZONTAL }
        default { set edge south; set direction VERTICAL }
    }
    set boxes {}
    foreach pin [$term getMPins] {
        lappend boxes {*}[$pin getGeometry]
    }
    if {[llength $boxes] != 1} {
        lappend wrong "$name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set on_edge [dict get [dict create \
        west  [expr {[$box xMin] == 0}] \
        east  [expr {[$box xMax] == $width}] \
        south [expr {[$box yMin] == 0}]] $edge]
    set level [$layer getRoutingLevel]
    if {!$on_edge} {
        lappend wrong "$name off the $edge edge"
    } elseif {[$layer getDirection] ne $direction || $level < 2 || $level > 7} {
        lappend wrong "$name on [$layer getName]"
    }
}
check {$count > 0 && ![llength $wrong]} "$count signal pins on their edges, on M2 to M7 across the edge[expr {[llength $wrong] ? ": [lindex $wrong 0]" : ""}]"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# write_abstract_lef blocks a layer over the extent of the block's shapes, which can stop
# short of the outline inside the core margin. M8 and M9 stay free for the chip grid.
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set extent {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $extent $name]} {
        set corners [lmap old [dict get $extent $name] new $corners side {min min max max} {
            expr "${side}($old, $new)"
        }]
    }
    dict set extent $name $corners
}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    set span "nowhere"
    if {[dict exists $extent $name]} {
        lassign [dict get $extent $name] x0 y0 x1 y1
        set covered [expr {$x0 <= $margin && $y0 <= $margin && $width - $x1 <= $margin && $height - $y1 <= $margin}]
        set span [format "over %.3f %.3f %.3f %.3f um" {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]]
    }
    check {$covered} "$name obstructed $span"
}
set free [expr {![dict exists $extent M8] && ![dict exists $extent M9]}]
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                set free 0
            }
        }
    }
}
check $free "M8 and M9 free of pins and obstructions"

# ----------------------------------------------------------------------------
# Test top
# ----------------------------------------------------------------------------

# One pin on each edge is joined to a port of the top, so that the router must reach it.
set joined {ch_tvalid wt_tvalid clk_core ctl_irq}
set top [open $::env(OUT_TOP) w]
puts $top "module views_top ([join $joined {, }]);"
foreach pin $joined {
    puts $top "    [string tolower [[$master findMTerm $pin] getIoType]] $pin;"
}
puts $top "    stevia_zfp u_zfp ([join [lmap pin $joined { string cat . $pin ( $pin ) }] {, }]);"
puts $top "endmodule"
close $top

read_verilog $::env(OUT_TOP)
link_design views_top

# A ring of 20 um around the macro for the top's ports and wires
set ring 20
set die_width [expr {$width / double($dbu) + 2 * $ring}]
set die_height [expr {$height / double($dbu) + 2 * $ring}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]] \
    -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

place_macro -macro_name u_zfp -location [list $ring $ring] -orientation R0
place_pins -hor_layers M4 -ver_layers M5
check_placement -verbose

set inst [[ord::get_db_block] findInst u_zfp]
check {[$inst isPlaced]} "u_zfp placed at [$inst getOrigin] in a $die_width x $die_height um die"

# ----------------------------------------------------------------------------
# Chip grid
# ----------------------------------------------------------------------------

# M8 and M9 straps as the chip lays them, with M8 joined to the block's M7 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip
add_pdn_stripe -grid chip -layer M8 -width 1.6 -spacing 1.6 -pitch 40 -offset 10
add_pdn_stripe -grid chip -layer M9 -width 1.6 -spacing 1.6 -pitch 40 -offset 10
# The kit's deck wants M8 to M9 cuts 0.114 um apart.
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name block -macro -instances u_zfp -grid_over_boundary
add_pdn_connect -grid block -layers {M7 M8}
pdngen

foreach name {VDD VSS} {
    set vias 0
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
                incr vias
            }
        }
    }
    check {$vias > 0} "$name joined from M8 to the block's M7 straps by $vias via stacks"
}

# ----------------------------------------------------------------------------
# Routes to the pins
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 10 -output_drc $::env(OUT_DRC)

set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
check {$routed == [llength $joined] && $markers == 0} \
    "$routed of [llength $joined] nets to the macro's pins routed, $markers violations"

if {$failures} {
    puts "views_abstract: $failures failed"
    exit 1
}
puts "views_abstract: all passed"
