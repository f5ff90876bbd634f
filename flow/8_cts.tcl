# Scan enable tree, clock trees, macro clock taps, and repair on the propagated clocks

source flow/settings.tcl
source flow/fences.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_db $build/7_detail_place.odb
set ::clock_tree_built 0
source flow/timing_corners.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
    global dbu
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Groups of {object x y} entries, split along the longer side until each holds an even share
proc split_groups {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set first_count [expr {$count / 2}]
    set cut [expr {round(double([llength $items]) * $first_count / $count)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Placed buffer trees
# Repair left scan_en, the resets and the BIST's broadcast nets as chains of buffers and inverters up to 30 deep
# (at 144 MHz the reset from rst_n took 5.9 ns to the far registers and the BIST data 7.2 ns to W1). Their
# repeaters are taken out, and a tree of the Liberty fanout is built by place, from the loads up to one buffer at
# the driver. Loads that took the net inverted hang on a tree of their own behind one inverter at the driver.
proc rebuild_tree {net name cells fanout {by_wrapper 0}} {
    global block db
    set repeaters {}
    set sinks {0 {} 1 {}}
    set frontier [list $net 0]
    while {[llength $frontier]} {
        set next {}
        foreach {from inversions} $frontier {
            foreach iterm [$from getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                    set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                    lappend repeaters $inst $output
                    lappend next $output [expr {($inversions + ($kind eq "inv")) % 2}]
                } else {
                    dict lappend sinks $inversions $iterm
                }
            }
        }
        set frontier $next
    }
    foreach {inst output} $repeaters {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        set root_place [centre [lindex [$net getBTerms] 0]]
    } else {
        set root_place [centre $driver]
    }

    set tree {}
    foreach inversions {0 1} {
        set group_sinks [dict get $sinks $inversions]
        if {![llength $group_sinks]} {
            continue
        }
        set root $net
        set tag [expr {$inversions ? "${name}_inverted" : $name}]
        if {$inversions} {
            set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] "${name}_invert"]
            set root [odb::dbNet_create $block "${name}_inverted"]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $root
            place_at $inverter {*}$root_place
            lappend tree "${name}_invert" "${name}_inverted"
        }
        foreach iterm $group_sinks {
            $iterm disconnect
            $iterm connect $root
        }
        set loads [lmap iterm $group_sinks {concat $iterm [centre [$iterm getInst]]}]
        set level 0

        # Loads in a memory wrapper first meet in one buffer beside that wrapper, and the driver gets a buffer
        # of its own, so that no weak gate drives a wire across the die
        if {$by_wrapper} {
            set wrapper_loads [dict create]
            set other_loads {}
            foreach item $loads {
                if {[regexp $::memory_wrapper_pattern [string map {\\ {}} [[[lindex $item 0] getInst] getName]] wrapper]} {
                    dict lappend wrapper_loads $wrapper $item
                } else {
                    lappend other_loads $item
                }
            }
            set loads $other_loads
            set master [$db findMaster [lindex $cells 1]]
            dict for {wrapper items} $wrapper_loads {
                set groups [split_groups $items [expr {([llength $items] + $fanout - 1) / $fanout}]]
                set index 0
                set local {}
                foreach group $groups {
                    set branch ${tag}_${wrapper}_$index
                    set buffer [odb::dbInst_create $block $master "${branch}_buffer"]
                    set branch_net [odb::dbNet_create $block $branch]
                    lappend tree "${branch}_buffer" $branch
                    [$buffer findITerm A] connect $root
                    [$buffer findITerm X] connect $branch_net
                    foreach item $group {
                        [lindex $item 0] disconnect
                        [lindex $item 0] connect $branch_net
                    }
                    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
                    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
                    place_at $buffer $x $y
                    lappend loads [list [$buffer findITerm A] $x $y]
                    incr index
                }
            }
            set driver_buffer [odb::dbInst_create $block [$db findMaster [lindex $cells end]] "${tag}_drive_buffer"]
            set driven [odb::dbNet_create $block "${tag}_drive"]
            lappend tree "${tag}_drive_buffer" "${tag}_drive"
            foreach item $loads {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $driven
            }
            [$driver_buffer findITerm A] connect $root
            [$driver_buffer findITerm X] connect $driven
            place_at $driver_buffer {*}$root_place
            set root $driven
        }
        while {[llength $loads] > $fanout} {
            set master [$db findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
            incr level
            set groups [split_groups $loads [expr {([llength $loads] + $fanout - 1) / $fanout}]]
            set loads {}
            set index 0
            foreach group $groups {
                set branch ${tag}_level${level}_$index
                set buffer [odb::dbInst_create $block $master "${branch}_buffer"]
                set branch_net [odb::dbNet_create $block $branch]
                lappend tree "${branch}_buffer" $branch
                [$buffer findITerm A] connect $root
                [$buffer findITerm X] connect $branch_net
                foreach item $group {
                    [lindex $item 0] disconnect
                    [lindex $item 0] connect $branch_net
                }
                set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
                place_at $buffer $x $y
                lappend loads [list [$buffer findITerm A] $x $y]
                incr index
            }
        }
        puts [format "%s%s: %d loads, %d levels" $name [expr {$inversions ? " inverted" : ""}] [llength $group_sinks] $level]
    }
    puts "$name: [expr {[llength $repeaters] / 2}] repeaters removed"
    return $tree
}

# Scan enable
# Repair would rebuffer and shrink this tree again, as it sees no timing on scan_en, so the tree is left alone.
# Its cells drive well under their Liberty limits.
set enable_tree [rebuild_tree [[$block findBTerm $scan_enable] getNet] $scan_enable $scan_enable_cells $scan_enable_fanout]
set_dont_touch [lmap {inst net} $enable_tree {set inst}]

# Resets: the nets that reach the reset and set pins of the most registers through repeaters, each to its root
array set reset_loads {}
foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [regexp $spare_pattern [$inst getName]]} {
            continue
        }
        for {set depth 0} {$depth < 64} {incr depth} {
            set source ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set source [$driver getInst]
                }
            }
            if {$source eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
                break
            }
            set net [[$source findITerm A] getNet]
        }
        incr reset_loads([$net getName])
    }
}
foreach root [array names reset_loads] {
    if {$reset_loads($root) >= $tree_min_loads} {
        rebuild_tree [$block findNet $root] "reset_tree_[llength [array names reset_done]]" $tree_cells $tree_fanout
        set reset_done($root) 1
    }
}

