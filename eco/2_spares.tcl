# ECO step 2: spare cell clusters over the core and the memory channels, for later metal-only changes

source flow/settings.tcl
source eco/settings.tcl
set eco $::env(ECO_BUILD)
set_thread_count $::env(THREADS)

read_db $eco/1_patch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Rows, as boxes in microns, kept in from their ends so that a cluster fits
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu) + $spare_row_inset}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu) - $spare_row_inset}] [expr {[$box yMax] / double($dbu)}]]
}

# The nearest point on a row
proc snap {x y} {
    global rows
    set best ""
    foreach row $rows {
        lassign $row left bottom right top
        if {$right <= $left} {
            continue
        }
        set px [expr {min(max($x, $left), $right)}]
        set py [expr {($bottom + $top) / 2.0}]
        set d [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $d < [lindex $best 2]} {
            set best [list $px $py $d]
        }
    }
    return [lrange $best 0 1]
}

# Registers, whose distance to a cluster is bounded
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

# Clusters on a square grid, each moved onto the nearest row, nearby duplicates dropped
set core [$block getCoreArea]
set clusters {}
for {set y [expr {[$core yMin] / double($dbu) + $spare_pitch / 2.0}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {[$core xMin] / double($dbu) + $spare_pitch / 2.0}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $spare_pitch}]} {
        set point [snap $x $y]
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

# More clusters where a register is still too far from one
proc nearest {point clusters} {
    set best 1e9
    foreach cluster $clusters {
        set best [expr {min($best, hypot([lindex $cluster 0] - [lindex $point 0], [lindex $cluster 1] - [lindex $point 1]))}]
    }
    return $best
}
set grid_count [llength $clusters]
foreach register $registers {
    if {[nearest $register $clusters] > $spare_reach} {
        lappend clusters [snap {*}$register]
    }
}
set worst 0.0
foreach register $registers {
    set worst [expr {max($worst, [nearest $register $clusters])}]
}
puts [format "spare clusters: %d on the grid, %d added for registers; farthest register %.1f um from one" \
    $grid_count [expr {[llength $clusters] - $grid_count}] $worst]

# Cells of each cluster, inputs tied low; the flop is left free of dont_touch
set added 0
set index 0
set tie_cells {}
set places [open $eco/reports/spare_clusters.tsv w]
puts $places "cluster\tx_um\ty_um"
foreach cluster $clusters {
    lassign $cluster x y
    puts $places [format "%d\t%.1f\t%.1f" $index $x $y]
    set ties {}
    set loads 0
    set tie ""
    foreach {suffix cell} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${index}_$suffix"]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr added
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            # An active-low reset is tied high, so that a spare flop works once its clock and data are wired
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                set high_inst [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "spare_${index}_tiehi"]
                $high_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $high_inst setPlacementStatus PLACED
                lappend tie_cells $high_inst
                incr added
                set high [odb::dbNet_create $block "spare_${index}_high"]
                [$high_inst findITerm L_HI] connect $high
                $iterm connect $high
                continue
            }
            if {$tie eq "" || $loads >= $spare_tie_fanout} {
                set tie_inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${index}_tie[llength $ties]"]
                $tie_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $tie_inst setPlacementStatus PLACED
                lappend tie_cells $tie_inst
                incr added
                set tie [odb::dbNet_create $block "spare_${index}_low[llength $ties]"]
                [$tie_inst findITerm L_LO] connect $tie
                lappend ties $tie
                set loads 0
            }
            $iterm connect $tie
            incr loads
        }
        if {![regexp {^sg13g2_s?df} $cell]} {
            $inst setDoNotTouch 1
        }
    }
    incr index
}
close $places
foreach inst $tie_cells {
    $inst setDoNotTouch 1
}
puts "spare cells: $added in [llength $clusters] clusters"

global_connect
write_db $eco/2_spares.odb
