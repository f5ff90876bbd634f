# Change 2, step 2: the new nets and a branch to each gained pin, routed in the lower metal layers alone
#
# Run on a scratch copy read from the DEF. Every net of the start becomes a special net whose shapes are
# its own wires and vias, so that the router treats them as fixed and moves none of them. A net that
# gained pins lends them, with its own pin nearest to them, to a branch net; the branch is routed from
# that pin to the gained pins, and eco/eco2_splice.py adds its wiring to the net's in the DEF of step 1.

source flow/settings.tcl
source eco/settings.tcl
set eco $::env(ECO_BUILD)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $eco/1_cut.def
set block [ord::get_db_block]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Gained pins by net
set gained [dict create]
set file [open $eco/gained_pins.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] net_name inst_name pin
    dict lappend gained $net_name [[$block findInst $inst_name] findITerm $pin]
}
close $file

# Branch nets: the gained pins of a net and an anchor, a pin placed on the net's own wire nearest to them.
# The anchor's stretch of that wire is left out of the held shapes, so that the branch can land on it.
set tech [[ord::get_db] getTech]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set branches [open $eco/branch_nets.txt w]
set gaps [dict create]
set index 0
dict for {net_name iterms} $gained {
    set net [$block findNet $net_name]
    # a net that the cut left with no wiring is routed whole
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getBBox]] ix iy
        incr x $ix
        incr y $iy
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]

    # The nearest point on a wire of the change's layers, a wire width from the wire's ends
    set best ""
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > [[$tech findLayer $eco2_top_layer] getRoutingLevel]} {
            continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        # only a wire on the manufacturing grid, so that the anchor and the branch are on it too
        if {[expr {($x1 % 5) || ($y1 % 5) || ($x2 % 5) || ($y2 % 5)}]} {
            continue
        }
        # The anchor is three wire widths long, and the held wire stops two widths short of it on each side
        if {max($x2 - $x1, $y2 - $y1) < 12 * $width} {
            continue
        }
        if {$x2 - $x1 > $y2 - $y1} {
            set px [expr {max($x1 + 6 * $width, min($x2 - 6 * $width, $x)) / 10 * 10}]
            set py [expr {($y1 + $y2) / 2}]
            set box [list [expr {$px - 3 * $width / 2}] $y1 [expr {$px + 3 * $width / 2}] $y2]
        } else {
            set px [expr {($x1 + $x2) / 2}]
            set py [expr {max($y1 + 6 * $width, min($y2 - 6 * $width, $y)) / 10 * 10}]
            set box [list $x1 [expr {$py - 3 * $width / 2}] $x2 [expr {$py + 3 * $width / 2}]]
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $layer $box [list $x1 $y1 $x2 $y2] $width]
        }
    }
    if {$best eq ""} {
        error "net $net_name has no wire on the change's layers to branch from"
    }
    lassign $best - layer box rect width
    set branch [odb::dbNet_create $block "eco2_branch_$index"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
    }
    set anchor [odb::dbBTerm_create $branch "eco2_anchor_$index"]
    $anchor setIoType INOUT
    set pin [odb::dbBPin_create $anchor]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus FIRM
    lassign $box bx1 by1 bx2 by2
    if {[lindex $rect 2] - [lindex $rect 0] > [lindex $rect 3] - [lindex $rect 1]} {
        set gap [list [expr {$bx1 - 2 * $width}] $by1 [expr {$bx2 + 2 * $width}] $by2]
    } else {
        set gap [list $bx1 [expr {$by1 - 2 * $width}] $bx2 [expr {$by2 + 2 * $width}]]
    }
    dict set gaps $net_name [list [$layer getName] $rect $gap]
    puts $branches "eco2_branch_$index\t$net_name\t[$layer getName] $box"
    incr index
}
close $branches

# Held nets: their wiring as special wires, the anchor's stretch left out
proc add_rect {special layer x1 y1 x2 y2} {
    if {$x2 > $x1 && $y2 > $y1} {
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
    }
}
set held 0
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set gap [expr {[dict exists $gaps [$net getName]] ? [dict get $gaps [$net getName]] : ""}]
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$gap ne "" && [$layer getName] eq [lindex $gap 0] && $rect eq [lindex $gap 1]} {
                lassign $rect x1 y1 x2 y2
                lassign [lindex $gap 2] gx1 gy1 gx2 gy2
                if {$x2 - $x1 > $y2 - $y1} {
                    add_rect $special $layer $x1 $y1 $gx1 $y2
                    add_rect $special $layer $gx2 $y1 $x2 $y2
                } else {
                    add_rect $special $layer $x1 $y1 $x2 $gy1
                    add_rect $special $layer $x1 $gy2 $x2 $y2
                }
            } else {
                odb::dbSBox_create $special $layer {*}$rect NONE
            }
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held $held nets as special wiring, $shapes shapes; [dict size $gained] branches"

# The new nets and the branches alone are routed
set_routing_layers -signal $eco2_bottom_layer-$eco2_top_layer
global_route -congestion_report_file $eco/reports/congestion_eco2.rpt -verbose
detailed_route -bottom_routing_layer $eco2_bottom_layer -top_routing_layer $eco2_top_layer \
    -output_drc $eco/reports/route_drc_scratch.rpt -verbose 1
check_antennas -report_file $eco/reports/antenna_eco2.rpt

# The held nets leave the scratch copy without wiring, since only the routed nets' wiring is taken
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
    }
}
write_def $eco/2_scratch.def
