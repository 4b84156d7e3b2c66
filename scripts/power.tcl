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

# A routed database is extracted from its wires, any other gets placement estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "parasitics extracted"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated"
}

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
