# Synthesis at the slow corner; paths come from the Makefile's environment

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries: the cells first, as they set the units, the macros last
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)

# Plain flops with Q only, so that layout can swap every one for sg13g2_sdfrbpq_1
set_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold}
set_tie_cells -per_port

# Sources
set sources {}
set list [open $::env(RTL_FILELIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match //* $line] && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top $::env(DESIGN) $sources

# Registers stay as written, so that the RTL checks of sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells grouped by module for the unit counts; logic is still optimised across, but for the memory wrappers.
# Across their borders the equal enable and address logic of the six weight memories, and of the two history
# memories, became one gate for all of them, whose wire spanned the die (a write enable at 2.4 ns slew, 1 ns
# short at 144 MHz). With their borders kept, each wrapper has its own logic beside its macro.
set_keep_hierarchy -all -across mdfe_sram_sp512x64 mdfe_sram_dp512x32

read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
write_netlist -flat -paths $out/$::env(DESIGN).v
write_register_record -flat $out/registers.tsv

# Cells by unit: the first level of the hierarchy, a lane with its generate block
array set cells {}
array set area {}
array set flops {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^(gen_[^./]*[./][^./]+|[^./]+)[./]} $name -> unit]} {
        set unit "(top)"
    }
    incr cells($unit)
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) + [get_property $cell area] : [get_property $cell area]}]
    if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
        incr flops($unit)
    }
}
set report [open $out/cells_by_unit.rpt w]
puts $report [format "%-24s %8s %8s %12s" unit cells flops "area um2"]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort -dictionary [array names cells]] {
    set unit_flops [expr {[info exists flops($unit)] ? $flops($unit) : 0}]
    puts $report [format "%-24s %8d %8d %12.0f" $unit $cells($unit) $unit_flops $area($unit)]
    incr total_cells $cells($unit)
    incr total_flops $unit_flops
    set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-24s %8d %8d %12.0f" total $total_cells $total_flops $total_area]
close $report
