# Clock insertion delay and skew at the registers behind the input ports and ahead of the output ports
# Environment: FLOW_BUILD, THREADS, SLOW_LIBS, FAST_LIBS, PORT_CLOCKS_SDC, PORT_CLOCKS_REPORT, PORT_SKEW_LIMIT (ns),
# PORT_CLOCKS_LEVELS

set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
set skew_limit $::env(PORT_SKEW_LIMIT)
if {![string is double -strict $skew_limit] || $skew_limit <= 0} {
    error "PORT_SKEW_LIMIT is $skew_limit, not a positive time in ns"
}

# Routed design at both corners, on the extracted wires
read_db $build/final.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
source flow/read_parasitics.tcl
read_corner_parasitics $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(PORT_CLOCKS_SDC)
set_propagated_clock [all_clocks]
source flow/macro_clocks.tcl

# Ports, less the clock sources, the ends of the scan chains, and the levels named in PORT_CLOCKS_LEVELS, which
# are bounded by a maximum delay from or to their pins and have no budget against the clock
set skipped [lmap port [get_ports {scan_in* scan_out*}] {get_full_name $port}]
foreach name $::env(PORT_CLOCKS_LEVELS) {
    set port [get_ports $name]
    if {![llength $port]} {
        error "PORT_CLOCKS_LEVELS names $name, which is no port"
    }
    lappend skipped [get_full_name $port]
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $skipped} continue
    set port}]
set outputs [lmap port [all_outputs] {
    if {[get_full_name $port] in $skipped} continue
    set port}]

# Register clock pins by clock, macros left out
array set clock_of {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            set clock_of([get_full_name [$pin instance]]) [list $name [get_full_name $pin]]
        }
    }
}

# Input side: registers whose D pin the ports reach. Only D counts, so the scan data pins (SCD) are left out.
array set input_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_full_name [$pin instance]]
    if {[get_name $pin] eq "D" && [info exists clock_of($cell)]} {
        set input_registers($cell) 1
    }
}

# Output side: registers whose clock pins start the paths to the ports
array set output_registers {}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set cell [get_full_name [$pin instance]]
    if {[info exists clock_of($cell)] && [lindex $clock_of($cell) 1] eq [get_full_name $pin]} {
        set output_registers($cell) 1
    }
}

# Arrivals by clock and corner, midway between early and late as the port budgets count them. A register on
# both sides is counted in both columns and once in the arrivals.
set problems {}
set rows {}
set extremes {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set ins [lmap cell [array names input_registers] {
        if {[lindex $clock_of($cell) 0] ne $clock} continue
        set cell}]
    set outs [lmap cell [array names output_registers] {
        if {[lindex $clock_of($cell) 0] ne $clock} continue
        set cell}]
    set cells [lsort -unique [concat $ins $outs]]
    if {![llength $cells]} {
        lappend problems "$clock: no port registers found"
        continue
    }
    foreach corner {slow fast} {
        set arrivals {}
        set unread {}
        foreach cell $cells {
            set pin [lindex $clock_of($cell) 1]
            if {[catch {clock_arrival $pin $corner $clock} arrival]} {
                lappend unread $arrival
            } else {
                lappend arrivals [list $arrival $pin]
            }
        }
        if {[llength $unread]} {
            lappend problems "$clock $corner: [llength $unread] arrivals unread, first: [lindex $unread 0]"
            continue
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] low earliest
        lassign [lindex $arrivals end] high latest
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
        set skew [expr {$high - $low}]
        lappend rows [list $clock $corner [llength $ins] [llength $outs] $low $mean $high $skew]
        lappend extremes [list $clock $corner $earliest $latest]
        if {$skew > $skew_limit} {
            lappend problems [format "%s %s: port register skew %.3f ns exceeds the limit of %.4f ns" $clock $corner \
                $skew $skew_limit]
        }
    }
}

# Report
file mkdir [file dirname $::env(PORT_CLOCKS_REPORT)]
set report [open $::env(PORT_CLOCKS_REPORT) w]
puts $report [format "%-8s %-6s %7s %8s %8s %8s %8s %8s" clock corner inputs outputs "min ns" "mean ns" "max ns" \
    "skew ns"]
foreach row $rows {
    puts $report [format "%-8s %-6s %7d %8d %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
puts $report [format "skew limit %.4f ns" $skew_limit]
puts $report ""
puts $report [format "%-8s %-6s %-40s %s" clock corner earliest latest]
foreach row $extremes {
    puts $report [format "%-8s %-6s %-40s %s" {*}$row]
}
close $report

foreach problem $problems {
    puts "FAIL $problem"
}
if {[llength $problems]} {
    error "[llength $problems] port clock checks failed"
}
puts "port clocks: [llength $rows] clock and corner pairs within [format %.4f $skew_limit] ns"
