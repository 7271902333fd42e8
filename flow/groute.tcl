# Global routing, antenna repair and the routed-estimate timing report
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

# Port budgets count from the built tree's arrival
set ::clock_tree_built 1
load_checkpoint $build/$::env(GROUTE_INPUT).odb
set_propagated_clock [all_clocks]

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer

# Capacity kept back per layer. The lower layers carry the cells' pins, and
# a flat 0.25 left 46% of M2 in use against 3 to 4% of M5 and M6 (run
# groute-p1), which the detailed router then had to move off M2.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL" && \
        [lsearch -exact {M2 M3 M4 M5 M6 M7} $layer] <= [lsearch -exact {M2 M3 M4 M5 M6 M7} $top_layer]} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# Repair on the global routes' parasitics. Hold was repaired only on placement
# estimates before, and the top's routed clock nets then missed it by up to
# 132 ps (run signoff-t1). Each repair is routed incrementally, with the
# legalization that it needs.
if {$::env(GROUTE_REPAIR)} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_nets
    legalize
    global_route -end_incremental -allow_congestion

    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_setup_and_hold $::env(GROUTE_SETUP_MARGIN) $::env(GROUTE_HOLD_MARGIN)
    global_route -end_incremental -allow_congestion

    # An incremental route does not remove overflow: after the top's 2,033
    # hold buffers it stopped with GRT-0116, where a full route of the same
    # database had none (run groute-t6). So the repaired database is routed
    # again in full, which must end without overflow.
    global_route -verbose -congestion_report_file $reports/groute_congestion_repaired.rpt
}

# Antennas: diodes where a long lower-layer run ends on a gate
repair_antennas -iterations 5 -ratio_margin 20
check_placement

estimate_parasitics -global_routing
write_db $build/groute.odb
write_guides $build/groute.guide
stage_reports groute
