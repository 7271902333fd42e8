# Last repairs on the final routes of the top, routed without moving the
# other wires. The ECO repairs on the routes it finds and then routes the
# whole level again, which moves clock and data wires: after it, start 9 of
# run signoff-6 missed hold by up to 30.3 ps on 79 endpoints and left two
# 800 um nets at 328.5 ps of slew against 320. Here the edits are made
# inside an incremental global route, the unchanged cells stay locked while
# the new ones are legalized, and only the nets that the edits reconnected
# lose their wires, so that the detailed router routes those alone: on that
# start's trimmed database a hold repair so routed took hold from -30.3 to
# +2.9 ps and moved the clock arrivals by 0.5 ps (run signoff-6, "Patch
# trial"). So clk is also brought into one window here, at both corners,
# by a few chain buffers more or less where the setup slack allows them
# (flow/clock_patch.tcl).
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/clock_window.tcl
source $flow_dir/clock_patch.tcl
source $flow_dir/band_patch.tcl

set ::clock_tree_built 1
read_libs
read_db $build/trim.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted in a session of its own, which leaves this session's wires as the
# router wrote them (flow/write_spef.tcl gives why)
exec env SPEF_INPUT=$build/trim.odb SPEF_OUTPUT=$build/patch_trim.spef \
    openroad -exit -no_init $flow_dir/write_spef.tcl >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/patch_trim.spef
}

# The SDC comes after the parasitics. Its port budgets count from the
# register nearest the mean clock arrival, picked when the SDC is read; read
# first, as load_checkpoint does, that pick was made on unextracted clock
# nets. Start 10 of run signoff-6 then missed hold at FF by 2.2 ps on six
# ingest port paths and removal by 3.2 ps on rst_n, which this stage had
# timed at +11.0 and +10.1 ps; read after the SPEF, the same database gives
# -1.5 and -2.4 ps here (run signoff-6, "Top, start 10").
read_sdc $::env(SDC_FILE)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_dont_use_cells
set_parasitic_rc
set_propagated_clock [all_clocks]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    if {[lsearch -exact {M2 M3 M4 M5 M6 M7} $layer] <= [lsearch -exact {M2 M3 M4 M5 M6 M7} $::env(TOP_LAYER)]} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -start_incremental

# Slew: a load pin over 95% of the limit gets a repeater of the largest
# buffer midway on the run from its driver. repair_design changes nothing on
# these nets, whose drivers are that buffer already (run signoff-6, start 9).
set_max_transition [expr {0.95 * $kit_max_transition}] [current_design]
set repeater [lindex [get_lib_cells */BUFx16f_ASAP7_75t_SL] 0]
set repeated 0
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $kit_max_transition [current_design]
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name slew]} {
        continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "patch: slew pin $pin_name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || ![$iterm isInputSignal]} {
        continue
    }
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found lx ly
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    incr repeated
    insert_buffer -buffer_cell $repeater -load_pins [list $pin] \
        -location [list $x $y] -buffer_name patch_repeater_$repeated -net_name patch_repeater_net_$repeated
    set new_driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set new_driver [$other getInst] }
    }
    if {$new_driver eq "" || [[$new_driver getMaster] getName] ne [get_name $repeater]} {
        error "patch: no repeater drives $pin_name after insert_buffer"
    }
    lassign [$new_driver getLocation] px py
    puts [format "patch: %s at %.1f ps, a repeater at (%.1f, %.1f) um, placed at (%.1f, %.1f) um" $pin_name $slew \
        $x $y [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
}

# Partition inputs. The partition's view times its input arcs from the pin
# and does not see how a slow edge at the pin slows the input buffer behind
# it: on start 11 of run signoff-6 a BUFx2 repair buffer drove
# u_part3's cfg_bwp_size pin through 30 fF at 151 ps of slew, the
# partition's hold buffer behind the pin then took 108 ps, and flat timing
# had that path at -32.6 ps where the view gave it room. So each weak buffer
# (BUFx2 to BUFx4) that drives a partition input at more than
# PATCH_PARTITION_SLEW ps at SS becomes a BUFx12f.
set partition_slew $::env(PATCH_PARTITION_SLEW)
set strong [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0]
set strengthened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "csi_partition"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $partition_slew} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            set master [[$driver getMaster] getName]
            if {![regexp {^BUFx[234](f)?_ASAP7_75t_} $master]} continue
            replace_cell [sta::find_instance [$driver getName]] $strong
            incr strengthened
            puts [format "patch: %s at %.1f ps, its driver %s from %s to %s" [get_full_name $pin] $slew \
                [$driver getName] $master [get_name $strong]]
        }
    }
}
puts "patch: $strengthened drivers of partition inputs strengthened"