# Nets into two or more memory wrappers: the stall's enables, shared addresses and the BIST's drive registers,
# each traced to its root through repeaters. The BIST data took 7.2 ns to W1 through a chain of repair buffers. At 144 MHz repair left a history write enable from the frame-end
# unit as one small gate driving a wire to both south corners (2.4 ns slew, 1.35 ns short).
set wrapper_roots [dict create]
foreach inst [$block getInsts] {
    if {![regexp $memory_wrapper_pattern [string map {\\ {}} [$inst getName]] wrapper] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        for {set depth 0} {$depth < 64} {incr depth} {
            set source ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set source [$driver getInst]
                }
            }
            if {$source eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]] || [$source isDoNotTouch]} {
                break
            }
            set net [[$source findITerm A] getNet]
        }
        if {$source ne "" && [regexp $memory_wrapper_pattern [string map {\\ {}} [$source getName]] from]
                && $from eq $wrapper} {
            continue
        }
        dict set wrapper_roots [$net getName] $wrapper 1
    }
}
set rebuilt 0
dict for {root wrappers} $wrapper_roots {
    # A root that an earlier tree took as one of its repeaters' nets is gone
    set net [$block findNet $root]
    if {$net eq "NULL" || [dict size $wrappers] < 2 || [info exists reset_done($root)] || [$net isSpecial] || [$net getSigType] eq "CLOCK"
            || [$net getName] eq $scan_enable || [llength [$net getBTerms]]} {
        continue
    }
    rebuild_tree $net "memory_tree_$rebuilt" $tree_cells $tree_fanout 1
    incr rebuilt
}
puts "$rebuilt nets into two or more memory wrappers rebuilt"

