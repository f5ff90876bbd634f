# ECO step 4: incremental global route, the touched nets' wires destroyed and routed again in detail

source flow/settings.tcl
set eco $::env(ECO_BUILD)
set reports $eco/reports
set_thread_count $::env(THREADS)

read_db $eco/3_place.odb
set ::clock_tree_built 1
source flow/timing_corners.tcl
set block [ord::get_db_block]

# Nets that are new or gained or lost pins since the start
set start_nets [dict create]
set file [open $eco/start_nets.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name iterms bterms
    dict set start_nets $name [list $iterms $bterms]
}
close $file
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set counts [list [llength [$net getITerms]] [llength [$net getBTerms]]]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $counts} {
        lappend touched $net
    }
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set file [open $reports/nets_rerouted.txt w]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $file [$net getName]
}
close $file
puts "[llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
global_connect
check_antennas -report_file $reports/antenna_eco.rpt

write_db $eco/4_route.odb
