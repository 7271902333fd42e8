# Legalization that keeps the top's fences, a trial (runs/place-t8.rst).
#
# Global placement releases the fences (flow/common.tcl, release_fences), so
# the stock detailed placement afterwards moves every cell to its nearest free
# site, wherever the fences lie. With the fences kept as regions it rejected
# the PMI fence's cells after repair (DPL-0017, run place-t2). Here each
# legalization runs as three passes of detailed_placement, each with the cells
# of the other passes locked and with hard placement blockages that fence the
# cells that may move:
#   1. the logic of units without a fence: every fence box blocked;
#   2. the logic of each fence's units, one fence at a time: the core outside
#      that fence blocked;
#   3. free cells, which may stand anywhere: repeaters, repair, hold and clock
#      tree buffers (named after the unit of their driver, but placed along
#      the nets that they drive) and the top's own cells.
# Before the passes, a cell on the wrong side of a fence edge is set just
# across the nearest edge, since detailed placement searches only about
# 27 um around a cell. The fences come from the block property that
# release_fences writes; without it this is plain detailed_placement.
#
# Not wired into flow/common.tcl: the signed-off flow uses plain
# detailed_placement. scripts/trial_fenced_legalize.sh runs the top's stages
# with it in a scratch clone.

# Unit of a cell as in flow/reports.tcl, which not every stage sources
proc fenced_legalize_unit {name} {
    if {[regexp {^((?:[^/\\]|\\.)+)/} $name -> unit]} {
        return $unit
    }
    return (top)
}

proc fenced_legalize_free {name} {
    if {[regexp {/(wire|max_length|rebuffer|split|hold|place|clkbuf|clkload|delaybuf)[_0-9]} $name]} {
        return 1
    }
    return [expr {[fenced_legalize_unit $name] eq "(top)"}]
}

proc fenced_legalize {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block fences]
    if {$property eq "NULL"} {
        detailed_placement
        return
    }
    set core [$block getCoreArea]
    set cx0 [$core xMin]
    set cy0 [$core yMin]
    set cx1 [$core xMax]
    set cy1 [$core yMax]

    # Fence boxes and the fence of each unit
    set boxes [dict create]
    set fence_of [dict create]
    foreach {name value} [$property getValue] {
        dict set boxes $name [lrange $value 0 3]
        foreach unit [lrange $value 4 end] {
            dict set fence_of $unit $name
        }
    }

    # Movable cells by pass: other logic, each fence's logic, free cells
    set others {}
    set members [dict create]
    foreach name [dict keys $boxes] {
        dict set members $name {}
    }
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[fenced_legalize_free $name]} {
            lappend free $inst
        } elseif {[dict exists $fence_of [fenced_legalize_unit $name]]} {
            dict lappend members [dict get $fence_of [fenced_legalize_unit $name]] $inst
        } else {
            lappend others $inst
        }
    }

    # Cells on the wrong side of an edge go just across the nearest edge
    set moved_in 0
    set moved_out 0
    dict for {name insts} $members {
        lassign [dict get $boxes $name] x0 y0 x1 y1
        foreach inst $insts {
            set bbox [$inst getBBox]
            set w [expr {[$bbox xMax] - [$bbox xMin]}]
            set h [expr {[$bbox yMax] - [$bbox yMin]}]
            set x [expr {min(max([$bbox xMin], $x0), $x1 - $w)}]
            set y [expr {min(max([$bbox yMin], $y0), $y1 - $h)}]
            if {$x != [$bbox xMin] || $y != [$bbox yMin]} {
                $inst setLocation $x $y
                incr moved_in
            }
        }
    }
    foreach inst $others {
        set bbox [$inst getBBox]
        set w [expr {[$bbox xMax] - [$bbox xMin]}]
        set h [expr {[$bbox yMax] - [$bbox yMin]}]
        dict for {name box} $boxes {
            lassign $box x0 y0 x1 y1
            if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 || [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} {
                continue
            }
            # Candidates across each edge that leaves the cell in the core
            set best {}
            foreach {dist x y} [list \
                [expr {[$bbox xMax] - $x0}] [expr {$x0 - $w}] [$bbox yMin] \
                [expr {$x1 - [$bbox xMin]}] $x1 [$bbox yMin] \
                [expr {[$bbox yMax] - $y0}] [$bbox xMin] [expr {$y0 - $h}] \
                [expr {$y1 - [$bbox yMin]}] [$bbox xMin] $y1] {
                if {$x < $cx0 || $x + $w > $cx1 || $y < $cy0 || $y + $h > $cy1} {
                    continue
                }
                if {$best eq "" || $dist < [lindex $best 0]} {
                    set best [list $dist $x $y]
                }
            }
            if {$best ne ""} {
                $inst setLocation [lindex $best 1] [lindex $best 2]
                incr moved_out
            }
            break
        }
    }
    puts [format "fenced legalization: %d cells of %d fences, %d other cells, %d free cells; %d set into their fence, %d set out of a fence" \
        [llength [concat {*}[dict values $members]]] [dict size $boxes] [llength $others] [llength $free] \
        $moved_in $moved_out]

    # Pass 1: other logic outside every fence
    set blockages {}
    dict for {name box} $boxes {
        lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    fenced_legalize_pass $others [concat {*}[dict values $members] $free] "other logic"
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }

    # Pass 2: each fence's logic inside its fence
    dict for {name insts} $members {
        lassign [dict get $boxes $name] x0 y0 x1 y1
        set blockages {}
        foreach box [list \
            [list $cx0 $cy0 $x0 $cy1] [list $x1 $cy0 $cx1 $cy1] \
            [list $x0 $cy0 $x1 $y0] [list $x0 $y1 $x1 $cy1]] {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 > $bx0 && $by1 > $by0} {
                lappend blockages [odb::dbBlockage_create $block {*}$box]
            }
        }
        set locked [concat $others $free]
        dict for {other other_insts} $members {
            if {$other ne $name} {
                lappend locked {*}$other_insts
            }
        }
        fenced_legalize_pass $insts $locked "fence $name"
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
    }

    # Pass 3: free cells anywhere
    fenced_legalize_pass $free [concat $others {*}[dict values $members]] "free cells"

    # Every fence cell inside its fence and no other logic inside a fence
    set outside 0
    dict for {name insts} $members {
        lassign [dict get $boxes $name] x0 y0 x1 y1
        foreach inst $insts {
            set bbox [$inst getBBox]
            if {[$bbox xMin] < $x0 || [$bbox xMax] > $x1 || [$bbox yMin] < $y0 || [$bbox yMax] > $y1} {
                incr outside
            }
        }
    }
    set inside 0
    foreach inst $others {
        set bbox [$inst getBBox]
        dict for {name box} $boxes {
            lassign $box x0 y0 x1 y1
            if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
                incr inside
                break
            }
        }
    }
    puts "fenced legalization: $outside fence cells outside their fence, $inside other cells inside a fence"
}

# One pass: the cells in $locked are locked while detailed placement moves the
# rest, then placed again
proc fenced_legalize_pass {movable locked label} {
    if {![llength $movable]} {
        return
    }
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    puts "fenced legalization: [llength $movable] cells, $label"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