# Macro clock pins off clk
# The SRAM read path needs the macros clocked ahead of the registers. The tree builder ignores set_clock_latency
# on pins and would balance the macros with the registers, so their clock pins come off clk here and hang on an
# earlier tap once the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach macro $macros {
    lassign $macro label wrapper cell
    set clock_pins {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $cell && [regexp "(^|\[./\])$wrapper\[./\]$macro_leaf\$" [$inst getName]] \
                && [[$iterm getMTerm] getName] in $macro_clock_pins} {
            lappend clock_pins $iterm
        }
    }
    if {![llength $clock_pins]} {
        error "$label: no clock pin of $wrapper on clk"
    }
    foreach iterm $clock_pins {
        $iterm disconnect
    }
    lappend macro_clocks $label $clock_pins
}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on clk"
    }
}

# Unit gates
# A clock gate that drives other clock gates sits at the root of a unit's tree. It goes to the centre of the
# gates and registers that it drives, so that the tree builder runs one trunk to it and fans out from there.
set unit_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set loads {}
    set drives_gates 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [centre [$iterm getInst]]
            if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
                set drives_gates 1
            }
        }
    }
    if {!$drives_gates} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    place_at $inst $x $y
    puts [format "%s: at the centre of its %d loads, %.1f %.1f" [$inst getName] [llength $loads] $x $y]
    incr unit_gates
}
puts "$unit_gates unit gates placed"
detailed_placement

# Channel fences open for the tree
# The tree builder keeps its buffers out of an exclusive region, so a fenced memory's read registers got their
# leaf buffers from outside, across the channel, one or two registers to a buffer (run r12: about 55 buffers for
# 64 registers against 11 in an open channel). The fences admit other cells while the tree is built, and the
# buffers that land in a fence join it.
foreach region [$block getRegions] {
    if {[string match fence_* [$region getName]]} {
        $region setRegionType INCLUSIVE
    }
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $clock_buffers {*}$::env(CTS_ARGS)
foreach region [$block getRegions] {
    if {[string match fence_* [$region getName]]} {
        $region setRegionType EXCLUSIVE
    }
}
join_fences

# Clock sinks across a macro from their leaf
# The tree builder clusters sinks by distance alone, and in r08 it hung up to eight sinks on a leaf on the far
# side of a macro. The wire round the macro gave one synchronizer flop a clock slew of 307 ps. Moving such sinks
# to another leaf made whole banks of read registers 0.8 ns late. Each such sink therefore gets a buffer of the
# leaf's own cell beside it, fed from the net that feeds the leaf, so that it keeps the leaf's depth in the
# tree. Sinks of one leaf within the cluster reach share one buffer.
source flow/macro_clocks.tcl
set side_buffers {}
set moved 0
foreach leaf_buffer [$block getInsts] {
    if {![regexp $clock_cell_pattern [[$leaf_buffer getMaster] getName]] || ![string match clkbuf* [$leaf_buffer getName]]} {
        continue
    }
    set net [[$leaf_buffer findITerm X] getNet]
    set feed [[$leaf_buffer findITerm A] getNet]
    lassign [centre $leaf_buffer] x y
    set own {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp $clock_cell_pattern [[$sink getMaster] getName]]} {
            continue
        }
        lassign [centre $sink] sink_x sink_y
        if {![crosses_macro $x $y $sink_x $sink_y]} {
            continue
        }
        set target ""
        foreach {side_net side_x side_y} $own {
            if {abs($side_x - $sink_x) + abs($side_y - $sink_y) <= $clock_side_reach
                    && ![crosses_macro $side_x $side_y $sink_x $sink_y]} {
                set target $side_net
                break
            }
        }
        if {$target eq ""} {
            set name "clkbuf_side_[llength $side_buffers]"
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
            set target [odb::dbNet_create $block "${name}_clock"]
            $target setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $target
            place_at $buffer $sink_x $sink_y
            lappend side_buffers $name
            lappend own $target $sink_x $sink_y
        }
        $iterm disconnect
        $iterm connect $target
        incr moved
        puts [format "%s: from %s to %s beside it" [$sink getName] [$net getName] [$target getName]]
    }
}
puts "$moved clock sinks across a macro from their leaf, on [llength $side_buffers] buffers of their own"

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement

