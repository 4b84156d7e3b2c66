# ----------------------------------------------------------------------------
# tree_power.tcl: delay cells and buffer sizes of the clock trees
# ----------------------------------------------------------------------------

# The tree builder balances a shallow branch with a chain of its own clock buffers. On
# release 1.1's tree, rebuilt and read on placement estimates, 186 BUFx12f cells of such
# chains drew 1.24 mW of the 5.96 mW that the clock network drew at TT, for 15 ps each. Inside each chain the buffers give way to
# delay cells (DELAY_CELL), whose delay per cell is about twice as long at a fraction of
# the power, and the chain is shortened to its old delay at the slow corner. The last
# buffer of each chain stays, since it drives the next level of the tree.

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc chain_next {cell} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1} {
        set next [get_cells -of_objects $loads]
        if {[string match *delaybuf_* [get_name $next]]} {
            return $next
        }
    }
    return ""
}

proc chain_driver {cell} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $driver] == 1 ? [get_cells -of_objects $driver] : ""}]
}

proc cell_pin {cell direction} {
    return [get_pins -of_objects $cell -filter "direction == $direction"]
}

proc pin_arrival {pin} {
    sta::worst_slack_cmd max
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        return [expr {[dict get $corners slow] * 1e12}]
    }
    error "tree_power: no clock arrival at [get_full_name $pin]"
}

proc chain_delay {first last} {
    return [expr {[pin_arrival [cell_pin $last output]] - [pin_arrival [cell_pin $first input]]}]
}

# ----------------------------------------------------------------------------
# Registers on inner nets of the tree
# ----------------------------------------------------------------------------

