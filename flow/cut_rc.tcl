# ----------------------------------------------------------------------------
# cut_rc.tcl: via resistance for extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so extract_parasitics counted every
# via as a short. Sign-off's extraction gives each cut the platform's via resistance, and
# the flow's extractions do the same, so that the ECO repairs what sign-off times. The
# platform's RC settings state them in kohm (set_layer_rc -via), the database in ohm.
proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    set f [open $::env(PLATFORM_DIR)/setRC.tcl]
    set count 0
    foreach line [split [read $f] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kohm]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                error "cut_rc: no layer $name in the technology"
            }
            $layer setResistance [expr {$kohm * 1000.0}]
            incr count
        }
    }
    close $f
    if {$count == 0} {
        error "cut_rc: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    puts "cut_rc: $count cut layers given the platform's via resistance"
}