# Macro clock buffers, each beside its macro's clock pins
set clock_master [$db findMaster $macro_clock_cell]
set macro_buffers {}
foreach {label clock_pins} $macro_clocks {
    set name "clk_macro_$label"
    set buffer [odb::dbInst_create $block $clock_master $name]
    # A net may not share its cell's name in the written netlist
    set net [odb::dbNet_create $block "${name}_clock"]
    [$buffer findITerm X] connect $net
    foreach iterm $clock_pins {
        $iterm connect $net
    }
    lassign [load_centre $net] pin_x pin_y
    set macro_box [[[lindex $clock_pins 0] getInst] getBBox]
    if {$pin_y * $dbu < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set y [expr {$pin_y - $pin_keepout - 2 * $row_height}]
    } else {
        set y [expr {$pin_y + $pin_keepout + 2 * $row_height}]
    }
    place_at $buffer $pin_x $y
    lappend macro_buffers $label $buffer
}

set taps [clock_taps]
foreach {label buffer} $macro_buffers {
    set register_mean [read_register_mean $label slow]
    set lead [hang_macro_clock $label $buffer $taps $register_mean [expr {$macro_clock_lead + $macro_clock_headroom}]]
    # Behind the unit gates the registers are clocked later, and near some macros every tap of the free tree is
    # then too early. A slower cell makes up the lead there.
    if {$lead > [lindex $macro_clock_window 1] + $macro_clock_headroom} {
        set lead [size_macro_clock $label $buffer $register_mean]
    }
    if {$lead < [lindex $macro_clock_window 0] || $lead > [lindex $macro_clock_window 1] + $macro_clock_headroom} {
        error "$label: lead $lead ns outside $macro_clock_window and the headroom"
    }
}
set_dont_touch [lmap {label buffer} $macro_buffers {$buffer getName}]

# Repair, then legal places for the new cells
repair_design
repair_timing -hold_margin $hold_margin
join_fences
detailed_placement
check_placement -verbose

# Macro leads after the repair
# Repair and legalisation after the taps were chosen moved some leads by up to 0.45 ns on the same tap (run r19:
# W2 from 0.973 to 0.522 ns, and its reads 17 ps short), and the routed stage can only take lead away. Each macro
# whose lead fell under macro_clock_lead is hung again, on the taps as they now stand.
estimate_parasitics -placement
set taps [clock_taps]
set rehung 0
foreach {label buffer} $macro_buffers {
    set register_mean [read_register_mean $label slow]
    set sample ""
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set sample "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set lead [expr {$register_mean - [clock_arrival $sample slow]}]
    if {$lead >= $macro_clock_lead} {
        continue
    }
    puts [format "%s: lead %.3f ns after the repair, hung again" $label $lead]
    dict for {tap user} $::macro_taps_used {
        if {$user eq $label} {
            dict unset ::macro_taps_used $tap
        }
    }
    unset_dont_touch [$buffer getName]
    if {[[$buffer getMaster] getName] ne $macro_clock_cell} {
        replace_cell [$buffer getName] $macro_clock_cell
    }
    set lead [hang_macro_clock $label $buffer $taps $register_mean [expr {$macro_clock_lead + $macro_clock_headroom}]]
    if {$lead > [lindex $macro_clock_window 1] + $macro_clock_headroom} {
        set lead [size_macro_clock $label $buffer $register_mean]
    }
    if {$lead < [lindex $macro_clock_window 0] || $lead > [lindex $macro_clock_window 1] + $macro_clock_headroom} {
        puts [format "%s: lead %.3f ns stays outside %s and the headroom" $label $lead $macro_clock_window]
    }
    set_dont_touch [$buffer getName]
    incr rehung
}
puts "$rehung macro clocks hung again after the repair"
if {$rehung} {
    repair_timing -hold_margin $hold_margin
    join_fences
    detailed_placement
    check_placement -verbose
}
global_connect

write_db $build/8_cts.odb
write_def $build/8_cts.def

set stage 8_cts
source flow/report_stage.tcl
