# Power of the routed block by clock-tree level and by unit in each bench run's window, typical corner, the
# clock gates open in each window with their enables, and the size of each unit's part of the clock tree.
# Environment: POWER_DEF, POWER_SPEF, POWER_SDC, POWER_TYP_LIBS, POWER_RUNS (mode and folder pairs, each folder
# holding gates.saif), CLOCK_POWER_REPORT, CLOCK_POWER_TABLE, CLOCK_POWER_NETS and the Makefile's LEF paths.

source flow/net_weights.tcl

set clock_gate_cells {sg13g2_slgcp_1}
set least_annotated 0.95

# Layout, libraries and constraints
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
foreach lib $::env(POWER_TYP_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
set corner [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit of a cell: the first level of its hierarchical name, or none for cells that the flow added
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return [regsub {\[\d+\]$} $unit {}]
    }
    return ""
}

# Value of a nested key, or a default where it is missing
proc getdef {dictionary args} {
    set keys [lrange $args 0 end-1]
    if {[dict exists $dictionary {*}$keys]} {
        return [dict get $dictionary {*}$keys]
    }
    return [lindex $args end]
}

proc is_repeater {inst} {
    set cell [get_lib_cells -quiet -of_objects $inst]
    return [expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Clock networks from each clock port: tree cells with their level, gate and unit, and the sinks below them
set class {}
set tree_nets {}
set gate_sinks {}
proc walk {net clock level gate} {
    global class tree_nets gate_sinks clock_gate_cells
    set units {}
    dict set tree_nets [get_full_name $net] [list $clock $gate]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set ref [get_property $inst ref_name]
        if {$ref in $clock_gate_cells && [get_property $pin lib_pin_name] eq "CLK"} {
            set below [walk [get_nets -of_objects [get_pins $name/GCLK]] $clock [expr {$level + 1}] $name]
            set unit [unit_of $name]
            dict set class $name [list gate $clock $level $gate $unit]
            lappend units $unit
        } elseif {[is_repeater $inst]} {
            set out [get_pins -of_objects $inst -filter "direction == output"]
            set below [walk [get_nets -of_objects $out] $clock [expr {$level + 1}] $gate]
            set counts {}
            foreach unit $below {
                dict incr counts $unit
            }
            set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
            if {$gate ne ""} {
                set kind leaf_buffer
            } elseif {$level == 1} {
                set kind root_buffer
            } else {
                set kind branch_buffer
            }
            dict set class $name [list $kind $clock $level $gate $unit]
            lappend units {*}$below
        } else {
            set macro [string match RM_IHPSG13_* $ref]
            set kind [expr {$macro ? "macro" : ($gate ne "" ? "gated_flop" : "ungated_flop")}]
            set unit [unit_of $name]
            if {![dict exists $class $name]} {
                dict set class $name [list $kind $clock $level $gate $unit]
            }
            if {$gate ne ""} {
                dict lappend gate_sinks $gate $name
            }
            lappend units $unit
        }
    }
    return $units
}
foreach clock {clk reg_clk} {
    walk [get_nets $clock] $clock 0 ""
}

# Every other cell is logic of its unit
set instances [get_cells *]
foreach inst $instances {
    set name [get_full_name $inst]
    if {![dict exists $class $name]} {
        set kind [expr {[string match RM_IHPSG13_* [get_property $inst ref_name]] ? "macro" : "logic"}]
        dict set class $name [list $kind "" 0 "" [unit_of $name]]
    }
}

# Clock capacitance of each unit's part of the tree: nets ahead of the gates, and behind them. The nets are
# listed with their part for the wire lengths, which scripts/report_clock_wires.py reads from the layout.
set min_max max
set tree_size {}
set nets_file [open $::env(CLOCK_POWER_NETS) w]
dict for {net_name info} $tree_nets {
    lassign $info clock gate
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver]} {
        set unit [lindex [dict get $class [get_full_name [get_cells -of_objects $driver]]] 4]
    } else {
        set unit ""
    }
    set part [expr {$gate eq "" ? "ahead" : "behind"}]
    if {$unit eq ""} {
        set unit "(root)"
    }
    puts $nets_file [join [list [string map {\\ {}} $net_name] $clock $unit $part] \t]
    dict set tree_size $clock $unit $part cap [expr {[getdef $tree_size $clock $unit $part cap 0.0] \
        + 1e12 * [$net capacitance $corner $min_max]}]
}
close $nets_file
dict for {name info} $class {
    lassign $info kind clock level gate unit
    if {$kind in {root_buffer branch_buffer leaf_buffer}} {
        set part [expr {$kind eq "leaf_buffer" ? "behind" : "ahead"}]
        if {$unit eq ""} {
            set unit "(root)"
        }
        dict set tree_size $clock $unit $part buffers [expr {[getdef $tree_size $clock $unit $part buffers 0] + 1}]
    }
}

