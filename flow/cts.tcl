# ----------------------------------------------------------------------------
# cts.tcl: clock trees and domain matching
# ----------------------------------------------------------------------------

set ::clock_tree_built 0
source flow/corners.tcl
source flow/summary.tcl

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# An SRAM's clock pin is at the macro's top corner, but the placer pulls its gate down to the
# enable logic (60 um away in run 4, 561 ps of slew on an ICGx1). Each gate is moved beside
# its pin on the channel side, so that the enable takes the long wire instead of the clock.
# The pin's 25 fF alone gives an ICGx1 387 ps at the slow corner, over the 320 ps limit, and
# the repair never sizes clock gates, so each gate becomes an ICGx4.
set block [ord::get_db_block]
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(MACRO_MASTER)} continue
    set clock_pin [$macro findITerm clk]
    set gate ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$macro getName] clk is not driven by a clock gate"
    }

    $gate swapMaster $sram_gate_master

    set pin_box [$clock_pin getBBox]
    set macro_box [$macro getBBox]
    set gap [ord::microns_to_dbu 0.5]
    set gate_width [[$gate getMaster] getWidth]
    if {2 * [$pin_box xCenter] > [$macro_box xMin] + [$macro_box xMax]} {
        set x [expr {[$macro_box xMax] + $gap}]
    } else {
        set x [expr {[$macro_box xMin] - $gap - $gate_width}]
    }
    set y [expr {[$pin_box yCenter] - [ord::microns_to_dbu 1.0]}]
    $gate setLocation $x $y
    puts [format "cts: %s placed at (%.2f, %.2f) beside %s/clk" [$gate getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$macro getName]]
}

# CLOCK_GATE_MASTER gives every other gate a stronger cell.
if {[info exists ::env(CLOCK_GATE_MASTER)]} {
    set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $sram_gate_master} {
            $inst swapMaster $gate_master
        }
    }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M5 and above at 19.
set_wire_rc -clock -layer M5

# Both roots are the south-edge ports. The coarse gates of the lanes, register file, ERU,
# sequencer, SRAMs and output FIFO are sinks of the root tree, and each gate's own tree is
# balanced against the free registers through its insertion delay. Each SRAM clock pin is
# the single load of its own gate, so the macro hangs on the register tree, never on a
# separate macro tree.
#
# Leaf clusters are 16 sinks within 30 um, against 20 within 40 um up to run 6. The tree builder
# still hangs some registers on nets wider than the cluster, whose far pins can miss the 60 ps
# clock slew at TT (back-end datasheet, section 2.1).
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cluster_size 16
set cluster_diameter 30
set tree_options {}
if {[info exists ::env(CTS_BUFFERS)]} {
    set clock_buffers $::env(CTS_BUFFERS)
}
if {[info exists ::env(CTS_CLUSTER)]} {
    lassign $::env(CTS_CLUSTER) cluster_size cluster_diameter
}
if {[info exists ::env(CTS_OPTIONS)]} {
    lappend tree_options {*}$::env(CTS_OPTIONS)
}
if {[info exists ::env(CTS_BUFFERS)]} {
    unset_dont_use $clock_buffers
}
clock_tree_synthesis \
    -root_buf [lindex $clock_buffers end] \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -repair_clock_nets {*}$tree_options
if {[info exists ::env(CTS_BUFFERS)]} {
    set_dont_use $::env(REPAIR_CELLS)
}

# CLOCK_PORT_BUFFER puts a buffer beside the clk_core port, so that the port's driver sees
# a short wire and the buffer drives the long one to the root of the tree.
if {[info exists ::env(CLOCK_PORT_BUFFER)]} {
    set port_box [[[ord::get_db_block] findBTerm clk_core] getBBox]
    set port_location [list [ord::dbu_to_microns [$port_box xCenter]] [expr {[ord::dbu_to_microns [$port_box yMax]] + 2.0}]]
    unset_dont_use $::env(CLOCK_PORT_BUFFER)
    insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net [get_nets clk_core] -location $port_location \
        -buffer_name core_port_buffer -net_name core_port_net
    set_dont_use $::env(REPAIR_CELLS)
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Domain matching
# ----------------------------------------------------------------------------

# Core and control registers exchange commands and status every cycle, and the control tree
# is far smaller than the core tree. It is delayed at its root by a chain of buffers beside
# the port, so that both domains' registers have the same mean arrival at the slow corner.
set ::clock_tree_built 1
set core_arrival [mean_clock_arrival clk_core slow]
set ctrl_arrival [mean_clock_arrival clk_ctrl slow]
puts [format "cts: mean arrival clk_core %.1f ps, clk_ctrl %.1f ps" $core_arrival $ctrl_arrival]

set port_box [[[ord::get_db_block] findBTerm clk_ctrl] getBBox]
set port_x [expr {[ord::dbu_to_microns [$port_box xCenter]]}]
set port_y [expr {[ord::dbu_to_microns [$port_box yMax]] + 2.0}]
set delay_buffer BUFx4_ASAP7_75t_L
set chain 0

proc insert_delay_buffer {} {
    global chain delay_buffer port_x port_y
    insert_buffer -buffer_cell $delay_buffer -net [get_nets clk_ctrl] -location [list $port_x $port_y] \
        -buffer_name ctrl_delay_$chain -net_name ctrl_delay_$chain
    incr chain
}

# The first buffer also takes the port's long wire off the driver, so it gains less than the
# rest. The step of the chain is measured on the second buffer.
insert_delay_buffer
estimate_parasitics -placement
set first_arrival [mean_clock_arrival clk_ctrl slow]

insert_delay_buffer
estimate_parasitics -placement
set second_arrival [mean_clock_arrival clk_ctrl slow]

set step [expr {$second_arrival - $first_arrival}]
if {$step < 1.0} {
    error "cts: a delay buffer added only $step ps to clk_ctrl"
}
set needed [expr {$chain + int(round(($core_arrival - $second_arrival) / $step))}]
puts [format "cts: %.1f ps a buffer, %d in the chain" $step $needed]

while {$chain < $needed} {
    insert_delay_buffer
}

detailed_placement
estimate_parasitics -placement
puts [format "cts: matched mean arrival clk_core %.1f ps, clk_ctrl %.1f ps" \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_ctrl slow]]

global_connect
write_db $::env(OUT_DB)
