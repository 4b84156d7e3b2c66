# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed database to a SPEF
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires it reads, so this session writes
# only the SPEF and never the database.
source flow/cut_rc.tcl
read_db $::env(IN_DB)
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
