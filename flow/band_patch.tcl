# Repeater chains on the band nets, laid straight (sourced by flow/patch.tcl).
#
# The band nets between the west column and the partitions were buffered
# after global placement, on Steiner routes that crossed the partitions; the
# repeaters then went to the nearest free sites, in the north band, in the
# channels and in the centre. On start 13 of run signoff-6 the chain from
# u_axi_regs/cfg_step[9]_reg to u_part3's cfg_step[0] pin ran 1,067 um of
# hops for a 846 um way along the south band, its last run of 84 um reached
# the pin at 82.7 ps of slew, and flat timing had the path at -41.1 ps at SS
# (the partition's view, timed from a sharp edge at the pin, gave +1.5 ps).
#
# Here each chain of single-load buffers between a partition pin and the
# cell at its far end is found; where its worst setup slack at SS is under
# the limit and its hops run more than the detour ratio over the way along
# the band of the partition pin's edge (down or up the far end's own column,
# along the band, into the pin), its buffers are set at even steps along that
# way. Nothing is added or removed; the moved buffers are legalized and
# their nets routed again with the patch's other edits.
#
# Behind a partition input, the first buffer stays beside the cell that
# drives the chain and the others follow at even steps from there. Start 16
# set it at the first of n + 1 steps instead: u_axi_regs/_2892_ (BUFx10) went
# 52 um from its driver u_axi_regs/_1547_, an INVx1 with two other loads,
# which then reached it at 104.9 ps of slew (49.8 ps for the inverter and
# 78.9 ps for the buffer), and flat timing had that path into u_part3 at
# -19.9 ps at SS. The moved buffers also take their SLVT twins: these
# chains are the paths under the slack limit, and in start 16 five of that
# chain's 17 buffers were RVT at 50 to 63 ps a hop against 33 to 46 ps for
# the SLVT ones on like hops.

# The buffers of the chain behind a partition input, from the pin back, and
# the pin that drives the first of them
proc band_chain_in {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other } elseif {[$other isInputSignal]} { incr loads }
        }
        if {$driver eq "" || $loads != 1 || [$net getBTerms] ne ""} {
            return [list $chain $driver]
        }
        set inst [$driver getInst]
        if {![band_repeater $inst]} {
            return [list $chain $driver]
        }
        lappend chain $inst
        set net [[band_input $inst] getNet]
        if {$net eq "NULL"} {
            return [list $chain ""]
        }
    }
}

# The buffers of the chain ahead of a partition output, from the pin on, and
# the pins that the last of them drives
proc band_chain_out {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { lappend loads $other }
        }
        if {[llength $loads] != 1 || [$net getBTerms] ne ""} {
            return [list $chain $loads]
        }
        set inst [[lindex $loads 0] getInst]
        if {![band_repeater $inst]} {
            return [list $chain $loads]
        }
        lappend chain $inst
        set net [[band_output $inst] getNet]
        if {$net eq "NULL"} {
            return [list $chain {}]
        }
    }
}

proc band_repeater {inst} {
    set master [$inst getMaster]
    return [expr {[regexp {^BUFx[0-9]+f?_ASAP7_75t_} [$master getName]] && ![$inst isDoNotTouch] && \
        [$inst getPlacementStatus] eq "PLACED"}]
}

# The SLVT twin of a buffer's master, or the master itself
proc band_fast_master {master} {
    set name [$master getName]
    if {![regsub {_(R|L)$} $name {_SL} fast]} {
        return $master
    }
    set twin [[ord::get_db] findMaster $fast]
    if {$twin eq "NULL"} {
        error "patch: no SLVT twin $fast of $name"
    }
    return $twin
}

proc band_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc band_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc band_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc band_centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The points of the way from (x0, y0) to (x1, y1) along the band at y
proc band_way {x0 y0 x1 y1 y} {
    return [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
}

proc band_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# The point at distance s along the way
proc band_point {points s} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        if {$s <= $step || $b eq [lindex $points end]} {
            set f [expr {$step > 0 ? min(1.0, $s / $step) : 0.0}]
            return [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] \
                [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]]
        }
        set s [expr {$s - $step}]
    }
}

