# Last hold misses of the top, mended by ECO on the patched routes. The patch
# stage repairs hold while the nets that it reconnects have no extracted
# parasitics, and its route then moves some clock arrivals: on the repaired
# RTL's layout (run signoff-8) its repair ended at +8.0 ps and its routed
# database, extracted again, missed hold by 6.3 ps at SS on one scan hop
# into u_pmi, as the sign-off command then found in shift mode. Here each
# endpoint under FIX_HOLD_BELOW ps on a fresh extraction gets delay buffers
# ahead of its pin, one at a time until its slack reaches FIX_HOLD_MARGIN
# ps (hold at FF is a few ps across much of the top, so the margin cannot
# serve as the threshold as well: over 20 endpoints lie under 8 ps); only
# the new cells are legalized and only their nets are routed again, as in
# the patch stage (flow/patch.tcl). An endpoint that four buffers do not
# mend, or more than FIX_MAX_ENDPOINTS of them, ends the stage with an
# error, since a larger repair belongs in the stages before.
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

set ::clock_tree_built 1
read_libs
read_db $build/patch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted in a session of its own (flow/write_spef.tcl gives why)
exec env SPEF_INPUT=$build/patch.odb SPEF_OUTPUT=$build/fix_patch.spef \
    openroad -exit -no_init $flow_dir/write_spef.tcl >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/fix_patch.spef
}
# The SDC after the parasitics, as in the patch stage
read_sdc $::env(SDC_FILE)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_dont_use_cells
set_parasitic_rc
set_propagated_clock [all_clocks]

set below $::env(FIX_HOLD_BELOW)
set margin $::env(FIX_HOLD_MARGIN)
set limit $::env(FIX_MAX_ENDPOINTS)

proc hold_slack {pin_name} {
    set paths [find_timing_paths -path_delay min -to [get_pins $pin_name]]
    if {![llength $paths]} {
        error "fix: no hold path ends at $pin_name"
    }
    return [get_property [lindex $paths 0] slack]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    if {[lsearch -exact {M2 M3 M4 M5 M6 M7} $layer] <= [lsearch -exact {M2 M3 M4 M5 M6 M7} $::env(TOP_LAYER)]} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -start_incremental

set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $below -group_path_count [expr {$limit + 1}] \
        -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
if {[llength $endpoints] / 2 > $limit} {
    error "fix: more than $limit hold endpoints under $below ps"
}
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set added {}
set scan_controls [get_ports -quiet {scan_en test_mode}]
foreach {pin_name slack} $endpoints {
    set pin [sta::find_pin $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "fix: endpoint $pin_name is not a cell pin"
    }
    lassign [$iterm getAvgXY] found x y
    set before $slack
    set count 0
    while {$slack < $margin} {
        if {$count == 4} {
            error [format "fix: %s still at %.1f ps after 4 delay buffers" $pin_name $slack]
        }
        set name fix_hold_[expr {[llength $added] + 1}]
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        # insert_buffer may add a number to the names it is given, so the
        # new buffer is found as the pin's driver
        set inst ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set inst [$other getInst] }
        }
        if {$inst eq "" || [[$inst getMaster] getName] ne [get_name $delay_cell]} {
            error "fix: no delay buffer drives $pin_name after insert_buffer"
        }
        lappend added $inst
        incr count
        set slack [hold_slack $pin_name]
    }
    # The delay must leave the functional setup path through the pin, if it
    # has one, its slack (the scan controls held low, as func holds them)
    set_case_analysis 0 $scan_controls
    set setup_paths [find_timing_paths -path_delay max -to [get_pins $pin_name]]
    unset_case_analysis $scan_controls
    set setup "none in func"
    if {[llength $setup_paths]} {
        set setup [format "%.1f ps in func" [get_property [lindex $setup_paths 0] slack]]
        if {[get_property [lindex $setup_paths 0] slack] < 0} {
            error "fix: $pin_name misses setup after its delay buffers ($setup)"
        }
    }
    puts [format "fix: %s hold %.1f ps, %d delay buffers, %.1f ps before routing; setup %s" $pin_name $before $count \
        $slack $setup]
}

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

set nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set cleared 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
# Pins at which an earlier attempt of this stage stopped (DRT-1231): their
# nets lose their wires and are connected anew (flow/patch.tcl gives why)
set unroute_file $build/fix_unroute.txt
if {[file exists $unroute_file]} {
    set stream [open $unroute_file]
    set names [lsort -unique [split [string trim [read $stream]] \n]]
    close $stream
    foreach name $names {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "fix: pin $name of an earlier attempt not found"
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $iterm disconnect
        $iterm connect $net
        puts "fix: $name stopped an earlier attempt's router; its net [$net getName] is routed again"
    }
}
puts "fix: [expr {[llength $endpoints] / 2}] endpoints under $below ps, [llength $added] delay buffers, [dict size $nets] nets to route, $cleared wires cleared"
global_route -end_incremental

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/fix_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$pins ne ""} {
        set stream [open $unroute_file a]
        foreach {line name} $pins {
            puts $stream $name
        }
        close $stream
    }
    error "fix: detailed route stopped: $message"
}
file delete $unroute_file
check_antennas -report_file $reports/fix_antenna.rpt
write_db $build/fix.odb
file delete $build/fix_patch.spef

# Timing on a new extraction, in a session of its own as above
exec env SPEF_INPUT=$build/fix.odb SPEF_OUTPUT=$build/fix.spef \
    openroad -exit -no_init $flow_dir/write_spef.tcl >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/fix.spef
}
foreach {pin_name slack} $endpoints {
    puts [format "fix: %s hold %.1f ps after routing" $pin_name [hold_slack $pin_name]]
}
file delete $build/fix.spef
stage_reports fix
