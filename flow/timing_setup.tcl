# Slow corner, the only one timed before the clock tree

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(WIRE_RC)
source flow/read_parasitics.tcl
scale_wire_estimates {}
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]
