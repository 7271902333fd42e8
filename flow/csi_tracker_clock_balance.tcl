# Top clock balancing: clk branches and aclk against the partitions' flops
# The tree builder balances each clock alone and sees a partition as one pin
# with the view's insertion delay. It left the top's clk flops 450 to 645 ps
# and the partitions' flops 511 to 660 ps at SS, and aclk 300 to 450 ps ahead
# of clk (run signoff-2). Here each early group of sinks gets a chain of the
# tree's own buffers ahead of its driver, so that the corners track: first
# the partitions' clk pins, to the latest of them and to the top's median
# clk group if that is later, then every top group of clk and aclk, to the
# partitions' mean flop latency. aclk first gets one chain at its root for
# the delay that all its groups share.
# A stage of its own between the tree and global routing, which routes the
# design again after it: the arrivals here come from global routes, and
# repair in the same session after these edits failed ("inconsistent
# parasitics state", run route-t4).
source [file dirname [info script]]/common.tcl
source $flow_dir/clock_procs.tcl

set ::clock_tree_built 1
load_checkpoint $build/cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Memory clock pins. The tree stage hangs each memory's clock buffer on the
# input of the leaf buffer nearest to it, on whichever tree that leaf is. In
# run signoff-6 (start 6) the nearest leaf to u_pmi/u_metric0.u_macro was on
# the gated tree of u_pmi/u_eval.store_clk, and the sign-off command's
# equivalence check failed on that memory's clk. Here each memory clock must
# reach, through buffers only, the net that the scan netlist gives its pin;
# where it does not, its buffer moves to the nearest leaf that does.
proc buffered_root {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc scan_netlist_net {text inst_name pin_name} {
    set start [string first "\\$inst_name " $text]
    if {$start < 0} {
        set start [string first " $inst_name " $text]
    }
    if {$start < 0} {
        error "clock balance: $inst_name is not in the scan netlist"
    }
    set body [string range $text $start [string first ";" $text $start]]
    if {![regexp "\\.$pin_name\\(\\s*(\\S+?)\\s*\\)" $body -> net_name]} {
        error "clock balance: no $pin_name on $inst_name in the scan netlist"
    }
    return [string trimleft $net_name "\\"]
}
set file [open $build/scan.v]
set scan_text [read $file]
close $file
set leaf_roots {}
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
        lappend leaf_roots $driver [buffered_root $net]
    }
}
set moved_memories 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || $master ni $kit_macros} {
        continue
    }
    foreach pin_name [lsort -unique [lmap port [get_lib_pins -quiet -filter "is_clock" */$master/*] {get_name $port}]] {
        set iterm [$inst findITerm $pin_name]
        set wanted [scan_netlist_net $scan_text [$inst getName] $pin_name]
        set root [buffered_root [$iterm getNet]]
        if {$root eq $wanted} {
            continue
        }
        set buffer ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set buffer [$other getInst]
            }
        }
        if {$buffer eq "" || ![string match clkbuf_memory_* [$buffer getName]]} {
            error "clock balance: [$inst getName]/$pin_name on $root, not $wanted, and no memory buffer to move"
        }
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance Inf
        foreach {driver leaf_root} $leaf_roots {
            if {$leaf_root ne $wanted} {
                continue
            }
            lassign [$driver getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock balance: no leaf on $wanted for [$inst getName]/$pin_name"
        }
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$best findITerm A] getNet]
        puts "clock balance: [$inst getName]/$pin_name moved from a leaf on $root to [$best getName] on $wanted"
        incr moved_memories
    }
}
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL" && [string compare $layer $top_layer] <= 0} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route
# A partition's clk pin carries its clock net's wire, so its chain ends in the
# tree's largest buffer; a BUFx4 there added 62 ps where 29 were meant.
set group_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
set pin_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
set tolerance 12.0
estimate_parasitics -global_routing

# Partition flops lie between the view's min and max clock tree paths after
# the clk pin; the mean of the two at SS stands for them.
proc view_insertion {lib_path} {
    set file [open $lib_path]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            error "no ${kind}_clock_tree_path in $lib_path"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set insertion [view_insertion [file dirname $build]/csi_partition/csi_partition_SS.lib]

# A chain goes in with the routes kept up to date
proc balance_chain {iterm count master} {
    global_route_begin
    insert_chain $iterm $count $master balance
}

# Chains are inserted between these two, with the routes kept up to date
set routes_open 0
proc global_route_begin {} {
    global routes_open
    if {!$routes_open} {
        global_route -start_incremental
        set routes_open 1
    }
}
proc global_route_end {} {
    global routes_open
    if {$routes_open} {
        legalize
        global_route -end_incremental
        set routes_open 0
    }
    estimate_parasitics -global_routing
}

# Register groups of a clock: each net that drives flop clock pins, with its
# driver's clock input and the flops' mean arrival
proc clock_groups {clock} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set inst [$pin instance]
        if {![regexp {^(SDF|DFF|fakeram)} [[$inst cell] name]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        dict lappend groups [$net getName] [arrival $pin]
    }
    set result {}
    foreach name [dict keys $groups] {
        set driver [group_driver [[ord::get_db_block] findNet $name]]
        set times [dict get $groups $name]
        set mean [expr {[tcl::mathfunc::sum {*}$times] / [llength $times]}]
        lappend result [list $name $driver $mean [llength $times]]
    }
    return $result
}

# Registers on a net that also feeds the tree's buffers get a leaf buffer of
# their own. One such flop on a 57 um aclk branch had 88 ps of clock slew at
# TT (run signoff-2), and a chain ahead of that branch would delay the
# leaves under it as well.
set split 0
foreach clock {clk aclk} {
    set shared [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set feeds_buffers 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
                set feeds_buffers 1
                break
            }
        }
        if {$feeds_buffers} {
            dict lappend shared [$net getName] $iterm
        }
    }
    dict for {name sinks} $shared {
        global_route_begin
        set x_sum 0
        set y_sum 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        incr split
        set buffer [odb::dbInst_create $block $group_master clkbuf_leaf_split_$split]
        set leaf [odb::dbNet_create $block clknet_leaf_split_$split]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $name]
        [$buffer findITerm Y] connect $leaf
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $leaf
        }
        $buffer setLocation [expr {int($x_sum / [llength $sinks])}] [expr {int($y_sum / [llength $sinks])}]
        $buffer setPlacementStatus PLACED
    }
}
global_route_end
puts "clock balance: $split registers' nets split from branch nets"

# Delay of one chain buffer at SS, measured on the partitions' chains
set buffer_delay 20.0

# Partitions' clk pins, to the latest of them
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csi_partition"} {
        lappend partition_pins [$inst findITerm clk]
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    set times {}
    foreach iterm $partition_pins {
        lappend times [iterm_arrival $iterm]
    }
    set latest [tcl::mathfunc::max {*}$times]
    set moved 0
    set chained {}
    foreach iterm $partition_pins time $times {
        set count [expr {int(round(($latest - $time) / $buffer_delay))}]
        if {$latest - $time > $tolerance && $count > 0} {
            balance_chain $iterm $count $pin_master
            lappend chained $iterm $time $count
            incr moved
        }
    }
    global_route_end
    set delays {}
    foreach {iterm time count} $chained {
        lappend delays [expr {([iterm_arrival $iterm] - $time) / $count}]
    }
    if {[llength $delays]} {
        set buffer_delay [expr {[tcl::mathfunc::sum {*}$delays] / [llength $delays]}]
        puts [format "clock balance: %.1f ps per chain buffer" $buffer_delay]
    }
    puts [format "clock balance: partition pins pass %d, %s ps, %d chains" $pass \
        [join [lmap time $times {format %.1f $time}] " "] $moved]
    if {!$moved} break
}

# Where most top clk groups are later than the partitions' flops, the
# partitions are delayed to them, since a chain can only add delay
proc partition_flops {} {
    global partition_pins insertion
    set times [lmap iterm $partition_pins {iterm_arrival $iterm}]
    return [expr {[tcl::mathfunc::sum {*}$times] / [llength $times] + $insertion}]
}
proc median_group {clock} {
    set means [lsort -real [lmap group [clock_groups $clock] {lindex $group 2}]]
    return [lindex $means [expr {[llength $means] / 2}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
    set target [partition_flops]
    set top_median [median_group clk]
    set count [expr {int(round(($top_median - $target) / $buffer_delay))}]
    if {$top_median - $target <= $tolerance || $count <= 0} break
    foreach iterm $partition_pins {
        balance_chain $iterm $count $pin_master
    }
    global_route_end
    puts [format "clock balance: partition pins %d buffers later, for top clk groups at %.1f ps" $count $top_median]
}
set target [partition_flops]
puts [format "clock balance: partition flops at %.1f ps (pins plus %.1f ps)" $target $insertion]

# aclk root: the delay that every aclk group lacks. The chain's first four
# buffers measure the delay of one BUFx4, which sizes the rest of it.
set root_net [$block findNet aclk]
set root_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { lappend root_loads $iterm }
}
if {[llength $root_loads] != 1} {
    error "aclk port drives [llength $root_loads] pins, not one root buffer"
}
set root_load [lindex $root_loads 0]
set root_count 0
set group_delay ""
foreach step {calibrate rest} {
    set aclk_latest [tcl::mathfunc::max {*}[lmap group [clock_groups aclk] {lindex $group 2}]]
    if {$step eq "calibrate"} {
        set count [expr {($target - $aclk_latest) > 6 * $buffer_delay ? 4 : 0}]
    } else {
        set count [expr {int(floor(($target - $aclk_latest) / $group_delay))}]
    }
    if {$count <= 0} break
    set before [iterm_arrival $root_load]
    balance_chain $root_load $count $group_master
    global_route_end
    incr root_count $count
    if {$step eq "calibrate"} {
        set group_delay [expr {([iterm_arrival $root_load] - $before) / $count}]
        puts [format "clock balance: %.1f ps per BUFx4 in a chain" $group_delay]
    }
}
puts [format "clock balance: aclk root chain of %d buffers" $root_count]
if {$group_delay ne ""} {
    set buffer_delay $group_delay
}

# Top groups of both clocks, to the partitions' flops
foreach clock {clk aclk} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        set early 0
        set late 0
        foreach group [clock_groups $clock] {
            lassign $group name driver mean count
            if {$mean > $target + $tolerance} { incr late }
            if {$mean >= $target - $tolerance} continue
            incr early
            if {$driver eq ""} {
                puts "clock balance: $clock group $name has no buffer or clock gate to delay"
                continue
            }
            set buffers [expr {int(round(($target - $mean) / $buffer_delay))}]
            if {$buffers > 0} {
                balance_chain $driver $buffers $group_master
                incr moved
            }
        }
        global_route_end
        puts [format "clock balance: %s pass %d, %d groups early, %d late, %d chains" $clock $pass $early $late $moved]
        if {!$moved} break
    }
}
puts "clock balance: [dict get $chain_count balance] buffers in chains"
foreach clock {clk aclk} {
    set means [lsort -real [lmap group [clock_groups $clock] {lindex $group 2}]]
    puts [format "clock balance: %s groups from %.1f to %.1f ps, median %.1f, target %.1f" $clock \
        [lindex $means 0] [lindex $means end] [lindex $means [expr {[llength $means] / 2}]] $target]
}

write_db $build/clock_balance.odb
