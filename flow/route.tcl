# Detailed routing
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

# Port budgets count from the built tree's arrival
set ::clock_tree_built 1
load_checkpoint $build/groute.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $reports/route_antenna.rpt
write_db $build/route.odb
stage_reports route 0
