# ----------------------------------------------------------------------------
# eco1_route.tcl: route the changed nets among fixed wiring
# ----------------------------------------------------------------------------

# Every other net arrives as a special net with its wires as fixed shapes, so global and
# detailed routing see only the changed nets. The router's own incremental mode would take
# up the neighbours' wires and the clock trunks too.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
global_route -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A first attempt ends after pass 3, since a marker against a fixed wire does not go away
# in later passes.
set end_iteration {}
if {[info exists ::env(END_ITERATION)]} {
    set end_iteration [list -droute_end_iter $::env(END_ITERATION)]
}
detailed_route \
    -output_drc $::env(OUT_DRC) \
    -verbose 1 \
    {*}$end_iteration

write_def $::env(OUT_DEF)
