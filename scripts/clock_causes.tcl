# ----------------------------------------------------------------------------
# clock_causes.tcl: clock tree power, insertion delay and hold buffers
# ----------------------------------------------------------------------------

# Arrivals are the clock_arrival values that sign-off uses, midway between early and late,
# with the routed parasitics at both corners. Power comes from sign-off's own table at TT.

proc fail {message} {
    puts stderr "clock_causes: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Register clock pins at TT
# ----------------------------------------------------------------------------

# Sign-off's table gives one figure a register. This session, started by the main one with
# CAUSES_PART=registers, repeats sign-off's power setup at TT and measures every register
# twice: as annotated, then with every pin but the clock held still (its duty kept), which
# leaves the internal power that the clock pin draws.
if {[info exists ::env(CAUSES_PART)] && $::env(CAUSES_PART) eq "registers"} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty [string map {_SS_ _TT_} $lib]
    }
    read_db $::env(IN_DB)
    read_spef $::env(IN_SPEF)
    set power_folder [file dirname $::env(POWER_TSV)]
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $power_folder/ports.sdc
    namespace eval ::so {}
    source [file dirname $power_folder]/activity/activity.tcl

    set registers {}
    foreach inst [all_registers -cells] {
        if {[get_property $inst ref_name] ne $::env(MACRO_MASTER)} { lappend registers $inst }
    }
    set scene [sta::cmd_scene]
    foreach inst $registers {
        set before([get_full_name $inst]) [sta::instance_power $inst $scene]
    }

    # Duties are read before the first change, since each change makes the next read propagate
    # the activity again.
    set held {}
    foreach inst $registers {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} continue
            lappend held $pin [lindex [get_property $pin activity] 1]
        }
    }
    foreach {pin duty} $held {
        sta::set_power_pin_activity $pin 0 $duty
    }
    foreach inst $registers {
        set name [get_full_name $inst]
        puts "register_clock $name [lindex $before($name) 0] [lindex [sta::instance_power $inst $scene] 0]"
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# POWER_TSV is sign-off's power/instances.tsv. Its clock group list, port loads and report
# sit beside it and above it, with the activity of the workload.
foreach name {IN_DB IN_SPEF POWER_TSV} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    if {![file readable $::env($name)]} {
        fail "$name $::env($name) is missing or unreadable"
    }
}
set power_folder [file dirname $::env(POWER_TSV)]
set groups_file $power_folder/clocks.log
set signoff_report [file dirname $power_folder]/report.json
set activity_script [file dirname $power_folder]/activity/activity.tcl
foreach file [list $groups_file $signoff_report $power_folder/ports.sdc $activity_script] {
    if {![file readable $file]} {
        fail "$file is missing or unreadable"
    }
}

