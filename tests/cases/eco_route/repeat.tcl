# Stand-in for flow/eco_route.tcl that names the same pin in every attempt: the driver must
# fail once the pin is listed and still loses its access point.
puts {[ERROR DRT-1231] Pin u_lane0/_123_/A does not have access point}
after 120000
