# ----------------------------------------------------------------------------
# stevia_zfp.sdc: functional and scan shift constraints, in ps and fF
# ----------------------------------------------------------------------------

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Mode values
# ----------------------------------------------------------------------------

switch $sdc_mode {
    func {
        set core_period     1017
        set ctrl_period     2034
        set channel_budget  410
        set weight_budget   510
        set control_budget  915
        set scan_budget     510
        set scan_enable     0
    }
    shift {
        set core_period     8136
        set ctrl_period     16272
        set channel_budget  3000
        set weight_budget   3000
        set control_budget  3000
        set scan_budget     3000
        set scan_enable     1
    }
    default {
        error "stevia_zfp.sdc: unknown mode $sdc_mode"
    }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ctrl is divided by two outside the block, so its rising edge falls on every other clk_core edge.
create_clock -name clk_ctrl -period $ctrl_period -waveform [list 0 $core_period] [get_ports clk_ctrl]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip may deliver clk_ctrl up to 20 ps early or late against clk_core at the ports, so
# paths between the two clocks carry that skew on top of the uncertainty in both directions.
set port_skew 20
foreach {launch capture} {clk_core clk_ctrl clk_ctrl clk_core} {
    set_clock_uncertainty -setup [expr {30 + $port_skew}] -from $launch -to $capture
    set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from $launch -to $capture
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drive, load and variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional operation and high while chains shift.
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# channel stream, west
set_input_delay  {*}$core_outside -max $channel_budget [get_ports ch_* -filter "direction == input"]
set_input_delay  {*}$core_outside -min 0               [get_ports ch_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $channel_budget [get_ports ch_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0               [get_ports ch_* -filter "direction == output"]

# weight stream, east
set_input_delay  {*}$core_outside -max $weight_budget  [get_ports wt_* -filter "direction == input"]
set_input_delay  {*}$core_outside -min 0               [get_ports wt_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $weight_budget  [get_ports wt_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0               [get_ports wt_* -filter "direction == output"]

# scan chains 0 to 6
set_input_delay  {*}$core_outside -max $scan_budget    [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_outside -min 0               [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max $scan_budget    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0               [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ----------------------------------------------------------------------------
# clk_ctrl interfaces
# ----------------------------------------------------------------------------

set ctrl_outside [at_mean_arrival clk_ctrl]

# AXI4-Lite, south
set_input_delay  {*}$ctrl_outside -max $control_budget [get_ports ctl_* -filter "direction == input"]
set_input_delay  {*}$ctrl_outside -min 0               [get_ports ctl_* -filter "direction == input"]
set_output_delay {*}$ctrl_outside -max $control_budget [get_ports ctl_* -filter "direction == output"]
set_output_delay {*}$ctrl_outside -min 0               [get_ports ctl_* -filter "direction == output"]

# scan chain 7 holds the control registers, and scan_en reaches both domains
set_input_delay  {*}$ctrl_outside -max $scan_budget    [get_ports {scan_in[7]}]
set_input_delay  {*}$ctrl_outside -min 0               [get_ports {scan_in[7]}]
set_input_delay  {*}$ctrl_outside -max $scan_budget    [get_ports scan_en] -add_delay
set_input_delay  {*}$ctrl_outside -min 0               [get_ports scan_en] -add_delay
set_output_delay {*}$ctrl_outside -max $scan_budget    [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_outside -min 0               [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_core_n is asynchronous and released through a two-stage synchronizer, so only its assertion is timed, within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Removal at the synchronizer is covered by its second stage, so the reset has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# rst_ctrl_n is asynchronous and released through a two-stage synchronizer, so only its assertion is timed, within one control cycle.
set_max_delay $ctrl_period -ignore_clock_latency -from [get_ports rst_ctrl_n]
# Removal at the synchronizer is covered by its second stage, so the reset has no hold check.
set_false_path -hold -from [get_ports rst_ctrl_n]
