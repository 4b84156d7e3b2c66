# ----------------------------------------------------------------------------
# views.tcl: timing model or constraints of one corner
# ----------------------------------------------------------------------------

# One corner a session, because with both loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    if {$corner eq "fast"} {
        set lib [string map {_SS_ _FF_} $lib]
    }
    read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

switch $::env(VIEW_KIND) {
    model {
        write_timing_model -library_name stevia_zfp_$corner -cell_name stevia_zfp $::env(OUT_VIEW)
    }
    sdc {
        write_sdc -no_timestamp -digits 2 $::env(OUT_VIEW)
    }
}
