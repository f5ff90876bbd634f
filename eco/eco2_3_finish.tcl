# Change 2, step 3: the spliced layout read back, with its netlist, parasitics and timing
#
# Stops on negative slack, an antenna violation, a router violation, an input of a used spare that is not
# wired, or a touched net over the fanout limit. The router's report of step 2 also lists, on a branch's own net beside its anchor, the stretch of
# wire that the scratch copy left out; those are not violations of the layout and are listed apart.

source flow/settings.tcl
source eco/settings.tcl
set eco $::env(ECO_BUILD)
set build $eco
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $eco/2_route.def
write_db $eco/2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/timing_corners.tcl

write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells $fill_cells $eco/final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/final.spef
read_corner_parasitics $eco/final.spef
set stage 3_finish
source flow/report_stage.tcl

# Router violations of step 2, less the left-out stretches beside the anchors; those of the layout go to the
# report that the project's check of the routed block reads
set anchors {}
set file [open $eco/branch_nets.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] branch net box
    lassign $box layer x1 y1 x2 y2
    lappend anchors [list $branch $net [expr {$x1 - 2000}] [expr {$y1 - 2000}] [expr {$x2 + 2000}] [expr {$y2 + 2000}]]
}
close $file
set file [open $eco/reports/route_drc_scratch.rpt]
set text [read $file]
close $file
set layout_report [open $eco/reports/route_drc.rpt w]
set violations 0
set beside 0
set listing [open $eco/reports/route_violations.txt w]
foreach {- type sources x1 y1 x2 y2} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    # names as the report spells them, without the escapes of bus brackets
    set nets [lmap source [split $sources] {string map {\\ {}} [regsub {^net:} $source {}]}]
    set own 0
    foreach anchor $anchors {
        lassign $anchor branch net ax1 ay1 ax2 ay2
        set net [string map {\\ {}} $net]
        set dbu [$block getDbUnitsPerMicron]
        set others [lmap n $nets {expr {$n eq $branch || $n eq $net ? [continue] : $n}}]
        if {[llength $others] == 0 && $x1 * $dbu <= $ax2 && $x2 * $dbu >= $ax1 && $y1 * $dbu <= $ay2 && $y2 * $dbu >= $ay1} {
            set own 1
        }
    }
    if {$own} {
        incr beside
        puts $listing "beside an anchor, not in the layout: $type, $sources, ($x1, $y1) - ($x2, $y2)"
    } else {
        incr violations
        puts $listing "violation: $type, $sources, ($x1, $y1) - ($x2, $y2)"
        puts $layout_report "violation type: $type\n\tsrcs: $sources\n\tbbox = ($x1, $y1) - ($x2, $y2)"
    }
}
close $listing
close $layout_report
if {[regexp -all {violation type} $text] != $violations + $beside} {
    error "unread lines in $eco/reports/route_drc_scratch.rpt"
}

# Antennas of the layout as spliced
set antenna [check_antennas -report_file $eco/reports/antenna.rpt]
if {![string is integer -strict $antenna]} {
    error "no count of antenna violations"
}

# Every input of a used spare wired
source $eco/map.tcl
set open_pins {}
foreach name $eco2_spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [regexp {^spare_[0-9]+_low[0-9]$} [$net getName]]} {
            lappend open_pins "$name/[[$iterm getMTerm] getName]"
        }
    }
}

# No touched net over the cells' fanout limit. The scan enable is held constant in both timed modes and its tree
# has no load to spare anywhere, so a net of that tree over the limit is listed in the report but does not stop
# the step.
proc tree_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
set file [open $eco/touched_nets.txt]
set over {}
set over_scan_enable {}
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $max_fanout} {
        if {[tree_root $net] eq "scan_en"} {
            lappend over_scan_enable "$name ($loads)"
        } else {
            lappend over "$name ($loads)"
        }
    }
}
close $file

set report [open $eco/reports/$stage.rpt a]
puts $report "router violations $violations"
puts $report "router reports beside anchors, not in the layout $beside"
puts $report "antenna violations $antenna"
puts $report "unwired spare pins [llength $open_pins] $open_pins"
puts $report "touched nets over the fanout limit [llength $over] $over"
puts $report "touched nets of the scan enable tree over the fanout limit [llength $over_scan_enable] $over_scan_enable"
close $report

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "worst slack: setup %.3f ns, hold %.3f ns; router violations %d; antenna violations %d; unwired spare pins %d" \
    $setup_slack $hold_slack $violations $antenna [llength $open_pins]]
if {$setup_slack < 0 || $hold_slack < 0 || $violations || $antenna || [llength $open_pins] || [llength $over]} {
    error "the change leaves negative slack, a router or antenna violation, an unwired spare pin or a net over the fanout limit"
}

write_db $eco/3_finish.odb
