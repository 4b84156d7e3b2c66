# ----------------------------------------------------------------------------
# eco.tcl: slew, setup and hold repair on the routed database, up to global route
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl
source flow/constant_nets.tcl

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The SPEF is extracted in a session of its own, because extraction drops the router's
# patches from the wires. Run 6's database lost all 135,466 of them that way, and the
# router then counted 912,059 violations at 30% of its first pass.
read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF)

# Port delays count from the mean clock arrival found when the SDC is read, so it is read
# again over the parasitics. Read before them, the fast corner showed hold +3.7 ps on run 6
# where sign-off found -6.8 ps.
read_sdc $::env(SDC_FILE)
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

# Databases routed before the clock tree stage sized the SRAM clock gates still carry ICGx1
# there, which the repair above leaves alone.
foreach macro [get_cells -hierarchical -filter "ref_name == $::env(MACRO_MASTER)" *] {
    set clock_net [get_nets -of_objects [get_pins [get_full_name $macro]/clk]]
    foreach driver [get_pins -of_objects $clock_net -filter "direction == output"] {
        set gate [get_cells -of_objects $driver]
        if {[get_property $gate ref_name] ne "ICGx4_ASAP7_75t_R"} {
            replace_cell [get_full_name $gate] ICGx4_ASAP7_75t_R
        }
    }
}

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

# The routed wires of the other nets fill the global-route grid, so the rerouted nets are
# allowed to overflow there and detailed route settles them.
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# flow/eco_route.tcl routes the repaired database in sessions of its own (flow/eco_route.py).
write_db $::env(OUT_DB)
