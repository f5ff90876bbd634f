# The incremental global route of step 4 on the start database, with no net destroyed, so that the
# ECO's congestion report has a baseline

source flow/settings.tcl
set eco $::env(ECO_BUILD)
set_thread_count $::env(THREADS)

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source flow/timing_corners.tcl

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $eco/reports/congestion_start.rpt
