# ----------------------------------------------------------------------------
# eco1.tcl: clock-slew and hold repair on the release 1.0 database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# The final database carries fill, which the final stage places again around the new cells.
remove_fillers

read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF)
read_sdc $::env(SDC_FILE)
report_stage eco1_before

set block [ord::get_db_block]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# A register clock pin over the bar is moved to the leaf buffer of the same gated tree, at
# the same depth, that lies nearest to it. Leaves at one depth are balanced by the tree
# builder, so the pin keeps its insertion delay to a few ps, and no cell is added.
proc tree_root {inst} {
    set depth 0
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set inst $driver
        incr depth
    }
    return [list [$inst getName] $depth]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

set moved_clock_pins 0
if {[info exists ::env(CLOCK_SLEW_REPORT)]} {
    set limit $::env(ECO_CLOCK_SLEW_PS)
    set over {}
    set report [open $::env(CLOCK_SLEW_REPORT)]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s*([0-9.]+) ps\s+(\S+)\s+driver} $line -> slew pin] && $slew > $limit} {
            lappend over $pin
        }
    }
    close $report

    # Leaf buffers by tree root and depth
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} { set drives_register 1 }
        }
        if {$drives_register} {
            dict lappend leaves [tree_root $inst] $inst
        }
    }

    foreach name $over {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        set sink [$iterm getInst]
        lassign [$sink getLocation] x y
        set old_net [$iterm getNet]
        set old_driver ""
        foreach other [$old_net getITerms] {
            if {[$other isOutputSignal]} { set old_driver [$other getInst] }
        }
        set best $old_driver
        foreach leaf [dict get $leaves [tree_root $old_driver]] {
            if {[distance $leaf $x $y] < [distance $best $x $y]} { set best $leaf }
        }
        if {$best eq $old_driver} {
            puts "eco1: $name has no nearer leaf than [$old_driver getName]"
            continue
        }
        set new_net [output_net $best]
        $iterm disconnect
        $iterm connect $new_net
        incr moved_clock_pins
        puts [format "eco1: %s from %s (%.1f um) to %s (%.1f um)" $name [$old_driver getName] \
            [ord::dbu_to_microns [distance $old_driver $x $y]] [$best getName] [ord::dbu_to_microns [distance $best $x $y]]]
    }
}
puts "eco1: $moved_clock_pins clock pins moved to a nearer leaf"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Buffers go in only where setup keeps its margin, so that a hold fix never spends the
# setup slack of the same endpoint.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS)
report_stage eco1_repaired

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Cells that were there before are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]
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

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Only nets whose pins changed, or whose cells were added, resized or moved, lose their
# wires. Every other net keeps its wire, and the route stage holds it fixed.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}

set list [open $::env(OUT_NETS) w]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $list $name
}
close $list
puts "eco1: [dict size $changed] nets to route again"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
