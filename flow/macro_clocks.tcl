# Clock arrivals and the macro clock taps, for the stages from the clock tree on and their reports
# Each macro's clock pins hang on one buffer beside them. The buffer is fed from the net of the clk tree whose
# arrival puts the pins ahead of the mean arrival at the macro's own read registers at the slow corner, and its cell
# trims the lead once the clock wires are routed. A tap net feeds one macro buffer at most: four long branches on
# one tap slowed it by up to 0.6 ns between the tree and the global route.

if {![info exists ::macro_taps_used]} {
    set ::macro_taps_used [dict create]
}

# Rising clock arrival at a pin, midway between early and late, as the port budgets count it
proc clock_arrival {pin corner {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean clock arrival at a macro's read registers, against which its lead is set
proc read_register_mean {label corner} {
    global macros
    if {![info exists ::read_register_pins($label)]} {
        set wrapper [lindex [lsearch -inline -index 0 $macros $label] 1]
        set pins {}
        foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
            set name [get_full_name $pin]
            if {[string first "$wrapper.rdata" [string map {\\ {}} $name]] == 0} {
                lappend pins $name
            }
        }
        if {![llength $pins]} {
            error "$label: no read registers of $wrapper"
        }
        set ::read_register_pins($label) $pins
    }
    set arrivals [lmap pin $::read_register_pins($label) {clock_arrival $pin $corner}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Mean place of a net's loads
proc load_centre {net} {
    global dbu
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Whether a segment, along x or y, runs over a macro
proc over_macro {x0 y0 x1 y1} {
    global block dbu
    set left [expr {round(min($x0, $x1) * $dbu)}]
    set right [expr {round(max($x0, $x1) * $dbu)}]
    set bottom [expr {round(min($y0, $y1) * $dbu)}]
    set top [expr {round(max($y0, $y1) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$left <= [$box xMax] && $right >= [$box xMin] && $bottom <= [$box yMax] && $top >= [$box yMin]} {
            return 1
        }
    }
    return 0
}

# Whether both L-shaped ways between two points run over a macro, so that a wire has to go round it
proc crosses_macro {x0 y0 x1 y1} {
    set first [expr {[over_macro $x0 $y0 $x1 $y0] || [over_macro $x1 $y0 $x1 $y1]}]
    set second [expr {[over_macro $x0 $y0 $x0 $y1] || [over_macro $x0 $y1 $x1 $y1]}]
    return [expr {$first && $second}]
}

# The open end of the fenced channel that holds a point, as an x, or "" outside every fence
proc channel_mouth {x y} {
    global block dbu
    set core [$block getCoreArea]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax] || $y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax]} {
                continue
            }
            if {[$box xMin] <= [$core xMin]} {
                return [expr {[$box xMax] / double($dbu) + 1.0}]
            }
            return [expr {[$box xMin] / double($dbu) - 1.0}]
        }
    }
    return ""
}

# The port net and every net of the clk tree ahead of the clock gates, as {net x y arrival}
proc clock_taps {} {
    global block dbu clock_cell_pattern
    set clock_net [[$block findBTerm clk] getNet]
    set taps [list [list $clock_net 0.0]]
    set frontier [list $clock_net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp $clock_cell_pattern [[$inst getMaster] getName]]
                        && ![string match clk_macro_* [$inst getName]]} {
                    set output [[$inst findITerm X] getNet]
                    lappend taps [list $output [clock_arrival "[$inst getName]/X" slow]]
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    set table {}
    foreach entry $taps {
        lassign $entry net arrival
        set drivers [$net getBTerms]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        set box [[lindex $drivers 0] getBBox]
        lappend table [list $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $arrival]
    }
    return $table
}

