# ----------------------------------------------------------------------------
# fence.tcl: nets wired outside the abstract's extent, unrouted under a fence
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
lassign $::env(ABSTRACT_OBSTRUCTION) x0 y0 x1 y1
set x0 [ord::microns_to_dbu $x0]
set y0 [ord::microns_to_dbu $y0]
set x1 [ord::microns_to_dbu $x1]
set y1 [ord::microns_to_dbu $y1]

# ----------------------------------------------------------------------------
# Nets with a shape outside the extent
# ----------------------------------------------------------------------------

set outside {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape xMin] < $x0 || [$shape yMin] < $y0 || [$shape xMax] > $x1 || [$shape yMax] > $y1} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        lappend outside $net
        puts "fence: [$net getName] has wire outside the extent"
    }
}
puts "fence: [llength $outside] nets with wire outside the extent"

# ----------------------------------------------------------------------------
# Fence
# ----------------------------------------------------------------------------

# Every routing layer up to the top signal layer is obstructed between the extent and the
# die edge. unfence.tcl removes these obstructions again after the route, so that the
# abstract keeps its own.
set die [$block getDieArea]
set top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(ROUTING_LAYERS) -] end]] getRoutingLevel]
set bands {}
foreach {bx0 by0 bx1 by1} [list \
        [$die xMin] $y1 [$die xMax] [$die yMax] \
        [$die xMin] [$die yMin] [$die xMax] $y0 \
        [$die xMin] $y0 $x0 $y1 \
        $x1 $y0 [$die xMax] $y1] {
    if {$bx1 > $bx0 && $by1 > $by0} {
        lappend bands [list $bx0 $by0 $bx1 $by1]
    }
}
set fences 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    foreach band $bands {
        odb::dbObstruction_create $block $layer {*}$band
        incr fences
    }
}
puts "fence: $fences obstructions on [llength $bands] bands"

# ----------------------------------------------------------------------------
# Unroute and global route
# ----------------------------------------------------------------------------

# A pin of each net is disconnected and connected again, so that the incremental global
# route takes the net up and writes it new guides inside the fence.
global_route -start_incremental
foreach net $outside {
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -allow_congestion

write_db $::env(OUT_DB)
