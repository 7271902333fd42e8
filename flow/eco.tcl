# Routed database fixes: pins moved inside the die, and with ECO_REPAIR = 1 a
# timing repair with extracted parasitics, which legalizes only the new and
# resized cells and reroutes the nets that they touch
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

set ::clock_tree_built 1
load_checkpoint $build/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Pin shapes that place_pin centred on the die edge are moved inside it. The
# pin's wire enters from inside the die, so it still meets the moved shape.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes {}
        set outside 0
        foreach box [$bpin getBoxes] {
            set dx [expr {max(0, [$die xMin] - [$box xMin]) - max(0, [$box xMax] - [$die xMax])}]
            set dy [expr {max(0, [$die yMin] - [$box yMin]) - max(0, [$box yMax] - [$die yMax])}]
            if {$dx != 0 || $dy != 0} {
                set outside 1
            }
            lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
        if {!$outside} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
        puts "eco: pin [$bterm getName] moved inside the die"
    }
}

# A net that bears a port's name without being on that port (the scan stage
# names a gate's output after the port it drove before its port buffer) would
# merge with the port in the written netlist, so it is renamed
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        regsub -all {[][]} [$net getName] {} name
        set old_name [$net getName]
        $net rename ${name}_internal
        puts "eco: net $old_name renamed ${name}_internal"
    }
}

# The incremental detailed route after a repair here took up every net of the
# partition again (810,279 violations half way through its first pass, run
# route-p2), so repair stays off until that is understood.
if {$::env(ECO_REPAIR)} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build/eco_routed.spef
    read_spef $build/eco_routed.spef
    set routed [dict create]
    foreach inst [$block getInsts] {
        dict set routed [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    set scan_controls [get_ports -quiet {scan_en test_mode}]
    set_case_analysis 0 $scan_controls
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
    unset_case_analysis $scan_controls
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

    # New and resized cells move; every other cell is locked in place
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [dict get $routed $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] new or resized cells"
    join_fences
    legalize
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect

    # Their nets lose their wires and are routed again
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $nets] nets rerouted"
    global_route -end_incremental

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    check_antennas -report_file $reports/eco_antenna.rpt
}

write_db $build/eco.odb

# Through SPEF, so that the timer sees the coupling capacitance (flow/abstract.tcl)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
stage_reports eco
