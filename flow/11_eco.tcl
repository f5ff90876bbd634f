# Setup repair on the extracted routes at each corner's capacitance, the changed nets routed again, and the
# final database, DEF, netlist and parasitics

source flow/settings.tcl
source flow/fences.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/10_detail_route.odb
set ::clock_tree_built 1
source flow/timing_corners.tcl
set block [ord::get_db_block]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/11_eco_routed.spef
read_corner_parasitics $build/11_eco_routed.spef

# Repair
# The repair on the routed wires in the stage before times them at nominal capacitance. This one reads the
# corners' parasitics and mends what the slow corner's 12% more capacitance still breaks. It prices changed
# nets by estimate, so it aims further than the routes need.
set eco_setup_margin 0.15
# Hold was repaired with its full margin before; here it only guards against what the setup repair breaks
set eco_hold_margin 0.02
remove_fillers
# Cells and nets as routed, to find what the repair changes
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

global_route -start_incremental
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -skip_placing_again

# Core reset port buffer
# Setup repair in the placement stage rebuffered the reset from its pin and left the synchronizers and the
# reset bypass on the pin net (run r13, first sign-off: port_buffers). One buffer beside the pin takes them.
set reset_pin [$block findBTerm rst_n]
set reset_loads {}
set reset_buffered 0
foreach iterm [[$reset_pin getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend reset_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set reset_buffered [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]
    }
}
if {[llength $reset_loads] > 1 || !$reset_buffered} {
    set box [$reset_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] + 10.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $reset_loads] -location [list $pin_x $pin_y] \
        -buffer_name reset_port_buffer -net_name reset_port
    puts "rst_n: a port buffer for [llength $reset_loads] loads"
}
join_fences in
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells, and nets that gained or lost pins, are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] ni {POWER GROUND}
            && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != $pin_count)} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1


filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna_eco.rpt

# The databases and DEFs go out before extraction, which drops the router's patches
write_db $build/11_eco.odb
write_def $build/11_eco.def
file copy -force $build/11_eco.odb $build/final.odb
file copy -force $build/11_eco.def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_corner_parasitics $build/final.spef
set stage 11_eco
source flow/report_stage.tcl

# Router violations left
set file [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set report [open $reports/$stage.rpt a]
puts $report "router violations $violations"
close $report
