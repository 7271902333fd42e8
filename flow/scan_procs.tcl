# Placement order, clock tracing and netlist edits shared by the scan scripts

set scan_dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Cell centre in microns
proc scan_location {inst} {
    global scan_dbu
    set box [$inst getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $scan_dbu}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) / $scan_dbu}]]
}

# Port centre in microns
proc scan_port_location {bterm} {
    global scan_dbu
    set box [$bterm getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $scan_dbu}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) / $scan_dbu}]]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Cells that pass a clock or scan data through unchanged or inverted
proc scan_is_buffer {master_name} {
    regexp {^(BUF|HB\d|CKBUF)} $master_name
}

proc scan_is_inverter {master_name} {
    regexp {^(INV|CKINV)} $master_name
}

proc scan_is_clock_gate {master_name} {
    regexp {^ICG} $master_name
}

# The input port that a net comes from, through buffers, inverters and clock
# gates, or "unknown"
proc scan_root_port {net} {
    global scan_root_ports
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return unknown
        }
        set name [$net getName]
        if {[info exists scan_root_ports($name)]} {
            set scan_root_ports([$start getName]) $scan_root_ports($name)
            return $scan_root_ports($name)
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            set scan_root_ports([$start getName]) $root
            return $root
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return unknown
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[scan_is_clock_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_buffer $master] || [scan_is_inverter $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return unknown
        }
    }
    return unknown
}

# Synchronizer flops are never scanned. The first stage of a csi_sync must drive
# only its second stage, and the reset synchronizers keep their asynchronous
# reset.
proc scan_excluded {inst_name} {
    expr {[regexp {u_sync[^/]*[./]stage1} $inst_name] || [regexp {_reset(_sync)?[./]stage} $inst_name]}
}

# Recursive bisection of the cells into clusters of the given sizes, split
# across the longer side of their bounding box. Clusters come out in order of
# increasing coordinate.
proc scan_split {cells sizes} {
    if {[llength $sizes] == 1} {
        return [list $cells]
    }
    set xs {}
    set ys {}
    foreach cell $cells {
        lappend xs [lindex $cell 1]
        lappend ys [lindex $cell 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set axis [expr {$width >= $height ? 1 : 2}]

    set half [expr {[llength $sizes] / 2}]
    set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
    set second_sizes [lrange $sizes $half end]
    set count [tcl::mathop::+ {*}$first_sizes]
    set sorted [lsort -real -index $axis $cells]
    return [concat \
        [scan_split [lrange $sorted 0 [expr {$count - 1}]] $first_sizes] \
        [scan_split [lrange $sorted $count end] $second_sizes]]
}

proc scan_bin {cell} {
    return [expr {int(floor([lindex $cell 1] / 3.0))}],[expr {int(floor([lindex $cell 2] / 3.0))}]
}

# Cells of a 3 um grid within a distance of a cell
proc scan_near {grid cell limit} {
    lassign [split [scan_bin $cell] ,] column row
    set reach [expr {int(ceil($limit / 3.0))}]
    set near {}
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
            if {[dict exists $grid $i,$j]} {
                foreach other [dict get $grid $i,$j] {
                    if {$other ne $cell && [scan_distance $cell $other] <= $limit} {
                        lappend near $other
                    }
                }
            }
        }
    }
    return $near
}

# Nearest-neighbour path from the cell nearest the anchor point. A step to a
# cell on another clock counts 5 um longer, so that clock changes, each of
# which costs a lockup latch, stay few.
proc scan_nearest_path {cells anchor} {
    set grid [dict create]
    foreach cell $cells {
        dict lappend grid [scan_bin $cell] $cell
    }
    set current [lindex [lsort -real -index 0 [lmap cell $cells {
        list [scan_distance [list {} {*}$anchor] $cell] $cell
    }]] 0 1]
    set path {}
    set left [llength $cells]
    while {1} {
        lappend path $current
        set key [scan_bin $current]
        set members [dict get $grid $key]
        set index [lsearch -exact $members $current]
        dict set grid $key [lreplace $members $index $index]
        if {[incr left -1] == 0} {
            break
        }
        lassign [split $key ,] column row
        set best {}
        set best_distance Inf
        for {set ring 0} {$best_distance > ($ring - 1) * 3.0} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {(abs($i - $column) != $ring && abs($j - $row) != $ring) || ![dict exists $grid $i,$j]} {
                        continue
                    }
                    foreach cell [dict get $grid $i,$j] {
                        set distance [scan_distance $current $cell]
                        if {[lindex $cell 3] ne [lindex $current 3]} {
                            set distance [expr {$distance + 5.0}]
                        }
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best $cell
                        }
                    }
                }
            }
        }
        set current $best
    }
    return $path
}

