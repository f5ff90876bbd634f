# Slow and fast corners, timed from the clock tree on
# The caller sets ::clock_tree_built: with 1 the port budgets count from the tree's mean arrival.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(WIRE_RC)

source flow/read_parasitics.tcl
scale_wire_estimates {slow fast}
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]
