# ----------------------------------------------------------------------------
# port_clock.tcl: leaf buffers beside their sinks, port registers toward the clock mean
# ----------------------------------------------------------------------------

# The tree builder balances the ungated branches against the gated subtrees with
# chains of delay buffers, and leaves some of the ungated port registers later
# than the mean arrival that the port budgets count from. Single-fanout delay
# buffers above the latest port registers are taken out one at a time, while no
# port register below them moves earlier than the same bound.

# It runs in a session of its own between the tree and its repair, because the
# resizer's parasitics no longer match a database edited underneath it (EST-0104).
set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl
set_wire_rc -clock -layer M5

# Leaf buffers move to their sinks first, ahead of the session's first estimate, since the
# resizer does not see cells that the database moves underneath it (flow/leaf_buffers.tcl).
# Clusters are at most 30 um across, so a buffer more than 20 um from its sinks' centre
# stands outside its own cluster.
source flow/leaf_buffers.tcl
move_leaf_buffers 20
detailed_placement

estimate_parasitics -placement
report_port_registers $::env(REPORTS)/4_3_port_registers_before.txt

set port_bound_ps $::env(PORT_BOUND_PS)

# Delay buffers with a single load on the clock path of a register, lowest first
proc delay_buffers_above {register} {
    set found {}
    set pin [get_pins $register/CLK]
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set input [get_pins -quiet [get_full_name $cell]/A]
        if {$input eq ""} {
            set input [get_pins -quiet [get_full_name $cell]/CLK]
        }
        if {$input eq ""} break
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[string match *delaybuf_* [get_name $cell]] && [llength $loads] == 1} {
            lappend found [get_full_name $cell]
        }
        set pin $input
    }
    return $found
}

# {corner ps}: delay of a buffer from its input to its output
proc buffer_delay {name} {
    set delays {}
    set input [lindex [[get_pins $name/A] vertices] 0]
    set output [lindex [[get_pins $name/Y] vertices] 0]
    set before [::clock_arrival::at_vertex $input rise]
    set after [::clock_arrival::at_vertex $output rise]
    dict for {clock corners} $after {
        dict for {corner seconds} $corners {
            dict set delays $corner [expr {($seconds - [dict get $before $clock $corner]) * 1e12}]
        }
    }
    return $delays
}

# ----------------------------------------------------------------------------
# Choice of buffers
# ----------------------------------------------------------------------------

set offsets {}
dict for {register clocks} [port_register_offsets] {
    dict for {clock corners} $clocks {
        dict set offsets $register $corners
    }
}
set paths {}
dict for {register corners} $offsets {
    dict set paths $register [delay_buffers_above $register]
}

set chosen {}
set settled {}
while 1 {
    set latest ""
    set latest_offset $port_bound_ps
    dict for {register corners} $offsets {
        if {$register in $settled} continue
        set offset [tcl::mathfunc::max {*}[dict values $corners]]
        if {$offset > $latest_offset} {
            set latest $register
            set latest_offset $offset
        }
    }
    if {$latest eq ""} break

    set taken ""
    foreach candidate [dict get $paths $latest] {
        if {$candidate in $chosen} continue
        set delays [buffer_delay $candidate]
        set fits 1
        dict for {register corners} $offsets {
            if {$candidate ni [dict get $paths $register]} continue
            dict for {corner offset} $corners {
                if {$offset - [dict get $delays $corner] < -$port_bound_ps} { set fits 0 }
            }
        }
        if {$fits} {
            set taken $candidate
            break
        }
    }
    if {$taken eq ""} {
        lappend settled $latest
        puts [format "port_clock: %s stays %.1f ps after the mean" $latest $latest_offset]
        continue
    }

    lappend chosen $taken
    dict for {register corners} $offsets {
        if {$taken ni [dict get $paths $register]} continue
        dict for {corner offset} $corners {
            dict set offsets $register $corner [expr {$offset - [dict get $delays $corner]}]
        }
    }
}

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------

# Each buffer's load moves to its input net, whose wire is taken up for routing again.
set port_clock_nets {}
foreach name $chosen {
    set buffer [sta::sta_to_db_inst [get_cells $name]]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    lappend port_clock_nets $input_net
}
foreach net $port_clock_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "port_clock: [llength $chosen] delay buffers removed: $chosen"

# ----------------------------------------------------------------------------
# Wide leaf nets
# ----------------------------------------------------------------------------

# The split follows the removal, so that the port registers it moves are aimed at the
# mean that the removal has settled.
source flow/clock_split.tcl
split_wide_leaf_nets
detailed_placement
estimate_parasitics -placement

report_port_registers $::env(REPORTS)/4_3_port_registers.txt
write_db $::env(OUT_DB)
