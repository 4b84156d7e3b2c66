# Stand-in for flow/eco_route.tcl: the first two attempts report pins without access points,
# as the router does (DRT-1231), and the third ends cleanly. The driver must list both pins.
set listed 0
if {[file exists $::env(NO_ACCESS_PINS)]} {
    set f [open $::env(NO_ACCESS_PINS)]
    set listed [llength [regexp -all -inline {\S+} [read $f]]]
    close $f
}
if {$listed == 0} {
    puts {[ERROR DRT-1231] Pin u_regfile/entry\[0\]\[31\]$_DFF_P_/SE does not have access point}
    after 120000
} elseif {$listed == 1} {
    puts {[ERROR DRT-1231] Pin u_lane0/_123_/A does not have access point}
    after 120000
}
puts "routed with $listed pins listed"
