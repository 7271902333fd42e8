# Clock nets of the north band: the registers above each partition (its
# ingest slice) get a clk net and root buffer of their own, so that the tree
# builder gives each a compact tree and balances it against the rest. On the
# one register tree of the strip they were clocked 90 to 140 ps late, through
# leaves fed across the partitions, and one net along the whole band still
# spread them over 105 ps (runs cts-t4 and cts-t5).
source [file dirname [info script]]/common.tcl

load_checkpoint $build/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partitions, and the top edge of the row
set partitions {}
set band_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::env(BLOCKS)} {
        lappend partitions $inst
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}

# Registers and lockup latches above it on clk, each with the partition
# nearest below it. Registers beyond the row's outer edges are the west
# column's: in run signoff-6 (start 6) five u_axi_regs flops at the top of
# the column, 10 um west of u_part0, joined u_part0's net, and the leaf that
# the tree builder gave them ran 98 um to them, at 92 ps of clock slew at TT
# against the limit of 60.
set row_left Inf
set row_right -Inf
foreach partition $partitions {
    set row_left [expr {min($row_left, [[$partition getBBox] xMin])}]
    set row_right [expr {max($row_right, [[$partition getBBox] xMax])}]
}
set clock [$block findNet clk]
set groups [dict create]
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y <= $band_bottom || $x < $row_left || $x > $row_right} {
        continue
    }
    set nearest ""
    set nearest_distance Inf
    foreach partition $partitions {
        set box [$partition getBBox]
        set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        if {$distance < $nearest_distance} {
            set nearest [$partition getName]
            set nearest_distance $distance
        }
    }
    dict lappend groups $nearest $iterm
}
if {![dict size $groups]} {
    error "no clk register above the partitions"
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
foreach name [lsort [dict keys $groups]] {
    set sinks [dict get $groups $name]
    set x_sum 0
    set y_sum 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_north_$name]
    set net [odb::dbNet_create $block clknet_north_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    puts [format "clock split: %d registers above %s on clknet_north_%s" [llength $sinks] $name $name]
}
legalize

write_db $build/clock_split.odb
