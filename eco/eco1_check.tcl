# ----------------------------------------------------------------------------
# eco1_check.tcl: router rule check around the rerouted wiring
# ----------------------------------------------------------------------------

# The held route does not hold corner and end-of-line spacing between new wires and the
# fixed special wiring, so the repaired database is checked by the router's own checker in
# the windows that the new wiring crosses, with every net regular again.
read_db $::env(IN_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}

set windows [open $::env(WINDOWS)]
set count 0
foreach line [split [string trim [read $windows]] "\n"] {
    incr count
    drt::check_drc -box $line -output_file $::env(OUT_PREFIX)_$count.rpt -marker_name eco1
}
close $windows
puts "eco1_check: $count windows checked"
