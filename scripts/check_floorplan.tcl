# Placed design and layout settings against the floorplan and scan plan
# Run in openroad with TECH_LEF, CELL_LEF, MACRO_LEFS, CHECK_DEF and CHECK_SETTINGS set; exits 1 on any failure.

set plan_utilization 62.0
set utilization_tolerance 5.0
set plan_orientation {W0 R0 W1 R0 W2 R0 W3 MY W4 MY W5 MY P0 R0 P1 R0 C0 MX H0 R0 C1 R180 H1 MY}
set plan_wrapper {W0 u_weight_mem_0 W1 u_weight_mem_1 W2 u_weight_mem_2 W3 u_weight_mem_3 W4 u_weight_mem_4
    W5 u_weight_mem_5 P0 u_prof_mem_0 P1 u_prof_mem_1 C0 u_cov_mem_0 H0 u_hist_mem_0 C1 u_cov_mem_1 H1 u_hist_mem_1}
set plan_face {W0 south W1 south W2 south W3 south W4 south W5 south P0 south P1 south
    C0 north H0 south C1 north H1 south}
set plan_channel 80.82
set plan_scan_clocks {clk 15 reg_clk 1}
set plan_pin_layers {Metal2 Metal3 Metal4}
set plan_signal_top Metal5
set plan_supply_layer TopMetal1
set plan_free_layer TopMetal2
set plan_scan_cell sg13g2_sdfrbpq_1
set plan_spare_scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfbbp_1}
set plan_spare_pattern {^spare_[0-9]+_}
set plan_scan_enable scan_en
set plan_synchronizer {(^|[./])u_(reset_)?sync_[^./]*[./]stage_q}
set tolerance 0.01

set plan_south {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser[0] s_axis_tuser[1]}
for {set bit 0} {$bit < 192} {incr bit} {
    lappend plan_south "s_axis_tdata\[$bit\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend plan_south "m_axis_tdata\[$bit\]"
}
lappend plan_south {m_axis_tuser[0]} {m_axis_tuser[1]} m_axis_tlast m_axis_tvalid m_axis_tready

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
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

proc same {first second} {
    expr {[join $first \n] eq [join $second \n]}
}

proc microns {box} {
    global dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc level {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology"
    }
    return [$layer getRoutingLevel]
}

