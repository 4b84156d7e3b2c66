# ----------------------------------------------------------------------------
# load.tcl: libraries, database and constraints for a stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)

source $::env(PLATFORM_DIR)/setRC.tcl

read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPAIR_CELLS)
