# Scan chains of the top: 32 top segments in placement order, each handed to
# one partition segment through a lockup latch, and the scan_out gates
source [file dirname [info script]]/common.tcl

set input $build/place.odb
if {[info exists ::env(SCAN_INPUT)]} {
    set input $::env(SCAN_INPUT)
}
load_checkpoint $input
source $flow_dir/scan_procs.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Repair was kept off the SI tie net, which the chains now take apart
set tie_net [$block findNet scan_si_tied]
if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
}

set chains 32
set segments 8
set hop_limit 28.0

# Partition segment lengths, from the partition's chain file
lassign $blocks partition partition_dir
set segment_flops {}
set file [open $partition_dir/scan_chains.txt]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
        lappend segment_flops [lindex $line 4]
    }
}
close $file
if {[llength $segment_flops] != $segments} {
    error "$partition_dir/scan_chains.txt has [llength $segment_flops] segments, not $segments"
}

# Scan flops of the top, on clk or aclk
set flops {}
set excluded 0
set held 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[scan_excluded [$inst getName]]} {
        incr excluded
        continue
    }
    set root [scan_root_port [[$inst findITerm CLK] getNet]]
    if {$root eq "tck"} {
        incr held
        continue
    }
    if {$root ni {clk aclk}} {
        error "scan flop [$inst getName] is clocked from $root"
    }
    lappend flops [list $inst {*}[scan_location $inst] $root]
}
puts "scan: [llength $flops] top flops, $excluded synchronizer flops and $held flops on tck left out"

# Top segment lengths that bring every chain to the mean length, within one flop
set total [expr {[llength $flops] + 4 * [tcl::mathop::+ {*}$segment_flops]}]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
    lappend sizes [expr {$length - [lindex $segment_flops [expr {$chain % $segments}]]}]
}

# One path through every top flop: the groups that short hops can join, each
# in turn from the end of the last, starting at the west edge
set groups [scan_groups $flops $hop_limit]
puts "scan: [llength $groups] groups of top flops, of [lsort -integer -decreasing [lmap group $groups {llength $group}]] flops"
set anchor [list {} {*}[scan_port_location [$block findBTerm "scan_in\[0\]"]]]
set path {}
while {[llength $groups]} {
    set nearest 0
    set nearest_distance Inf
    set index 0
    foreach group $groups {
        foreach cell $group {
            set distance [scan_distance $anchor $cell]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        incr index
    }
    set piece [scan_path [lindex $groups $nearest] [lrange $anchor 1 2] $hop_limit 0]
    set groups [lreplace $groups $nearest $nearest]
    lappend path {*}$piece
    set anchor [lindex $piece end]
}

# Runs of the path between hops over the limit. A run shorter than a segment
# cannot be cut out on its own, so it is moved to the head of the segment whose
# first flop is nearest to it. There it costs one long hop instead of two.
set slack [expr {int(0.015 * $total / $chains)}]
set shortest [expr {[tcl::mathfunc::min {*}$sizes] - $slack}]
set runs {}
set run {}
foreach cell $path {
    if {[llength $run] && [scan_distance [lindex $run end] $cell] > $hop_limit} {
        lappend runs $run
        set run {}
    }
    lappend run $cell
}
lappend runs $run
set main {}
set short {}
foreach run $runs {
    if {[llength $run] >= $shortest} {
        lappend main {*}$run
    } else {
        lappend short $run
    }
}
set heads [dict create]
foreach run $short {
    set best {}
    set best_distance Inf
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {![dict exists $heads $chain] && $start < [llength $main]} {
            set first [lindex $main $start]
            foreach piece [list $run [lreverse $run]] {
                set distance [scan_distance [lindex $piece end] $first]
                if {$distance < $best_distance} {
                    set best [list $chain $piece]
                    set best_distance $distance
                }
            }
        }
        incr start [lindex $sizes $chain]
    }
    dict set heads {*}$best
}
set path {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [lindex $sizes $chain]
    if {[dict exists $heads $chain]} {
        lappend path {*}[dict get $heads $chain]
        incr length -[llength [dict get $heads $chain]]
    }
    lappend path {*}[lrange $main $start [expr {$start + $length - 1}]]
    incr start $length
}
lappend path {*}[lrange $main $start end]
puts "scan: [llength $short] short runs of the path moved to the heads of segments [dict keys $heads]"