proc inputs_of {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Input port behind a net, through buffers, inverters and clock gates; memoised, as scan enable nets are wide
array set behind {}
proc port_behind {net} {
    global behind
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {![info exists behind($name)]} {
        set behind($name) [trace_back $net]
    }
    return $behind($name)
}

proc trace_back {net} {
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set source [driver_of $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        set inputs [inputs_of [$inst getMaster]]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[$inst findITerm [lindex $inputs 0]] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and output ports that a net reaches, through buffers and inverters
proc scan_loads {net} {
    global plan_scan_cell plan_spare_scan_cells
    set loads {}
    set ports {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] in [concat [list $plan_scan_cell] $plan_spare_scan_cells] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[llength [inputs_of $master]] == 1 && [$master findMTerm GCLK] eq "NULL"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            }
        }
    }
    return [list $loads $ports]
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_insts $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
verdict utilization [expr {abs($utilization - $plan_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core less macros, plan %.0f%% within %.0f" $utilization $plan_utilization $utilization_tolerance]

# Macros: place, orientation and the side their pins face
array set geometry {}
foreach entry $macros {
    lassign $entry label wrapper cell orientation x y
    set planned [expr {[dict exists $plan_orientation $label] ? [dict get $plan_orientation $label] : "none"}]
    set instance [expr {[dict exists $plan_wrapper $label] ? [dict get $plan_wrapper $label] : "none"}]
    verdict "setting $label" [expr {$orientation eq $planned && $wrapper eq $instance}] \
        "orientation $orientation, plan $planned; instance $wrapper, plan $instance"
    set found {}
    foreach inst $macro_insts {
        if {[regexp "(^|\[./\])$wrapper\[./\]$macro_leaf\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict "macro $label" 0 "[llength $found] instances match $wrapper"
        continue
    }
    set inst [lindex $found 0]
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
    set ok [expr {$placed && [[$inst getMaster] getName] eq $cell && [$inst getOrient] eq $orientation
        && abs($x0 - $core_x - $x) < $tolerance && abs($y0 - $core_y - $y) < $tolerance
        && $x0 >= [$core xMin] / $dbu - $tolerance && $x1 <= [$core xMax] / $dbu + $tolerance
        && $y0 >= [$core yMin] / $dbu - $tolerance && $y1 <= [$core yMax] / $dbu + $tolerance}]
    verdict "macro $label" $ok [format "%s %s %s at %.2f %.2f in the core" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {$x0 - $core_x}] [expr {$y0 - $core_y}]]
    set reach {south 0 north 0 west 0 east 0}
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [microns [$iterm getBBox]] px0 py0 px1 py1
        incr pin_count
        dict set reach south [expr {max([dict get $reach south], $py1 - $y0)}]
        dict set reach north [expr {max([dict get $reach north], $y1 - $py0)}]
        dict set reach west [expr {max([dict get $reach west], $px1 - $x0)}]
        dict set reach east [expr {max([dict get $reach east], $x1 - $px0)}]
    }
    set side none
    dict for {edge depth} $reach {
        if {$depth < 1.0} {
            set side $edge
        }
    }
    verdict "pins of $label" [expr {$side eq [dict get $plan_face $label]}] "$pin_count pins face $side, plan [dict get $plan_face $label]"
    set geometry($label) [list $x0 $y0 $x1 $y1 $side]
}
verdict "macro count" [expr {[llength $macro_insts] == [dict size $plan_orientation]
    && [array size geometry] == [dict size $plan_orientation]}] \
    "[llength $macro_insts] in the design, [array size geometry] placed as planned, plan [dict size $plan_orientation]"
set overlaps 0
foreach first [array names geometry] {
    foreach second [array names geometry] {
        lassign $geometry($first) ax0 ay0 ax1 ay1
        lassign $geometry($second) bx0 by0 bx1 by1
        if {$first < $second && $ax0 < $bx1 - $tolerance && $bx0 < $ax1 - $tolerance && $ay0 < $by1 - $tolerance && $by0 < $ay1 - $tolerance} {
            incr overlaps
        }
    }
}
verdict "macro overlaps" [expr {$overlaps == 0}] "$overlaps"

# Keep-outs: blockages only in front of macro pins, no halos, rows close on the other sides
set stray {}
set blockages [$block getBlockages]
foreach blockage $blockages {
    lassign [microns [$blockage getBBox]] bx0 by0 bx1 by1
    set owner ""
    foreach label [array names geometry] {
        lassign $geometry($label) x0 y0 x1 y1 side
        if {$bx0 < $x0 - $tolerance || $bx1 > $x1 + $tolerance} {
            continue
        }
        if {($side eq "south" && $by1 <= $y0 + $tolerance && $by0 >= $y0 - $plan_channel - $tolerance)
            || ($side eq "north" && $by0 >= $y1 - $tolerance && $by1 <= $y1 + $plan_channel + $tolerance)} {
            set owner $label
        }
    }
    if {$owner eq ""} {
        lappend stray [format "{%.2f %.2f %.2f %.2f}" $bx0 $by0 $bx1 $by1]
    }
}
verdict "blockages" [expr {[llength $blockages] > 0 && ![llength $stray]}] \
    "[llength $blockages] in all, outside the macro pin fronts: [expr {[llength $stray] ? $stray : "none"}]"
set halos {}
foreach inst $macro_insts {
    if {[$inst getHalo] ne "NULL"} {
        lappend halos [$inst getName]
    }
}
verdict "halos" [expr {![llength $halos]}] "macros with a halo: [expr {[llength $halos] ? $halos : "none"}]"
set row_boxes [lmap row [$block getRows] {microns [$row getBBox]}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
lassign [microns $core] cx0 cy0 cx1 cy1
set wide {}
foreach label [array names geometry] {
    lassign $geometry($label) x0 y0 x1 y1 side
    set gaps {}
    foreach edge {south north west east} {
        if {$edge eq $side} {
            continue
        }
        set best ""
        foreach box $row_boxes {
            lassign $box rx0 ry0 rx1 ry1
            switch $edge {
                south {set across [expr {$rx0 < $x1 && $rx1 > $x0 && $ry1 <= $y0 + $tolerance}]; set gap [expr {$y0 - $ry1}]}
                north {set across [expr {$rx0 < $x1 && $rx1 > $x0 && $ry0 >= $y1 - $tolerance}]; set gap [expr {$ry0 - $y1}]}
                west {set across [expr {$ry0 < $y1 && $ry1 > $y0 && $rx1 <= $x0 + $tolerance}]; set gap [expr {$x0 - $rx1}]}
                east {set across [expr {$ry0 < $y1 && $ry1 > $y0 && $rx0 >= $x1 - $tolerance}]; set gap [expr {$rx0 - $x1}]}
            }
            if {$across && ($best eq "" || $gap < $best)} {
                set best $gap
            }
        }
        set outer [switch $edge {south {expr {$y0 - $cy0}} north {expr {$cy1 - $y1}} west {expr {$x0 - $cx0}} east {expr {$cx1 - $x1}}}]
        if {$best ne "" && $best > $row_height + $macro_row_margin && $best < $outer - $tolerance} {
            lappend wide [format "%s %s %.2f" $label $edge $best]
        }
    }
}
verdict "row margins" [expr {![llength $wide]}] "gaps over a row beside macros away from their pins: [expr {[llength $wide] ? $wide : "none"}]"

# Pins: streams on the south edge in order, all others on the west edge, none north or east
set south {}
set west {}
set elsewhere {}
set bad_layer {}
set supply_layers {}
set signal_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {!$supply} {
        lappend signal_ports $name
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ni $supply_layers} {
                    lappend supply_layers $layer
                }
                continue
            }
            if {[$box xMin] == [$die xMin]} {
                lappend west [list $name [expr {[$box yMin] / $dbu}]]
                set direction HORIZONTAL
            } elseif {[$box yMin] == [$die yMin]} {
                lappend south [list $name [expr {[$box xMin] / $dbu}]]
                set direction VERTICAL
            } else {
                lappend elsewhere $name
                set direction ""
            }
            if {$layer ni $plan_pin_layers || [[$box getTechLayer] getDirection] ne $direction} {
                lappend bad_layer "$name $layer"
            }
        }
    }
}
verdict "stream order" [same $pins(south) $plan_south] "settings list [llength $pins(south)] south pins, plan [llength $plan_south]"
set order [lmap pin [lsort -real -index 1 $south] {lindex $pin 0}]
verdict "south pins" [same $order $plan_south] "[llength $south] on the south edge, in the planned order west to east: [same $order $plan_south]"
lassign $geometry(C0) - - c0_right
lassign $geometry(C1) c1_left
set outside {}
foreach pin $south {
    if {[lindex $pin 1] < $c0_right || [lindex $pin 1] > $c1_left} {
        lappend outside [lindex $pin 0]
    }
}
verdict "south span" [expr {![llength $outside]}] [format "x %.2f to %.2f between the corner macros, outside: %s" \
    $c0_right $c1_left [expr {[llength $outside] ? $outside : "none"}]]
set expected_west {}
foreach port $signal_ports {
    if {$port ni $plan_south} {
        lappend expected_west $port
    }
}
set expected_west [lsort $expected_west]
lassign $geometry(H0) - - - h0_top
lassign $geometry(W2) - w2_bottom
set outside {}
foreach pin $west {
    if {[lindex $pin 1] < $h0_top || [lindex $pin 1] > $w2_bottom} {
        lappend outside [lindex $pin 0]
    }
}
verdict "west pins" [expr {[same [lsort [lmap pin $west {lindex $pin 0}]] $expected_west] && ![llength $outside]}] \
    [format "%d on the west edge of %d expected, within y %.2f to %.2f, outside: %s" [llength $west] [llength $expected_west] \
    $h0_top $w2_bottom [expr {[llength $outside] ? $outside : "none"}]]
verdict "north and east" [expr {![llength $elsewhere]}] "pins elsewhere: [expr {[llength $elsewhere] ? $elsewhere : "none"}]"
verdict "pin layers" [expr {![llength $bad_layer]}] "off $plan_pin_layers or across the edge: [expr {[llength $bad_layer] ? $bad_layer : "none"}]"
verdict "supply pins" [expr {[same $supply_layers [list $plan_supply_layer]]}] "on $supply_layers, plan $plan_supply_layer"

# Routing layers: signals up to Metal5, nothing on TopMetal2
lassign $signal_layers low high
verdict "signal layers" [expr {[level $low] >= 1 && [level $high] <= [level $plan_signal_top]}] \
    "settings $low to $high, plan up to $plan_signal_top"
verdict "pin layer settings" [expr {$pin_layer(south) in $plan_pin_layers && $pin_layer(west) in $plan_pin_layers}] \
    "south $pin_layer(south), west $pin_layer(west), plan $plan_pin_layers"
set top_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$wire getTechLayer]
                }
                if {[$layer getName] eq $plan_free_layer} {
                    incr top_shapes
                }
            }
        }
    }
}
verdict "top layer" [expr {$top_shapes == 0}] "$top_shapes supply shapes on $plan_free_layer"
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set high_wires 0
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text $start]
if {$start < 0 || $end < 0} {
    error "no NETS section in $::env(CHECK_DEF)"
}
set nets [string range $text $start $end]
unset text
if {[regexp {[+ ](ROUTED|FIXED|COVER|NEW) } $nets]} {
    foreach {- layer} [regexp -all -inline {[+ ](?:ROUTED|FIXED|COVER|NEW) (\S+)} $nets] {
        if {[level $layer] > [level $plan_signal_top]} {
            incr high_wires
        }
    }
}
verdict "signal wires" [expr {$high_wires == 0}] "$high_wires signal wire segments above $plan_signal_top"