# Every pin and input port of each net takes the net's activity
proc annotate {activity} {
    set pins 0
    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $activity $name]} {
            continue
        }
        lassign [dict get $activity $name] rate duty
        set net_pins [get_pins -quiet -of_objects $net]
        if {[llength $net_pins]} {
            set_power_activity -pins $net_pins -density $rate -duty $duty
            incr pins [llength $net_pins]
        }
        set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $inputs]} {
            set_power_activity -input_ports $inputs -density $rate -duty $duty
        }
    }
    return $pins
}

# Power of every cell, summed by level and by unit, in mW; the clock gates' share of open cycles
set all_pins [llength [get_pins -hierarchical *]]
set modes {}
set results {}
set clock_period [get_property [get_clocks clk] period]
foreach {mode folder} $::env(POWER_RUNS) {
    lappend modes $mode
    set data [read_net_activity $folder/gates.saif mdfe_tb/dut]
    set activity [dict get $data nets]
    set pins [annotate $activity]
    if {double($pins) / $all_pins < $least_annotated} {
        error "$mode: $pins of $all_pins pins annotated"
    }
    with_output_to_variable text {report_power -digits 6}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
        error "$mode: report_power has no Total line"
    }
    dict set results $mode total [expr {$total * 1e3}]
    foreach inst $instances {
        set name [get_full_name $inst]
        lassign [dict get $class $name] kind clock level gate unit
        set power [expr {[lindex [sta::instance_power $inst $corner] 3] * 1e3}]
        set key "$kind $clock"
        dict set results $mode level $key [expr {[getdef $results $mode level $key 0.0] + $power}]
        if {$unit eq ""} {
            set unit "(flow)"
        }
        set group [dict get {root_buffer tree branch_buffer tree leaf_buffer tree gate gates gated_flop flops
            ungated_flop flops macro macros logic logic} $kind]
        dict set results $mode unit $unit $group [expr {[getdef $results $mode unit $unit $group 0.0] + $power}]
    }
    foreach gate [dict keys $gate_sinks] {
        set gclk [string map {\\ {}} [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]]
        set rate [lindex [getdef $activity $gclk {0.0 0.0}] 0]
        dict set results $mode open $gate [expr {$rate * $clock_period / 2.0}]
    }
    puts "$mode: [format %.3f [dict get $results $mode total]] mW"
}

# Counts of each level
set counts {}
dict for {name info} $class {
    dict incr counts "[lindex $info 0] [lindex $info 1]"
}

