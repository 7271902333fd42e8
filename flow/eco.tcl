# Routed database fixes: pins moved inside the die, the level's own clock
# correction (flow/LEVEL_eco.tcl, where it exists), and slew and hold repair
# on the extracted parasitics. Only new cells move.
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

set ::clock_tree_built 1
read_libs
read_db $build/route.odb
set_dont_use_cells
set_parasitic_rc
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

# Extracted parasitics for every corner. The SPEF goes in both before and
# after the SDC: before, so that the port budgets count from the routed clock
# arrival as in sign-off; after, since a load that the SDC sets later is
# timed wrongly until the SPEF is read again.
proc read_extracted {name} {
    global build kit_dir corners
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $build/$name.spef
    }
}

proc read_constraints {name} {
    global build corners
    read_sdc $::env(SDC_FILE)
    set_max_fanout $::env(MAX_FANOUT) [current_design]
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $build/$name.spef
    }
}

proc hold_endpoints {margin} {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
        incr count
    }
    return $count
}

# New and resized cells are legalized with every other cell locked. The
# detailed router can't keep the existing wires: run on a routed database
# with only the changed nets cleared, it routed every net again over its old
# wires and stood at 1.3 million violations halfway through its first pass
# (partition, this stage). So every signal net loses its wires and is routed
# again from a full global route, which costs as much as the route stage.
# The incremental global route is not used: after the fenced top's 3,664
# changed cells it stopped with an internal range error (run route-t6).
proc route_changes {} {
    global block routed reports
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
    puts "eco: [llength $changed] new or resized cells, [dict size $routed] cells before"
    if {![llength $changed] && [llength [$block getInsts]] == [dict size $routed]} {
        return
    }
    legalize
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect

    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: $cleared nets routed again"
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
        if {[lsearch -exact {M2 M3 M4 M5 M6 M7} $layer] <= [lsearch -exact {M2 M3 M4 M5 M6 M7} $::env(TOP_LAYER)]} {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
    global_route -verbose -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

# Drivers whose nets are still over the slew limit, less a margin, on the
# extracted parasitics. repair_design reports them but changes no cell there
# (run signoff-4), so each driver takes the first cell of its function that
# brings its net under the target: the same size in LVT first, which keeps
# the footprint, then larger LVT sizes.
proc size_slew_drivers {target} {
    global reports
    set_max_transition $target [current_design]
    report_check_types -max_slew -violators > $reports/eco_slew_before.rpt
    set drivers {}
    foreach line [split [exec cat $reports/eco_slew_before.rpt] \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    foreach inst_name [lsort -unique $drivers] {
        set inst [get_cells $inst_name]
        set cell [get_lib_cells -of_objects $inst]
        set area [get_property $cell area]
        set candidates {}
        if {![regexp {^([A-Za-z0-9]+?)x\d.*_ASAP7_75t_(R|L|SL)$} [get_name $cell] -> family]} {
            continue
        }
        foreach equivalent [get_lib_cells -quiet */${family}x*_ASAP7_75t_L] {
            if {[get_property $equivalent dont_use] || ![sta::equiv_cells $cell $equivalent]} {
                continue
            }
            if {[get_property $equivalent area] >= $area - 1e-6} {
                lappend candidates [list [get_property $equivalent area] [get_name $equivalent] $equivalent]
            }
        }
        set old [get_name $cell]
        set before [net_slew [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
        set slew $before
        foreach candidate [lsort -real -index 0 $candidates] {
            replace_cell $inst [lindex $candidate 2]
            set slew [net_slew [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
            if {$slew <= $target} {
                break
            }
        }
        puts [format "eco: slew of %s %.1f ps as %s, %.1f ps as %s" $inst_name $before $old $slew \
            [get_name [get_lib_cells -of_objects $inst]]]
    }
    set_max_transition $::kit_max_transition [current_design]
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

read_extracted eco_routed
read_constraints eco_routed
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [[$inst getMaster] getName]
}

# Level's own clock correction. The nets that it changes lose their
# parasitics, so the repairs below see those clock arrivals a few ps early,
# which the hold margin covers.
if {[file exists $flow_dir/${design}_eco.tcl]} {
    source $flow_dir/${design}_eco.tcl
}

# Slew, capacitance, setup and hold on the extracted parasitics: slew to 5%
# under the limit, and hold for the endpoints within the margin
set margin $::env(ECO_HOLD_MARGIN)
puts "eco: [hold_endpoints $margin] hold endpoints within $margin ps before repair"
if {$::env(ECO_REPAIR)} {
    repair_design -max_utilization $::env(MAX_UTILIZATION)
    size_slew_drivers [expr {0.95 * $kit_max_transition}]

    # Setup, with the scan controls held low as func holds them. The top's
    # paths between the west column and u_part3 run 800 um and stood at
    # -68.8 ps after global routing (run groute-t6).
    set scan_controls [get_ports -quiet {scan_en test_mode}]
    set_case_analysis 0 $scan_controls
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
    unset_case_analysis $scan_controls
    repair_timing -hold -hold_margin $margin -max_utilization $::env(MAX_UTILIZATION)
}
route_changes
check_antennas -report_file $reports/eco_antenna.rpt
write_db $build/eco.odb

# Timing after the ECO, on a new extraction
read_extracted eco
puts "eco: [hold_endpoints 0] hold endpoints failing after the ECO"
file delete $build/eco_routed.spef
stage_reports eco
