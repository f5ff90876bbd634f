# ECO step 5: final database, DEF, netlist and parasitics of the changed layout, with its timing

source flow/settings.tcl
set eco $::env(ECO_BUILD)
set build $eco
set_thread_count $::env(THREADS)

read_db $eco/4_route.odb
set ::clock_tree_built 1
source flow/timing_corners.tcl

write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells $fill_cells $eco/final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/final.spef
read_corner_parasitics $eco/final.spef
set stage 5_finish
source flow/report_stage.tcl

# Router violations left
set file [open $eco/reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set report [open $eco/reports/$stage.rpt a]
puts $report "router violations $violations"
close $report

# Repair is limited to what the change breaks. The first change broke nothing, so this step has no repair and
# stops the ECO where a later change leaves negative slack or a router violation.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "worst slack: setup %.3f ns, hold %.3f ns; router violations %d" $setup_slack $hold_slack $violations]
if {$setup_slack < 0 || $hold_slack < 0 || $violations} {
    error "the change leaves negative slack or router violations, which this step does not repair"
}

write_db $eco/5_finish.odb