proc ruled {title} {
    puts ""
    puts [string repeat - 100]
    puts $title
    puts [string repeat - 100]
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc range_of {values} {
    if {![llength $values]} { return {0.0 0.0 0.0} }
    return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

proc span {values} {
    if {![llength $values]} { return "-" }
    return "[tcl::mathfunc::min {*}$values]-[tcl::mathfunc::max {*}$values]"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Database and power table
# ----------------------------------------------------------------------------

source flow/corners.tcl

# Sign-off writes one row an instance, so the table and the database must name the same set.
set tsv [open $::env(POWER_TSV)]
set header [gets $tsv]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$::env(POWER_TSV) does not start with sign-off's power header"
}
set line_number 1
while {[gets $tsv line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "$::env(POWER_TSV) line $line_number can't be read: $line"
    }
    set power([lindex $fields 0]) [lrange $fields 1 5]
}
close $tsv

set leaf_count 0
set absent {}
foreach inst [sta::network_leaf_instances] {
    incr leaf_count
    set name [plain [get_full_name $inst]]
    if {![info exists power($name)]} {
        lappend absent $name
    } elseif {[lindex $power($name) 0] ne [get_property $inst ref_name]} {
        fail "$::env(POWER_TSV) gives $name as [lindex $power($name) 0], the database as [get_property $inst ref_name]"
    }
}
if {[llength $absent] || $leaf_count != [array size power]} {
    fail "$::env(POWER_TSV) does not fit $::env(IN_DB): [array size power] rows, $leaf_count instances,\
        [llength $absent] without a row (first: [lrange $absent 0 2])"
}

# The register session runs while this one waits, so that only one of them times at once.
set ::env(CAUSES_PART) registers
if {[catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1} register_log]} {
    fail "the register clock-pin session failed: [join [lrange [split $register_log \n] end-4 end] { | }]"
}
unset ::env(CAUSES_PART)
foreach {all name before after} [regexp -all -inline -line {^register_clock (\S+) (\S+) (\S+)$} $register_log] {
    set register_clock($name) [list $before $after]
}

set signoff_text [read [set file [open $signoff_report]]]
close $file
foreach figure {clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw clock_skew_ns} {
    if {![regexp "\"$figure\":\\s*(\[-0-9.eE+\]+)" $signoff_text -> value]} {
        fail "$signoff_report has no $figure"
    }
    set signoff($figure) $value
}

set groups_text [read [set file [open $groups_file]]]
close $file
foreach {all group name} [regexp -all -inline -line {^GROUP (\w+) (\S+)$} $groups_text] {
    set signoff_group($name) $group
}
if {![array size signoff_group]} {
    fail "$groups_file lists no power group"
}

proc watts {name column} {
    return [lindex $::power([plain $name]) $column]
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF)

# Port delays count from the mean clock arrival found when the SDC is read, so it is read
# again over the parasitics.
read_sdc $::env(SDC_FILE)
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

foreach pin [sta::all_registers -clock_pins] {
    set register_pin([get_full_name $pin]) $pin
}

proc output_pin {inst} {
    return [get_pins -quiet -of_objects $inst -filter "direction == output"]
}

proc loads_of {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Cells are keyed by name, sinks by clock pin. Level counts the clock cells between the port
# and the cell or sink.
set cells {}
set sinks {}
set clock_nets {}
set strays {}
foreach clock_name {clk_core clk_ctrl} {
    set port_net [[[ord::get_db_block] findBTerm $clock_name] getNet]
    if {$port_net eq "NULL"} {
        fail "port $clock_name has no net"
    }
    set queue [list [list [get_nets [$port_net getName]] port:$clock_name 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent level
        dict set clock_nets [get_full_name $net] 1
        foreach pin [loads_of $net] {
            set pin_name [get_full_name $pin]
            set inst [$pin instance]
            set name [get_full_name $inst]
            set ref [get_property $inst ref_name]
            set port [get_property $pin lib_pin_name]
            if {[info exists register_pin($pin_name)]} {
                dict set sinks $pin_name [dict create parent $parent level $level clock $clock_name \
                    inst $name macro [expr {$ref eq $::env(MACRO_MASTER)}] pin $pin]
                continue
            }
            set is_gate [expr {[string match ICG* $ref] && $port eq "CLK"}]
            set is_buffer [expr {[regexp {^(BUF|INV|CKINV)} $ref] && $port eq "A"}]
            if {!$is_gate && !$is_buffer} {
                lappend strays "$pin_name ($ref)"
                continue
            }
            if {[dict exists $cells $name]} {
                fail "$name is reached twice from the clock ports"
            }
            set output [output_pin $inst]
            set output_net [expr {$output eq "" ? "NULL" : [$output net]}]
            set loads [expr {$output_net eq "NULL" ? {} : [loads_of $output_net]}]
            dict set cells $name [dict create ref $ref parent $parent level $level clock $clock_name \
                input $pin output $output fanout [llength $loads]]
            set children($name) {}
            set sink_pins($name) {}
            lappend children($parent) $name
            if {[llength $loads]} {
                lappend queue [list $output_net $name [expr {$level + 1}]]
            }
        }
    }
}
if {[llength $strays]} {
    fail "[llength $strays] clock net loads are neither a clock cell nor a register clock pin: [lrange $strays 0 4]"
}
set unreached [expr {[array size register_pin] - [dict size $sinks]}]
if {$unreached} {
    fail "$unreached register clock pins are not reached from clk_core or clk_ctrl"
}
dict for {pin sink} $sinks {
    lappend sink_pins([dict get $sink parent]) $pin
}
dict for {name cell} $cells {
    dict set cells $name sinks [llength $sink_pins($name)]
}

# Sinks below each cell, deepest cells first
set below_count {}
foreach item [lsort -integer -decreasing -index 0 [lmap {name cell} $cells {list [dict get $cell level] $name}]] {
    set name [lindex $item 1]
    set below [llength $sink_pins($name)]
    foreach child $children($name) {
        incr below [dict get $below_count $child]
    }
    dict set below_count $name $below
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

# Coarse gates are the u_icg cell of each RTL zfp_clock_gate, fine gates the ones that
# synthesis adds (named _<n>_). Dummy loads drive nothing. Every other buffer takes its
# class from the step that named it.
set unclassified {}
dict for {name cell} $cells {
    set ref [dict get $cell ref]
    set base [lindex [split [plain $name] /] end]
    if {[string match ICG* $ref]} {
        if {[string match *.u_icg $base]} {
            set type coarse
        } elseif {[regexp {^_[0-9]+_$} $base]} {
            set type fine
        } else {
            set type ""
        }
    } elseif {[string match clkload* $base]} {
        set type [expr {[dict get $cell fanout] == 0 ? "dummy" : ""}]
    } elseif {[dict get $cell fanout] == 0} {
        set type ""
    } elseif {[string match ctrl_delay_* $base]} {
        set type [expr {[dict get $cell clock] eq "clk_ctrl" ? "ctrl_delay" : ""}]
    } elseif {[string match clksplit_* $base]} {
        set type split
    } elseif {[string match delaybuf_* $base]} {
        set type delaybuf
    } elseif {[string match clkbuf_* [plain $name]]} {
        set type [expr {[dict get $cell sinks] ? "leaf" : "branch"}]
    } else {
        set type ""
    }
    if {$type eq ""} {
        lappend unclassified "$name ($ref, fanout [dict get $cell fanout])"
    }
    dict set cells $name type $type
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] clock cells are not classified: [lrange $unclassified 0 4]"
}

set types {branch leaf delaybuf ctrl_delay split coarse fine dummy}
array set type_label {
    branch      "root/branch buffer"
    leaf        "leaf buffer"
    delaybuf    "tree delay buffer"
    ctrl_delay  "clk_ctrl delay chain"
    split       "clock-split buffer"
    coarse      "coarse ICG"
    fine        "fine ICG"
    dummy       "dummy load"
}

# Nearest coarse and fine gate above each cell and sink
proc gates_above {parent} {
    set coarse ""
    set fine ""
    while {[dict exists $::cells $parent]} {
        set type [dict get $::cells $parent type]
        if {$type eq "coarse" && $coarse eq ""} { set coarse $parent }
        if {$type eq "fine" && $fine eq "" && $coarse eq ""} { set fine $parent }
        set parent [dict get $::cells $parent parent]
    }
    return [list $coarse $fine]
}

dict for {pin sink} $sinks {
    lassign [gates_above [dict get $sink parent]] coarse fine
    dict set sinks $pin coarse $coarse
    dict set sinks $pin fine $fine
}
dict for {name cell} $cells {
    lassign [gates_above [dict get $cell parent]] coarse fine
    dict set cells $name coarse $coarse
    dict set cells $name fine $fine
}

# Coarse gates at or below each cell, deepest cells first
set coarse_below {}
foreach item [lsort -integer -decreasing -index 0 [lmap {name cell} $cells {list [dict get $cell level] $name}]] {
    set name [lindex $item 1]
    set found [expr {[dict get $cells $name type] eq "coarse"}]
    foreach child $children($name) {
        incr found [dict get $coarse_below $child]
    }
    dict set coarse_below $name $found
}

# Domain of a cell or register: its coarse gate, the root tree above the coarse gates, or the
# branches that no coarse gate reaches
proc domain_of {name} {
    if {[dict exists $::cells $name]} {
        set cell [dict get $::cells $name]
        if {[dict get $cell type] eq "coarse"} { return $name }
        if {[dict get $cell coarse] ne ""} { return [dict get $cell coarse] }
        if {[dict get $::coarse_below $name]} { return "[dict get $cell clock] root tree" }
        return "[dict get $cell clock] no coarse gate"
    }
    set sink [dict get $::sinks $name]
    if {[dict get $sink coarse] ne ""} { return [dict get $sink coarse] }
    return "[dict get $sink clock] no coarse gate"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# {corner ps} at a pin, rising edge, for the pin's own clock
proc arrival {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock]} {
        fail "no $clock arrival at [get_full_name $pin]"
    }
    set result {}
    dict for {corner seconds} [dict get $found $clock] {
        dict set result $corner [expr {$seconds * 1e12}]
    }
    return $result
}

dict for {name cell} $cells {
    dict set cells $name arrival [arrival [dict get $cell input] [dict get $cell clock]]
}
set latencies [::clock_arrival::latencies]
dict for {pin sink} $sinks {
    set clock [dict get $sink clock]
    set handle [dict get $sink pin]
    if {![dict exists $latencies $clock $handle]} {
        fail "$pin has no active edge of $clock"
    }
    set times {}
    dict for {corner seconds} [dict get $latencies $clock $handle] {
        dict set times $corner [expr {$seconds * 1e12}]
    }
    dict set sinks $pin arrival $times
}
foreach clock_name {clk_core clk_ctrl} {
    set port_arrival($clock_name) [arrival [sta::get_port_pin [get_ports $clock_name]] $clock_name]
}

proc arrival_of {node corner} {
    if {[string match port:* $node]} {
        return [dict get $::port_arrival([string range $node 5 end]) $corner]
    }
    return [dict get $::cells $node arrival $corner]
}

# Delay of one stage: from the driving cell's input to the next cell's or sink's input
proc stage_delay {parent arrival corner} {
    return [expr {[dict get $arrival $corner] - [arrival_of $parent $corner]}]
}

# ----------------------------------------------------------------------------
# 1. Clock power by type and level
# ----------------------------------------------------------------------------

ruled "1. Clock power at TT from sign-off's instances.tsv, by cell type and by tree level"

foreach type $types {
    set count($type) 0
    foreach column {1 2 3 4} { set type_power($type,$column) 0.0 }
}
set levels {}
dict for {name cell} $cells {
    set type [dict get $cell type]
    set level [dict get $cell level]
    incr count($type)
    foreach column {1 2 3 4} {
        set type_power($type,$column) [expr {$type_power($type,$column) + [watts $name $column]}]
    }
    if {![info exists level_count($level,$type)]} { set level_count($level,$type) 0 }
    incr level_count($level,$type)
    if {![info exists level_power($level)]} { set level_power($level) 0.0 }
    set level_power($level) [expr {$level_power($level) + [watts $name 4]}]
    dict set levels $level 1
}

set total_power 0.0
foreach type $types {
    set total_power [expr {$total_power + $type_power($type,4)}]
}
puts "Clock cells by type, with sign-off's power split, in mW:"
puts [format "%-22s %6s %10s %10s %10s %10s %7s" type cells internal switching leakage total share]
foreach type $types {
    puts [format "%-22s %6d %10.4f %10.4f %10.4f %10.4f %6.1f%%" $type_label($type) $count($type) \
        [expr {$type_power($type,1) * 1e3}] [expr {$type_power($type,2) * 1e3}] [expr {$type_power($type,3) * 1e3}] \
        [expr {$type_power($type,4) * 1e3}] [expr {100.0 * $type_power($type,4) / $total_power}]]
}
puts [format "%-22s %6d %43.4f" "clock network" [dict size $cells] [expr {$total_power * 1e3}]]

puts ""
puts "Clock cells by level (clock cells between the port and the cell), counts by type and total mW:"
set heading [format "%-5s" level]
foreach type $types {
    append heading [format " %9s" $type]
}
puts "$heading [format %9s mW]"
foreach level [lsort -integer [dict keys $levels]] {
    set row [format "%-5d" $level]
    foreach type $types {
        set value [expr {[info exists level_count($level,$type)] ? $level_count($level,$type) : 0}]
        append row [format " %9d" $value]
    }
    puts "$row [format %9.4f [expr {$level_power($level) * 1e3}]]"
}

# Sign-off's clock group holds every instance whose output pin carries a clock.
puts ""
set in_group {}
set only_here {}
set only_signoff {}
dict for {name cell} $cells {
    set plain_name [plain $name]
    if {[info exists signoff_group($plain_name)] && $signoff_group($plain_name) eq "clock"} {
        dict set in_group $plain_name 1
    } else {
        lappend only_here $plain_name
    }
}
foreach {name group} [array get signoff_group] {
    if {$group eq "clock" && ![dict exists $in_group $name]} {
        lappend only_signoff $name
    }
}
set group_power 0.0
foreach {name group} [array get signoff_group] {
    if {$group eq "clock"} {
        if {![info exists power($name)]} {
            fail "$groups_file names $name, which $::env(POWER_TSV) does not hold"
        }
        set group_power [expr {$group_power + [lindex $power($name) 4]}]
    }
}
puts [format "Clock network above: %.4f mW. Sign-off's clock_power_mw: %.4f mW (difference %.4f mW)." \
    [expr {$total_power * 1e3}] $signoff(clock_power_mw) [expr {$total_power * 1e3 - $signoff(clock_power_mw)}]]
puts [format "Sign-off's clock group (%s): %d instances, %.4f mW from the same table." \
    [file tail $groups_file] [expr {[dict size $in_group] + [llength $only_signoff]}] [expr {$group_power * 1e3}]]
puts "Clock cells outside that group: [llength $only_here] [lrange $only_here 0 4]"
puts "Group members outside the clock network: [llength $only_signoff] [lrange $only_signoff 0 4]"

# Registers and SRAMs stay in their own groups, so their clock-pin power is not in the figure.
foreach kind {register macro} {
    set part($kind) 0.0
    set part_count($kind) 0
    set part_groups($kind) {}
}
dict for {pin sink} $sinks {
    set kind [expr {[dict get $sink macro] ? "macro" : "register"}]
    set name [plain [dict get $sink inst]]
    set part($kind) [expr {$part($kind) + [lindex $power($name) 4]}]
    incr part_count($kind)
    set group [expr {[info exists signoff_group($name)] ? $signoff_group($name) : "combinational"}]
    if {[dict get $sink macro]} { set group macro }
    dict set part_groups($kind) $group 1
}
puts [format "Clock sinks: %d registers (group %s), %.4f mW in their rows, every pin's power together;" \
    $part_count(register) [join [dict keys $part_groups(register)] ,] [expr {$part(register) * 1e3}]]
puts [format "             %d SRAMs (group macro), %.4f mW in the table without sign-off's macro figure." \
    $part_count(macro) [expr {$part(macro) * 1e3}]]
puts "The table gives one figure an instance, so the register clock-pin part is measured again at TT."

# Register clock pins, by the gating above them
set registers_here {}
dict for {pin sink} $sinks {
    if {![dict get $sink macro]} { dict set registers_here [plain [dict get $sink inst]] $pin }
}
set missing {}
foreach name [dict keys $registers_here] {
    if {![info exists register_clock($name)]} { lappend missing $name }
}
if {[llength $missing] || [array size register_clock] != [dict size $registers_here]} {
    fail "the register clock-pin session measured [array size register_clock] registers, this one finds\
        [dict size $registers_here] ([llength $missing] not measured, first: [lrange $missing 0 2])"
}
set table_internal 0.0
set session_internal 0.0
set classes {none fine coarse both}
foreach class $classes {
    set class_count($class) 0
    set class_power($class) 0.0
}
dict for {name pin} $registers_here {
    lassign $register_clock($name) before after
    set table_internal [expr {$table_internal + [lindex $power($name) 1]}]
    set session_internal [expr {$session_internal + $before}]
    set sink [dict get $sinks $pin]
    set class [lindex $classes [expr {([dict get $sink fine] ne "") + 2 * ([dict get $sink coarse] ne "")}]]
    incr class_count($class)
    set class_power($class) [expr {$class_power($class) + $after}]
}
if {abs($session_internal - $table_internal) > 0.01 * $table_internal} {
    fail [format "the register clock-pin session reads %.4f mW of register internal power, instances.tsv %.4f mW" \
        [expr {$session_internal * 1e3}] [expr {$table_internal * 1e3}]]
}
puts [format "Register internal power, TT: %.4f mW in instances.tsv, %.4f mW in the session that measures it again." \
    [expr {$table_internal * 1e3}] [expr {$session_internal * 1e3}]]
puts "Register clock-pin internal power (other pins held still), by the gates above the register:"
puts [format "%-30s %6s %10s" "gates above" regs mW]
set clock_pin_total 0.0
foreach class $classes {
    puts [format "%-30s %6d %10.4f" [dict get {none "none" fine "fine only" coarse "coarse only" both "coarse and fine"} $class] \
        $class_count($class) [expr {$class_power($class) * 1e3}]]
    set clock_pin_total [expr {$clock_pin_total + $class_power($class)}]
}
puts [format "%-30s %6d %10.4f   (group sequential, outside clock_power_mw)" "all registers" [dict size $registers_here] \
    [expr {$clock_pin_total * 1e3}]]
puts [format "Sign-off's groups: sequential %.4f mW, combinational %.4f mW, macro %.4f mW." \
    $signoff(sequential_power_mw) $signoff(combinational_power_mw) $signoff(macro_power_mw)]

# Tree and register clock-pin power by domain
dict for {name cell} $cells {
    set domain [domain_of $name]
    if {![info exists domain_tree($domain)]} {
        set domain_tree($domain) 0.0
        set domain_cells($domain) 0
    }
    set domain_tree($domain) [expr {$domain_tree($domain) + [watts $name 4]}]
    incr domain_cells($domain)
}
dict for {pin sink} $sinks {
    if {[dict get $sink macro]} continue
    set domain [domain_of $pin]
    if {![info exists domain_registers($domain)]} {
        set domain_registers($domain) 0
        set domain_pins($domain) 0.0
    }
    incr domain_registers($domain)
    set domain_pins($domain) [expr {$domain_pins($domain) + [lindex $register_clock([plain [dict get $sink inst]]) 1]}]
}
set ranked {}
foreach domain [lsort -unique [concat [array names domain_tree] [array names domain_registers]]] {
    foreach table {domain_tree domain_cells domain_registers domain_pins} {
        if {![info exists ${table}($domain)]} { set ${table}($domain) 0 }
    }
    lappend ranked [list [expr {$domain_tree($domain) + $domain_pins($domain)}] $domain]
}
puts ""
puts "Clock tree power and register clock-pin power by domain (coarse gate, the root tree above the"
puts "coarse gates, or the branches no coarse gate reaches), in mW, at most 15 rows:"
puts [format "%-34s %6s %9s %6s %10s %9s" domain cells tree regs "reg pins" total]
set row_format "%-34s %6d %9.4f %6d %10.4f %9.4f"
set rest {0 0.0 0 0.0 0}
set ranked [lsort -real -decreasing -index 0 $ranked]
foreach item $ranked {
    set domain [lindex $item 1]
    set values [list $domain_cells($domain) $domain_tree($domain) $domain_registers($domain) $domain_pins($domain)]
    if {[lsearch -exact $ranked $item] < 14 || [llength $ranked] <= 15} {
        lassign $values cell_count tree register_count pins
        puts [format $row_format [plain $domain] $cell_count [expr {$tree * 1e3}] $register_count [expr {$pins * 1e3}] \
            [expr {($tree + $pins) * 1e3}]]
    } else {
        set rest [lmap total $rest value [concat $values 1] {expr {$total + $value}}]
    }
}
lassign $rest cell_count tree register_count pins domains
if {$domains} {
    puts [format $row_format "$domains other domains" $cell_count [expr {$tree * 1e3}] $register_count [expr {$pins * 1e3}] \
        [expr {($tree + $pins) * 1e3}]]
}

# ----------------------------------------------------------------------------
# 2. Coarse gates
# ----------------------------------------------------------------------------

ruled "2. Coarse clock gates and ungated branches at SS (slow corner, routed parasitics), in ps"

# Groups of sinks: each coarse gate's own, then those with no coarse gate above
proc group_key {sink} {
    set coarse [dict get $sink coarse]
    if {$coarse ne ""} { return $coarse }
    set clock [dict get $sink clock]
    return [expr {[dict get $sink fine] eq "" ? "$clock ungated" : "$clock fine-gated only"}]
}

set coarse_gates {}
dict for {name cell} $cells {
    if {[dict get $cell type] eq "coarse"} {
        lappend coarse_gates [list [dict get $cell arrival slow] $name]
    }
}
set coarse_gates [lmap item [lsort -real -index 0 $coarse_gates] {lindex $item 1}]
set group_names [concat $coarse_gates {{clk_core ungated} {clk_core fine-gated only} {clk_ctrl ungated} {clk_ctrl fine-gated only}}]

set group_data {}
dict for {pin sink} $sinks {
    dict lappend group_data [group_key $sink] $pin
}

puts "Each coarse gate owns the registers and SRAMs below it down to the next coarse gate. Depth counts"
puts "the clock cells between the gate (or port) and the register; delay is register arrival minus the"
puts "arrival at the gate's clock pin (or the port)."
puts [format "%-34s %-5s %3s %7s %5s %4s %7s %7s %7s %5s %7s %5s" \
    "gate" cell lvl "at CLK" regs SRAM "min" "mean" "max" depth "delay" fine]
foreach group $group_names {
    if {![dict exists $group_data $group]} continue
    set registers 0
    set macros 0
    set times {}
    set depths {}
    foreach pin [dict get $group_data $group] {
        set sink [dict get $sinks $pin]
        if {[dict get $sink macro]} { incr macros } else { incr registers }
        lappend times [dict get $sink arrival slow]
        if {[dict exists $cells $group]} {
            lappend depths [expr {[dict get $sink level] - [dict get $cells $group level] - 1}]
        } else {
            lappend depths [dict get $sink level]
        }
    }
    lassign [range_of $times] low average high
    if {[dict exists $cells $group]} {
        set cell [dict get $cells $group]
        set start [dict get $cell arrival slow]
        set ref [string map {_ASAP7_75t_ -} [dict get $cell ref]]
        set level [dict get $cell level]
        set fine_count 0
        dict for {name other} $cells {
            if {[dict get $other type] eq "fine" && [dict get $other coarse] eq $group} { incr fine_count }
        }
        set label [plain $group]
    } else {
        set clock [lindex $group 0]
        set start [dict get $port_arrival($clock) slow]
        set ref port
        set level -
        set fine_count -
        if {[string match "* fine-gated only" $group]} {
            set fine_count 0
            dict for {name other} $cells {
                if {[dict get $other type] eq "fine" && [dict get $other coarse] eq "" && [dict get $other clock] eq $clock} {
                    incr fine_count
                }
            }
        }
        set label $group
    }
    puts [format "%-34s %-5s %3s %7.1f %5d %4d %7.1f %7.1f %7.1f %5s %7.1f %5s" \
        $label [lindex [split $ref -] 0] $level $start $registers $macros $low $average $high \
        [span $depths] [expr {$average - $start}] $fine_count]
}

foreach clock_name {clk_core clk_ctrl} {
    set times {}
    set depths {}
    dict for {pin sink} $sinks {
        if {[dict get $sink clock] ne $clock_name || [dict get $sink macro]} continue
        lappend times [dict get $sink arrival slow]
        lappend depths [dict get $sink level]
    }
    lassign [range_of $times] low average high
    puts [format "%-34s %-5s %3s %7.1f %5d %4s %7.1f %7.1f %7.1f %5s %7.1f" \
        "$clock_name all registers" port - [dict get $port_arrival($clock_name) slow] [llength $times] - \
        $low $average $high [span $depths] [expr {$average - [dict get $port_arrival($clock_name) slow]}]]
}

# Coarse gates below another gate
set nested {}
foreach gate $coarse_gates {
    set parent [dict get $cells $gate parent]
    while {[dict exists $cells $parent] && [dict get $cells $parent type] ni {coarse fine}} {
        set parent [dict get $cells $parent parent]
    }
    if {[dict exists $cells $parent]} {
        lappend nested "[plain $gate] under [dict get $cells $parent type] gate [plain $parent]"
    }
}
puts ""
puts "Coarse gates below another gate: [llength $nested]"
foreach line $nested {
    puts "  $line"
}

# Fine gates by the coarse gate above them
puts ""
puts "Fine gates grouped by the coarse gate above them. Sinks are the registers whose nearest gate is"
puts "the fine gate, depth the clock cells between it and them, delay their mean arrival minus the"
puts "arrival at the fine gate's clock pin."
puts [format "%-34s %5s %15s %7s %7s %15s" "above" gates "sinks min/avg/max" "all" depth "delay min/avg/max"]
set fine_groups {}
set fine_sinks {}
dict for {name cell} $cells {
    if {[dict get $cell type] ne "fine"} continue
    set above [dict get $cell coarse]
    if {$above eq ""} { set above "[dict get $cell clock] no coarse gate" }
    dict lappend fine_groups $above $name
}
foreach pin [dict keys $sinks] {
    set fine [dict get $sinks $pin fine]
    if {$fine ne ""} { dict lappend fine_sinks $fine $pin }
}
foreach above [concat $coarse_gates {{clk_core no coarse gate} {clk_ctrl no coarse gate}}] {
    if {![dict exists $fine_groups $above]} continue
    set sizes {}
    set depths {}
    set delays {}
    foreach gate [dict get $fine_groups $above] {
        set pins [expr {[dict exists $fine_sinks $gate] ? [dict get $fine_sinks $gate] : {}}]
        lappend sizes [llength $pins]
        set times {}
        foreach pin $pins {
            lappend depths [expr {[dict get $sinks $pin level] - [dict get $cells $gate level] - 1}]
            lappend times [dict get $sinks $pin arrival slow]
        }
        if {[llength $times]} {
            lappend delays [expr {[mean $times] - [dict get $cells $gate arrival slow]}]
        }
    }
    lassign [range_of $sizes] low average high
    lassign [range_of $delays] delay_low delay_average delay_high
    puts [format "%-34s %5d %4d/%5.1f/%4d %7d %7s %5.1f/%5.1f/%5.1f" [plain $above] [llength $sizes] \
        $low $average $high [tcl::mathop::+ {*}$sizes] [span $depths] $delay_low $delay_average $delay_high]
}

# ----------------------------------------------------------------------------
# 3. Balancing buffers
# ----------------------------------------------------------------------------

ruled "3. Buffers that only balance, and where the insertion delay goes, at SS in ps"

# A buffer whose output reaches exactly one clock cell, dummy loads aside, only adds delay.
proc real_children {name} {
    set found {}
    foreach child $::children($name) {
        if {[dict get $::cells $child type] ne "dummy"} { lappend found $child }
    }
    return $found
}

set single {}
dict for {name cell} $cells {
    if {[dict get $cell type] in {coarse fine dummy} || [dict get $cell sinks]} continue
    set driven [real_children $name]
    if {[llength $driven] == 1} {
        set child [lindex $driven 0]
        dict set single $name [dict create child $child \
            delay [expr {[dict get $cells $child arrival slow] - [dict get $cell arrival slow]}] \
            dummies [expr {[llength $children($name)] - 1}]]
    }
}

puts "Buffers driving exactly one clock cell (buffer or ICG), dummy loads aside. Delay is from the"
puts "buffer's input to the input of the cell it drives."
puts [format "%-22s %6s %9s %10s %10s %10s" type buffers "+dummies" mW "delay sum" "delay avg"]
foreach type {branch delaybuf ctrl_delay split} {
    set buffers 0
    set with_dummies 0
    set milliwatts 0.0
    set delays {}
    dict for {name entry} $single {
        if {[dict get $cells $name type] ne $type} continue
        incr buffers
        if {[dict get $entry dummies]} { incr with_dummies }
        set milliwatts [expr {$milliwatts + [watts $name 4] * 1e3}]
        lappend delays [dict get $entry delay]
    }
    if {!$buffers} continue
    puts [format "%-22s %6d %9d %10.4f %10.1f %10.1f" $type_label($type) $buffers $with_dummies $milliwatts \
        [tcl::mathop::+ {*}$delays] [mean $delays]]
}

# Chains of such buffers, longest first
set chains {}
dict for {name entry} $single {
    set parent [dict get $cells $name parent]
    if {[dict exists $single $parent]} continue
    set chain [list $name]
    set last $name
    while {[dict exists $single [dict get $single $last child]]} {
        set last [dict get $single $last child]
        lappend chain $last
    }
    set end [dict get $single $last child]
    set delay [expr {[dict get $cells $end arrival slow] - [dict get $cells $name arrival slow]}]
    lappend chains [list [llength $chain] $delay $name $end [dict get $below_count $end]]
}
set lengths {}
foreach chain $chains {
    dict incr lengths [lindex $chain 0]
}
puts ""
puts "[llength $chains] chains of single-fanout buffers; buffers a chain: chains"
puts "  [join [lmap length [lsort -integer [dict keys $lengths]] {format "%d: %d" $length [dict get $lengths $length]}] {,  }]"
puts ""
puts "Longest chains (at most 15), with the delay from the first buffer's input to the driven cell:"
puts [format "%-44s %-40s %6s %7s %6s" "first buffer" "drives" buffers delay sinks]
foreach chain [lrange [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $chains]] 0 14] {
    lassign $chain length delay first end below
    puts [format "%-44s %-40s %6d %7.1f %6d" [plain $first] [plain $end] $length $delay $below]
}

# Tree delay buffers and the clk_ctrl chain as a whole
puts ""
foreach type {delaybuf ctrl_delay} {
    set milliwatts 0.0
    set delays {}
    set lone 0
    dict for {name cell} $cells {
        if {[dict get $cell type] ne $type} continue
        set milliwatts [expr {$milliwatts + [watts $name 4] * 1e3}]
        if {[dict exists $single $name]} { incr lone }
        set next [real_children $name]
        if {[llength $sink_pins($name)]} {
            lappend delays [expr {[dict get $sinks [lindex $sink_pins($name) 0] arrival slow] - [dict get $cell arrival slow]}]
        } elseif {[llength $next]} {
            lappend delays [expr {[dict get $cells [lindex $next 0] arrival slow] - [dict get $cell arrival slow]}]
        }
    }
    puts [format "%-22s %4d cells, %3d of them single-fanout, %.4f mW, %.1f ps a stage on average" \
        $type_label($type) $count($type) $lone $milliwatts [mean $delays]]
}
set chain_cells {}
dict for {name cell} $cells {
    if {[dict get $cell type] eq "ctrl_delay"} { lappend chain_cells [list [dict get $cell level] $name] }
}
set chain_cells [lsort -integer -index 0 $chain_cells]
if {[llength $chain_cells]} {
    set first [lindex $chain_cells 0 1]
    set last [lindex $chain_cells end 1]
    set after [real_children $last]
    set end_arrival [expr {[llength $after] ? [dict get $cells [lindex $after 0] arrival slow] : [dict get $cells $last arrival slow]}]
    puts [format "clk_ctrl delay chain: %d buffers from %s to %s, %.1f ps from the chain's input to the cell it drives" \
        [llength $chain_cells] [plain $first] [plain $last] [expr {$end_arrival - [dict get $cells $first arrival slow]}]]
}
set dummy_power 0.0
set dummy_parents {}
dict for {name cell} $cells {
    if {[dict get $cell type] ne "dummy"} continue
    set dummy_power [expr {$dummy_power + [watts $name 4] * 1e3}]
    set parent [dict get $cell parent]
    dict incr dummy_parents [expr {[dict exists $cells $parent] ? [dict get $cells $parent type] : "port"}]
}
puts [format "Dummy loads: %d cells, %.4f mW, hung on the outputs of: %s" $count(dummy) $dummy_power \
    [join [lmap {type n} $dummy_parents {format "%s %d" [expr {$type eq "port" ? "port" : $type_label($type)}] $n}] {, }]]
puts [format "Mean register arrival: clk_core %.1f ps, clk_ctrl %.1f ps (mean_clock_arrival at slow)" \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_ctrl slow]]

