# Clock arrivals and buffer chains, for the top's balancing and ECO stages

# Latest clock arrival at a pin, in ps. With both corners loaded, the largest
# is the slow corner's.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc iterm_arrival {iterm} {
    return [arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args { set total [expr {$total + $value}] }
    return $total
}

# A chain of count buffers ahead of an input pin, placed at the pin, named
# clkbuf_TAG_N and driving clknet_TAG_N
set chain_count [dict create]
proc insert_chain {iterm count master tag} {
    global chain_count
    set block [ord::get_db_block]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
        dict incr chain_count $tag
        set number [dict get $chain_count $tag]
        set buffer [odb::dbInst_create $block $master clkbuf_${tag}_$number]
        set next [odb::dbNet_create $block clknet_${tag}_$number]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set net $next
    }
    $iterm connect $net
}

# Clock input of the buffer or clock gate that drives a net, or "" where the
# driver is neither
proc group_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            return [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
    }
    return ""
}
