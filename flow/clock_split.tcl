# ----------------------------------------------------------------------------
# clock_split.tcl: far registers of wide clock leaf nets
# ----------------------------------------------------------------------------

# The tree builder still hangs a few registers on leaf nets far wider than its clusters. In
# run 9, u_stream_out/pivot_event sat 120 um from its BUFx12f and saw 131.0 ps of clock slew
# at TT. A register more than 80 um from its driver moves, with the others of its 40 um bin,
# to a new buffer beside them. Run 10 split every register beyond 40 um (38 buffers), and
# the load that those buffers added to the upper tree levels made other port registers late.
#
# The buffer starts beside the net's own driver, one tree level up, and climbs one level at
# a time while its registers arrive later than those left on the net, or than the clock's
# mean where the group holds a port register, since sign-off holds port registers to the
# mean. It climbs through buffers only, never a clock gate, so that no register changes its
# gating. Placement parasitics are estimated once for every round, so the step needs a
# placed database without routed parasitics.

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_clock_buffer {iterm} {
    return [expr {$iterm ne "" && [string match BUFx* [[[$iterm getInst] getMaster] getName]]}]
}

# Slow-corner arrival in ps at the clock pins of the given registers, averaged
proc mean_register_arrival {iterms pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set vertex [lindex [[dict get $pins $iterm] vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            set sum [expr {$sum + [dict get $corners slow] * 1e12}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

proc split_wide_leaf_nets {} {
    set block [ord::get_db_block]
    set distance_limit [ord::microns_to_dbu 80]
    set bin_size [ord::microns_to_dbu 40]
    set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set tolerance_ps 5.0

    estimate_parasitics -placement
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        dict set pins [sta::sta_to_db_pin $pin] $pin
    }
    set port_pins {}
    dict for {name port} [port_registers] {
        dict set port_pins [sta::sta_to_db_pin [get_pins $name/CLK]] $port
    }
    set means [clock_means]

    # Far registers by net and bin, found before any edit
    set groups {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_net_driver $net]
        if {![is_clock_buffer $driver]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y

        set bins {}
        set near {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![dict exists $pins $iterm]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $distance_limit} {
                lappend near $iterm
                continue
            }
            dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $iterm
        }
        if {![dict size $bins]} continue

        set parents {}
        set parent_driver $driver
        while {[is_clock_buffer $parent_driver] && [llength $parents] < 6} {
            set parent [[[$parent_driver getInst] findITerm A] getNet]
            lappend parents $parent
            set parent_driver [clock_net_driver $parent]
        }

        # Registers left on the net set the arrival to meet, or the far ones themselves if none stay.
        set target_iterms $near
        if {![llength $target_iterms]} {
            set target_iterms [concat {*}[dict values $bins]]
        }
        set target [mean_register_arrival $target_iterms $pins]
        dict for {bin iterms} $bins {
            set group_target $target
            foreach iterm $iterms {
                if {[dict exists $port_pins $iterm]} {
                    set vertex [lindex [[dict get $pins $iterm] vertices] 0]
                    set clock [lindex [dict keys [::clock_arrival::at_vertex $vertex rise]] 0]
                    set group_target [expr {[dict get $means $clock slow] * 1e12}]
                }
            }
            lappend groups [dict create net $net parents $parents iterms $iterms target $group_target]
        }
    }

    # A buffer beside each group, one level up
    set index 0
    set buffers {}
    foreach group $groups {
        set iterms [dict get $group iterms]
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        while {[$block findInst clksplit_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $buffer_master clksplit_$index]
        $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block clksplit_net_$index]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect [lindex [dict get $group parents] 0]
        [$buffer findITerm Y] connect $leaf
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $leaf
        }
        lappend buffers $buffer
        incr index
    }

    # Climb while late
    set levels [lrepeat [llength $groups] 0]
    set errors [lrepeat [llength $groups] {}]
    set active [lsearch -all [lrepeat [llength $groups] x] x]
    while {[llength $active]} {
        estimate_parasitics -placement
        set still {}
        foreach i $active {
            set group [lindex $groups $i]
            set level [lindex $levels $i]
            set error [expr {[mean_register_arrival [dict get $group iterms] $pins] - [dict get $group target]}]
            lset errors $i end+1 $error
            set input [[lindex $buffers $i] findITerm A]
            if {$error > $tolerance_ps && $level + 1 < [llength [dict get $group parents]]} {
                incr level
                lset levels $i $level
                $input disconnect
                $input connect [lindex [dict get $group parents] $level]
                lappend still $i
            } elseif {$error < -$tolerance_ps && $level > 0 && abs([lindex $errors $i end-1]) < abs($error)} {
                incr level -1
                lset levels $i $level
                $input disconnect
                $input connect [lindex [dict get $group parents] $level]
                lset errors $i end+1 [lindex $errors $i end-1]
            }
        }
        set active $still
    }
    estimate_parasitics -placement

    foreach group $groups buffer $buffers level $levels error $errors {
        puts [format "clock_split: %d registers of %s to %s on %s, %.1f ps from the target" \
            [llength [dict get $group iterms]] [[dict get $group net] getName] [$buffer getName] \
            [[[$buffer findITerm A] getNet] getName] [lindex $error end]]
    }
    puts "clock_split: [llength $groups] leaf buffers added"
}
