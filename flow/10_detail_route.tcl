# Detailed routing, macro clock trim, repair on the extracted routes, and fill

source flow/settings.tcl
source flow/fences.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/9_global_route.odb
set ::clock_tree_built 1
source flow/timing_corners.tcl

set block [ord::get_db_block]

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Macro clock buffers trimmed for the lead on the extracted routes, then routed again where a cell changed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/10_detail_route.spef
source flow/read_parasitics.tcl
read_corner_parasitics $build/10_detail_route.spef
source flow/macro_clocks.tcl
set macro_buffers [lmap macro $macros {string cat clk_macro_ [lindex $macro 0]}]
unset_dont_touch $macro_buffers
global_route -start_incremental
foreach macro $macros {
    set label [lindex $macro 0]
    set register_mean [read_register_mean $label slow]
    set lead [size_macro_clock $label [$block findInst clk_macro_$label] $register_mean $macro_clock_routed_lead]
    if {$lead < [lindex $macro_clock_window 0] || $lead > [lindex $macro_clock_window 1]} {
        puts [format "%s: lead %.3f ns stays outside %s" $label $lead $macro_clock_window]
    }
}
set_dont_touch $macro_buffers
join_fences
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna_detail_route.rpt

# The databases and DEFs go out before extraction, which drops the router's patches
write_db $build/10_detail_route.odb
write_def $build/10_detail_route.def

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/10_detail_route_final.spef
read_corner_parasitics $build/10_detail_route_final.spef
set stage 10_detail_route
source flow/report_stage.tcl

# Router violations left
set file [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set report [open $reports/$stage.rpt a]
puts $report "router violations $violations"
close $report
