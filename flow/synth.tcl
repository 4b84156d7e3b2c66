# ----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis to the ASAP7 slow corner
# ----------------------------------------------------------------------------

yosys -import

set top $::env(DESIGN_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------

set lib_args {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
    lappend lib_args -liberty $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $pattern
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Unit hierarchy
# ----------------------------------------------------------------------------

# Units keep their boundary through mapping so that each is optimized and counted alone.
foreach unit $::env(SYNTH_KEEP_MODULES) {
    foreach module [tee -q -s result.string select -list-mod "$unit\$*"] {
        setattr -mod -set keep_hierarchy 1 $module
    }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# FSM extraction is left out, because it recodes state registers (the ERU's shift count)
# so that the netlist's registers no longer pair with the RTL's for sign-off.
synth -top $top -flatten -booth -arith_tree -nofsm -run :fine
synth -top $top -flatten -booth -arith_tree -nofsm -noabc -extra-map $extra_map -run fine:check
opt -purge

# ----------------------------------------------------------------------------
# Clock gating and flip-flops
# ----------------------------------------------------------------------------

# The gate's SE input is tied low here and joined to scan_en by the scan step.
clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt -purge

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints $reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)"
puts $file "set_load 3.898"
close $file

abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) H -locell TIELOx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) L
insbuf -buf BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG) A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check
tee -o $reports/synth_units.txt stat {*}$lib_args
check -assert -mapped

flatten
opt_clean -purge
tee -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
