# Scan chains of the top: a head of top flops into each partition segment, a
# tail after some of them, and the scan_out gates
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

# Top flops of each chain that bring it to the mean length, within one flop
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

# Runs of the path between hops over the limit. A run shorter than a head
# cannot be cut out on its own, so it becomes the tail of one chain, shifted in
# from the partition's scan_out pin and out to the scan_out gate. Its outer hops
# then cross the partition boundary or meet a port, which the hop limit leaves
# out.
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
set path {}
set short {}
foreach run $runs {
    if {[llength $run] >= $shortest} {
        lappend path {*}$run
    } else {
        lappend short $run
    }
}
puts "scan: runs of [lmap run $runs {llength $run}] flops between hops over $hop_limit um"
if {[llength $short] > $chains} {
    error "[llength $short] runs of top flops are shorter than a head, more than the $chains chains can take as tails"
}

# Each tail belongs to the partition with the scan_out pin nearest to one of
# its ends, and may go to any of that partition's chains
set pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set part [$block findInst u_part[expr {$chain / $segments}]]
    set box [[$part findITerm "scan_out\[[expr {$chain % $segments}]\]"] getBBox]
    lappend pins [list {} [expr {0.5 * ([$box xMin] + [$box xMax]) / $scan_dbu}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) / $scan_dbu}]]
}
proc scan_tail_distance {pin run} {
    expr {min([scan_distance $pin [lindex $run 0]], [scan_distance $pin [lindex $run end]])}
}
set owners {}
foreach run $short {
    set distances [lmap pin $pins {scan_tail_distance $pin $run}]
    lappend owners [expr {[lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] / $segments}]
}