proc scan_hop {path i} {
    scan_distance [lindex $path $i] [lindex $path [expr {$i + 1}]]
}

# Removes hops over the limit, one at a time: a 2-opt move that reverses the
# cells after the hop, or else moves the run of cells after the hop to a place
# between two cells near its ends
proc scan_repair {path limit} {
    set grid [dict create]
    foreach cell $path {
        dict lappend grid [scan_bin $cell] $cell
    }
    for {set round 0} {$round < 500} {incr round} {
        set count [llength $path]
        set long {}
        for {set i 0} {$i < $count - 1} {incr i} {
            if {[scan_hop $path $i] > $limit} {
                lappend long $i
            }
        }
        if {[llength $long] == 0} {
            break
        }
        set index 0
        foreach cell $path {
            set position([lindex $cell 0]) $index
            incr index
        }

        set moved {}
        foreach i $long {
            set next [expr {$i + 1}]
            set a [lindex $path $i]
            set b [lindex $path $next]

            # 2-opt
            foreach cell [scan_near $grid $a $limit] {
                set j $position([lindex $cell 0])
                if {$j > $next && ($j == $count - 1 || [scan_distance $b [lindex $path [expr {$j + 1}]]] <= $limit)} {
                    set moved [concat [lrange $path 0 $i] [lreverse [lrange $path $next $j]] [lrange $path [expr {$j + 1}] end]]
                    break
                }
                if {$j < $i && [scan_distance [lindex $path [expr {$j + 1}]] $b] <= $limit} {
                    set moved [concat [lrange $path 0 $j] [lreverse [lrange $path [expr {$j + 1}] $i]] [lrange $path $next end]]
                    break
                }
            }
            if {[llength $moved]} {
                break
            }

            # Or-opt of the run after the hop
            set end $next
            while {$end < $count - 1 && [scan_hop $path $end] <= $limit} {
                incr end
            }
            set run [lrange $path $next $end]
            set rest [concat [lrange $path 0 $i] [lrange $path [expr {$end + 1}] end]]
            foreach piece [list $run [lreverse $run]] {
                set first [lindex $piece 0]
                set last [lindex $piece end]
                foreach cell [scan_near $grid $first $limit] {
                    set r [lsearch -exact $rest $cell]
                    if {$r >= 0 && ($r == [llength $rest] - 1 || [scan_distance $last [lindex $rest [expr {$r + 1}]]] <= $limit)} {
                        set moved [concat [lrange $rest 0 $r] $piece [lrange $rest [expr {$r + 1}] end]]
                        break
                    }
                }
                if {[llength $moved]} {
                    break
                }
                foreach cell [scan_near $grid $last $limit] {
                    set r [lsearch -exact $rest $cell]
                    if {$r >= 0 && ($r == 0 || [scan_distance [lindex $rest [expr {$r - 1}]] $first] <= $limit)} {
                        set moved [concat [lrange $rest 0 [expr {$r - 1}]] $piece [lrange $rest $r end]]
                        break
                    }
                }
                if {[llength $moved]} {
                    break
                }
            }
            if {[llength $moved]} {
                break
            }
        }
        if {[llength $moved] == 0} {
            break
        }
        set path $moved
    }
    return $path
}