# Insertion delay by the type of each stage's cell, averaged over each clock's registers
puts ""
puts "Register insertion delay at SS by stage, averaged over each clock's registers (SRAMs left out)."
puts "A stage runs from a cell's input to the next cell's input; the port stage holds the driving"
puts "cell of the SDC and the wire to the first cell."
set stage_types [concat port $types]
set heading [format "%-10s %6s" clock regs]
foreach type $stage_types {
    if {$type eq "dummy"} continue
    append heading [format " %9s" $type]
}
puts "$heading [format %8s total]"
foreach clock_name {clk_core clk_ctrl} {
    foreach type $stage_types { set stage_sum($type) 0.0 }
    set registers 0
    set total 0.0
    dict for {pin sink} $sinks {
        if {[dict get $sink clock] ne $clock_name || [dict get $sink macro]} continue
        incr registers
        set times [dict get $sink arrival]
        set node [dict get $sink parent]
        while 1 {
            set delay [stage_delay $node $times slow]
            if {[string match port:* $node]} {
                set stage_sum(port) [expr {$stage_sum(port) + $delay + [arrival_of $node slow]}]
                break
            }
            set type [dict get $cells $node type]
            set stage_sum($type) [expr {$stage_sum($type) + $delay}]
            set times [dict get $cells $node arrival]
            set node [dict get $cells $node parent]
        }
        set total [expr {$total + [dict get $sink arrival slow]}]
    }
    set row [format "%-10s %6d" $clock_name $registers]
    set parts 0.0
    foreach type $stage_types {
        if {$type eq "dummy"} continue
        append row [format " %9.1f" [expr {$stage_sum($type) / $registers}]]
        set parts [expr {$parts + $stage_sum($type) / $registers}]
    }
    puts "$row [format %8.1f [expr {$total / $registers}]]"
    if {abs($parts - $total / $registers) > 0.05} {
        fail [format "%s stages add up to %.2f ps, the mean arrival is %.2f ps" $clock_name $parts [expr {$total / $registers}]]
    }
}

