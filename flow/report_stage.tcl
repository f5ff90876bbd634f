# Timing at both corners, clock arrivals and area after a stage, into reports/$stage.rpt

set reports $build/reports
file mkdir $reports
set report [open $reports/$stage.rpt w]

# Setup and hold
puts $report [format "%-8s %-6s %10s %12s %8s" corner check "worst ns" "total ns" failing]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set worst [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack] 0]
        set failing [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
        puts $report [format "%-8s %-6s %10.3f %12.3f %8d" $corner $check [get_property $worst slack] $total \
            [llength $failing]]
    }
}

# Register clock arrivals
source flow/macro_clocks.tcl
puts $report ""
puts $report [format "%-8s %-6s %8s %8s %8s %8s %8s" clock corner registers "min ns" "mean ns" "max ns" "spread"]
array set mean {}
set macro_cells [lsort -unique [lmap macro $macros {lindex $macro 2}]]
foreach clock {clk reg_clk} {
    set sinks {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] ni $macro_cells && ![regexp {lgcp} [get_property $cell ref_name]]} {
            lappend sinks [get_full_name $pin]
        }
    }
    foreach corner {slow fast} {
        set arrivals [lmap pin $sinks {clock_arrival $pin $corner $clock}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%-8s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $arrivals] $low \
            $mean($clock,$corner) $high [expr {$high - $low}]]
    }
}

# Macro clock pins against the registers' mean, and against the macro's own read registers
puts $report ""
puts $report [format "%-4s %-28s %-12s %9s %9s %9s %9s %9s %9s" macro instance pin "slow ns" "lead ns" "fast ns" "lead ns" \
    "read slow" "read fast"]
set block [ord::get_db_block]
foreach macro $macros {
    lassign $macro label wrapper
    set read_slow [read_register_mean $label slow]
    set read_fast [read_register_mean $label fast]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp "(^|\[./\])$wrapper\[./\]$macro_leaf\$" [$inst getName]]} {
            continue
        }
        foreach pin_name $macro_clock_pins {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin "[$inst getName]/$pin_name"
            set slow [clock_arrival $pin slow]
            set fast [clock_arrival $pin fast]
            puts $report [format "%-4s %-28s %-12s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $label [$inst getName] $pin_name \
                $slow [expr {$mean(clk,slow) - $slow}] $fast [expr {$mean(clk,fast) - $fast}] \
                [expr {$read_slow - $slow}] [expr {$read_fast - $fast}]]
        }
    }
}

# Clock skew as the timer reads it, gates included
puts $report ""
foreach corner {slow fast} {
    with_output_to_variable text [list report_clock_skew -scenes $corner -digits 3]
    puts $report "$corner corner:\n$text"
}

# Area
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts $report [format "cells %d, cell area %.0f um2, utilization %.1f%% of the core less macros" $cells $cell_area \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Routed wire of the signal and clock nets
set wire_length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        incr wire_length [$wire getLength]
    }
}
if {$wire_length} {
    puts $report [format "routed wire length %.0f um" [expr {double($wire_length) / $dbu}]]
}
close $report
