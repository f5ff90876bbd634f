# Power of the routed block in each bench run's window, at the slow and typical corners, with the clock gates
# as laid out and held open. Environment: POWER_DEF, POWER_SPEF, POWER_SDC, POWER_SLOW_LIBS, POWER_TYP_LIBS,
# POWER_RUNS, POWER_SETTLE_NS, POWER_WORK, POWER_REPORT and the Makefile's LEF paths.

source flow/read_parasitics.tcl
source flow/net_weights.tcl

set clock_gate_cells {sg13g2_slgcp_1}
set corners {slow typ}
set least_annotated 0.95

# Layout, libraries and constraints
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
define_corners {*}$corners
foreach lib $::env(POWER_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(POWER_TYP_LIBS) {
    read_liberty -corner typ $lib
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Parasitics: nominal at the typical corner, and the flow's slow scale of capacitance at the slow one
set file [open $::env(POWER_SPEF)]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT\s+1\s+PF$} $text]} {
    error "$::env(POWER_SPEF): no capacitance unit of 1 PF to scale"
}
set slow_spef $::env(POWER_WORK)/final_slow.spef
set file [open $slow_spef w]
puts -nonewline $file [regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT [dict get $capacitance_scale slow] PF"]
close $file
unset text
read_spef -corner typ $::env(POWER_SPEF)
read_spef -corner slow $slow_spef

# Every pin and input port of each net takes the net's activity
proc annotate {activity} {
    set ::samples {}
    set missing {}
    set pins 0
    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $activity $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $activity $name] rate duty
        set net_pins [get_pins -quiet -of_objects $net]
        if {[llength $net_pins]} {
            set_power_activity -pins $net_pins -density $rate -duty $duty
            incr pins [llength $net_pins]
            # Many pins, since in the 2.0 netlist none of the first forty read back an activity set here
            if {$rate > 0 && [llength $::samples] < 2000} {
                lappend ::samples [lindex $net_pins 0] $rate
            }
        }
        set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $inputs]} {
            set_power_activity -input_ports $inputs -density $rate -duty $duty
        }
    }
    return [list $pins $missing]
}

# Reported activity over the one that was set, since the two count transitions per different time units
proc activity_unit {} {
    foreach {pin rate} $::samples {
        lassign [get_property $pin activity] density duty source
        if {$source eq "user"} {
            return [expr {$density / $rate}]
        }
    }
    error "no annotated pin reads back its activity"
}

# Groups of report_power in mW, by corner
proc power_groups {corner} {
    with_output_to_variable text [list report_power -corner $corner -digits 6]
    set groups {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            error "report_power at $corner: no $group line"
        }
        dict set groups $group [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
    }
    return $groups
}

# The clock pins and buffers behind each clock gate, as gate and pins
set gated_trees {}
foreach cell $clock_gate_cells {
    lappend gate_list {*}[get_cells -quiet * -filter "ref_name == $cell"]
}
if {![info exists gate_list] || ![llength $gate_list]} {
    error "no clock gate of $clock_gate_cells in the layout"
}
foreach gate $gate_list {
    set gate_name [get_full_name $gate]
    set tree {}
    set frontier [get_nets -of_objects [get_pins $gate_name/GCLK]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach pin [get_pins -of_objects $net] {
                lappend tree $pin
                set inst [get_cells -of_objects $pin]
                set cell [get_lib_cells -quiet -of_objects $inst]
                if {[get_property $pin direction] eq "input" && [llength $cell]
                        && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    lappend next {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
                }
            }
        }
        set frontier $next
    }
    lappend gated_trees [get_pins $gate_name/CLK] [lsort -unique [concat {*}$tree]]
}
set gated_pins 0
foreach {source tree} $gated_trees {
    incr gated_pins [llength $tree]
}

# Opens every gate: the pins behind it take the activity of its clock input. Nested gates settle in a few passes.
# The sources are read before any is set, because each query after a change propagates activity afresh.
proc open_gates {gated_trees unit} {
    set previous {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set sources [lmap {source tree} $gated_trees {get_property $source activity}]
        if {$sources eq $previous} {
            return
        }
        foreach {source tree} $gated_trees activity $sources {
            lassign $activity density duty
            set_power_activity -pins $tree -density [expr {$density / $unit}] -duty $duty
        }
        set previous $sources
    }
    error "clock gates: activities behind the gates did not settle in four passes"
}

