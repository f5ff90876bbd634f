# Scan chains stitched by location after the first global placement

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_db $build/5_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_pins {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Port that clocks a net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set source [driver $net]
        if {$source eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        set inputs [signal_pins $master INPUT]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[$inst findITerm [lindex $inputs 0]] getNet]
        } else {
            error "clock of net [$net getName] passes [$inst getName], a [$master getName]"
        }
    }
    error "clock of net [$net getName] passes over 64 cells"
}

# First stage of a synchronizer: its data does not come from a stage of the same synchronizer
proc first_stage {inst} {
    global synchronizer_pattern scan_cell
    if {![regexp -indices $synchronizer_pattern [$inst getName] range]} {
        return 0
    }
    set prefix [string range [$inst getName] 0 [lindex $range 1]]
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq ""} {
            return 1
        }
        set from [$source getInst]
        set master [$from getMaster]
        if {[$master getName] eq $scan_cell} {
            return [expr {[string first $prefix [$from getName]] != 0}]
        }
        set inputs [signal_pins $master INPUT]
        if {[llength $inputs] != 1} {
            return 1
        }
        set net [[$from findITerm [lindex $inputs 0]] getNet]
    }
    return 1
}

# A chain may end only on a flop whose output reaches no port and that starts no synchronizer
proc can_end {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {$net ne "NULL" && ![llength [$net getBTerms]] && ![first_stage $inst]}]
}

# Remove the tie cell and buffers that drove a port before the stitch
proc prune {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set source [driver $net]
        if {$source eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$source getInst]
        set inputs [signal_pins [$inst getMaster] INPUT]
        if {[llength $inputs] > 1} {
            return
        }
        set next NULL
        if {[llength $inputs] == 1} {
            set next [[$inst findITerm [lindex $inputs 0]] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Scan flops by clock
array set domain {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ni [concat [list $scan_cell] $spare_scan_cells]} {
        continue
    }
    # A spare flop's output only feeds the next flop of its chain
    if {$cell in $spare_scan_cells && [[$inst findITerm Q] getNet] eq "NULL"} {
        [$inst findITerm Q] connect [odb::dbNet_create $block "[$inst getName]_q"]
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    lappend domain($clock) [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach clock [array names domain] {
    if {![dict exists $scan_clocks $clock]} {
        error "[llength $domain($clock)] scan flops are clocked by $clock, which has no chain"
    }
}

# Flops in the memory channels, by fence. A band's chain that ran through a channel entered and left it at every
# turn, and at the channel's closed end it turned round the macro through the die margin, which overflowed there.
set core [$block getCoreArea]
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set mouth [expr {[$box xMin] <= [$core xMin] ? $x1 : $x0}]
        lappend fences [list [$region getName] $x0 [expr {[$box yMin] / double($dbu)}] $x1 [expr {[$box yMax] / double($dbu)}] $mouth]
    }
}
proc fence_at {x y} {
    global fences
    foreach fence $fences {
        lassign $fence name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return ""
}

# Chains: bands of equal count from south to north, each east along its lower half and back west along its upper
# half. The flops of a channel then join the chain that passes nearest its mouth, in along the channel's lower half
# and out along its upper half.
set chains {}
foreach {clock count} $scan_clocks {
    if {![info exists domain($clock)] || [llength $domain($clock)] < 2 * $count} {
        error "too few scan flops on $clock for $count chains"
    }
    set open_flops {}
    array unset channel
    foreach entry $domain($clock) {
        set fence [fence_at [lindex $entry 1] [lindex $entry 2]]
        if {$fence eq ""} {
            lappend open_flops $entry
        } else {
            lappend channel($fence) $entry
        }
    }
    set first_chain [expr {[llength $chains] / 2}]
    set flops [lsort -real -index 2 [lsort -real -index 1 $open_flops]]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set middle [expr {[llength $members] / 2}]
        set chain [concat [lsort -real -index 1 [lrange $members 0 [expr {$middle - 1}]]] \
            [lsort -real -decreasing -index 1 [lrange $members $middle end]]]
        set chain [lmap entry $chain {lindex $entry 0}]
        for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0 && ![can_end [lindex $chain $tail]]} {incr tail -1} {}
        if {$tail < 0} {
            error "no flop can end a chain on $clock"
        }
        set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
        lappend chains $clock $chain
    }

    foreach fence $fences {
        lassign $fence name x0 y0 x1 y1 mouth
        if {![info exists channel($name)]} {
            continue
        }
        set middle [expr {($y0 + $y1) / 2.0}]
        set inward {}
        set outward {}
        foreach entry $channel($name) {
            set depth [expr {abs([lindex $entry 1] - $mouth)}]
            if {[lindex $entry 2] < $middle} {
                lappend inward [list [lindex $entry 0] $depth]
            } else {
                lappend outward [list [lindex $entry 0] $depth]
            }
        }
        set run [concat [lmap entry [lsort -real -index 1 $inward] {lindex $entry 0}] \
            [lmap entry [lsort -real -decreasing -index 1 $outward] {lindex $entry 0}]]

        # The chain flop nearest the mouth, never a chain's last
        set best ""
        for {set index [expr {2 * $first_chain + 1}]} {$index < [llength $chains]} {incr index 2} {
            set chain [lindex $chains $index]
            for {set position 0} {$position < [llength $chain] - 1} {incr position} {
                set box [[lindex $chain $position] getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $mouth) + \
                    abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $middle)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $index $position $distance]
                }
            }
        }
        lassign $best index position
        lset chains $index [linsert [lindex $chains $index] [expr {$position + 1}] {*}$run]
        puts "$name: [llength $run] flops on $clock into chain [expr {$index / 2}]"
    }
}

# Stitch
set index 0
foreach {clock chain} $chains {
    set input [$block findBTerm "$scan_in\[$index\]"]
    set output [$block findBTerm "$scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "no port $scan_in\[$index\] or $scan_out\[$index\]"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$scan_in\[$index\]"]
        $input connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL"} {
        prune $old
    }
    puts "chain $index on $clock: [llength $chain] flops"
    incr index
}

write_db $build/6_scan_stitch.odb
write_def $build/6_scan_stitch.def
