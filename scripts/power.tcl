# ----------------------------------------------------------------------------
# power.tcl: typical-corner power of each activity window
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register outputs
# ----------------------------------------------------------------------------

foreach pin [get_pins -of_objects [all_registers] -filter "direction == output"] {
    puts "register_output [get_full_name $pin]"
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

foreach window $::env(WINDOWS) {
    puts "window $window"
    read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_DIR)/$window.saif
    report_activity_annotation -report_annotated
    report_power -digits 6
}
