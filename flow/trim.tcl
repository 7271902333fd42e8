# Last setup and slew misses on the routed ECO database, by Vt swaps alone.
# The kit's L, R and SL flavours of a cell share every pin shape and
# obstruction but the implant layer, so a swap leaves the routing as it is.
# The ECO repairs on the routes it found and then routes the whole level
# again, so its final parasitics are not the ones it repaired against.
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl
source $flow_dir/clock_window.tcl

set ::clock_tree_built 1
load_checkpoint $build/eco.odb
set block [ord::get_db_block]

# Extracted in a session of its own, which leaves this session's wires as the
# router wrote them (flow/write_spef.tcl gives why)
exec env SPEF_INPUT=$build/eco.odb SPEF_OUTPUT=$build/trim.spef \
    openroad -exit -no_init $flow_dir/write_spef.tcl >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/trim.spef
}
set_propagated_clock [all_clocks]

# Footprint of every cell before, to prove afterwards that no swap moved a pin
proc footprints {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        dict set result [$inst getName] [list [$master getWidth] [$master getHeight] [$master getName]]
    }
    return $result
}
set before [footprints]

proc worst {kind} {
    set worst Inf
    foreach corner [dict keys $::corners] {
        foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
set hold_before [worst min]

# Same cell in another flavour, fastest first
proc flavours {cell} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [get_name $cell] -> base]} {
        return {}
    }
    set result {}
    foreach vt {SL L R} {
        set other [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]
        if {[llength $other] && ![get_property [lindex $other 0] dont_use]} {
            lappend result [lindex $other 0]
        }
    }
    return $result
}

# Slew: each driver of a net over the target tries the faster flavours of its own cell
proc trim_slew {target} {
    global reports
    set_max_transition $target [current_design]
    report_check_types -max_slew -violators > $reports/trim_slew_before.rpt
    set drivers {}
    foreach line [split [exec cat $reports/trim_slew_before.rpt] \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    foreach name [lsort -unique $drivers] {
        set inst [get_cells $name]
        set old [get_name [get_lib_cells -of_objects $inst]]
        set output [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        set slew [net_slew $output]
        foreach cell [lreverse [flavours [get_lib_cells -of_objects $inst]]] {
            replace_cell $inst $cell
            set slew [net_slew $output]
            if {$slew <= $target} {
                break
            }
        }
        puts [format "trim: slew of %s %.1f ps as %s" $name $slew [get_name [get_lib_cells -of_objects $inst]]]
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

# Setup: every cell on a path within the margin takes the next faster
# flavour of itself, a round at a time. repair_timing's own Vt swap stops
# the session here (a segmentation fault in the global router's callback on
# swapMaster), where replace_cell does not.
# The next flavour of a cell in one direction, or "" at the end of the
# range: order is {R L L SL SL ""} to go faster, {SL L L R R ""} to go slower
proc next_flavour {cell order} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [get_name $cell] -> base vt]} {
        return ""
    }
    set next [dict get $order $vt]
    if {$next eq ""} {
        return ""
    }
    set other [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
    if {![llength $other] || [get_property [lindex $other 0] dont_use]} {
        return ""
    }
    return [lindex $other 0]
}

# Instances on the paths, each once, taken before any swap, since a swap
# leaves the other paths' objects stale
proc path_cells {paths skip} {
    set names {}
    set seen [dict create]
    foreach path $paths {
        foreach point [lrange [get_property $path points] $skip end] {
            set inst [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $inst] && ![dict exists $seen [get_full_name $inst]]} {
                dict set seen [get_full_name $inst] 1
                lappend names [get_full_name $inst]
            }
        }
    }
    return $names
}

proc trim_setup {margin rounds} {
    set swaps {}
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin]
        set changed 0
        foreach name [path_cells $paths 0] {
            set inst [get_cells $name]
            set cell [get_lib_cells -quiet -of_objects $inst]
            if {![llength $cell]} {
                continue
            }
            set next [next_flavour $cell {R L L SL SL ""}]
            if {$next ne ""} {
                lappend swaps [list $name [get_name $cell]]
                replace_cell $inst $next
                incr changed
            }
        }
        puts [format "trim: round %d, %d paths within %.1f ps, %d cells swapped" $round [llength $paths] $margin $changed]
        if {!$changed} {
            break
        }
    }
    return $swaps
}

# Swaps on the cells of paths whose hold slack fell below the worst before
# are undone, a round at a time
proc undo_on_hold_paths {swaps floor} {
    set undone 0
    for {set round 0} {$round < 4} {incr round} {
        set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $floor]
        set on_paths [dict create]
        foreach name [path_cells $paths 0] {
            dict set on_paths $name 1
        }
        set changed 0
        set kept {}
        foreach swap $swaps {
            lassign $swap name cell
            if {[dict exists $on_paths $name]} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
                incr changed
            } else {
                lappend kept $swap
            }
        }
        set swaps $kept
        incr undone $changed
        if {!$changed} {
            break
        }
    }
    return $undone
}

