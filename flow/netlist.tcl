# ----------------------------------------------------------------------------
# netlist.tcl: synthesized netlist into a database
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

write_db $::env(OUT_DB)
