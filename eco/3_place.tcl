# ECO step 3: the new cells placed with every start cell locked, fill put back around them

source flow/settings.tcl
source flow/fences.tcl
source eco/settings.tcl
set eco $::env(ECO_BUILD)
set_thread_count $::env(THREADS)

read_db $eco/2_spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Start cells and fill, as placed
set start_names [split [string trim [read [set file [open $eco/start_cells.txt]]]] \n]
close $file
set start_cells [dict create]
foreach name $start_names {
    dict set start_cells $name 1
}
set fill {}
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        lappend fill [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } elseif {[dict exists $start_cells $name]} {
        lappend locked [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
    } else {
        lappend new_cells $inst
    }
}
puts "[llength $new_cells] new cells, [llength $locked] start cells locked, [llength $fill] fill cells"

# Only the new cells move
remove_fillers
foreach entry $locked {
    [lindex $entry 0] setPlacementStatus LOCKED
}
join_fences in
detailed_placement
foreach entry $locked {
    lassign $entry inst status x y
    $inst setPlacementStatus $status
    if {[lrange [$inst getLocation] 0 1] ne [list $x $y]} {
        error "start cell [$inst getName] moved"
    }
}

# Fill back where no new cell lies, then the gaps around the new cells
set boxes {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set displaced {}
set kept 0
foreach entry $fill {
    lassign $entry name master x y orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set top [expr {$y + [$cell getHeight]}]
    set clash 0
    foreach box $boxes {
        lassign $box left bottom box_right box_top
        if {$x < $box_right && $right > $left && $y < $box_top && $top > $bottom} {
            set clash 1
            break
        }
    }
    if {$clash} {
        lappend displaced $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
}
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement -verbose

# Spare clusters as placed, and the register farthest from one
set dbu [$block getDbUnitsPerMicron]
array set members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
        set box [$inst getBBox]
        lappend members($index) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set places {}
set clusters [open $eco/reports/spare_clusters.csv w]
puts $clusters "Cluster,x (um),y (um),Cells,Spread (um)"
foreach index [lsort -integer [array names members]] {
    set count [llength $members($index)]
    set x [expr {[tcl::mathop::+ {*}[lmap point $members($index) {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members($index) {lindex $point 1}]] / $count}]
    set spread 0.0
    foreach point $members($index) {
        set spread [expr {max($spread, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    lappend places [list $x $y]
    puts $clusters [format "%d,%.1f,%.1f,%d,%.1f" $index $x $y $count $spread]
}
close $clusters
set farthest 0.0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach place $places {
        set nearest [expr {min($nearest, hypot([lindex $place 0] - $x, [lindex $place 1] - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}

set report [open $eco/reports/3_place.rpt w]
puts $report [format "spare clusters %d, farthest register %.1f um from a placed cluster" [llength $places] $farthest]
puts $report "new cells placed [llength $new_cells]"
puts $report "fill cells displaced [llength $displaced]"
foreach name [lsort $displaced] {
    puts $report "  $name"
}
close $report
puts "fill: $kept kept, [llength $displaced] displaced by new cells"

write_db $eco/3_place.odb