trim_slew [expr {0.95 * $kit_max_transition}]

# Setup with the scan controls held low as func holds them
set scan_controls [get_ports -quiet {scan_en test_mode}]
set_case_analysis 0 $scan_controls
set setup_before [worst max]
set setup_swaps [trim_setup $::env(TRIM_SETUP_MARGIN) 4]
unset_case_analysis $scan_controls
# A faster cell can make a short path of the same cells miss hold: in run
# signoff-6 (start 6) the 160 setup swaps took hold from -20.4 to -20.7 ps,
# and the whole trim was undone for it. Only the swaps on such paths go back.
set floor [expr {min(0.0, $hold_before)}]
if {[worst min] < $floor} {
    set undone [undo_on_hold_paths $setup_swaps $floor]
    puts [format "trim: %d setup swaps undone on paths below %.1f ps of hold" $undone $floor]
}
set_case_analysis 0 $scan_controls
set setup_after [worst max]
unset_case_analysis $scan_controls
puts [format "trim: func setup %.1f ps before, %.1f ps after" $setup_before $setup_after]

# Hold: each cell after the start of a path that misses hold takes the next
# slower flavour of itself, where the setup slack at its output leaves room
proc trim_hold {room rounds} {
    set swaps {}
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max 0]
        set changed 0
        foreach name [path_cells $paths 1] {
            set inst [get_cells $name]
            set cell [get_lib_cells -quiet -of_objects $inst]
            set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
            if {![llength $cell] || [llength $output] != 1} {
                continue
            }
            set next [next_flavour $cell {SL L L R R ""}]
            set slack [get_property $output slack_max]
            if {$next eq "" || ![string is double -strict $slack] || $slack < $room} {
                continue
            }
            lappend swaps [list $name [get_name $cell]]
            replace_cell $inst $next
            incr changed
        }
        puts [format "trim: hold round %d, %d paths failing, %d cells swapped" $round [llength $paths] $changed]
        if {!$changed} {
            break
        }
    }
    return $swaps
}

set hold_held_before [worst min]
set hold_swaps [trim_hold 30.0 4]
set_case_analysis 0 $scan_controls
set setup_held [worst max]
unset_case_analysis $scan_controls
set hold_held [worst min]
if {[llength $hold_swaps] && ($setup_held < min(0.0, $setup_after) || $hold_held < min(0.0, $hold_held_before))} {
    puts [format "trim: func setup %.1f ps and hold %.1f ps after the hold swaps, so the %d hold swaps are undone" \
        $setup_held $hold_held [llength $hold_swaps]]
    foreach swap [lreverse $hold_swaps] {
        lassign $swap name cell
        replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    }
}

# Every swap must keep its cell's footprint; a hold miss that the swaps made
# worse undoes them all
set swapped 0
foreach inst [$block getInsts] {
    lassign [dict get $before [$inst getName]] width height old
    set master [$inst getMaster]
    if {[$master getName] eq $old} {
        continue
    }
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
        error "trim: [$inst getName] changed footprint from $old to [$master getName]"
    }
    incr swapped
}
set hold_after [worst min]
if {$hold_after < min(0.0, $hold_before)} {
    puts [format "trim: hold fell to %.1f ps, so the %d swaps are undone" $hold_after $swapped]
    foreach inst [$block getInsts] {
        set old [lindex [dict get $before [$inst getName]] 2]
        if {[[$inst getMaster] getName] ne $old} {
            $inst swapMaster [[ord::get_db] findMaster $old]
        }
    }
    set swapped 0
}
puts [format "trim: %d cells swapped; hold %.1f ps before, %.1f ps after" $swapped $hold_before [worst min]]

# clk across the hierarchy, as flat timing will measure it: the top's flops
# and each partition's flops as the window after its clk pin that its latency
# file gives (about 2 ps early against flat timing, run skew-t1)
foreach corner [dict keys $corners] {
    lassign [clk_spread $corner [view_window [file dirname $build]/csi_partition/csi_partition_[dict get $corners $corner]_clock.txt]] \
        earliest latest first last
    puts [format "trim: clk across the hierarchy at %s, %.1f to %.1f ps, spread %.1f ps (%s to %s)" $corner \
        $earliest $latest [expr {$latest - $earliest}] $first $last]
}

write_db $build/trim.odb
file delete $build/trim.spef
stage_reports trim
