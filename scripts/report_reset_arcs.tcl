# Paths from the status synchronizer through the reset-to-output arcs of the registers that it resets, to the
# read data, the port's acknowledge and the read data's clock gate. The timer leaves preset and clear arcs out
# unless told, so the sign-off's slack check does not see these paths.
# Environment: ARCS_DB, ARCS_SPEF, ARCS_REPORT

source flow/settings.tcl
read_db $::env(ARCS_DB)
set ::clock_tree_built 1
source flow/timing_corners.tcl
read_corner_parasitics $::env(ARCS_SPEF)
set sta_preset_clear_arcs_enabled 1

set from [get_pins {u_regs.u_reset_sync_status.stage_q\[1\]$_DFF_PN0_/CLK}]
set to [concat [get_pins {u_regs.rdata_q*/D}] [get_pins {u_regs.reg_ack_q*/D}] [get_pins {u_regs.u_rdata_gate.u_cell/GATE}]]
set report [open $::env(ARCS_REPORT) w]
puts $report [format "%-6s %-6s %8s %12s" corner check endpoints "worst ns"]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -corner $corner -path_delay $delay -from $from -to $to -group_path_count 1000 \
            -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            error "no path from the status synchronizer through the reset arcs at $corner $check"
        }
        puts $report [format "%-6s %-6s %8d %12.3f" $corner $check [llength $paths] [get_property [lindex $paths 0] slack]]
    }
}
close $report
report_checks -corner fast -path_delay min -from $from -to $to -digits 3
