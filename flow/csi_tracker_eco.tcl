# Top clock correction on the routed database, with extracted parasitics.
# The balancing stage works on global routes. Once routed, its partition pins
# came out up to 38 ps apart where it had them within 10, and the ingest
# slices of carrier 0 were 50 ps ahead of the other top flops (run
# signoff-3). Here every flop of clk and aclk is fitted into one window at
# SS and one at FF: partition pins lose or gain chain buffers, and early top
# groups get a chain. Sourced by flow/eco.tcl, which then legalizes the new
# buffers and routes the design again.
#
# The window is judged at both corners, on the midway latency that flat
# timing measures. A window at SS alone (95 ps of late arrival, up to run
# signoff-6 start 7) left 140.3 ps at FF in flat timing: the west column's
# flops reach 0.68 of their SS latency at FF, a chain of cells 0.55 to 0.61
# (run skew-t1). So each group's chain mixes two flavours of the same
# buffer, whose FF to SS ratios differ, and the window is the narrowest that
# both corners allow, for the margin that the ECO's new route takes.

set group_masters [list [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt] [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]]
set pin_masters [list [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt] [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]]
set scenes {ss ff}

source $flow_dir/clock_procs.tcl
source $flow_dir/clock_window.tcl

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

foreach scene $scenes {
    set view($scene) [view_window [file dirname $build]/csi_partition/csi_partition_[dict get $corners $scene]_clock.txt]
}

# Register groups of a clock: each net that drives flop clock pins, with its
# driver's clock input and the earliest and latest of its flops per scene
proc clock_groups {clock} {
    global scenes
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend groups [$net getName] $pin
    }
    set result {}
    dict for {name pins} $groups {
        set driver [group_driver [[ord::get_db_block] findNet $name]]
        set figures {}
        foreach scene $scenes {
            set times [lmap pin $pins {mid_arrival $pin $scene}]
            lappend figures [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
        }
        lappend result [list $name $driver {*}$figures]
    }
    return $result
}

# Every decision is taken on the arrivals before the first edit, since a
# changed net loses its parasitics
set groups [concat [clock_groups clk] [clock_groups aclk]]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csi_partition"} {
        lappend partition_pins [$inst findITerm clk]
    }
}

# Delay of one chain buffer in each flavour at each scene: the tree's flavour
# measured on the chains that the balancing left, the other by swapping them
# to it for a moment
proc chain_steps {chains ends} {
    global scenes
    set steps {}
    foreach scene $scenes {
        set sum 0.0
        set count 0
        foreach chain $chains end $ends {
            set sum [expr {$sum + [iterm_mid $end $scene] - [iterm_mid [[lindex $chain end] findITerm A] $scene]}]
            incr count [llength $chain]
        }
        lappend steps [expr {$sum / $count}]
    }
    return $steps
}
proc measure_flavours {chains ends masters} {
    set first [chain_steps $chains $ends]
    set other [lindex [get_lib_cells */[[lindex $masters 1] getName]] 0]
    set swapped {}
    foreach chain $chains {
        foreach inst $chain {
            set sta_inst [sta::find_instance [$inst getName]]
            lappend swapped $sta_inst [$sta_inst liberty_cell]
            replace_cell $sta_inst $other
        }
    }
    set second [chain_steps $chains $ends]
    foreach {sta_inst cell} $swapped {
        replace_cell $sta_inst $cell
    }
    return [list $first $second]
}
set group_chains {}
set group_ends {}
foreach group $groups {
    set driver [lindex $group 1]
    if {$driver eq ""} continue
    if {![string match clkbuf_* [[$driver getInst] getName]]} continue
    set chain [chain_ahead $driver]
    if {[llength $chain] >= 3 && [[[lindex $chain 0] getMaster] getName] eq [[lindex $group_masters 0] getName]} {
        lappend group_chains $chain
        lappend group_ends $driver
    }
}
set pin_chains {}
foreach iterm $partition_pins {
    set chain [chain_ahead $iterm]
    if {[llength $chain] < 2} {
        error "[[$iterm getInst] getName]: no balancing chain ahead of its clk pin"
    }
    lappend pin_chains $chain
}
if {[llength $group_chains] < 10} {
    error "eco clock: [llength $group_chains] group chains of three or more buffers to measure, not 10"
}
set group_chains [lrange [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $group_chains] 0 39]
set group_ends {}
foreach chain $group_chains {
    set last [lindex $chain 0]
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend group_ends $iterm }
    }
}
lassign [measure_flavours $group_chains $group_ends $group_masters] group_step(0) group_step(1)
lassign [measure_flavours $pin_chains $partition_pins $pin_masters] pin_step(0) pin_step(1)
foreach kind {group pin} masters [list $group_masters $pin_masters] {
    foreach flavour {0 1} {
        lassign [set ${kind}_step($flavour)] ss ff
        puts [format "eco clock: %s chain buffer %s %.1f ps at SS, %.1f ps at FF" $kind \
            [[lindex $masters $flavour] getName] $ss $ff]
    }
}