set out [open $::env(CLOCK_POWER_REPORT) w]
puts $out "Power by clock-tree level and unit, typical corner, in mW"
puts $out "Generated by scripts/report_clock_tree_power.tcl from $::env(POWER_DEF) with the activity of the final"
puts $out "netlist in each run's window. A cell's figure is its whole power: internal, switching of the nets that it"
puts $out "drives, and leakage. A flop's figure includes its data pins, and a clock port's own net is not counted."
puts $out ""
puts $out "By level"
puts $out [format "%-22s %7s %s" level cells [join [lmap mode $modes {format %10s $mode}] ""]]
foreach key {{root_buffer clk} {branch_buffer clk} {gate clk} {leaf_buffer clk} {gated_flop clk} {ungated_flop clk}
        {macro clk} {root_buffer reg_clk} {branch_buffer reg_clk} {gate reg_clk} {leaf_buffer reg_clk}
        {gated_flop reg_clk} {ungated_flop reg_clk} {logic {}} {macro {}}} {
    set label [string trim [join $key " "]]
    set line [format "%-22s %7d" $label [getdef $counts [join $key " "] 0]]
    foreach mode $modes {
        append line [format "%10.3f" [getdef $results $mode level [join $key " "] 0.0]]
    }
    puts $out $line
}
set line [format "%-22s %7s" "sum of cells" ""]
foreach mode $modes {
    append line [format "%10.3f" [tcl::mathop::+ {*}[dict values [dict get $results $mode level]]]]
}
puts $out $line
set line [format "%-22s %7s" "report_power total" ""]
foreach mode $modes {
    append line [format "%10.3f" [dict get $results $mode total]]
}
puts $out $line

foreach mode $modes {
    puts $out ""
    puts $out "By unit, $mode"
    puts $out [format "%-22s %9s %9s %9s %9s %9s %9s" unit tree gates flops macros logic total]
    foreach unit [lsort [dict keys [dict get $results $mode unit]]] {
        set line [format "%-22s" $unit]
        set sum 0.0
        foreach group {tree gates flops macros logic} {
            set value [getdef $results $mode unit $unit $group 0.0]
            append line [format " %9.3f" $value]
            set sum [expr {$sum + $value}]
        }
        puts $out [format "%s %9.3f" $line $sum]
    }
}

puts $out ""
puts $out "Clock gates open in some cycles of a window other than the workload: share of clk cycles with a gated edge"
puts $out [format "%-52s %6s %s  %s" gate sinks [join [lmap mode $modes {format %9s $mode}] ""] enable]
foreach gate [lsort [dict keys $gate_sinks]] {
    set shown 0
    foreach mode $modes {
        if {$mode ne "workload" && [dict get $results $mode open $gate] > 0.001} {
            set shown 1
        }
    }
    if {!$shown} {
        continue
    }
    set enable [get_nets -of_objects [get_pins $gate/GATE]]
    set driver [get_pins -quiet -of_objects $enable -filter "direction == output"]
    set from [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : "port"}]
    set line [format "%-52s %6d" [string map {\\ {}} $gate] [llength [dict get $gate_sinks $gate]]]
    foreach mode $modes {
        append line [format "%9.3f" [dict get $results $mode open $gate]]
    }
    puts $out "$line  [string map {\\ {}} [get_full_name $enable]] from [string map {\\ {}} $from]"
}

puts $out ""
puts $out "Clock tree by unit: buffers, and capacitance (pF) of the clock nets that each unit's cells drive"
puts $out [format "%-8s %-22s %8s %9s %8s %9s" clock unit "bufs" "cap" "bufs" "cap"]
puts $out [format "%-8s %-22s %18s %18s" "" "" "ahead of the gates" "behind the gates"]
set table [open $::env(CLOCK_POWER_TABLE) w]
puts $table "clock\tunit\tpart\tbuffers\tcap_pf"
dict for {clock units} $tree_size {
    foreach unit [lsort [dict keys $units]] {
        set line [format "%-8s %-22s" $clock $unit]
        foreach part {ahead behind} {
            set buffers [getdef $units $unit $part buffers 0]
            set cap [getdef $units $unit $part cap 0.0]
            append line [format " %8d %9.2f" $buffers $cap]
            puts $table [join [list $clock $unit $part $buffers [format %.3f $cap]] \t]
        }
        puts $out $line
    }
}
close $table
close $out
puts "clock tree power written to $::env(CLOCK_POWER_REPORT)"