# Each run's window
set all_pins [llength [get_pins -hierarchical *]]
set rows {}
foreach {mode plusargs folder} $::env(POWER_RUNS) {
    set file [open $folder/window.txt]
    set window [string trim [read $file]]
    close $file
    set data [read_net_activity $folder/gates.saif mdfe_tb/dut]
    set duration [dict get $data duration_ns]
    if {$window eq "whole"} {
        set span "whole run, [format %.0f $duration] ns"
    } else {
        lassign $window first from last to
        set expected [expr {$to - $from - $::env(POWER_SETTLE_NS)}]
        # The recorded window ends on a clock edge, up to half a clk period (3.47 ns at 144 MHz) from the
        # requested time
        if {abs($duration - $expected) > 4.0} {
            error "$mode: activity over [format %.1f $duration] ns, window of $expected ns"
        }
        set span "$first + $::env(POWER_SETTLE_NS) .. $last, [expr {$from + $::env(POWER_SETTLE_NS)}] .. $to ns"
    }
    lassign [annotate [dict get $data nets]] pins missing
    set share [expr {double($pins) / $all_pins}]
    puts "$mode: $pins of $all_pins pins annotated, nets without activity: [lrange $missing 0 9]"
    if {$share < $least_annotated} {
        error "$mode: [format %.1f [expr {100 * $share}]] % of pins annotated, under [expr {100 * $least_annotated}] %"
    }
    foreach corner $corners {
        dict set rows $mode $corner gated [power_groups $corner]
    }
    open_gates $gated_trees [activity_unit]
    foreach corner $corners {
        dict set rows $mode $corner open [power_groups $corner]
    }
    dict set rows $mode span $span
    dict set rows $mode plusargs $plusargs
    dict set rows $mode annotated $share
}

# Report
set out [open $::env(POWER_REPORT) w]
puts $out "Power of the routed block by bench run and corner, in mW"
puts $out "Generated by scripts/report_power_modes.tcl from $::env(POWER_DEF) and $::env(POWER_SPEF), with the activity"
puts $out "of the final netlist in each run's window. Slow: [file tail [lindex $::env(POWER_SLOW_LIBS) 0]], capacitance\
           x[dict get $capacitance_scale slow]. Typical: [file tail [lindex $::env(POWER_TYP_LIBS) 0]], nominal capacitance."
puts $out ""
puts $out "Runs"
foreach mode [dict keys $rows] {
    puts $out [format "  %-9s %-24s %s, %.1f %% of pins annotated" $mode [dict get $rows $mode plusargs] \
        [dict get $rows $mode span] [expr {100 * [dict get $rows $mode annotated]}]]
}
puts $out ""
puts $out [format "%-9s %-6s %9s %9s %9s %9s %9s %9s %9s %9s" mode corner total internal switching leakage \
    clock sequential combin. macro]
foreach mode [dict keys $rows] {
    foreach corner $corners {
        set groups [dict get $rows $mode $corner gated]
        lassign [dict get $groups Total] internal switching leakage total
        puts $out [format "%-9s %-6s %9.3f %9.3f %9.3f %9.4f %9.3f %9.3f %9.3f %9.3f" $mode $corner $total $internal \
            $switching $leakage [lindex [dict get $groups Clock] 3] [lindex [dict get $groups Sequential] 3] \
            [lindex [dict get $groups Combinational] 3] [lindex [dict get $groups Macro] 3]]
    }
}
puts $out ""
puts $out "Clock gates: [llength $gate_list] gates with $gated_pins pins behind them, held open as a second case"
puts $out [format "%-9s %-6s %9s %9s %9s %11s %11s" mode corner gated open saved "clock+seq" "clock+seq"]
puts $out [format "%-9s %-6s %9s %9s %9s %11s %11s" "" "" "" "" "" gated open]
foreach mode [dict keys $rows] {
    foreach corner $corners {
        set gated [dict get $rows $mode $corner gated]
        set open [dict get $rows $mode $corner open]
        set gated_total [lindex [dict get $gated Total] 3]
        set open_total [lindex [dict get $open Total] 3]
        puts $out [format "%-9s %-6s %9.3f %9.3f %9.3f %11.3f %11.3f" $mode $corner $gated_total $open_total \
            [expr {$open_total - $gated_total}] \
            [expr {[lindex [dict get $gated Clock] 3] + [lindex [dict get $gated Sequential] 3]}] \
            [expr {[lindex [dict get $open Clock] 3] + [lindex [dict get $open Sequential] 3]}]]
    }
}
close $out
puts "power by mode written to $::env(POWER_REPORT)"
