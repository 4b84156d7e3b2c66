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
        write_sdc -no_timestamp -digits 3 $::env(OUT_VIEW)

        # Port delays count from a register's clock pin inside the block. Its clock arrival
        # at this corner goes beside the constraints, so that each delay can be counted
        # from the clock port instead.
        set written [open $::env(OUT_VIEW)]
        set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $written]]]
        close $written
        set table [open $::env(OUT_ARRIVALS) w]
        foreach reference $references {
            regexp {\{([^\}]+)\}} $reference -> name
            set pin [get_pins $name]
            if {[llength $pin] != 1} {
                error "views: reference pin $name matches [llength $pin] pins"
            }
            puts $table [format "%s %.3f %.3f" $name \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
        close $table
    }
}