# ----------------------------------------------------------------------------
# 4. Hold buffers
# ----------------------------------------------------------------------------

ruled "4. Hold buffers, their endpoints and the clock skew they answer at FF (fast corner)"

# Hold repair names its buffers hold<n>, inside a module's name where the cell sits in one,
# and the scan stage scan_hold<n>, as scripts/hold_buffers.py counts them.
set hold_buffers {}
set misfits {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {![regexp {^(scan_)?hold[0-9]+$} [lindex [split [plain $name] /] end]]} continue
    set cell [get_lib_cells -of_objects $inst]
    set output [output_pin $inst]
    set input [get_pins -quiet -of_objects $inst -filter "direction == input"]
    set nets {}
    foreach pin [concat $input $output] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend nets [get_full_name $net] }
    }
    set on_clock 0
    foreach net $nets {
        if {[dict exists $clock_nets $net]} { set on_clock 1 }
    }
    if {$cell eq "" || ![$cell is_buffer] || [llength $output] != 1 || [llength $nets] != 2 || $on_clock} {
        lappend misfits "$name ([get_property $inst ref_name])"
        continue
    }
    lappend hold_buffers [list $name $output [get_property $inst ref_name]]
}
if {[llength $misfits]} {
    fail "[llength $misfits] cells named hold<n> are not buffers between two data nets: [lrange $misfits 0 4]"
}
set hold_refs {}
foreach buffer $hold_buffers {
    dict incr hold_refs [lindex $buffer 2]
}
puts "Found by name: [llength $hold_buffers] cells whose last name part is hold<n>, each a buffer with one"
puts "input and one output on nets outside the clock network ([join [lmap {ref n} $hold_refs {format "%s %d" $ref $n}] {, }])."

