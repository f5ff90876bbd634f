# Routed database: macros, supplies, unrouted nets and router violations
# Environment: CHECK_DB, CHECK_SETTINGS, CHECK_ROUTE_DRC, and CHECK_BREAK=1 to damage a copy in memory first.
# Exits 1 on any failure.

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

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set route_drc $::env(CHECK_ROUTE_DRC)

# Damage for the deliberate failure
# One macro is nudged off its place, one cell loses its supply, one net loses its wires, and the router report
# gets a violation.
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 2 * $grid + 1}] $y
            puts "damage: [$inst getName] moved by [expr {2 * $grid + 1}] database units"
            break
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $flop_cell || [[$inst getMaster] getName] eq $scan_cell} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "POWER"} {
                    $iterm disconnect
                    puts "damage: [$inst getName] power pin disconnected"
                }
            }
            break
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
            odb::dbWire_destroy [$net getWire]
            puts "damage: [$net getName] wires removed"
            break
        }
    }
    set copy [file join [file dirname $::env(CHECK_DB)] route_drc_damaged.rpt]
    set file [open $copy w]
    puts $file "violation type: Short\n\tsrcs: net:VDD net:VSS\n\tbbox = ( 10, 10 ) - ( 11, 11 ) on Layer Metal2"
    close $file
    set route_drc $copy
}

# Macros
# Each sits exactly where the settings put it, fixed, on the manufacturing grid, inside the core, and clear of
# every other macro.
set macro_boxes {}
foreach macro $macros {
    lassign $macro label wrapper cell orientation x y
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$wrapper\[./\]$macro_leaf\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict "macro $label" 0 "[llength $found] instances match $wrapper"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    lassign [$inst getLocation] left bottom
    set want_x [expr {round(($x) * $dbu) + [$core xMin]}]
    set want_y [expr {round(($y) * $dbu) + [$core yMin]}]
    set problems {}
    if {[[$inst getMaster] getName] ne $cell} {
        lappend problems "cell [[$inst getMaster] getName]"
    }
    if {[$inst getOrient] ne $orientation} {
        lappend problems "orientation [$inst getOrient]"
    }
    if {[$box xMin] != $want_x || [$box yMin] != $want_y} {
        lappend problems [format "at %.3f %.3f um, settings %.3f %.3f" [expr {([$box xMin] - [$core xMin]) / double($dbu)}] \
            [expr {([$box yMin] - [$core yMin]) / double($dbu)}] $x $y]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {$left % $grid || $bottom % $grid} {
        lappend problems "off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0]
                && [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
            lappend problems "overlaps $other"
        }
    }
    lappend macro_boxes $label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    verdict "macro $label" [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "[$inst getName] as planned"}]
}

# Supplies
# Every supply pin of every instance, macros and fill included, is on VDD or VSS.
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies [expr {$supply_pins > 0 && ![llength $unconnected]}] \
    "$supply_pins supply pins, [llength $unconnected] not on their net [lrange $unconnected 0 9]"
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set wires [expr {$net eq "NULL" ? 0 : [llength [$net getSWires]]}]
    verdict "supply $net_name" [expr {$wires > 0}] "$wires special wires"
}

# Signal routes
# A net with a driver and a load needs wires, unless both ends sit on one cell's pins, which no net here does.
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
    }
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pin_count < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
verdict routes [expr {$routed > 0 && ![llength $unrouted]}] \
    "$routed nets routed, [llength $unrouted] unrouted [lrange $unrouted 0 9]"

# Router violations
if {![file exists $route_drc]} {
    verdict "router violations" 0 "no report $route_drc"
} else {
    set file [open $route_drc]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    verdict "router violations" [expr {$violations == 0}] "$violations in $route_drc"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
