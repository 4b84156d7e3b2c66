# ----------------------------------------------------------------------------
# corners.tcl: slow and fast libraries, database and constraints
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The SRAM has a typical view only, so the same file serves both corners.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(IN_DB)
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)

source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPAIR_CELLS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
