# Stand-in for flow/eco_route.tcl that fails without naming a pin: the driver must fail.
puts {[ERROR DRT-0001] stand-in failure}
exit 1
