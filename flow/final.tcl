# ----------------------------------------------------------------------------
# final.tcl: fill, extraction, final timing and netlist
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers of every threshold flavour, so that each gap matches its neighbours' implant.
# Decap cells are left out, because placed after routing they can break spacing to the wires.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so everything layout is written ahead of it.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_NETLIST)
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# The abstract's obstructions follow the extent of the block's shapes, which moves with the
# wiring near the north edge (151.799 um in release 1.1, 151.367 um in run 17).
# ABSTRACT_OBSTRUCTION (x0 y0 x1 y1 in um, as the LEF writes them) draws one rectangle on
# every obstructed layer instead, so that a new layout keeps the chip's abstract. A shape
# outside that rectangle stops the stage, since the abstract would then hide it.
if {[info exists ::env(ABSTRACT_OBSTRUCTION)]} {
    set extent $::env(ABSTRACT_OBSTRUCTION)
    lassign $extent x0 y0 x1 y1
    set f [open $::env(OUT_LEF)]
    set lines [split [read -nonewline $f] "\n"]
    close $f
    set rewritten {}
    set in_obs 0
    set layers 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
            if {$a < $x0 || $b < $y0 || $c > $x1 || $d > $y1} {
                error "final: obstruction $a $b $c $d lies outside ABSTRACT_OBSTRUCTION $extent"
            }
            if {[lindex $rewritten end] eq "     RECT  $extent ;"} continue
            set line "     RECT  $extent ;"
        } elseif {$in_obs && [regexp {^\s*LAYER\s} $line]} {
            incr layers
        } elseif {$in_obs} {
            error "final: unexpected line in the abstract's obstructions: $line"
        }
        lappend rewritten $line
    }
    if {!$layers} {
        error "final: the abstract has no obstruction to draw to ABSTRACT_OBSTRUCTION"
    }
    set f [open $::env(OUT_LEF) w]
    puts $f [join $rewritten "\n"]
    close $f
    puts "final: obstructions of $layers layers drawn to $extent"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same parasitics, and
# sign-off's extraction reads the same rules with the platform's via resistance.
source flow/cut_rc.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef -corner slow $::env(OUT_SPEF)
read_spef -corner fast $::env(OUT_SPEF)

# Port delays count from the register nearest the mean clock arrival when the SDC is read,
# so it is read again over the extraction. Read before it, run 6 showed hold +3.7 ps at the
# fast corner where sign-off found -6.8 ps.
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Final timing and electrical checks
# ----------------------------------------------------------------------------

report_stage 6_final
report_port_registers $::env(REPORTS)/6_final_port_registers.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS)/6_final_electrical.txt
report_clock_skew -setup -scenes slow > $::env(REPORTS)/6_final_clock.txt
report_clock_skew -hold -scenes fast >> $::env(REPORTS)/6_final_clock.txt
report_clock_latency -scenes slow >> $::env(REPORTS)/6_final_clock.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow \
    > $::env(REPORTS)/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast \
    > $::env(REPORTS)/6_final_hold_paths.txt