# Placement-ordered path: nearest neighbour, then repair of hops over 10 um and
# over the limit, in that order, which keeps most hops short. When a hop over
# the limit is left, the walk starts again from each corner of the cells'
# bounding box in turn, and the path with the fewest such hops is kept.
proc scan_path {cells anchor limit {corners 1}} {
    set anchors [list $anchor]
    if {$corners} {
        set xs [lsort -real [lmap cell $cells {lindex $cell 1}]]
        set ys [lsort -real [lmap cell $cells {lindex $cell 2}]]
        foreach x [list [lindex $xs 0] [lindex $xs end]] {
            foreach y [list [lindex $ys 0] [lindex $ys end]] {
                lappend anchors [list $x $y]
            }
        }
    }
    set best {}
    set best_long Inf
    foreach start $anchors {
        set path [scan_nearest_path $cells $start]
        set path [scan_repair $path 10.0]
        set path [scan_repair $path $limit]
        set long 0
        for {set i 0} {$i < [llength $path] - 1} {incr i} {
            incr long [expr {[scan_hop $path $i] > $limit}]
        }
        if {$long < $best_long} {
            set best $path
            set best_long $long
        }
        if {$long == 0} {
            break
        }
    }
    return $best
}

proc scan_root {parents key} {
    upvar $parents parent
    while {$parent($key) ne $key} {
        set key $parent($key)
    }
    return $key
}

# Groups of cells that hops within the limit can join. Cells share a bin of
# half the limit on a side only when they are within the limit, so whole bins
# are joined: first neighbours, then bins two apart.
proc scan_groups {cells limit} {
    set size [expr {$limit / 2.0}]
    set grid [dict create]
    foreach cell $cells {
        dict lappend grid [expr {int(floor([lindex $cell 1] / $size))}],[expr {int(floor([lindex $cell 2] / $size))}] $cell
    }
    foreach key [dict keys $grid] {
        set parent($key) $key
    }
    foreach {u v} {1 0 0 1 1 1 -1 1 2 0 0 2 2 1 1 2 -1 2 -2 1 2 2 -2 2} {
        dict for {key members} $grid {
            lassign [split $key ,] column row
            set other [expr {$column + $u}],[expr {$row + $v}]
            if {![dict exists $grid $other]} {
                continue
            }
            set a [scan_root parent $key]
            set b [scan_root parent $other]
            if {$a eq $b} {
                continue
            }
            set joined 0
            foreach cell $members {
                foreach next [dict get $grid $other] {
                    if {[scan_distance $cell $next] <= $limit} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    break
                }
            }
            if {$joined} {
                set parent($a) $b
            }
        }
    }
    set groups [dict create]
    dict for {key members} $grid {
        dict lappend groups [scan_root parent $key] {*}$members
    }
    return [dict values $groups]
}

proc scan_longest_hop {path} {
    set longest 0.0
    for {set i 1} {$i < [llength $path]} {incr i} {
        set longest [expr {max($longest, [scan_distance [lindex $path [expr {$i - 1}]] [lindex $path $i]])}]
    }
    return $longest
}

# Output net of a scan cell, created when the cell drives nothing yet
proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
        $iterm connect $net
    }
    return $net
}

proc scan_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Frees an output port from the constant that the RTL ties it to, removing
# drivers left without loads
proc scan_release_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![scan_is_buffer $master] && ![regexp {^TIE} $master]} {
            break
        }
        set input NULL
        if {[scan_is_buffer $master]} {
            set input [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc scan_place_near {inst location} {
    global scan_dbu
    $inst setLocation [expr {int([lindex $location 0] * $scan_dbu)}] [expr {int([lindex $location 1] * $scan_dbu)}]
    $inst setPlacementStatus PLACED
}

# A buffer between a scan port and the logic, placed at the port, unless the
# port already meets a single buffer
proc scan_buffer_port {bterm master} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads $iterm
    }
    if {[llength $loads] == 1} {
        set master_name [[[[lindex $loads 0] getInst] getMaster] getName]
        if {[scan_is_buffer $master_name]} {
            return
        }
    }
    regsub -all {[][]} [$bterm getName] {} name
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    set port_net [odb::dbNet_create $block ${name}_port]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $port_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    } else {
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    scan_place_near $buffer [scan_port_location $bterm]
}
