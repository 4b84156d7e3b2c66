# ----------------------------------------------------------------------------
# unfence.tcl: fence obstructions removed after the route
# ----------------------------------------------------------------------------

read_db $::env(IN_DB)
set block [ord::get_db_block]
lassign $::env(ABSTRACT_OBSTRUCTION) x0 y0 x1 y1
set x0 [ord::microns_to_dbu $x0]
set y0 [ord::microns_to_dbu $y0]
set x1 [ord::microns_to_dbu $x1]
set y1 [ord::microns_to_dbu $y1]

# Only the fence lies outside the extent, because the block has no obstruction of its own.
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {[llength [$block getObstructions]]} {
    error "unfence: [llength [$block getObstructions]] obstructions left inside the extent"
}
puts "unfence: $removed obstructions removed"

write_db $::env(OUT_DB)