# Gate or root above a register clock pin, for the launch and capture branches
proc branch_of {pin} {
    if {![dict exists $::sinks $pin]} { return "?" }
    set sink [dict get $::sinks $pin]
    foreach key {fine coarse} {
        if {[dict get $sink $key] ne ""} { return [plain [dict get $sink $key]] }
    }
    return "[dict get $sink clock] root"
}

proc clock_pin_of {inst} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[info exists ::register_pin([get_full_name $pin])]} { return [get_full_name $pin] }
    }
    return ""
}

# {clock ps} of the early or late rising arrival at a register clock pin, fast corner
proc clock_edge_arrival {pin side} {
    dict for {key seconds} [::clock_arrival::edges [lindex [$::register_pin($pin) vertices] 0] rise $side] {
        lassign $key clock corner edge
        if {$corner eq "fast" && $edge eq "rise"} { return [list $clock [expr {$seconds * 1e12}]] }
    }
    fail "no rising $side arrival at $pin at the fast corner"
}

set endpoints {}
set kinds {}
set hold_power 0.0
foreach buffer $hold_buffers {
    lassign $buffer name output ref
    set hold_power [expr {$hold_power + [watts $name 4]}]
    set path [lindex [find_timing_paths -through $output -path_delay min -scenes fast -group_path_count 1] 0]
    if {$path eq ""} {
        dict lappend kinds "other: no hold path" $name
        continue
    }
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    if {[get_property $end_pin is_port]} {
        set kind "other: output port"
    } else {
        set lib_pin [regsub {\[[0-9]+\]$} [get_property $end_pin lib_pin_name] {}]
        set end_ref [get_property [$end_pin instance] ref_name]
        if {$end_ref eq $::env(MACRO_MASTER)} {
            set kind "other: SRAM $lib_pin"
        } elseif {$lib_pin eq "D"} {
            set kind "functional D"
        } elseif {$lib_pin eq "SI"} {
            set kind "scan SI"
        } else {
            set kind "other: [regsub {_ASAP7.*} $end_ref {}] $lib_pin"
        }
    }
    dict lappend kinds $kind $name
    set slack [get_property $path slack]

    # Skew: capture clock arrival (late) minus launch clock arrival (early), before CRPR. An
    # input port launches at its reference register's arrival plus the minimum input delay.
    set skew ""
    set launch_branch "-"
    set capture_branch "-"
    set start_pin [get_property $path startpoint]
    set from_port [get_property $start_pin is_port]
    set capture_clock_pin [expr {[get_property $end_pin is_port] ? "" : [clock_pin_of [$end_pin instance]]}]
    if {$from_port} {
        set launch [get_property [lindex [get_property $path points] 0] arrival]
        set launch_branch "port [regsub {\[[0-9]+\]$} [get_full_name $start_pin] {}]"
    } else {
        set launch_clock_pin [clock_pin_of [$start_pin instance]]
        if {$launch_clock_pin ne ""} {
            set launch [lindex [clock_edge_arrival $launch_clock_pin min] 1]
            set launch_branch [branch_of $launch_clock_pin]
        }
    }
    if {$capture_clock_pin ne "" && $launch_branch ne "-"} {
        set skew [expr {[sta::time_sta_ui [$path target_clk_delay]] - $launch}]
        set capture_branch [branch_of $capture_clock_pin]
    }
    set buffers 1
    if {[dict exists $endpoints $end_name]} {
        set buffers [expr {[dict get $endpoints $end_name buffers] + 1}]
    }
    if {![dict exists $endpoints $end_name] || $slack < [dict get $endpoints $end_name slack]} {
        dict set endpoints $end_name [dict create slack $slack skew $skew kind $kind \
            launch $launch_branch capture $capture_branch port $from_port]
    }
    dict set endpoints $end_name buffers $buffers
}

