# ----------------------------------------------------------------------------
# eco.tcl: slew, setup and hold repair on the routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl
source flow/constant_nets.tcl

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 5_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Instances are recorded first, so that only the nets on new, resized or moved cells lose
# their wires and are routed again. Untouched wires stay, with their extracted parasitics.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

repair_design -slew_margin 10
size_up_constant_drivers

unset_dont_use $::env(REPAIR_CELLS)
repair_timing -setup -setup_margin 5 -skip_last_gasp
set_dont_use $::env(REPAIR_CELLS)
repair_timing -hold -hold_margin 10 -allow_setup_violations

# Cells that were there before are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $::env(REPORTS)/5_eco_drc.rpt \
    -save_guide_updates \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -drc_report_iter_step 1 \
    -verbose 1

estimate_parasitics -global_routing
report_stage 5_eco
report_port_registers $::env(REPORTS)/5_eco_port_registers.txt
global_connect
write_db $::env(OUT_DB)