# Scan: every flop a scan flop, chains by clock from scan_in to scan_out
set flops {}
set spares 0
set plain {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq $plan_scan_cell} {
        lappend flops $inst
    } elseif {$cell in $plan_spare_scan_cells && [regexp $plan_spare_pattern [$inst getName]]} {
        lappend flops $inst
        incr spares
    } elseif {[regexp {^sg13g2_s?df} $cell]} {
        lappend plain [$inst getName]
    }
}
verdict "scan flops" [expr {[llength $flops] > 0 && ![llength $plain]}] \
    "[expr {[llength $flops] - $spares}] $plan_scan_cell and $spares spare scan flops, other flops: [expr {[llength $plain] ? [lrange $plain 0 9] : "none"}]"
verdict "scan settings" [expr {[same $scan_clocks $plan_scan_clocks] && $scan_cell eq $plan_scan_cell}] \
    "chains $scan_clocks of $scan_cell, plan $plan_scan_clocks of $plan_scan_cell"
set unenabled 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [port_behind [[$inst findITerm SCE] getNet]] ne $plan_scan_enable} {
        incr unenabled
    }
}
verdict "scan enable" [expr {$unenabled == 0}] "$unenabled scan flops or clock gates whose SCE does not come from $plan_scan_enable"

set chained 0
set index 0
array set seen {}
foreach {clock count} $plan_scan_clocks {
    for {set chain 0} {$chain < $count} {incr chain} {
        set input [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        set members {}
        set end ""
        set broken ""
        while {$net ne "NULL"} {
            lassign [scan_loads $net] loads ports
            if {"scan_out\[$index\]" in $ports} {
                set end "scan_out\[$index\]"
                break
            }
            if {[llength $loads] != 1} {
                set broken "[llength $loads] scan inputs after [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$index\]"}]"
                break
            }
            set next [lindex $loads 0]
            if {[info exists seen([$next getName])]} {
                set broken "a loop at [$next getName]"
                break
            }
            set seen([$next getName]) 1
            lappend members $next
            set net [[$next findITerm Q] getNet]
        }
        set clocks [lsort -unique [lmap flop $members {port_behind [[$flop findITerm CLK] getNet]}]]
        set last [lindex $members end]
        set last_first 0
        if {$last ne "" && [regexp -indices $plan_synchronizer [$last getName] range]} {
            set prefix [string range [$last getName] 0 [lindex $range 1]]
            set from [driver_of [[$last findITerm D] getNet]]
            set last_first [expr {$from eq "" || [string first $prefix [[$from getInst] getName]] != 0}]
        }
        verdict "chain $index" [expr {$end ne "" && [llength $members] > 0 && $clocks eq [list $clock] && !$last_first}] \
            "[llength $members] flops on [expr {[llength $clocks] ? $clocks : "no clock"}] (plan $clock), ends on [expr {$end ne "" ? $end : "nothing, $broken"}], last flop starts a synchronizer: $last_first"
        incr chained [llength $members]
        incr index
    }
}
verdict "scan coverage" [expr {$chained == [llength $flops]}] "$chained of [llength $flops] scan flops on the $index chains"
set extra [$block findBTerm "scan_in\[$index\]"]
verdict "chain count" [expr {$extra eq "NULL"}] "$index chains, no scan_in\[$index\]: [expr {$extra eq "NULL"}]"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
