# ----------------------------------------------------------------------------
# floorplan.tcl: core outline from cell area, rows and tracks
# ----------------------------------------------------------------------------

source flow/load.tcl

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps stand every 25 um in each row with an end cap at each end and beside each macro, about 0.3% of the core.
set row_height 0.27
set site_width 0.054
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / ($target - 0.003)}]

# Height in steps of 2.16 um (eight rows and 45 M4 tracks), so that macros on the north edge sit on both grids.
set step 2.16
set height [expr {$step * round(sqrt($core_area / $::env(CORE_ASPECT)) / $step)}]
set width [expr {$site_width * round($core_area / $height / $site_width)}]
set margin $::env(CORE_MARGIN)

# The outline is fixed at RTL freeze. The sizing above is then only reported.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    puts [format "floorplan: sized core %.3f x %.3f um, fixed core %s x %s um" \
        $width $height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
    set width $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
}

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2), aspect %.3f" \
    $cell_area $macro_area $width $height [expr {$width * $height}] [expr {$width / $height}]]

# ----------------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
    -site $::env(SITE)

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind, which would pull a net across the die.
set tie_low [get_lib_pins */TIELOx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)/L]
set tie_high [get_lib_pins */TIEHIx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)/H]
repair_tie_fanout -separation 0 [lindex $tie_low 0]
repair_tie_fanout -separation 0 [lindex $tie_high 0]

write_db $::env(OUT_DB)
