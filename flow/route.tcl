# ----------------------------------------------------------------------------
# route.tcl: detailed route of signals and clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $::env(REPORTS)/5_route_drc.rpt \
    -save_guide_updates \
    -drc_report_iter_step 1 \
    -verbose 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS)/5_route_antenna.rpt
write_db $::env(OUT_DB)
