# Clock window correction on the final routes, for the top's patch stage.
#
# The ECO fits every clk and aclk group into one window at SS and one at FF
# and then routes the whole level again, which widens its window: start 9 of
# run signoff-6 came out of the ECO at 65 ps and had clk across the
# hierarchy at 108.2 ps at SS and 102.8 ps at FF in flat timing, against the
# specification's 100. The ends of that spread are few: the partitions' clk
# pins at SS and FF, a handful of u_pmi groups at SS and the west column's
# wire-bound groups at FF. Here, on the final routes and before the patch's
# hold repair, each clk element (a partition's clk pin with its flops'
# window, or a net of top flops) that lies outside a window of the given
# width at either corner loses chain buffers ahead of it or gains some, the
# fewest edits that fit every element. The patch then routes only the nets
# of those buffers, so the other clock wires stay as they are.
#
# Needs clock_procs.tcl (insert_chain, group_driver) and clock_window.tcl.

# Balancing buffers in a row ahead of an input pin, nearest the pin first,
# each driving nothing but the next: the chains of the balancing stage, the
# ECO and this stage
proc patch_chain_ahead {iterm} {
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
        if {![regexp {^clkbuf_(balance|eco|patch)_} [$inst getName]]} break
        lappend chain $inst
        set iterm [$inst findITerm A]
    }
    return $chain
}

# Midway delay of one chain buffer at a scene, from its input to its load
proc link_delay {inst scene} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [expr {[iterm_mid $iterm $scene] - [iterm_mid [$inst findITerm A] $scene]}]
        }
    }
    error "clock patch: [$inst getName] drives no load"
}

# Mean delay of a master's chain buffers at each scene, over up to 200 of
# them in the design's chains
proc master_steps {master scenes} {
    set name [$master getName]
    set links {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $name || ![regexp {^clkbuf_(balance|eco)_} [$inst getName]]} continue
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $loads] != 1} continue
        set next [[lindex $loads 0] getInst]
        if {![regexp {^clkbuf_(balance|eco)_} [$next getName]] || [[$next getMaster] getName] ne $name} continue
        lappend links $inst
        if {[llength $links] >= 200} break
    }
    if {[llength $links] < 10} {
        error "clock patch: [llength $links] chain links of $name to measure, not 10"
    }
    set steps {}
    foreach scene $scenes {
        set sum 0.0
        foreach inst $links { set sum [expr {$sum + [link_delay $inst $scene]}] }
        lappend steps [expr {$sum / [llength $links]}]
    }
    return $steps
}

# Setup slack at SS that an element's flops leave for a later clock (the
# worst path that they launch) and for an earlier one (the worst that they
# capture), in ps, over the signal pins of the given instances
proc setup_room {insts} {
    set launch Inf
    set capture Inf
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF ANALOG}} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack]} {
                error "clock patch: no setup slack at [$inst getName]/[[$iterm getMTerm] getName]: $slack"
            }
            if {[$iterm isOutputSignal]} {
                set launch [expr {min($launch, $slack)}]
            } else {
                set capture [expr {min($capture, $slack)}]
            }
        }
    }
    return [list $launch $capture]
}

# The choices of an element: {edits label dss dff}, with up to most_removed
# of its chain's buffers removed (keeping keep of them) or up to most_added
# buffers of the two masters added; none that moves its flops by more than
# the setup slack they leave, less the margin, at the first scene
proc patch_choices {chain keep steps_0 steps_1 scenes room margin} {
    lassign $room launch capture
    set most_removed 4
    set most_added 4
    set result [list [list 0 none 0.0 0.0]]
    set dss 0.0
    set dff 0.0
    for {set k 1} {$k <= min($most_removed, [llength $chain] - $keep)} {incr k} {
        set inst [lindex $chain [expr {$k - 1}]]
        set dss [expr {$dss - [link_delay $inst [lindex $scenes 0]]}]
        set dff [expr {$dff - [link_delay $inst [lindex $scenes 1]]}]
        lappend result [list $k "remove $k" $dss $dff]
    }
    for {set a 0} {$a <= $most_added} {incr a} {
        for {set b 0} {$a + $b <= $most_added} {incr b} {
            if {$a + $b == 0} continue
            lappend result [list [expr {$a + $b}] "add $a $b" \
                [expr {$a * [lindex $steps_0 0] + $b * [lindex $steps_1 0]}] \
                [expr {$a * [lindex $steps_0 1] + $b * [lindex $steps_1 1]}]]
        }
    }
    set allowed {}
    foreach choice $result {
        set dss [lindex $choice 2]
        if {($dss > 0 && $dss > $launch - $margin) || ($dss < 0 && -$dss > $capture - $margin)} continue
        lappend allowed $choice
    }
    return [lsort -integer -index 0 $allowed]
}

