# Top clock correction on the routed database, with extracted parasitics.
# The balancing stage works on global routes. Once routed, its partition pins
# came out up to 38 ps apart where it had them within 10, and the ingest
# slices of carrier 0 were 50 ps ahead of the other top flops (run
# signoff-3). Here every flop of clk and aclk is fitted into one window that
# ends at the latest top flop, since nothing here can make a top flop
# earlier: partition pins lose or gain chain buffers, and early top groups
# get a chain. Sourced by flow/eco.tcl, which then legalizes the new buffers
# and routes the design again.

# Width of the window in late arrival at SS, which is about 5% above the
# midway latency that the skew limit of 100 ps counts
set window 95.0
set tolerance 6.0
set group_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
set pin_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]

source $flow_dir/clock_procs.tcl

# Balancing buffers in a row ahead of an input pin, nearest the pin first.
# Each drives nothing but the next.
proc chain_ahead {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} break
        set inst [$driver getInst]
        if {![string match clkbuf_balance_* [$inst getName]]} break
        lappend chain $inst
        set iterm [$inst findITerm A]
    }
    return $chain
}

# Delay of one buffer of a chain, from the arrivals at its two ends
proc chain_step {iterm chain} {
    return [expr {([iterm_arrival $iterm] - [iterm_arrival [[lindex $chain end] findITerm A]]) / [llength $chain]}]
}

# A chain buffer leaves, and its loads move to its input net
proc remove_chain_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Partition flops' late latency after the clk pin at SS, from the view's
# session (flow/abstract.tcl)
proc view_latency {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {late min ([0-9.]+) median ([0-9.]+) max ([0-9.]+)} $text -> low median high]} {
        error "no late flop latency in $path"
    }
    return [list $low $median $high]
}
lassign [view_latency [file dirname $build]/csi_partition/csi_partition_SS_clock.txt] view_min view_median view_max

# Register groups of a clock: each net that drives flop clock pins, with its
# driver's clock input and the earliest and latest of its flops
proc clock_groups {clock} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend groups [$net getName] [arrival $pin]
    }
    set result {}
    dict for {name times} $groups {
        set driver [group_driver [[ord::get_db_block] findNet $name]]
        lappend result [list $name $driver [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $result
}

# Every decision is taken on the arrivals before the first edit, since a
# changed net loses its parasitics
set groups(clk) [clock_groups clk]
set groups(aclk) [clock_groups aclk]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csi_partition"} {
        lappend partition_pins [$inst findITerm clk]
    }
}
set pin_times [lmap iterm $partition_pins {iterm_arrival $iterm}]

# The window ends at the latest top clk flop
set latest [tcl::mathfunc::max {*}[lmap group $groups(clk) {lindex $group 3}]]
set earliest_allowed [expr {$latest - $window}]
puts [format "eco clock: window %.1f to %.1f ps; partition pins at %s ps; partition flops %.1f to %.1f ps after the pin" \
    $earliest_allowed $latest [join [lmap time $pin_times {format %.1f $time}] " "] $view_min $view_max]

# Partition pins go to the arrival that puts their earliest flop at the start
# of the window, or their latest at its end where the two conflict
set pin_target [expr {min($earliest_allowed - $view_min, $latest - $view_max)}]
foreach iterm $partition_pins time $pin_times {
    set name [[$iterm getInst] getName]
    set chain [chain_ahead $iterm]
    if {[llength $chain] < 2} {
        error "$name: no balancing chain ahead of its clk pin"
    }
    set step [chain_step $iterm $chain]
    if {$time > $pin_target + $tolerance} {
        set count [expr {min(int(floor(($time - $pin_target + $tolerance) / $step)), [llength $chain] - 1)}]
        foreach inst [lrange $chain 0 [expr {$count - 1}]] {
            remove_chain_buffer $inst
        }
        puts [format "eco clock: %s at %.1f ps, %d of %d chain buffers removed (%.1f ps each)" $name $time $count [llength $chain] $step]
    } elseif {$time + $view_min < $earliest_allowed} {
        # An early pin gains buffers until its earliest flop is inside the
        # window, as far as its latest stays inside
        set count [expr {int(ceil(($earliest_allowed - $view_min - $time) / $step))}]
        set count [expr {min($count, int(floor(($latest - $view_max - $time) / $step)))}]
        if {$count > 0} {
            insert_chain $iterm $count $pin_master eco
        }
        puts [format "eco clock: %s at %.1f ps, %d chain buffers added (%.1f ps each)" $name $time $count $step]
    }
}

# Top groups of both clocks that start before the window get a chain of
# BUFx4, 31 ps each at SS as the balancing stage measured them (run
# route-t4), as far as their latest flop stays inside it
set group_delay 31.0
foreach clock {clk aclk} {
    set chained 0
    set short 0
    foreach group $groups($clock) {
        lassign $group name driver first last
        if {$first >= $earliest_allowed || $driver eq ""} continue
        set count [expr {int(ceil(($earliest_allowed - $first) / $group_delay))}]
        set room [expr {int(floor(($latest - $last) / $group_delay))}]
        if {$count > $room} {
            set count $room
            incr short
        }
        if {$count > 0} {
            insert_chain $driver $count $group_master eco
            incr chained
        }
    }
    puts [format "eco clock: %s, %d early groups given chains, %d of them short of the window" $clock $chained $short]
}

# Runs left far from a repeater on the routed nets. In run signoff-6 (start
# 6) the final route left u_part3/cfg_bwp_size[3] 259 um from its last
# repeater and its slew at 445 ps against the limit of 320. At the level's
# pitch of 100 um this step split 149 routed nets with 161 BUFx2 cells, many
# of them between the BUFx16f repeaters of the 800 um paths from u_part3 to
# u_axi_regs, and cost those paths over 100 ps of setup (start 7). At 200 um
# it splits 7 nets with 9 buffers on the same database (trial eco-x3).
repair_design -max_wire_length 200 -max_utilization $::env(MAX_UTILIZATION)

# Hold of the west column's flops, with a margin for the new route. The ECO
# routes the whole level again after its repairs, and in run signoff-6
# (start 6) that new route moved the clk leaves of the west column, 400 um
# from the root, by -15 to +34 ps at SS: nine u_axi_regs endpoints that the
# repair had left at +8 ps then missed hold by up to 20.4 ps at FF. Elsewhere
# the worst miss was 4.9 ps. So the flops of the west column get 25 ps more
# hold uncertainty for a repair of their own here, which is taken off again
# before the ECO's repairs of the whole level. With that, start 7's only
# hold misses were scan paths inside the BIST controller's diagnosis word,
# in its fence in the south band (-13.3 ps at SS, -11.5 ps at FF), so its
# flops get the same treatment: 964 clock pins and 3,729 hold buffers in this
# pass on start 6's routed database (trial eco-x), where the west column
# alone took 699 and 3,340.
set west_extra 25.0
set west_pins {}
foreach pin [all_registers -clock_pins] {
    if {[regexp {^(u_axi_regs|u_tap|u_aclk_reset|u_bist_ctrl)/} [get_full_name $pin]]} {
        lappend west_pins $pin
    }
}
if {![llength $west_pins]} {
    error "eco clock: no register of the west column or the BIST controller"
}
set_clock_uncertainty -hold [expr {8.0 + $west_extra}] $west_pins
puts "eco clock: [llength $west_pins] west column and BIST controller clock pins with [expr {8.0 + $west_extra}] ps of hold uncertainty for their repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
unset_clock_uncertainty -hold $west_pins
