# Spare cell clusters on a square grid over the core and the memory channels, for metal-only fixes

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_db $build/4_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]

# Width of a cluster, its tie cells included: one tie-high and a tie-low for every spare_tie_fanout inputs
set cluster_width 0.0
set low_inputs 0
foreach {suffix cell} $spare_cells {
    set master [$db findMaster $cell]
    set cluster_width [expr {$cluster_width + [$master getWidth] / double($dbu)}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}
                && [$mterm getName] ni {CLK SCE SCD RESET_B SET_B}} {
            incr low_inputs
        }
    }
}
set tie_count [expr {1 + ($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set cluster_width [expr {$cluster_width + $tie_count * [[$db findMaster sg13g2_tielo] getWidth] / double($dbu)}]

# Pairs of abutting rows long enough for a cluster, which takes half of its cells on each, kept in from their ends.
# On one row a cluster was too long for the rows beside the two-port memories, and left registers there over
# 250 um from the nearest one.
# Cells to the two rows of a cluster, widest first, each to the row with less so far: {row per cell, longer row}
proc split_rows {widths} {
    set indexed {}
    set index 0
    foreach width $widths {
        lappend indexed [list $index $width]
        incr index
    }
    set lengths {0 0}
    set sides [lrepeat [llength $widths] 0]
    foreach entry [lsort -integer -decreasing -index 1 $indexed] {
        lassign $entry index width
        set side [expr {[lindex $lengths 0] <= [lindex $lengths 1] ? 0 : 1}]
        lset lengths $side [expr {[lindex $lengths $side] + $width}]
        lset sides $index $side
    }
    return [list $sides [tcl::mathfunc::max {*}$lengths]]
}
set cluster_widths [lmap {suffix cell} $spare_cells {[$db findMaster $cell] getWidth}]
lappend cluster_widths {*}[lrepeat $tie_count [[$db findMaster sg13g2_tielo] getWidth]]
set half_width [expr {[lindex [split_rows $cluster_widths] 1] / double($dbu) + 1.0}]
set rows {}
foreach lower [$block getRows] {
    set low_box [$lower getBBox]
    foreach upper [$block getRows] {
        set up_box [$upper getBBox]
        if {[$up_box yMin] != [$low_box yMax]} {
            continue
        }
        set from [expr {max([$low_box xMin], [$up_box xMin]) / double($dbu)}]
        set to [expr {min([$low_box xMax], [$up_box xMax]) / double($dbu)}]
        set left [expr {$from + $spare_row_inset + $half_width / 2.0}]
        set right [expr {$to - $spare_row_inset - $half_width / 2.0}]
        if {$right >= $left} {
            lappend rows [list $left [expr {[$low_box yMin] / double($dbu)}] $right [expr {[$up_box yMax] / double($dbu)}] \
                [list $lower $upper] $from]
        }
    }
}

# Places that a cluster must keep out of: the hard strips in front of macro pins, and the edges of the channel
# fences, since a fixed cell must lie wholly inside or wholly outside an exclusive region
source flow/fences.tcl
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list block [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach fence $channel_fences {
    lassign $fence name lower upper
    lappend keepouts [list fence {*}[lmap value [fence_box $lower $upper] {expr {$value / double($dbu)}}]]
}

proc clashes {left bottom right top} {
    global keepouts
    foreach keepout $keepouts {
        lassign $keepout kind x0 y0 x1 y1
        set overlaps [expr {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0}]
        set inside [expr {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1}]
        if {$overlaps && ($kind eq "block" || !$inside)} {
            return 1
        }
    }
    return 0
}

proc nearest_row {x y} {
    global rows half_width
    set best ""
    foreach row $rows {
        lassign $row left bottom right top
        set px [expr {min(max($x, $left), $right)}]
        set py [expr {($bottom + $top) / 2.0}]
        if {[clashes [expr {$px - $half_width / 2.0 - 1.0}] $bottom [expr {$px + $half_width / 2.0 + 1.0}] $top]} {
            continue
        }
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance $row]
        }
    }
    return $best
}

# Grid points moved onto the nearest row, and those close to another dropped
set core [$block getCoreArea]
set clusters {}
for {set y [expr {[$core yMin] / double($dbu) + $spare_pitch / 2.0}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {[$core xMin] / double($dbu) + $spare_pitch / 2.0}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $spare_pitch}]} {
        set point [nearest_row $x $y]
        set near 0
        foreach other $clusters {
            if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < $spare_merge} {
                set near 1
            }
        }
        if {!$near} {
            lappend clusters $point
        }
    }
}