puts [format "Hold buffers in all: %d, %.4f mW at TT (instances.tsv)." [llength $hold_buffers] [expr {$hold_power * 1e3}]]
puts ""
puts "Hold buffers by the endpoint of the worst hold path through each (fast corner, func mode):"
puts [format "%-34s %8s %10s %10s" endpoint buffers endpoints mW]
foreach kind [lsort [dict keys $kinds]] {
    set names [dict get $kinds $kind]
    set milliwatts 0.0
    foreach name $names { set milliwatts [expr {$milliwatts + [watts $name 4] * 1e3}] }
    set ends 0
    dict for {end entry} $endpoints {
        if {[dict get $entry kind] eq $kind} { incr ends }
    }
    puts [format "%-34s %8d %10d %10.4f" $kind [llength $names] $ends $milliwatts]
}

# Skew histogram over endpoints, with the buffers each endpoint holds
set bins {}
set bin_ends {}
set bin_buffers {}
set no_skew 0
dict for {end entry} $endpoints {
    set skew [dict get $entry skew]
    if {$skew eq ""} {
        incr no_skew
        continue
    }
    set source [expr {[dict get $entry port] ? "port" : "register"}]
    lappend skews($source) $skew
    set bin [expr {int(floor($skew / 10.0)) * 10}]
    dict set bins $bin 1
    dict incr bin_ends $bin,$source
    dict incr bin_buffers $bin,$source [dict get $entry buffers]
}
puts ""
puts "Clock skew on the hold path through each buffer, taken at the endpoint's worst such path: the"
puts "capture clock's late arrival minus the launch clock's early arrival at FF, before the"
puts "reconvergence credit. A port launches at its reference register's arrival (SDC at_mean_arrival)."
foreach source {register port} {
    if {![info exists skews($source)]} continue
    lassign [range_of $skews($source)] low average high
    puts [format "  from a %-8s %4d endpoints, skew min %.1f, mean %.1f, max %.1f ps" $source [llength $skews($source)] $low $average $high]
}
puts "  $no_skew endpoints have no clocked register or SRAM at one end."
puts [format "%-16s %14s %14s %14s %14s" "skew ps" "reg endpoints" "reg buffers" "port endpoints" "port buffers"]
foreach bin [lsort -integer [dict keys $bins]] {
    set row [format "%5d to %5d   " $bin [expr {$bin + 10}]]
    foreach source {register port} {
        foreach table {bin_ends bin_buffers} {
            set value [expr {[dict exists [set $table] $bin,$source] ? [dict get [set $table] $bin,$source] : 0}]
            append row [format " %14d" $value]
        }
    }
    puts $row
}

