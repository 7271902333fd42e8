# Global routing of the top, antenna repair and the routed-estimate timing
# report. The top's own copy of flow/groute.tcl, which stays as it is since it
# is an input of the partition's stages. The one difference is the setup and
# hold repair, which runs on placement estimates with no incremental route:
# in start 5 of run signoff-6 the top's incremental route after setup repair
# stopped with "[ERROR GRT-0228] ... usage=65534 limit=3300", a usage that
# had wrapped below zero. The full route after the repairs, which must end
# without overflow, gives the routed estimate that the report reads.
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

# Port budgets count from the built tree's arrival
set ::clock_tree_built 1
load_checkpoint $build/$::env(GROUTE_INPUT).odb
set_propagated_clock [all_clocks]

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL" && \
        [lsearch -exact {M2 M3 M4 M5 M6 M7} $layer] <= [lsearch -exact {M2 M3 M4 M5 M6 M7} $top_layer]} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

if {$::env(GROUTE_REPAIR)} {
    # Slew, capacitance and fanout on the global routes' parasitics, each
    # buffer routed incrementally
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_nets
    legalize
    global_route -end_incremental -allow_congestion

    # Setup and hold on placement estimates
    estimate_parasitics -placement
    repair_setup_and_hold $::env(GROUTE_SETUP_MARGIN) $::env(GROUTE_HOLD_MARGIN)

    global_route -verbose -congestion_report_file $reports/groute_congestion_repaired.rpt
}

# Antennas: diodes where a long lower-layer run ends on a gate
repair_antennas -iterations 5 -ratio_margin 20
check_placement

estimate_parasitics -global_routing
write_db $build/groute.odb
write_guides $build/groute.guide
stage_reports groute
