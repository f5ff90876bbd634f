# Routed timing of one mode: unmatched constraints, unconstrained endpoints, and slack not listed as pending
# Environment: CHECK_DB, CHECK_SPEF, CHECK_SDC, CHECK_MODE, CHECK_PENDING, SLOW_LIBS, FAST_LIBS, WIRE_RC, and
# CHECK_EXTRA_SDC for constraints read after the mode's. Exits 1 on any failure.

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Corners by the names that the kit's Liberty gives them
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set mode $::env(CHECK_MODE)

read_db $::env(CHECK_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(WIRE_RC)
source flow/read_parasitics.tcl
read_corner_parasitics $::env(CHECK_SPEF)

# Object queries that find nothing
# Each query command is wrapped while the constraints are read, so that a pattern that matches no object is
# recorded, whatever the timer prints about it.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND [lindex $args end]"
        }
        return $found
    }]
}
set ::clock_tree_built 1
foreach sdc [concat $::env(CHECK_SDC) [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]] {
    read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
set_propagated_clock [all_clocks]
verdict "constraints match" [expr {![llength $::unmatched]}] \
    "[llength $::unmatched] queries match nothing [lrange $::unmatched 0 9]"

# Unconstrained endpoints
# Input ports that drive nothing show up as endpoints. They are listed, and pass, since no path starts there.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set endpoints {}
set in_list 0
set listed 0
foreach line [split $text \n] {
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
        set in_list 1
        set listed $count
        continue
    }
    if {$in_list && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend endpoints $name
    } elseif {$in_list} {
        set in_list 0
    }
}
if {[llength $endpoints] != $listed} {
    verdict "unconstrained endpoints" 0 "report lists $listed, [llength $endpoints] names read"
} else {
    set unread {}
    set unconstrained {}
    foreach name $endpoints {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
                && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            lappend unread $name
        } else {
            lappend unconstrained $name
        }
    }
    verdict "unconstrained endpoints" [expr {![llength $unconstrained]}] \
        "[llength $unconstrained] [lrange $unconstrained 0 9], unread inputs [llength $unread]"
}

# Slack against the pending list
set pending {}
set file [open $::env(CHECK_PENDING)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*#} $line] || ![regexp {^(\S+)} $line -> key]} {
        continue
    }
    set parts [split $key :]
    if {[string match [lindex $parts 0] mdfe-144] && [lindex $parts 1] eq "slack"} {
        lappend pending [expr {[llength $parts] > 2 ? [join [lrange $parts 2 end] :] : "*"}]
    }
}
close $file
foreach {corner liberty_corner} $corner_names {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack]
        if {![llength $paths]} {
            verdict "slack $check/$mode/$liberty_corner" 0 "no path timed"
            continue
        }
        set worst [get_property [lindex $paths 0] slack]
        set item "$check/$mode/$liberty_corner"
        set listed_item 0
        foreach pattern $pending {
            if {[string match $pattern $item]} {
                set listed_item 1
            }
        }
        if {$worst >= 0} {
            verdict "slack $item" 1 [format "%.3f ns" $worst]
        } elseif {$listed_item} {
            verdict "slack $item" 1 [format "%.3f ns, listed as pending" $worst]
        } else {
            verdict "slack $item" 0 [format "%.3f ns at [get_full_name [get_property [lindex $paths 0] endpoint]]" $worst]
        }
    }
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