# Cuts of the path into the heads of the chains, and the chains that take the
# tails, by dynamic programming. A head may miss its length by up to 1.5% of a
# chain, so as to end at a long hop rather than hold it. A chain with a tail
# has a head shorter by as many flops. A long hop inside costs 10^6, a clock
# change inside (a lockup latch) 1, a miss of n flops n squared, which spreads
# a shift of the cuts over many heads, and a tail 0.1 per um from the pin to
# its nearer end. The state after a chain is the end of its head and the set
# of tails placed, as a bit mask.
set count [llength $path]
set long_hops {0}
set clock_changes {0}
for {set i 0} {$i < $count - 1} {incr i} {
    set a [lindex $path $i]
    set b [lindex $path [expr {$i + 1}]]
    lappend long_hops [expr {[lindex $long_hops end] + ([scan_distance $a $b] > $hop_limit)}]
    lappend clock_changes [expr {[lindex $clock_changes end] + ([lindex $a 3] ne [lindex $b 3])}]
}
set layers [list [dict create 0,0 {0.0 {} -1}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set owner [expr {$chain / $segments}]
    set placed 0
    set choices {-1}
    set index 0
    foreach run $short tail_owner $owners {
        if {$tail_owner < $owner} {
            set placed [expr {$placed | (1 << $index)}]
        } elseif {$tail_owner == $owner} {
            lappend choices $index
        }
        incr index
    }
    set next [dict create]
    dict for {key entry} [lindex $layers end] {
        lassign [split $key ,] start mask
        if {($mask & $placed) != $placed} {
            continue
        }
        foreach tail $choices {
            set size [lindex $sizes $chain]
            set state $mask
            set cost [lindex $entry 0]
            if {$tail >= 0} {
                if {$mask & (1 << $tail)} {
                    continue
                }
                set run [lindex $short $tail]
                incr size -[llength $run]
                set state [expr {$mask | (1 << $tail)}]
                set cost [expr {$cost + 0.1 * [scan_tail_distance [lindex $pins $chain] $run]}]
            }
            for {set length [expr {max($size - $slack, 1)}]} {$length <= $size + $slack} {incr length} {
                set end [expr {$start + $length}]
                if {$end > $count || ($chain == $chains - 1 && $end != $count)} {
                    continue
                }
                set inside [expr {1000000 * ([lindex $long_hops [expr {$end - 1}]] - [lindex $long_hops $start]) \
                    + [lindex $clock_changes [expr {$end - 1}]] - [lindex $clock_changes $start] \
                    + ($length - $size) ** 2}]
                if {![dict exists $next $end,$state] || $cost + $inside < [lindex [dict get $next $end,$state] 0]} {
                    dict set next $end,$state [list [expr {$cost + $inside}] $key $tail]
                }
            }
        }
    }
    lappend layers $next
}
set key $count,[expr {(1 << [llength $short]) - 1}]
if {![dict exists [lindex $layers end] $key]} {
    error "no cut of $count top flops into $chains heads within $slack flops of their lengths, with [llength $short] tails"
}
set starts [list $count]
set tails [dict create]
for {set chain $chains} {$chain > 0} {incr chain -1} {
    lassign [dict get [lindex $layers $chain] $key] cost key tail
    set starts [linsert $starts 0 [lindex [split $key ,] 0]]
    if {$tail >= 0} {
        set run [lindex $short $tail]
        set pin [lindex $pins [expr {$chain - 1}]]
        if {[scan_distance $pin [lindex $run end]] < [scan_distance $pin [lindex $run 0]]} {
            set run [lreverse $run]
        }
        dict set tails [expr {$chain - 1}] $run
        puts [format "scan: tail of %d top flops for chain %d, %.1f um from the partition pin" \
            [llength $run] [expr {$chain - 1}] [scan_distance $pin [lindex $run 0]]]
    }
}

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

# Lockup latch on the clock of the cell before it, driven from a net
proc scan_lockup {name previous net} {
    global block latch_master lockups
    set inst [odb::dbInst_create $block $latch_master $name]
    scan_place_near $inst [scan_location $previous]
    [$inst findITerm D] connect $net
    [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
    set net [odb::dbNet_create $block ${name}_q]
    [$inst findITerm Q] connect $net
    incr lockups
    return $net
}

# Top flops of one chain in shift order from a net, with a lockup latch at
# every change of clock, up to the net that the last one drives
proc scan_stitch_run {chain cells net} {
    global changes
    set previous {}
    foreach cell $cells {
        lassign $cell inst
        if {[llength $previous] && [lindex $cell 3] ne [lindex $previous 3]} {
            incr changes
            set net [scan_lockup scan_chain${chain}_change${changes}_lockup [lindex $previous 0] $net]
        }
        scan_connect [$inst findITerm SI] $net
        set net [scan_output_net $inst QN]
        set previous $cell
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set part [$block findInst u_part[expr {$chain / $segments}]]
    set segment [expr {$chain % $segments}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set part_in [$part findITerm "scan_in\[$segment\]"]
    set part_out [$part findITerm "scan_out\[$segment\]"]
    set head [lrange $path [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]
    set tail {}
    if {[dict exists $tails $chain]} {
        set tail [dict get $tails $chain]
    }
    set changes 0

    # Head from the port net that fed the partition, after its port buffer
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
    set net [scan_stitch_run $chain $head $net]

    # Lockup latch into the partition
    set net [scan_lockup scan_chain${chain}_lockup [lindex $head end 0] $net]
    $part_in connect $net

    # Tail after the partition. The partition's own lockup latch ends its
    # segment, and the tail ends on another one, so that every scan_out
    # changes on a falling edge.
    set net [$part_out getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain${chain}_from_[$part getName]]
        $part_out connect $net
    }
    if {[llength $tail]} {
        set net [scan_stitch_run $chain $tail $net]
        set net [scan_lockup scan_chain${chain}_tail_lockup [lindex $tail end 0] $net]
    }

    # Gate at the west edge, so that scan_out is low outside test mode
    set gate [odb::dbInst_create $block $gate_master scan_out${chain}_gate]
    scan_place_near $gate [scan_port_location $scan_out]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    scan_release_output $scan_out
    set net [odb::dbNet_create $block [$scan_out getName]]
    [$gate findITerm Y] connect $net
    $scan_out connect $net

    puts [format "scan: chain %d, %d + %d top flops, %d with u_part%d segment %d, longest top hop %.1f um" \
        $chain [llength $head] [llength $tail] [expr {[llength $head] + [llength $tail] + [lindex $segment_flops $segment]}] \
        [expr {$chain / $segments}] $segment [expr {max([scan_longest_hop $head], [scan_longest_hop $tail])}]]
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
legalize
check_placement -verbose
global_connect

set output $build/scan.odb
if {[info exists ::env(SCAN_OUTPUT)]} {
    set output $::env(SCAN_OUTPUT)
}
write_db $output
write_verilog [file rootname $output].v