# Cuts of the path into the top segments, by dynamic programming. A segment may
# miss its length by up to 1.5% of a chain, so as to end at a long hop rather
# than hold it. A long hop inside costs 10^6, a clock change inside (a lockup
# latch) 1, and a miss of n flops n squared, which spreads a shift of the cuts
# over many segments.
set count [llength $path]
set long_hops {0}
set clock_changes {0}
for {set i 0} {$i < $count - 1} {incr i} {
    set a [lindex $path $i]
    set b [lindex $path [expr {$i + 1}]]
    lappend long_hops [expr {[lindex $long_hops end] + ([scan_distance $a $b] > $hop_limit)}]
    lappend clock_changes [expr {[lindex $clock_changes end] + ([lindex $a 3] ne [lindex $b 3])}]
}
set layers [list [dict create 0 {0.0 0}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [lindex $sizes $chain]
    set next [dict create]
    dict for {start entry} [lindex $layers end] {
        set cost [lindex $entry 0]
        for {set length [expr {$size - $slack}]} {$length <= $size + $slack} {incr length} {
            set end [expr {$start + $length}]
            if {$end > $count || ($chain == $chains - 1 && $end != $count)} {
                continue
            }
            set inside [expr {1000000 * ([lindex $long_hops [expr {$end - 1}]] - [lindex $long_hops $start]) \
                + [lindex $clock_changes [expr {$end - 1}]] - [lindex $clock_changes $start] \
                + ($length - $size) ** 2}]
            if {![dict exists $next $end] || $cost + $inside < [lindex [dict get $next $end] 0]} {
                dict set next $end [list [expr {$cost + $inside}] $start]
            }
        }
    }
    lappend layers $next
}
if {![dict exists [lindex $layers end] $count]} {
    error "no cut of $count top flops into $chains segments within $slack flops of their lengths"
}
set starts {}
set end $count
for {set chain $chains} {$chain > 0} {incr chain -1} {
    set end [lindex [dict get [lindex $layers $chain] $end] 1]
    set starts [linsert $starts 0 $end]
}
lappend starts $count

# scan_out gates take test_mode after its port buffer
set test_mode [[$block findBTerm test_mode] getNet]
set loads {}
foreach iterm [$test_mode getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] == 1} {
    set port_buffer [[lindex $loads 0] getInst]
    if {[scan_is_buffer [[$port_buffer getMaster] getName]]} {
        set test_mode [[$port_buffer findITerm Y] getNet]
    }
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_$clock_vt]
set gate_master [$db findMaster AND2x2_ASAP7_75t_$clock_vt]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set part [$block findInst u_part[expr {$chain / $segments}]]
    set segment [expr {$chain % $segments}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set part_in [$part findITerm "scan_in\[$segment\]"]
    set part_out [$part findITerm "scan_out\[$segment\]"]

    # The segment's flops, with a lockup latch wherever the clock changes
    set cells [lrange $path [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]
    set segment_path {}
    foreach cell $cells {
        if {[llength $segment_path] && [lindex $cell 3] ne [lindex $segment_path end 3]} {
            lappend segment_path [list lockup {*}[lrange [lindex $segment_path end] 1 3]]
        }
        lappend segment_path $cell
    }

    # Top segment from the port net that fed the partition, after its port buffer
    set net [$part_in getNet]
    if {$net eq "NULL" || [scan_root_port $net] ne [$scan_in getName]} {
        set net [$scan_in getNet]
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    if {[$part_in getNet] ne "NULL"} {
        $part_in disconnect
    }
    set previous {}
    set changes 0
    foreach cell $segment_path {
        set inst [lindex $cell 0]
        if {$inst eq "lockup"} {
            incr changes
            set inst [odb::dbInst_create $block $latch_master scan_chain${chain}_change${changes}_lockup]
            scan_place_near $inst [scan_location $previous]
            [$inst findITerm D] connect $net
            [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_chain${chain}_change${changes}_lockup_q]
            [$inst findITerm Q] connect $net
            incr lockups
        } else {
            scan_connect [$inst findITerm SI] $net
            set net [scan_output_net $inst QN]
        }
        set previous $inst
    }

    # Lockup latch into the partition
    set lockup [odb::dbInst_create $block $latch_master scan_chain${chain}_lockup]
    scan_place_near $lockup [scan_location $previous]
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_chain${chain}_to_[$part getName]]
    [$lockup findITerm Q] connect $net
    $part_in connect $net
    incr lockups

    # Gate at the west edge, so that scan_out is low outside test mode
    set gate [odb::dbInst_create $block $gate_master scan_out${chain}_gate]
    scan_place_near $gate [scan_port_location $scan_out]
    set net [$part_out getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain${chain}_from_[$part getName]]
        $part_out connect $net
    }
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    scan_release_output $scan_out
    set net [odb::dbNet_create $block [$scan_out getName]]
    [$gate findITerm Y] connect $net
    $scan_out connect $net

    puts [format "scan: chain %d, %d top flops, %d with u_part%d segment %d, longest top hop %.1f um" \
        $chain [llength $cells] [expr {[llength $cells] + [lindex $segment_flops $segment]}] \
        [expr {$chain / $segments}] $segment [scan_longest_hop $cells]]
}
puts "scan: $lockups lockup latches in the top"

# Port buffers on the scan ports, which the stitching joined straight to
# flops and gates
set port_buffer [$db findMaster BUFx4_ASAP7_75t_$clock_vt]
for {set index 0} {$index < $chains} {incr index} {
    scan_buffer_port [$block findBTerm "scan_in\[$index\]"] $port_buffer
    scan_buffer_port [$block findBTerm "scan_out\[$index\]"] $port_buffer
}

# The chains' new nets (latch outputs, gates, long hops) get their slew and
# capacitance repair before the tree, then the new cells are legalized
estimate_parasitics -placement
repair_design -max_utilization $::env(MAX_UTILIZATION)
join_fences
legalize
check_placement -verbose
global_connect

set output $build/scan.odb
if {[info exists ::env(SCAN_OUTPUT)]} {
    set output $::env(SCAN_OUTPUT)
}
write_db $output
write_verilog [file rootname $output].v