# clk across the hierarchy into one window at SS and FF (flow/clock_patch.tcl),
# judged with the scan controls held low as func holds them. No edit moves
# a group of flops by more than the setup slack it leaves, less the margin:
# start 11 of run signoff-6 delayed u_part3's clk pin by 22.9 ps at SS and
# took its read-data paths into u_axi_regs to -24.4 ps after routing. A
# setup repair after the edits, as there, does not help: the nets that it
# changes lose their extracted parasitics in this session, so it judged those
# paths at +2.5 ps without their 800 um of wire.
set partition_clock_files [lmap scene {ss ff} {
    string cat [file dirname $build]/csi_partition/csi_partition_[dict get $corners $scene]_clock.txt
}]
set scan_controls [get_ports -quiet {scan_en test_mode}]
set_case_analysis 0 $scan_controls
lassign [patch_clock_window $::env(PATCH_CLOCK_WINDOW) {ss ff} \
    [list [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt] [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]] \
    [list [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt] [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]] \
    $partition_clock_files $::env(PATCH_SETUP_MARGIN)] clock_added clock_removed clock_nets
unset_case_analysis $scan_controls

# Repeater chains of the band nets laid straight where setup is short
# (flow/band_patch.tcl), after the clock edits, whose setup guard then
# judges the extracted wires. Start 13 of run signoff-6: flat timing -41.1 ps
# at SS on u_part3's cfg_step[0] behind 1,067 um of hops for an 856 um way.
set band_moved [band_straighten $::env(PATCH_BAND_SLACK) $::env(PATCH_BAND_DETOUR) $::env(PATCH_BAND_OFFSET)]
set band_names [dict create]
foreach inst $band_moved {
    dict set band_names [$inst getName] 1
}

# Hold, on the final routes
repair_timing -hold -hold_margin $::env(PATCH_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Only new, resized and band chain cells move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $band_names $name]} {
        lappend changed $inst
    } elseif {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
legalize
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Nets of new, resized or moved cells lose their wires; the resizer has
# already taken those of the nets it reconnected
set nets [dict create]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set touched [expr {$inst in $changed}]
    if {!$touched && [dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            set touched 1
            incr moved
        }
    }
    if {!$touched} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name $clock_nets {
    dict set nets $name [$block findNet $name]
}
set cleared 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
# Pins at which an earlier attempt of this stage stopped (DRT-1231, below):
# their nets lose their wires and are connected anew, so that the global
# route gives them guides
set unroute_file $build/patch_unroute.txt
set unrouted 0
if {[file exists $unroute_file]} {
    set stream [open $unroute_file]
    set names [lsort -unique [split [string trim [read $stream]] \n]]
    close $stream
    foreach name $names {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "patch: pin $name of an earlier attempt not found"
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $iterm disconnect
        $iterm connect $net
        incr unrouted
        puts "patch: $name stopped an earlier attempt's router; its net [$net getName] is routed again"
    }
}
puts "patch: $repeated repeaters, [llength $band_moved] band chain buffers moved, $clock_added clock buffers added and $clock_removed removed, [expr {[llength $changed] - [llength $band_moved]}] new or resized cells, $moved moved, [dict size $nets] nets to route, $cleared wires cleared"
global_route -end_incremental

# The router may rip up nets that no edit touched and stop on one of their
# pins without an access point (DRT-1231): starts 14 and 15 of run signoff-6
# stopped so in the router's third pass, on
# u_bist_ctrl/metric_bist_skip_shift_reg/SI, whose net had its wires and
# whose access point the database held. As the kit's notes advise, such a
# net loses its wires too and the stage runs again: the pins go to
# $build/patch_unroute.txt, which flow/patch_attempts.sh reads to decide on a
# new attempt and which the next attempt clears above. Routing again in the
# same session does not serve: start 15 did so and its router ended with
# 301 violations, spacing of clock root nets to the rails among them.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/patch_drc.rpt \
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
    error "patch: detailed route stopped: $message"
}
file delete $unroute_file
check_antennas -report_file $reports/patch_antenna.rpt
write_db $build/patch.odb
file delete $build/patch_trim.spef

# Timing and clk across the hierarchy on a new extraction, in a session of
# its own as above
exec env SPEF_INPUT=$build/patch.odb SPEF_OUTPUT=$build/patch.spef \
    openroad -exit -no_init $flow_dir/write_spef.tcl >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/patch.spef
}
foreach corner [dict keys $corners] {
    lassign [clk_spread $corner [view_window [file dirname $build]/csi_partition/csi_partition_[dict get $corners $corner]_clock.txt]] \
        earliest latest first last
    puts [format "patch: clk across the hierarchy at %s, %.1f to %.1f ps, spread %.1f ps (%s to %s)" $corner \
        $earliest $latest [expr {$latest - $earliest}] $first $last]
}
file delete $build/patch.spef
stage_reports patch