# Branch pairs that hold the most buffers
set pair_buffers {}
set pair_ends {}
set pair_skews {}
dict for {end entry} $endpoints {
    set key [list [dict get $entry launch] [dict get $entry capture]]
    dict incr pair_buffers $key [dict get $entry buffers]
    dict incr pair_ends $key
    if {[dict get $entry skew] ne ""} { dict lappend pair_skews $key [dict get $entry skew] }
}
puts ""
puts "Launch and capture branches (nearest gate above each register, else the clock root) with the most"
puts "hold buffers, at most 15:"
puts [format "%-36s %-36s %7s %7s %7s" launch capture ends buffers skew]
set ranked {}
dict for {key buffers} $pair_buffers {
    lappend ranked [list $buffers $key]
}
foreach item [lrange [lsort -integer -decreasing -index 0 $ranked] 0 14] {
    lassign $item buffers key
    set skew_text [expr {[dict exists $pair_skews $key] ? [format %7.1f [mean [dict get $pair_skews $key]]] : [format %7s -]}]
    puts [format "%-36s %-36s %7d %7d %s" [lindex $key 0] [lindex $key 1] [dict get $pair_ends $key] $buffers $skew_text]
}

# ----------------------------------------------------------------------------
# 5. Arrival spread and skew
# ----------------------------------------------------------------------------

ruled "5. Register clock arrival spread and clock skew"

# Sign-off's figures leave the SRAMs out.
set spread [::clock_arrival::latencies [::clock_arrival::macros]]
puts "Register clock arrival (clock_arrival latencies, SRAMs left out), in ps:"
puts [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner regs min mean max spread]
foreach clock_name {clk_core clk_ctrl} {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get $spread $clock_name] {
            lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
        lassign [range_of $times] low average high
        puts [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name $corner [llength $times] $low $average $high [expr {$high - $low}]]
    }
}
puts [format "Sign-off's clock_skew_ns (largest spread over clocks, modes and corners): %.1f ps" \
    [expr {$signoff(clock_skew_ns) * 1e3}]]
puts ""
puts "report_clock_skew, setup at slow and hold at fast. Its targets can include clock gate"
puts "CLK pins (gating checks), so its figure is not the register spread above:"
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