# The choice with the fewest edits that puts an element inside both windows,
# the most central of those; "" where none does
proc patch_fit {figures choices ss_end ff_end width} {
    lassign $figures ss_first ss_last ff_first ff_last
    set best ""
    set best_off Inf
    foreach choice $choices {
        lassign $choice edits label dss dff
        if {$best ne "" && $edits > [lindex $best 0]} break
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

# Fits clk into windows of the given width at the two scenes, with the
# fewest edits. Returns the number of buffers added and removed, and the
# names of the nets whose wires the removals left incomplete.
proc patch_clock_window {width scenes pin_masters group_masters partition_clock_files setup_margin} {
    set block [ord::get_db_block]
    foreach scene $scenes file $partition_clock_files {
        set view($scene) [view_window $file]
    }

    # Elements: name, the pin ahead of which the chain stands, how many chain
    # buffers it keeps at least, the masters it gains, and the earliest and
    # latest flop at each scene
    set elements {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "csi_partition"} continue
        set iterm [$inst findITerm clk]
        set figures {}
        foreach scene $scenes {
            set time [iterm_mid $iterm $scene]
            lassign $view($scene) low high
            lappend figures [expr {$time + $low}] [expr {$time + $high}]
        }
        lappend elements [list [$inst getName] $iterm 1 $pin_masters $figures [setup_room [list $inst]]]
    }
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock clk] {
        if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} continue
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set no_driver 0
    dict for {name pins} $groups {
        set driver [group_driver [$block findNet $name]]
        if {$driver eq ""} {
            incr no_driver
            continue
        }
        set figures {}
        foreach scene $scenes {
            set times [lmap pin $pins {mid_arrival $pin $scene}]
            lappend figures [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
        }
        set flops [lmap pin $pins {sta::sta_to_db_inst [$pin instance]}]
        lappend elements [list $name $driver 0 $group_masters $figures [setup_room $flops]]
    }
    set ss_first [tcl::mathfunc::min {*}[lmap element $elements {lindex $element 4 0}]]
    set ss_last [tcl::mathfunc::max {*}[lmap element $elements {lindex $element 4 1}]]
    set ff_first [tcl::mathfunc::min {*}[lmap element $elements {lindex $element 4 2}]]
    set ff_last [tcl::mathfunc::max {*}[lmap element $elements {lindex $element 4 3}]]
    puts [format "clock patch: %d clk elements, %d nets of flops without a buffer or gate to edit; %.1f to %.1f ps (%.1f) at %s, %.1f to %.1f ps (%.1f) at %s" \
        [llength $elements] $no_driver $ss_first $ss_last [expr {$ss_last - $ss_first}] [lindex $scenes 0] \
        $ff_first $ff_last [expr {$ff_last - $ff_first}] [lindex $scenes 1]]
    if {$no_driver} {
        error "clock patch: $no_driver nets of clk flops have no buffer or clock gate ahead of them"
    }
    if {$ss_last - $ss_first <= $width && $ff_last - $ff_first <= $width} {
        puts "clock patch: within $width ps at both scenes, no edit"
        return [list 0 0 {}]
    }

    foreach masters [list $pin_masters $group_masters] {
        foreach master $masters {
            if {![info exists steps([$master getName])]} {
                set steps([$master getName]) [master_steps $master $scenes]
                lassign $steps([$master getName]) ss ff
                puts [format "clock patch: %s %.1f ps at %s, %.1f ps at %s" [$master getName] $ss [lindex $scenes 0] $ff [lindex $scenes 1]]
            }
        }
    }
    # Elements that could leave some window tried below: only these have
    # their choices worked out and are tried at each end
    set edge {}
    foreach element $elements {
        lassign $element name iterm keep masters figures room
        lassign $figures a b c d
        if {$a >= $ss_last + 10 - $width && $b <= $ss_last - 45 && $c >= $ff_last + 10 - $width && $d <= $ff_last - 45} {
            continue
        }
        set chain [patch_chain_ahead $iterm]
        lappend edge [list $name $iterm $masters $chain $figures \
            [patch_choices $chain $keep $steps([[lindex $masters 0] getName]) $steps([[lindex $masters 1] getName]) \
                $scenes $room $setup_margin] $room]
    }

    # Ends from 45 ps below the latest flop to 10 above, at each scene
    set best ""
    set best_edits Inf
    for {set ss_end [expr {ceil($ss_last) - 45}]} {$ss_end <= $ss_last + 10} {set ss_end [expr {$ss_end + 1}]} {
        for {set ff_end [expr {ceil($ff_last) - 45}]} {$ff_end <= $ff_last + 10} {set ff_end [expr {$ff_end + 1}]} {
            set edits 0
            foreach element $edge {
                set choice [patch_fit [lindex $element 4] [lindex $element 5] $ss_end $ff_end $width]
                if {$choice eq ""} {
                    set edits Inf
                    break
                }
                incr edits [lindex $choice 0]
                if {$edits >= $best_edits} break
            }
            if {$edits < $best_edits} {
                set best_edits $edits
                set best [list $ss_end $ff_end]
            }
        }
    }
    if {$best eq ""} {
        puts "clock patch: no window of $width ps fits every clk element with these edits; no edit"
        return [list 0 0 {}]
    }
    lassign $best ss_end ff_end
    puts [format "clock patch: window %.0f ps, %.1f to %.1f ps at %s and %.1f to %.1f ps at %s, %d edits on %d of %d elements near the ends" \
        $width [expr {$ss_end - $width}] $ss_end [lindex $scenes 0] [expr {$ff_end - $width}] $ff_end [lindex $scenes 1] \
        $best_edits [llength $edge] [llength $elements]]

    set added 0
    set removed 0
    set nets {}
    foreach element $edge {
        lassign $element name iterm masters chain figures choices room
        set choice [patch_fit $figures $choices $ss_end $ff_end $width]
        lassign $choice edits label dss dff
        if {$edits == 0} continue
        lassign $figures a b c d
        puts [format "clock patch: %s, %s (%+.1f ps at %s, %+.1f ps at %s): %.1f-%.1f to %.1f-%.1f and %.1f-%.1f to %.1f-%.1f ps; setup slack %.1f ps launched, %.1f ps captured" \
            $name $label $dss [lindex $scenes 0] $dff [lindex $scenes 1] \
            $a $b [expr {$a + $dss}] [expr {$b + $dss}] $c $d [expr {$c + $dff}] [expr {$d + $dff}] {*}$room]
        if {[lindex $label 0] eq "remove"} {
            foreach inst [lrange $chain 0 [expr {$edits - 1}]] {
                set input [[$inst findITerm A] getNet]
                set input_name [$input getName]
                set output [[$inst findITerm Y] getNet]
                foreach load [$output getITerms] {
                    if {[$load getInst] ne $inst} {
                        $load disconnect
                        $load connect $input
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
            }
            lappend nets $input_name
        } else {
            lassign $label word a b
            if {$a > 0} { insert_chain $iterm $a [lindex $masters 0] patch }
            if {$b > 0} { insert_chain $iterm $b [lindex $masters 1] patch }
            incr added [expr {$a + $b}]
        }
    }
    puts "clock patch: $added chain buffers added, $removed removed"
    return [list $added $removed [lsort -unique $nets]]
}
