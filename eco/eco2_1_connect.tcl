# Change 2, step 1: the spares wired to the change's nets, on the routed database of release 1.2
#
# Only connections change. The wires of every net that gains or loses a pin are removed here and routed
# again in step 2; all other wiring stays as it is.

source flow/settings.tcl
set eco $::env(ECO_BUILD)

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
source $eco/map.tcl

# A used spare becomes a cell of the design, so it keeps no dont_touch
foreach name $eco2_spares {
    [$block findInst $name] setDoNotTouch 0
}

set touched [dict create]
set cuts [open $eco/cut_pins.txt w]
set gains [open $eco/gained_pins.txt w]
foreach entry $eco2_connections {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $net_name]} {
            error "no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
    } elseif {![string match eco2_* $net_name]} {
        puts $gains "$net_name\t$name\t$pin"
    }
    dict set touched $net_name 1

    # The scan enable tree is dont_touch, so that repair leaves it alone
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {$old ne "NULL" && [$old getName] ne $net_name} {
        set box [$iterm getBBox]
        puts $cuts "[$old getName]\t$name\t$pin\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $inst_held
        $old setDoNotTouch $old_held
    }
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $inst_held
    $net setDoNotTouch $held
}

# Every net of the start keeps its wiring. Where a net lost a pin, eco/eco2_cut.py removes the via onto
# that pin; step 2 routes the new nets and a branch to each pin that a net gained.
set file [open $eco/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
puts "[dict size $touched] nets touched"

close $cuts
close $gains

# Pins that the nets losing a pin keep, for eco/eco2_cut.py to know where their wiring ends
set file [open $eco/cut_pins.txt]
set cut_nets [lsort -unique [lmap line [split [string trim [read $file]] \n] {lindex [split $line \t] 0}]]
close $file
set file [open $eco/kept_pins.txt w]
foreach name $cut_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        puts $file "$name\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        puts $file "$name\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $file

# Every input of a used spare is on a net of the change
foreach name $eco2_spares {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "$name/[[$iterm getMTerm] getName] is not connected"
            }
            if {[$iterm isInputSignal] && [regexp {^spare_[0-9]+_low[0-9]$} [$net getName]]} {
                error "$name/[[$iterm getMTerm] getName] is still tied low"
            }
        }
    }
}

write_db $eco/1_connect.odb
write_def $eco/1_connect.def
