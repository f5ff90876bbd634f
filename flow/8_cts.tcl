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

# Scan enable tree
# Repair left scan_en as chains of buffers and inverters up to 30 deep. They are taken out, and a tree of the
# Liberty fanout is built by place, from the flops up to one buffer at the port.
set enable_net [[$block findBTerm $scan_enable] getNet]
set repeaters {}
set sinks {}
set frontier [list $enable_net 0]
while {[llength $frontier]} {
    set next {}
    foreach {net inversions} $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                lappend repeaters $inst $output
                lappend next $output [expr {$inversions + ($kind eq "inv")}]
            } elseif {$inversions % 2} {
                error "[$inst getName] takes $scan_enable inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    set frontier $next
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $enable_net
}
foreach {inst output} $repeaters {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "$scan_enable: [expr {[llength $repeaters] / 2}] repeaters removed, [llength $sinks] loads"

set loads [lmap iterm $sinks {concat $iterm [centre [$iterm getInst]]}]
set enable_tree [list $scan_enable]
set level 0
while {[llength $loads] > 1} {
    set cell [lindex $scan_enable_cells [expr {min($level, [llength $scan_enable_cells] - 1)}]]
    set master [$db findMaster $cell]
    incr level
    set groups [split_groups $loads [expr {([llength $loads] + $scan_enable_fanout - 1) / $scan_enable_fanout}]]
    set loads {}
    set index 0
    foreach group $groups {
        set name "${scan_enable}_level${level}_$index"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        lappend enable_tree "${name}_buffer" $name
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        place_at $buffer $x $y
        lappend loads [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "$scan_enable level $level: [llength $groups] $cell"
}

# Repair would rebuffer and shrink the tree again, as it sees no timing on scan_en, so the tree is left alone.
# Its cells drive well under their Liberty limits.
set_dont_touch $enable_tree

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
set register_mean [mean_clock_arrival clk slow]
foreach {label buffer} $macro_buffers {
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
global_connect

write_db $build/8_cts.odb
write_def $build/8_cts.def

set stage 8_cts
source flow/report_stage.tcl