# Whether a vertical run at x between y0 and y1 crosses a partition
proc band_blocked {x y0 y1 partitions} {
    foreach box $partitions {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
            return 1
        }
    }
    return 0
}

# Lay the chains straight; returns the moved buffers
proc band_straighten {slack_limit detour_limit offset} {
    global dbu
    set block [ord::get_db_block]
    set partitions {}
    set partition_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "csi_partition"} {
            set box [$inst getBBox]
            lappend partitions [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            lappend partition_insts $inst
        }
    }
    set moved {}
    set chains 0
    set skipped 0
    foreach inst $partition_insts box $partitions {
        lassign $box px0 py0 px1 py1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
            if {[$iterm isInputSignal]} {
                lassign [band_chain_in $iterm] chain far
                if {$far eq ""} continue
                set far_end $far
                set far_xy [band_xy $far]
                set chain [lreverse $chain]
            } elseif {[$iterm isOutputSignal]} {
                lassign [band_chain_out $iterm] chain loads
                if {[llength $loads] == 0} continue
                set far_end [lindex $loads 0]
                set far_xy [band_xy $far_end]
            } else {
                continue
            }
            if {[llength $chain] < 2} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack >= $slack_limit} continue
            lassign [band_xy $iterm] x y
            if {$y <= $py0 + 1.0} {
                set band_y [expr {$py0 - $offset}]
            } elseif {$y >= $py1 - 1.0} {
                set band_y [expr {$py1 + $offset}]
            } else {
                continue
            }
            lassign $far_xy fx fy
            if {[$iterm isInputSignal]} {
                set way [band_way $fx $fy $x $y $band_y]
                set hops [list $far_xy {*}[lmap c $chain {band_centre $c}] [list $x $y]]
            } else {
                set way [band_way $x $y $fx $fy $band_y]
                set hops [list [list $x $y] {*}[lmap c $chain {band_centre $c}] $far_xy]
            }
            set length [band_length $way]
            set run [band_length $hops]
            if {$run <= $detour_limit * $length} continue
            set pin_name [get_full_name $pin]
            if {[band_blocked $fx $fy $band_y $partitions]} {
                puts [format "patch: band chain of %s, %d buffers, %.0f um for a %.0f um way, skipped: its far end's column crosses a partition" \
                    $pin_name [llength $chain] $run $length]
                incr skipped
                continue
            }
            incr chains
            set n [llength $chain]
            if {[$iterm isInputSignal]} {
                set far_hop [band_length [lrange $hops 0 1]]
            } else {
                set far_hop [band_length [lrange $hops end-1 end]]
            }
            set k 0
            set swapped 0
            foreach buffer $chain {
                incr k
                if {[$iterm isInputSignal]} {
                    set s [expr {$length * ($k - 1) / double($n)}]
                } else {
                    set s [expr {$length * $k / ($n + 1.0)}]
                }
                lassign [band_point $way $s] bx by
                set master [band_fast_master [$buffer getMaster]]
                if {$master ne [$buffer getMaster]} {
                    replace_cell [sta::find_instance [$buffer getName]] [lindex [get_lib_cells */[$master getName]] 0]
                    incr swapped
                }
                $buffer setLocation [expr {round($bx * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($by * $dbu - [$master getHeight] / 2.0)}]
                lappend moved $buffer
            }
            set far_cell [[$far_end getInst] getName]
            puts [format "patch: band chain of %s at %.1f ps, %d buffers (%d to SLVT), %.0f um of hops for a %.0f um way along y %.1f um; far end %s (%s) %.1f um from its buffer before" \
                $pin_name $slack $n $swapped $run $length $band_y $far_cell [[[$far_end getInst] getMaster] getName] $far_hop]
        }
    }
    puts "patch: $chains band chains laid straight ([llength $moved] buffers), $skipped skipped"
    return $moved
}