# Each element's choices: numbers of buffers of the two flavours, with the
# delay they add at SS and FF; a partition pin may lose buffers instead
set most_buffers 12
proc choices {steps_0 steps_1 removable} {
    global most_buffers
    set result {}
    for {set k 1} {$k <= $removable} {incr k} {
        lappend result [list [expr {-$k}] 0 [expr {-$k * [lindex $steps_0 0]}] [expr {-$k * [lindex $steps_0 1]}]]
    }
    for {set a 0} {$a <= $most_buffers} {incr a} {
        for {set b 0} {$a + $b <= $most_buffers} {incr b} {
            lappend result [list $a $b [expr {$a * [lindex $steps_0 0] + $b * [lindex $steps_1 0]}] \
                [expr {$a * [lindex $steps_0 1] + $b * [lindex $steps_1 1]}]]
        }
    }
    return $result
}

# Elements: name, iterm to chain ahead of, masters, choices, and the earliest
# and latest flop at SS and FF
set elements {}
foreach iterm $partition_pins chain $pin_chains {
    set figures {}
    foreach scene $scenes {
        set time [iterm_mid $iterm $scene]
        lassign $view($scene) low high
        lappend figures [expr {$time + $low}] [expr {$time + $high}]
    }
    lappend elements [list [[$iterm getInst] getName] $iterm pin \
        [choices $pin_step(0) $pin_step(1) [expr {[llength $chain] - 1}]] {*}$figures]
}
set group_choices [choices $group_step(0) $group_step(1) 0]
set no_driver 0
foreach group $groups {
    lassign $group name driver
    if {$driver eq ""} {
        puts "eco clock: group $name has no buffer or clock gate to delay"
        incr no_driver
        continue
    }
    lappend elements [list $name $driver group $group_choices {*}[lrange $group 2 end]]
}

# The choice that fits an element into both windows, nearest their middles,
# or "" where none does
proc fit {element ss_end ff_end width} {
    lassign $element name iterm kind choices ss_first ss_last ff_first ff_last
    set best ""
    set best_off Inf
    foreach choice $choices {
        lassign $choice a b dss dff
        if {$ss_first + $dss < $ss_end - $width - 0.01 || $ss_last + $dss > $ss_end + 0.01} continue
        if {$ff_first + $dff < $ff_end - $width - 0.01 || $ff_last + $dff > $ff_end + 0.01} continue
        set off [expr {max(abs(($ss_first + $ss_last) / 2 + $dss - ($ss_end - $width / 2)),
                           abs(($ff_first + $ff_last) / 2 + $dff - ($ff_end - $width / 2)))}]
        if {$off < $best_off} {
            set best $choice
            set best_off $off
        }
    }
    return $best
}

# Windows: the narrowest width, from 60 ps, for which some end at each corner
# fits every element; the ends start at the latest flop, since nothing here
# makes a flop earlier but a partition pin's removed buffers
set ss_latest [tcl::mathfunc::max {*}[lmap element $elements {lindex $element 5}]]
set ff_latest [tcl::mathfunc::max {*}[lmap element $elements {lindex $element 7}]]
set found ""
set hardest 0
foreach width {60 65 70 75 80 85 90 95 100 110 120} {
    for {set ss_step 0} {$ss_step <= 60 && $found eq ""} {incr ss_step} {
        set ss_end [expr {$ss_latest + 2.0 * $ss_step}]
        for {set ff_step 0} {$ff_step <= 20 && $found eq ""} {incr ff_step} {
            set ff_end [expr {$ff_latest + 2.0 * $ff_step}]
            # The element that failed last goes first
            if {[fit [lindex $elements $hardest] $ss_end $ff_end $width] eq ""} continue
            set fits 1
            for {set i 0} {$i < [llength $elements]} {incr i} {
                if {[fit [lindex $elements $i] $ss_end $ff_end $width] eq ""} {
                    set hardest $i
                    set fits 0
                    break
                }
            }
            if {$fits} {
                set found [list $width $ss_end $ff_end]
            }
        }
    }
    if {$found ne ""} break
    puts [format "eco clock: no window of %.0f ps at both corners; %s does not fit" $width [lindex [lindex $elements $hardest] 0]]
}
if {$found eq ""} {
    error "eco clock: no window up to 120 ps fits every clock group at both corners"
}
lassign $found width ss_end ff_end
puts [format "eco clock: window %.0f ps, %.1f to %.1f ps at SS and %.1f to %.1f ps at FF (latest flops %.1f and %.1f ps); %d groups without a driver to delay" \
    $width [expr {$ss_end - $width}] $ss_end [expr {$ff_end - $width}] $ff_end $ss_latest $ff_latest $no_driver]

# Edits
set chained 0
set added 0
foreach element $elements {
    lassign $element name iterm kind
    lassign [fit $element $ss_end $ff_end $width] a b dss dff
    if {$kind eq "pin"} {
        set masters $pin_masters
        if {$a < 0} {
            set chain [chain_ahead $iterm]
            foreach inst [lrange $chain 0 [expr {-$a - 1}]] {
                remove_chain_buffer $inst
            }
            puts [format "eco clock: %s, %d chain buffers removed (%.1f ps at SS, %.1f at FF)" $name [expr {-$a}] $dss $dff]
            continue
        }
    } else {
        set masters $group_masters
    }
    if {$a + $b == 0} continue
    if {$a > 0} {
        insert_chain $iterm $a [lindex $masters 0] eco
    }
    if {$b > 0} {
        insert_chain $iterm $b [lindex $masters 1] eco
    }
    incr chained
    incr added [expr {$a + $b}]
    if {$kind eq "pin"} {
        puts [format "eco clock: %s, %d + %d chain buffers added (%.1f ps at SS, %.1f at FF)" $name $a $b $dss $dff]
    }
}
puts "eco clock: $chained chains of $added buffers added"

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
