# ----------------------------------------------------------------------------
# eco_route.tcl: detailed route of the repaired database, keeping every untouched wire
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins that lost their access point in an earlier attempt
# ----------------------------------------------------------------------------

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# The router's incremental pass can stop with DRT-1231 on a pin of a net that the repair
# did not touch and that keeps its wire (run 9: u_regfile/entry[0][31]/SE). The driver
# (flow/eco_route.py) lists such pins, and their nets lose their wires here, so that the
# router routes them again from their guides. Nothing is dropped when the repair left
# every net its wire, since the router then does not run.
set dropped 0
set repaired [unrouted_nets $block]
if {$repaired && [info exists ::env(NO_ACCESS_PINS)] && [file exists $::env(NO_ACCESS_PINS)]} {
    set f [open $::env(NO_ACCESS_PINS)]
    foreach name [split [read $f] "\n"] {
        if {$name eq "" || [string match #* $name]} continue
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            # The router prints names with their brackets escaped.
            set iterm [$block findITerm [string map {"\\" ""} $name]]
        }
        if {$iterm eq "NULL"} {
            error "eco_route: pin $name not found"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "eco_route: pin $name has no net"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
        puts "eco_route: $name on [$net getName] routed again"
    }
    close $f
}
puts "eco_route: $dropped more nets lose their wires"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Every other net keeps its wire, so the router's first pass routes only the nets without
# one, and its later passes work only where markers remain. When the repair changed nothing
# (run 12: no setup, hold or slew miss on the routed extraction), every net keeps its wire,
# and a router pass over the whole die (about 30 minutes) would have nothing to route.
set to_route [unrouted_nets $block]
if {$to_route} {
    puts "eco_route: $to_route nets without a wire"
    detailed_route \
        -output_drc $::env(REPORTS)/5_eco_drc.rpt \
        -save_guide_updates \
        -verbose 1
} else {
    puts "eco_route: every net keeps its wire, so the router is not run"
}

set unrouted [unrouted_nets $block]
if {$unrouted} {
    error "eco_route: $unrouted nets left without a wire"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The final stage extracts the repaired database and reports its timing.
check_antennas -report_file $::env(REPORTS)/5_eco_antenna.rpt
global_connect
write_db $::env(OUT_DB)
