# Global routing
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

# Port budgets count from the built tree's arrival
set ::clock_tree_built 1
load_checkpoint $build/cts.odb
set_propagated_clock [all_clocks]

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
write_db $build/groute.odb
stage_reports groute