# The tree builder leaves a few registers on a net that also drives the next level of
# buffers, so they are clocked a level early. In run 17 three such registers arrived at
# 296 to 311 ps at SS against 321 ps for the earliest leaf, and the first of them set the
# clock skew. With SINKS_TO_LEAVES each one moves to the nearest leaf net below its net.
proc clock_buffer_master {master} {
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc register_master {master} {
    return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc leaf_nets {net} {
    set leaves {}
    set registers 0
    set below {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[clock_buffer_master $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend below [$output getNet]
                }
            }
        } elseif {[register_master $master]} {
            incr registers
        }
    }
    if {![llength $below]} {
        return [expr {$registers ? [list $net] : {}}]
    }
    foreach child $below {
        lappend leaves {*}[leaf_nets $child]
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "tree_power: net [$net getName] has no driver"
}

if {[info exists ::env(SINKS_TO_LEAVES)]} {
    set moved 0
    foreach cell [get_cells -hierarchical *] {
        if {![clock_buffer_master [get_property $cell ref_name]]} continue
        if {![sta::is_clock [cell_pin $cell output]]} continue
        set net [[sta::sta_to_db_pin [cell_pin $cell output]] getNet]
        set registers {}
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[clock_buffer_master $master]} {
                incr buffered
            } elseif {[register_master $master]} {
                lappend registers $iterm
            }
        }
        if {!$buffered || ![llength $registers]} continue
        set leaves [leaf_nets $net]
        if {![llength $leaves]} {
            error "tree_power: no leaf below [$net getName]"
        }
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            set best_distance 0
            foreach leaf $leaves {
                lassign [net_driver_location $leaf] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            puts [format "tree_power: %s from %s to %s, %.1f um" [[$iterm getInst] getName] \
                [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
    estimate_parasitics -placement
    puts "tree_power: $moved registers moved from inner nets to leaves"
}

if {[info exists ::env(DELAY_CELL)]} {
    # Chains, each from a buffer whose driver is no buffer of the same chain

    set chains {}
    foreach cell [get_cells -hierarchical *delaybuf_*] {
        set driver [chain_driver $cell]
        if {$driver ne "" && [string match *delaybuf_* [get_name $driver]] && [chain_next $driver] eq $cell} continue
        set chain [list $cell]
        while {[set next [chain_next [lindex $chain end]]] ne ""} {
            lappend chain $next
        }
        lappend chains $chain
    }

    # Delay cells in place of the inner buffers

    set targets {}
    foreach chain $chains {
        lappend targets [chain_delay [lindex $chain 0] [lindex $chain end]]
    }

    set delay_cell [lindex [get_lib_cells $::env(DELAY_CELL)] 0]
    unset_dont_use $::env(DELAY_CELL)
    set converted 0
    foreach chain $chains {
        foreach cell [lrange $chain 0 end-1] {
            replace_cell $cell $delay_cell
            incr converted
        }
    }
    estimate_parasitics -placement

    # Each chain then loses delay cells from its head, as many whole delay cells as its delay
    # over the old one holds, and the rest of the excess is taken back by returning some of its
    # delay cells to the buffer, which is about half as slow.
    set removed {}
    set kept {}
    foreach chain $chains target $targets {
        set inner [lrange $chain 0 end-1]
        set surplus 0
        if {[llength $inner]} {
            set tail [lindex $chain end]
            set step [expr {[chain_delay [lindex $inner 0] [lindex $inner end]] / [llength $inner]}]
            set excess [expr {[chain_delay [lindex $chain 0] $tail] - $target}]
            set surplus [expr {min([llength $inner], max(0, int(floor($excess / $step))))}]
        }
        lappend removed {*}[lrange $inner 0 [expr {$surplus - 1}]]
        lappend kept [lrange $chain $surplus end]
    }
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    estimate_parasitics -placement

    # One delay cell at a time goes back to the buffer in each chain that is still more than
    # 7 ps slow, and the chains are measured again after each round.
    set restored 0
    set buffers [dict create]
    foreach chain $chains left $kept {
        dict set buffers $left [lrange $left 0 end-1]
    }
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        foreach chain $chains target $targets left $kept {
            set delay_cells [dict get $buffers $left]
            if {![llength $delay_cells]} continue
            if {[chain_delay [lindex $left 0] [lindex $left end]] - $target <= 7.0} continue
            replace_cell [lindex $delay_cells 0] [lindex [get_lib_cells -of_objects [lindex $chain end]] 0]
            dict set buffers $left [lrange $delay_cells 1 end]
            incr restored
            incr changed
        }
        if {!$changed} break
        estimate_parasitics -placement
    }
    set_dont_use $::env(DELAY_CELL)

    set error_sum 0.0
    foreach chain $chains target $targets left $kept {
        set delay [chain_delay [lindex $left 0] [lindex $left end]]
        set error_sum [expr {$error_sum + abs($delay - $target)}]
        puts [format "tree_power: %-46s %2d buffers %6.1f ps, now %2d cells %6.1f ps" \
            [get_name [lindex $chain end]] [llength $chain] $target [llength $left] $delay]
    }
    puts [format "tree_power: %d chains, %d buffers to %s, %d of them removed and %d restored, mean error %.1f ps" \
        [llength $chains] $converted $::env(DELAY_CELL) [llength $removed] $restored [expr {$error_sum / max(1, [llength $chains])}]]
}

# ----------------------------------------------------------------------------
# Buffer sizes
# ----------------------------------------------------------------------------

# The tree builder sizes its buffers for the largest load of a level, so many drive a few
# pins over a short wire with a BUFx12f. Each clock buffer takes the smallest of
# CLOCK_SIZES that keeps its own delay within 1 ps and its output slew within 5 ps of the
# builder's choice at the slow corner, and under 60 ps there, so that the balance of the
# tree stays as built and clock pins keep their margin to the slew limit at TT. The 1 ps
# adds up along a branch, up to 9 ps on the deepest.
# The delay calculator's figures for the one arc serve, since a full timing update for
# each trial would take hours.
proc arc_figures {cell} {
    set ::arc_from [cell_pin $cell input]
    set ::arc_to [cell_pin $cell output]
    with_output_to_variable text {
        report_dcalc -from $::arc_from -to $::arc_to -corner slow -max -digits 3
    }
    set delays [regexp -all -inline -line {^Delay = ([0-9.]+)} $text]
    set slews [regexp -all -inline -line {^Slew = ([0-9.]+)} $text]
    if {![llength $delays] || ![llength $slews]} {
        return {}
    }
    return [list [tcl::mathfunc::max {*}[lmap {_ value} $delays {set value}]] \
        [tcl::mathfunc::max {*}[lmap {_ value} $slews {set value}]]]
}

if {[info exists ::env(CLOCK_SIZES)]} {
    set sizes [lmap name $::env(CLOCK_SIZES) {lindex [get_lib_cells $name] 0}]
    unset_dont_use $::env(CLOCK_SIZES)
    set slew_limit 60.0
    set resized 0
    set candidates 0
    set unread 0
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        if {![string match BUF* $master]} continue
        if {![sta::is_clock [cell_pin $cell output]]} continue
        incr candidates
        set original [lindex [get_lib_cells -of_objects $cell] 0]
        set figures [arc_figures $cell]
        if {![llength $figures]} {
            incr unread
            continue
        }
        lassign $figures delay slew
        foreach size $sizes {
            if {[get_name $size] eq $master} break
            replace_cell $cell $size
            lassign [concat [arc_figures $cell] 1e9 1e9] new_delay new_slew
            if {$new_delay <= $delay + 1.0 && $new_slew <= min($slew + 5.0, $slew_limit)} {
                incr resized
                break
            }
            replace_cell $cell $original
        }
    }
    estimate_parasitics -placement
    puts "tree_power: $resized of $candidates clock buffers made smaller, $unread left as built with no delay calculation"
}

detailed_placement

global_connect
write_db $::env(OUT_DB)