# Tie cells, each for at most spare_tie_fanout pins
proc tie {index kind} {
    global block db spare_tie_fanout tie_state
    set key $index,$kind
    if {![info exists tie_state($key)] || [lindex $tie_state($key) 1] >= $spare_tie_fanout} {
        set count [expr {[info exists tie_state(count,$key)] ? $tie_state(count,$key) : 0}]
        set tie_state(count,$key) [expr {$count + 1}]
        set cell [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${index}_tie${kind}$count"]
        set net [odb::dbNet_create $block "spare_${index}_${kind}$count"]
        [$inst findITerm [expr {$kind eq "low" ? "L_LO" : "L_HI"}]] connect $net
        set tie_state($key) [list $net 0 $inst]
        global new_cells
        lappend new_cells($index) $inst
    }
    lassign $tie_state($key) net loads inst
    set tie_state($key) [list $net [expr {$loads + 1}] $inst]
    return $net
}

# The spare flops' clock gate. Clocked in every cycle, the 244 spare flops and the free tree to them drew about
# 5 mW of the 8.07 mW idle and put the workload 0.48 mW over its goal (run r18). Their clock now comes through one
# gate whose test enable is scan_en: the gated tree runs in shift, so the flush shifts through the spares, and
# stops in functional mode. Its enable is tied low here and driven by a register of its own from the last stage
# on (11_eco.tcl), since a tie makes the gated clock a constant in functional mode, where scan_en is held low, and
# leaves 377 scan inputs behind the spare flops unconstrained (run r19, try 1). With the register placed here,
# before the tree, the layout did not close (tries 2 and 3). A fix that takes a spare flop into use moves its clock
# pin to the tree of the logic around it. The gate and its tie cell go to the centre of the clusters, and the
# placer takes them from there.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]
set spare_gate [odb::dbInst_create $block [$db findMaster $clock_gate_cell] $spare_gate_name]
set spare_gate_tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${spare_gate_name}_tielo"]
set spare_gate_enable [odb::dbNet_create $block "${spare_gate_name}_enable"]
set spare_clock_net [odb::dbNet_create $block $spare_clock_name]
$spare_clock_net setSigType CLOCK
[$spare_gate_tie findITerm L_LO] connect $spare_gate_enable
[$spare_gate findITerm GATE] connect $spare_gate_enable
[$spare_gate findITerm SCE] connect $enable_net
[$spare_gate findITerm CLK] connect $clock_net
[$spare_gate findITerm GCLK] connect $spare_clock_net
set spare_gate_cells [list $spare_gate $spare_gate_tie]

# Cells of each cluster. Gates have every input tied low. Flops are clocked by the spare gate, with data tied low
# and reset and set tied high, so that scan stitching puts them on the chains.
set cells_added 0
set index 0
foreach cluster $clusters {
    set new_cells($index) {}
    foreach {suffix cell} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${index}_$suffix"]
        lappend new_cells($index) $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {![$iterm isInputSignal] || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            switch -- [$mterm getName] {
                CLK {$iterm connect $spare_clock_net}
                SCE {$iterm connect $enable_net}
                SCD {}
                RESET_B - SET_B {$iterm connect [tie $index high]}
                default {$iterm connect [tie $index low]}
            }
        }
    }
    incr index
}

# Each cluster side by side on its two rows, centred on the grid point, half of its cells on each row
set index 0
foreach cluster $clusters {
    lassign $cluster x y distance row_entry
    lassign $row_entry left bottom right top pair from
    set cells $new_cells($index)
    set sides [lindex [split_rows [lmap inst $cells {[$inst getMaster] getWidth}]] 0]
    set parts {{} {}}
    foreach inst $cells side $sides {
        lset parts $side [concat [lindex $parts $side] [list $inst]]
    }
    set origin [expr {round($from * $dbu)}]
    set start [expr {round(($x - $half_width / 2.0) * $dbu)}]
    set start [expr {$origin + (($start - $origin) / $site_dbu) * $site_dbu}]
    foreach row $pair part $parts {
        set place $start
        foreach inst $part {
            $inst setOrient [$row getOrient]
            $inst setLocation $place [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            incr place [[$inst getMaster] getWidth]
            incr cells_added
        }
    }
    incr index
}
puts "spare cells: $cells_added in [llength $clusters] clusters"

# The spare gate and its tie cell at the centre of the clusters, left to the placer from there
set xs [lmap cluster $clusters {lindex $cluster 0}]
set ys [lmap cluster $clusters {lindex $cluster 1}]
set gate_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set gate_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
foreach inst $spare_gate_cells {
    $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    $inst setPlacementStatus PLACED
}
puts [format "spare clock gate %s: %d flops, at %.1f %.1f" $spare_gate_name \
    [llength [lsearch -all -inline -not [lmap iterm [$spare_clock_net getITerms] {$iterm isInputSignal}] 0]] $gate_x $gate_y]

global_connect
write_db $build/4_spares.odb
