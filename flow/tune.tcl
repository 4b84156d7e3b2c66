# ----------------------------------------------------------------------------
# tune.tcl: clock skew and hold by threshold flavour
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF)
read_sdc $::env(SDC_FILE)
report_stage 5_tune_before

# ----------------------------------------------------------------------------
# Clock skew by threshold voltage
# ----------------------------------------------------------------------------

# The three threshold flavours of a cell share one layout apart from the implant layers, so
# a clock cell changes flavour without a new wire. The latest registers' branches take SLVT
# cells and, where that is not enough, the earliest branches take RVT cells. A change stays
# only if it narrows the spread of register arrivals at the slow corner and keeps setup and
# hold above the floors below.
proc register_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict set arrivals $clock $iterm [expr {[dict get $corners slow] * 1e12}]
        }
    }
    return $arrivals
}

proc spread {arrivals} {
    set worst -1.0
    set ends {}
    dict for {clock pins} $arrivals {
        set order [lsort -real -stride 2 -index 1 $pins]
        set width [expr {[lindex $order end] - [lindex $order 1]}]
        if {$width > $worst} {
            set worst $width
            set ends [list $clock [lindex $order 1] [lindex $order end] [lindex $order 0] [lindex $order end-1]]
        }
    }
    return [list $worst {*}$ends]
}

# Clock cells from the register up to the port, nearest the port first
proc clock_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set cells [linsert $cells 0 $inst]
        set net [$input getNet]
    }
    return $cells
}

proc flavour {inst vt} {
    set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt"]
    return [[ord::get_db] findMaster $name]
}

proc timing_floors_met {} {
    return [expr {[sta::worst_slack_cmd max] * 1e12 >= $::env(TUNE_SETUP_FLOOR_PS)
                  && [sta::worst_slack_cmd min] * 1e12 >= $::env(TUNE_HOLD_FLOOR_PS)}]
}

set swaps 0
if {[info exists ::env(TUNE_SKEW_PS)]} {
    set arrivals [register_arrivals]
    lassign [spread $arrivals] width clock earliest latest early_pin late_pin
    puts [format "tune: %s arrivals %.1f to %.1f ps, spread %.1f ps" $clock $earliest $latest $width]

    # Registers below each clock cell
    set below {}
    dict for {name registers} $arrivals {
        dict for {iterm arrival} $registers {
            foreach inst [clock_cells $iterm] {
                dict lappend below $inst $iterm
            }
        }
    }

    set tried {}
    while {$width > $::env(TUNE_SKEW_PS) && $swaps < 200} {
        set pins [dict get $arrivals $clock]

        # The first untried cell, nearest the port, whose registers all stay off the other end
        set candidates {}
        foreach {pin vt fast} [list $late_pin SL 1 $early_pin R 0] {
            foreach inst [clock_cells $pin] {
                if {[dict exists $tried $inst]} continue
                set master [flavour $inst $vt]
                if {$master eq "NULL" || $master eq [$inst getMaster]} continue
                set bound [expr {$fast ? 1e9 : -1e9}]
                foreach register [dict get $below $inst] {
                    set arrival [dict get $pins $register]
                    set bound [expr {$fast ? min($bound, $arrival) : max($bound, $arrival)}]
                }
                if {$fast && $bound < $earliest + 2.0 || !$fast && $bound > $latest - 2.0} continue
                lappend candidates $inst $master
                break
            }
        }
        if {![llength $candidates]} break

        foreach {inst master} $candidates {
            dict set tried $inst 1
            set old [$inst getMaster]
            $inst swapMaster $master
            set new_arrivals [register_arrivals]
            set new [spread $new_arrivals]
            if {[lindex $new 0] < $width - 0.2 && [timing_floors_met]} {
                incr swaps
                set arrivals $new_arrivals
                lassign $new width clock earliest latest early_pin late_pin
                puts [format "tune: %s to %s, spread %.1f ps (%.1f to %.1f)" [$inst getName] \
                    [$master getName] $width $earliest $latest]
                break
            }
            puts [format "tune: %s to %s undone, spread %.1f ps" [$inst getName] [$master getName] [lindex $new 0]]
            $inst swapMaster $old
        }
    }
    puts [format "tune: %d clock cells changed flavour, spread %.1f ps" $swaps $width]
}

# ----------------------------------------------------------------------------
# Hold by threshold voltage
# ----------------------------------------------------------------------------

# Endpoints under TUNE_HOLD_PS at the fast corner get slower flavours on their data path,
# from the endpoint back to the launching register, SLVT to LVT and LVT to RVT. A change
# stays only if the endpoint gains and setup stays above its floor.
proc endpoint_hold {pin} {
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    return [expr {[$path slack] * 1e12}]
}

set slowed 0
if {[info exists ::env(TUNE_HOLD_PS)]} {
    set done {}
    foreach round {1 2 3} {
        set short {}
        foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                         -slack_max $::env(TUNE_HOLD_PS)] {
            lappend short [$path pin]
        }
        if {![llength $short]} break
        foreach pin $short {
            set slack [endpoint_hold $pin]
            if {$slack >= $::env(TUNE_HOLD_PS)} continue
            # The path's pins run from the endpoint back to the clock port. The cells up to
            # the launching register are taken, that register too, since a scan input is
            # often fed straight from the previous register's output.
            set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
            set endpoint [[sta::sta_to_db_pin $pin] getInst]
            set cells {}
            foreach point [[$path path] pins] {
                set iterm [sta::sta_to_db_pin $point]
                if {$iterm eq "" || $iterm eq "NULL"} break
                set inst [$iterm getInst]
                if {$inst eq $endpoint || [lsearch -exact $cells $inst] >= 0} continue
                if {[[$inst getMaster] isBlock]} break
                lappend cells $inst
                if {[[$inst getMaster] isSequential]} break
            }
            foreach inst $cells {
                if {[dict exists $done $inst]} continue
                set name [[$inst getMaster] getName]
                set vt [expr {[string match *_SL $name] ? "L" : [string match *_L $name] ? "R" : ""}]
                if {$vt eq "" || [flavour $inst $vt] eq "NULL"} continue
                set old [$inst getMaster]
                $inst swapMaster [flavour $inst $vt]
                set gained [endpoint_hold $pin]
                if {$gained > $slack + 0.1 && [sta::worst_slack_cmd max] * 1e12 >= $::env(TUNE_SETUP_FLOOR_PS)} {
                    dict set done $inst 1
                    incr slowed
                    puts [format "tune: %s to %s, hold at %s %.1f to %.1f ps" [$inst getName] \
                        [[$inst getMaster] getName] [get_full_name $pin] $slack $gained]
                    set slack $gained
                    if {$slack >= $::env(TUNE_HOLD_PS)} break
                } else {
                    $inst swapMaster $old
                }
            }
        }
    }
    puts "tune: $slowed data path cells changed flavour"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_stage 5_tune
write_db $::env(OUT_DB)