# Hangs a macro's clock buffer on the tap that gives the lead, with placement estimates
proc hang_macro_clock {label buffer taps register_mean aim} {
    global dbu macro_clock_tolerance macro_tap_reach
    set input [$buffer findITerm A]
    set output_net [[$buffer findITerm X] getNet]
    set pins {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    set sample "[[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]"
    set box [$buffer getBBox]
    set buffer_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set buffer_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # First guess: the buffer and its wire take a fifth of a nanosecond
    set tried {}
    set wanted [expr {$register_mean - $aim - 0.2}]

    # No tap across a macro, where the route would go round it; farther taps cost a little more. In a fenced
    # channel, which holds no tap of its own, a tap may also reach the buffer through the channel's open end.
    set mouth [channel_mouth $buffer_x $buffer_y]
    set open_taps {}
    foreach entry $taps {
        lassign $entry tap x y arrival
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {![crosses_macro $x $y $buffer_x $buffer_y]} {
            lappend open_taps [list $tap $distance $arrival]
        } elseif {$mouth ne "" && ![crosses_macro $x $y $mouth $buffer_y]} {
            lappend open_taps [list $tap [expr {abs($x - $mouth) + abs($y - $buffer_y) + abs($mouth - $buffer_x)}] $arrival]
        }
    }
    for {set round 0} {$round < 8} {incr round} {
        set best ""
        foreach entry $open_taps {
            lassign $entry tap distance arrival
            if {$distance > $macro_tap_reach || [dict exists $tried $tap] || [dict exists $::macro_taps_used $tap]} {
                continue
            }
            set cost [expr {abs($arrival - $wanted) + $distance * 1e-4}]
            if {$best eq "" || $cost < $best_cost} {
                set best $tap
                set best_cost $cost
                set best_arrival $arrival
            }
        }
        if {$best eq ""} {
            break
        }
        $input disconnect
        $input connect $best
        estimate_parasitics -placement
        set lead [expr {$register_mean - [clock_arrival $sample slow]}]
        dict set tried $best $lead
        puts [format "%s: tap %s at %.3f ns, lead %.3f ns" $label [$best getName] $best_arrival $lead]
        if {abs($lead - $aim) <= $macro_clock_tolerance} {
            break
        }
        set wanted [expr {$best_arrival + $lead - $aim}]
    }
    if {![dict size $tried]} {
        error "$label: no tap of clk within $macro_tap_reach um"
    }

    # The closest try stands, among those with at least the window's least lead if there are any: a slower
    # buffer or a delay cell can take lead away afterwards, but nothing adds it. In run r19 the closest of P1's
    # tries gave 0.533 ns, under the window, where an earlier tap gave 1.37 ns.
    set enough [dict filter $tried value *]
    dict for {tap lead} $tried {
        if {$lead < [lindex $::macro_clock_window 0]} {
            dict unset enough $tap
        }
    }
    if {![dict size $enough]} {
        set enough $tried
    }
    set ranked [lsort -real -index 1 [lmap {tap lead} $enough {list $tap [expr {abs($lead - $aim)}] $lead}]]
    lassign [lindex $ranked 0] tap miss lead
    if {[$input getNet] ne $tap} {
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
    }
    dict set ::macro_taps_used $tap $label
    puts [format "%s: on %s, lead %.3f ns" $label [$tap getName] $lead]
    return $lead
}

# Sizes a macro's clock buffer, or makes it a delay cell, for the lead. The wires stay as they are: on extracted
# routes a change of the driving cell is timed on the same parasitics.
proc size_macro_clock {label buffer register_mean {macro_clock_lead ""}} {
    global macro_clock_tolerance macro_clock_sizes
    if {$macro_clock_lead eq ""} {
        set macro_clock_lead $::macro_clock_lead
    }
    set sample ""
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set sample "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set lead [expr {$register_mean - [clock_arrival $sample slow]}]
    set tried [list [[$buffer getMaster] getName] $lead]
    if {abs($lead - $macro_clock_lead) > $macro_clock_tolerance} {
        foreach cell $macro_clock_sizes {
            if {[dict exists $tried $cell]} {
                continue
            }
            replace_cell [$buffer getName] $cell
            dict set tried $cell [expr {$register_mean - [clock_arrival $sample slow]}]
            puts [format "%s: %s gives a lead of %.3f ns" $label $cell [dict get $tried $cell]]
        }
        set ranked [lsort -real -index 1 [lmap {cell lead} $tried {list $cell [expr {abs($lead - $macro_clock_lead)}] $lead}]]
        replace_cell [$buffer getName] [lindex $ranked 0 0]
        set lead [expr {$register_mean - [clock_arrival $sample slow]}]
    }
    puts [format "%s: %s, lead %.3f ns" $label [[$buffer getMaster] getName] $lead]
    return $lead
}
