# Wire capacitance at each corner
# The extraction rules and the platform's wire estimates give nominal capacitance. The slow corner is timed with
# 12% more and the fast corner with 12% less, as the kit's corners of the rules spread, so estimates are scaled
# and each corner reads a copy of the extracted parasitics whose capacitance unit is scaled.

set capacitance_scale {slow 1.12 fast 0.88}

proc read_corner_parasitics {spef} {
    global capacitance_scale
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT\s+1\s+PF$} $text]} {
        error "$spef: no capacitance unit of 1 PF to scale"
    }
    dict for {corner scale} $capacitance_scale {
        set copy "[file rootname $spef]_$corner.spef"
        set file [open $copy w]
        puts -nonewline $file [regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $copy
    }
}

# The platform's estimates again, scaled for each corner named, or for the one corner of a slow-only session
proc scale_wire_estimates {corners} {
    global capacitance_scale
    set file [open $::env(WIRE_RC)]
    set lines [split [read $file] \n]
    close $file
    set scaled 0
    foreach line $lines {
        if {![regexp {^\s*(set_(layer|wire)_rc)\s(.*-capacitance\s+)(\S+)(.*)$} $line -> command kind before value after]} {
            continue
        }
        if {![llength $corners]} {
            $command {*}$before[expr {$value * [dict get $capacitance_scale slow]}]$after
        }
        foreach corner $corners {
            $command {*}$before[expr {$value * [dict get $capacitance_scale $corner]}]$after -corner $corner
        }
        incr scaled
    }
    if {$scaled < 5} {
        error "$::env(WIRE_RC): $scaled wire estimates with a capacitance found to scale"
    }
}
