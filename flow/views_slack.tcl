# ----------------------------------------------------------------------------
# views_slack.tcl: port slacks of one constraint file at one corner
# ----------------------------------------------------------------------------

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
# Slack by port
# ----------------------------------------------------------------------------

# An input's slack is that of its worst path, an output's that of its own check. Ports
# without a timed path print INF, so that both files must leave the same ports untimed.
set names {}
foreach object [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend names [get_full_name $object]
}

set table [open $::env(OUT_SLACK) w]
foreach port [lsort $names] {
    set object [get_ports $port]
    puts $table [format "%s %s %s" $port \
        [get_property $object slack_max] [get_property $object slack_min]]
}
close $table
