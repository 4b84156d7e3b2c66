# ----------------------------------------------------------------------------
# leaf_buffers.tcl: leaf clock buffers beside their registers
# ----------------------------------------------------------------------------

# The tree builder leaves the buffers of a branch's last level next to one another, near the
# branch's own buffer, while the registers that each drives lie up to 40 um away. In run 12's
# tree, clkbuf_3_7_0 of g_lane[3] stood at (142.0, 116.1) with its 16 registers centred at
# (171.2, 145.8), and the far ones saw 80 ps of clock slew at TT on placement estimates (the
# limit is 60 ps; run 11's routed g_lane[3].u_lane/store9[2] read 66.2 ps). A leaf buffer
# whose sinks' centre lies more than limit_um from it moves to that centre: the wire it
# leaves behind joins its input net, which a buffer of the level above drives with far less
# load, and the total wire from that buffer to the sinks stays about the same. On run 12's
# tree 46 of 1,015 leaf buffers moved at 20 um, and pins over 60 ps at TT on placement
# estimates fell from 46 to 1 once the wide-net split had run (61.4 ps); port registers
# stayed within 20.3 ps of their clock's mean.
# Legalization follows in the caller.

proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
        }
    }
    return 0
}

proc move_leaf_buffers {limit_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set moved 0
    set leaves 0
    foreach inst [$block getInsts] {
        if {![string match BUFx* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        # A leaf drives registers, SRAMs and clock gates, never another buffer of the tree.
        # The tree builder's dummy loads (inverters or buffers whose output drives nothing) move
        # with it.
        set sum_x 0
        set sum_y 0
        set count 0
        set leaf 1
        set dummies {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set sink [$iterm getInst]
            set name [[$sink getMaster] getName]
            if {([string match INV* $name] || [string match BUF* $name]) && [is_dummy_load $sink]} {
                lappend dummies $sink
                continue
            }
            if {[string match BUF* $name] || [string match INV* $name]} {
                set leaf 0
                break
            }
            set box [$sink getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {!$leaf || !$count || [llength [$net getBTerms]]} continue
        incr leaves
        set box [$inst getBBox]
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$distance <= $limit} continue
        set dx [expr {$centre_x - $x}]
        set dy [expr {$centre_y - $y}]
        foreach cell [concat [list $inst] $dummies] {
            lassign [$cell getLocation] cell_x cell_y
            $cell setLocation [expr {$cell_x + $dx}] [expr {$cell_y + $dy}]
        }
        incr moved
        puts [format "leaf_buffers: %s and %d dummy loads moved %.1f um to its %d sinks' centre (%.1f, %.1f)" \
            [$inst getName] [llength $dummies] [ord::dbu_to_microns $distance] $count \
            [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
    }
    puts "leaf_buffers: $moved of $leaves leaf clock buffers moved"
}
