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
# Tie cells beside the macro pins that they hold
# Repair leaves tie nets alone. One tie cell of C0's wrapper stood far from the BIST mask pin that it holds, and
# the wire round the macros gave that pin a slew of 0.79 ns at the slow corner, over the SDC's 0.595 ns (run r19,
# the sign-off's electrical check). A tie cell whose loads are all macro pins, and that stands farther from their
# centre than tie_reach, goes beside them, just outside the pin strip.
set tie_reach 40.0
set ties_moved 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
        continue
    }
    set tie_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_net [$iterm getNet]
        }
    }
    if {$tie_net eq "" || $tie_net eq "NULL"} {
        continue
    }
    set tie_pins {}
    set tie_macro ""
    foreach iterm [$tie_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set tie_pins {}
            break
        }
        set tie_macro [$iterm getInst]
        set box [$iterm getBBox]
        lappend tie_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {![llength $tie_pins]} {
        continue
    }
    set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $tie_pins {lindex $pin 0}]] / [llength $tie_pins]}]
    set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $tie_pins {lindex $pin 1}]] / [llength $tie_pins]}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $tie_reach} {
        continue
    }
    set macro_box [$tie_macro getBBox]
    if {$pin_y * $dbu < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set new_y [expr {$pin_y - $pin_keepout - 2 * $row_height}]
    } else {
        set new_y [expr {$pin_y + $pin_keepout + 2 * $row_height}]
    }
    $inst setLocation [expr {round($pin_x * $dbu)}] [expr {round($new_y * $dbu)}]
    puts [format "%s: from %.1f %.1f to beside %d pin(s) of %s at %.1f %.1f" [$inst getName] $x $y [llength $tie_pins] \
        [$tie_macro getName] $pin_x $pin_y]
    incr ties_moved
}
puts "$ties_moved tie cells moved beside the macro pins that they hold"

# Enable register of the spare flops' clock gate
# The gate's enable is tied low up to here. Timing reads a tied enable as a constant clock in functional mode,
# where scan_en is held low, and then leaves the scan inputs behind the spare flops unconstrained (run r19, try 1:
# 377 endpoints). A register on the gate's own clock net, with its data tied low, drives the enable instead, so
# that the gated clock stays a clock that happens to be held. Added before the tree, the register moved the
# layout so far that it did not close (run r19, tries 2 and 3), so it is added here beside the gate. It is a plain
# flop, since a scan flop here would stand on no chain.
set spare_gate [$block findInst $spare_gate_name]
set low_net [[$spare_gate findITerm GATE] getNet]
# The tie net took the enable's name, which the register's own name now needs in the written netlist
$low_net rename "${spare_gate_name}_low"
set register [odb::dbInst_create $block [[ord::get_db] findMaster $flop_cell] $spare_enable_name]
set high [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "${spare_enable_name}_tiehi"]
set high_net [odb::dbNet_create $block "${spare_enable_name}_high"]
set enable_net [odb::dbNet_create $block "${spare_enable_name}_q"]
[$high findITerm L_HI] connect $high_net
[$register findITerm CLK] connect [[$spare_gate findITerm CLK] getNet]
[$register findITerm D] connect $low_net
[$register findITerm RESET_B] connect $high_net
[$spare_gate findITerm GATE] disconnect
[$spare_gate findITerm GATE] connect $enable_net
[$register findITerm Q] connect $enable_net
set gate_location [$spare_gate getLocation]
foreach inst [list $register $high] {
    $inst setLocation [lindex $gate_location 0] [lindex $gate_location 1]
    $inst setPlacementStatus PLACED
}
puts "$spare_enable_name: drives the enable of $spare_gate_name"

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
