# ECO step 1: the patched cones copied into the routed database of the frozen design

source flow/settings.tcl
set eco $::env(ECO_BUILD)
set_thread_count $::env(THREADS)

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $eco/plan.tcl
file mkdir $eco/reports

# Cells and nets of the start, for the later steps
set file [open $eco/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $file [$inst getName]
}
close $file
set file [open $eco/start_nets.txt w]
foreach net [$block getNets] {
    puts $file "[$net getName]\t[llength [$net getITerms]]\t[llength [$net getBTerms]]"
}
close $file

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The net behind a port's buffer, where the port has one
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# Root of the buffer tree that drives a pin, and every register pin under that root
proc buffer_root {iterm} {
    set net [$iterm getNet]
    while 1 {
        set source [driver $net]
        if {$source eq "" || ![regexp {^sg13g2_buf_} [[[$source getInst] getMaster] getName]]} {
            return [list $net $source]
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
}

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Changed register pins: the buffer tree of their old driver is kept and takes the new driver
set roots {}
foreach entry $eco_changed_pins {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the start database"
    }
    lassign [buffer_root [$inst findITerm $pin]] net source
    if {$source eq ""} {
        error "$name/$pin: its net [$net getName] has no driver"
    }
    dict lappend roots [$net getName] [list "$name/$pin" $reference $source]
}
set replaced {}
set anchors {}
dict for {root entries} $roots {
    set references [lsort -unique [lmap entry $entries {lindex $entry 1}]]
    set changed_pins [lsort [lmap entry $entries {lindex $entry 0}]]
    set sinks [lsort [tree_sinks [$block findNet $root]]]
    if {[llength $references] != 1 || $changed_pins ne $sinks} {
        error "the tree of $root reaches [llength $sinks] pins, of which [llength $changed_pins] change, to [llength $references] new drivers"
    }
    set old [[lindex $entries 0 2] getInst]
    dict set replaced [lrange [lindex $references 0] 0 end] [list $root $old]
    lappend anchors [centre $old]
    puts "net $root: [llength $changed_pins] register pins, driven by [$old getName] ([[$old getMaster] getName]), takes [lindex $references 0]"
}
if {![llength $anchors]} {
    error "the plan changes no register pin"
}
set anchor [lindex $anchors 0]

# New nets: a replaced root keeps its net, the others are created
set new_nets {}
proc new_net {block name} {
    global new_nets replaced
    if {[dict exists $new_nets $name]} {
        return [dict get $new_nets $name]
    }
    if {[dict exists $replaced [list new $name]]} {
        set net [$block findNet [lindex [dict get $replaced [list new $name]] 0]]
    } else {
        set net [odb::dbNet_create $block $name]
    }
    dict set new_nets $name $net
    return $net
}

# Old drivers off their trees
dict for {reference entry} $replaced {
    lassign $entry root old
    [driver [$block findNet $root]] disconnect
}

# Cells of the plan, at the old driver, scan flops in place of plain ones
set created {}
set tie_index 0
foreach entry $eco_cells {
    lassign $entry name master_name kind connections
    if {$master_name eq $flop_cell} {
        set master_name $scan_cell
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "cannot create $name ($master_name)"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
    $inst setPlacementStatus PLACED
    lappend created $inst
    foreach {pin reference} $connections {
        set kind_of [lindex $reference 0]
        switch $kind_of {
            new {set net [new_net $block [lindex $reference 1]]}
            port {set net [port_net $block [lindex $reference 1]]}
            pin {
                set source [$block findInst [lindex $reference 1]]
                if {$source eq "NULL"} {
                    error "[lindex $reference 1] is not in the start database"
                }
                set net [[$source findITerm [lindex $reference 2]] getNet]
            }
            tie {
                set tie [odb::dbInst_create $block [$db findMaster [expr {[lindex $reference 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
                    "eco1_tie_$tie_index"]
                $tie setLocation [lindex $anchor 0] [lindex $anchor 1]
                $tie setPlacementStatus PLACED
                lappend created $tie
                set net [odb::dbNet_create $block "eco1_tie_net_$tie_index"]
                [$tie findITerm [expr {[lindex $reference 1] ? "L_HI" : "L_LO"}]] connect $net
                incr tie_index
            }
            clock {
                # Clock taps join the nearest leaf of the port's tree that has room
                set best ""
                foreach net [$block getNets] {
                    if {[$net getSigType] ne "CLOCK" || ![string match "clknet_leaf_*_[lindex $reference 1]" [$net getName]]} {
                        continue
                    }
                    if {[load_count $net] >= $cts_cluster_size} {
                        continue
                    }
                    set place [centre [[driver $net] getInst]]
                    if {$best eq "" || [distance $place $anchor] < [lindex $best 1]} {
                        set best [list $net [distance $place $anchor]]
                    }
                }
                if {$best eq ""} {
                    error "no leaf of [lindex $reference 1] has room for $name"
                }
                set net [lindex $best 0]
                puts "$name: clock from [$net getName], [format %.1f [expr {[lindex $best 1] / double($dbu)}]] um away"
            }
            default {error "unknown reference $reference"}
        }
        [$inst findITerm $pin] connect $net
    }
}

# Scan: the new flops join the reg_clk chain after its flop nearest the anchor, in the order of the plan
set new_flops [lsearch -all -inline -exact -index 2 $eco_cells register]
if {[llength $new_flops]} {
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set best ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_cell || [lsearch -exact $created $inst] >= 0} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {![string match *reg_clk* [$clock_net getName]]} {
            continue
        }
        # The chain goes on from this flop to a flop, not to a port
        set next ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next $iterm
            }
        }
        if {$next eq "" || [regexp $synchronizer_pattern [$inst getName]]} {
            continue
        }
        if {$best eq "" || [distance [centre $inst] $anchor] < [lindex $best 1]} {
            set best [list $inst [distance [centre $inst] $anchor] $next]
        }
    }
    lassign $best previous - next
    $next disconnect
    set scan_net [[$previous findITerm Q] getNet]
    foreach entry $new_flops {
        set inst [$block findInst [lindex $entry 0]]
        [$inst findITerm SCD] connect $scan_net
        set scan_net [[$inst findITerm Q] getNet]
        # Scan enable from the tree leaf of the nearest flop with room
        set enable ""
        foreach candidate [$block getInsts] {
            if {[[$candidate getMaster] getName] ne $scan_cell || [lsearch -exact $created $candidate] >= 0} {
                continue
            }
            set net [[$candidate findITerm SCE] getNet]
            if {[load_count $net] >= $scan_enable_fanout} {
                continue
            }
            if {$enable eq "" || [distance [centre $candidate] $anchor] < [lindex $enable 1]} {
                set enable [list $net [distance [centre $candidate] $anchor]]
            }
        }
        # The scan enable tree is dont_touch, so that repair leaves it alone
        set net [lindex $enable 0]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm SCE] connect $net
        $net setDoNotTouch $held
    }
    $next connect $scan_net
    puts "scan: [llength $new_flops] flops after [$previous getName], before [[$next getInst] getName]"
}

# Old drivers and the gates that only they fed
set removed {}
set sweep [lmap entry [dict values $replaced] {lindex $entry 1}]
while {[llength $sweep]} {
    set inst [lindex $sweep 0]
    set sweep [lrange $sweep 1 end]
    if {[lsearch -exact $removed [$inst getName]] >= 0} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ([load_count [$iterm getNet]] || [llength [[$iterm getNet] getBTerms]])} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}} {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
    lappend removed [$inst getName]
    puts "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set source [driver $net]
        if {$source ne "" && [regexp {^sg13g2_(buf|inv|and|or|nand|nor|mux|a2|o2|xor|xnor)} [[[$source getInst] getMaster] getName]]} {
            lappend sweep [$source getInst]
        }
    }
}

set report [open $eco/reports/1_patch.rpt w]
puts $report "cells added [llength $created]: [lmap inst $created {$inst getName}]"
puts $report "cells removed [llength $removed]: $removed"
close $report
global_connect
write_db $eco/1_patch.odb
