# Timing-driven global placement

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_db $build/4_spares.odb
source flow/timing_setup.tcl

# Fences, after the scan swap, which makes new flops
source flow/fences.tcl
create_fences

# Nets weighted by switching activity, only where PLACE_NET_WEIGHTS names a SAIF file of the bench
set weighted [expr {[info exists ::env(PLACE_NET_WEIGHTS)] && $::env(PLACE_NET_WEIGHTS) ne ""}]
if {$weighted} {
    source flow/net_weights.tcl
    weight_nets_by_activity $::env(PLACE_NET_WEIGHTS) mdfe_tb/dut 4
}

global_placement -timing_driven -density $place_density

if {$weighted} {
    clear_net_weights
}

write_db $build/5_global_place.odb
write_def $build/5_global_place.def
