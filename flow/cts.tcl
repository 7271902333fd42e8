# Clock tree of the level's own registers, then setup and hold repair
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

load_checkpoint $build/$::env(CTS_INPUT).odb
estimate_parasitics -placement
set block [ord::get_db_block]

# Memory clock pins come off the clock nets while the tree is built, so that the
# builder gives them no macro tree of their own, clocked apart from the flops.
set memory_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || $master ni $kit_macros} {
        continue
    }
    set names {}
    foreach port [get_lib_pins -quiet -filter "is_clock" */$master/*] {
        lappend names [get_name $port]
    }
    foreach name [lsort -unique $names] {
        set iterm [$inst findITerm $name]
        lappend memory_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

set cts_args {}
if {$::env(CTS_BUFFER_DISTANCE) ne ""} {
    lappend cts_args -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$clock_vt \
    -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt] \
    -sink_clustering_enable -repair_clock_nets {*}$cts_args

# Each memory clock pin gets a buffer of its own beside it, fed from the
# input of the leaf buffer nearest to it, so that it is clocked like that
# leaf's flops. Hung on the leaf net itself, the memory's pin capacitance
# slowed that leaf's clock slew to 70 ps at TT (run route-p2).
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set clocks_flops 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
            set clocks_flops 1
        }
    }
    if {$driver ne "" && $clocks_flops} {
        lappend leaves $net $driver
    }
}
set memory_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
set count 0
foreach {iterm old_net} $memory_clocks {
    lassign [$iterm getAvgXY] found x y
    set best_driver ""
    set best_distance 1e12
    foreach {net driver} $leaves {
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best_driver $driver
            set best_distance $distance
        }
    }
    if {$best_driver eq ""} {
        $iterm connect $old_net
        continue
    }
    incr count
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    [$buffer findITerm A] connect [[$best_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}

# The tree's buffers are legal before repair, so that the repair sees the
# latencies that stay
legalize
estimate_parasitics -placement

# Port budgets follow the built tree, so the constraints are read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_setup_and_hold $::env(CTS_SETUP_MARGIN) $::env(HOLD_MARGIN)
check_placement -verbose
report_fences $reports/cts_fences.rpt

estimate_parasitics -placement
write_db $build/cts.odb
stage_reports cts
report_clock_skew > $reports/cts_skew.rpt
