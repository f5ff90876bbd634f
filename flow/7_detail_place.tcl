# Design repair and detailed placement

source flow/settings.tcl
source flow/fences.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_db $build/6_scan_stitch.odb
source flow/timing_setup.tcl

source flow/read_registers.tcl

# A buffer at every port, between the pin and the register behind it
buffer_ports

# Slew, load and fanout, with the scan chains in
estimate_parasitics -placement
repair_design

# Setup only: hold is repaired once the clock tree is built
repair_timing -setup

# Setup repair removes and rebuilds buffers, and at 144 MHz it left nets over their slew limit (a stall
# branch to two memory enables at 6 ns), so the limits are repaired once more
repair_design

join_fences
detailed_placement
check_placement -verbose

write_db $build/7_detail_place.odb
write_def $build/7_detail_place.def
