# Top plan: a strip with the west column (registers and TAP), the
# partitions in a row, the PMI search in the centre, a north band for the ingest
# ports and a south band for the result buses, clock trunk, scan and BIST lines

# The bands and channels are wider than first planned (4 um channels, 60 um
# centre, 3 and 15 um bands): the top's own logic is three times the planned
# cell count, and its global route overflowed in the bands and across the
# partitions (run groute-t1). The north band went from 8 to 10 um when the
# ingest slice above u_part3 overflowed with its hold buffers (run groute-t3).
set west_column 18.0
# Global placement takes the same 1,919.7 um2 of fixed cells off the free
# area of every fence, wherever those cells lie (GPL-0017), so a fence needs
# that much area above its cells' own, or its utilization turns negative and
# placement diverges (GPL-0305 with a 60 um fence, run signoff-6)
set bist_width 120.0
set channel 12.0
set centre 80.0
set north_band 10.0
set south_band 24.0
set margin 1.08

# Partitions, found by master. u_part2 and u_part3 are mirrored so that their
# result pins face the centre.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csi_partition"} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
    error "expected four csi_partition instances, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set part_width [expr {double([$master getWidth]) / $dbu}]
set part_height [expr {double([$master getHeight]) / $dbu}]

# Partition origins sit on 0.432 um, a multiple of the site and of the M5 pitch,
# so that their pins land on the top's tracks in R0 and MY alike.
set grid 0.432
proc on_grid {value} {
    global grid
    return [expr {$grid * ceil($value / $grid - 1e-9)}]
}
# A partition after a channel snaps down, so that no channel is wider than
# its 12 um (up, it was 12.31 um in run route-t2).
proc on_grid_below {value} {
    global grid
    return [expr {$grid * floor($value / $grid + 1e-9)}]
}
set part_y [expr {$margin + $row_height * ceil($south_band / $row_height)}]
set x [on_grid [expr {$margin + $west_column}]]
set part_x {}
lappend part_x $x
set x [on_grid_below [expr {$x + $part_width + $channel}]]
lappend part_x $x
set centre_left [expr {$x + $part_width}]
set x [on_grid [expr {$centre_left + $centre}]]
set centre_right $x
lappend part_x $x
set x [on_grid_below [expr {$x + $part_width + $channel}]]
lappend part_x $x

set core_width [expr {$site_width * ceil(($x + $part_width - $margin) / $site_width)}]
set core_height [expr {$row_height * ceil(($part_y - $margin + $part_height + $north_band) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: partitions %.3f x %.3f um, die %.3f x %.3f um" $part_width $part_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

foreach inst $partitions x $part_x orientation {R0 R0 MY MY} {
    place_macro -macro_name [$inst getName] -orientation $orientation -exact -location [list $x $part_y]
    $inst setPlacementStatus FIRM
}

# Metric memories stacked in one column at the east side of the centre, under
# the north band, pins facing west to the PMI logic
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend memories $inst
    }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
set pitch 0.048
set y [expr {$part_y + $part_height}]
foreach inst $memories {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {$pitch * floor(($y - $height) / $pitch)}]
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {$site_width * floor(($centre_right - 2.0 - $width) / $site_width)}] $y]
    $inst setPlacementStatus FIRM
    set y [expr {$y - 4.0}]
}

# Ports: each ingest stream over its partition, report, clk and rst_n at the
# middle of the south edge, everything else on the west edge
set middle [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
set groups [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
        continue
    }
    if {[regexp {^ingest(\d)_} $name -> carrier]} {
        dict lappend groups ingest$carrier $name
    } elseif {[string match report_* $name] || $name eq "rst_n"} {
        dict lappend groups south $name
    } else {
        dict lappend groups west $name
    }
}
foreach carrier {0 1 2 3} {
    set x [lindex $part_x $carrier]
    set_io_pin_constraint -pin_names [dict get $groups ingest$carrier] \
        -region [format "top:%.3f-%.3f" $x [expr {$x + $part_width}]]
}
set_io_pin_constraint -pin_names [dict get $groups south] \
    -region [format "bottom:%.3f-%.3f" [expr {$centre_left + 2.0}] [expr {$centre_right - 2.0}]]
set_io_pin_constraint -pin_names [dict get $groups west] -region left:*
# place_pin centres the shape on its location, so clk sits half its height up
# to keep it inside the die
place_pin -pin_name clk -layer M5 -location [list $middle 0.096] -pin_size {0.024 0.192}
place_pins -hor_layers M4 -ver_layers M5 -exclude right:*

# Fences: the west column for the AXI slave, the TAP and the aclk reset, the
# centre for the PMI search with the metric BIST, the report slice and the clk
# reset beside it, and the south band just west of the centre for the BIST
# controller. The BIST controller runs on clk alone and talks to the four
# partitions' engines, whose pins face the south band, and to the metric BIST.
# In the west column its flops were the latest of the top's clk tree, 400 um
# from the root, and its paths to u_part3 ran 800 um (run route-t6), and with
# the TAP's tck copies of its status the column no longer held it at global
# placement's cell padding (GPL-0301, 107%). In the centre fence its status
# and diagnosis words to the TAP took the 10 um north band over u_part1, which
# then overflowed by 180 gcells (run signoff-6). From the south band they run
# to the west column along the 24 um band that carries the partitions' BIST
# wires. Each fence is one rectangle, since
# global placement spreads a group over the bounding box of its region. Both
# are exclusive, and each keeps 2 um clear along the die edge for port buffers
# and the scan_out gates. They guide global placement, which releases them
# (flow/common.tcl, release_fences). Their edges lie on the site and row grid.
if {$::env(FENCES)} {
    set core_bottom $margin
    set core_top [expr {$margin + $core_height}]
    set edge_clearance 2.0
    set part_clearance 0.5
    proc site_below {x} {
        global site_width
        return [expr {$site_width * floor($x / $site_width + 1e-9)}]
    }
    proc site_above {x} {
        global site_width
        return [expr {$site_width * ceil($x / $site_width - 1e-9)}]
    }
    proc row_above {y} {
        global row_height
        return [expr {$row_height * ceil($y / $row_height - 1e-9)}]
    }
    set fences [dict create]
    dict set fences west_column members {u_axi_regs u_tap u_aclk_reset}
    dict set fences west_column boxes [list \
        [list [site_above [expr {$margin + $edge_clearance}]] $core_bottom \
            [site_below [expr {[lindex $part_x 0] - $part_clearance}]] $core_top]]
    dict set fences pmi_centre members {u_pmi u_metric_bist u_report_slice u_clk_reset}
    dict set fences pmi_centre boxes [list \
        [list [site_above [expr {$centre_left + $part_clearance}]] [row_above [expr {$core_bottom + $edge_clearance}]] \
            [site_below [expr {$centre_right - $part_clearance}]] $core_top]]
    dict set fences bist_south members {u_bist_ctrl}
    dict set fences bist_south boxes [list \
        [list [site_above [expr {$centre_left - $bist_width}]] [row_above [expr {$core_bottom + $edge_clearance}]] \
            [site_below [expr {$centre_left - $part_clearance}]] \
            [expr {$row_height * floor(($part_y - $part_clearance) / $row_height + 1e-9)}]]]

    foreach name [dict keys $fences] {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        set area 0.0
        foreach box [dict get $fences $name boxes] {
            lassign $box x0 y0 x1 y1
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
            set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        }
        dict set fences $name group [odb::dbGroup_create $region $name]
        dict set fences $name area $area
        dict set fences $name cell_area 0.0
    }

    # The memories join the PMI fence too, since global placement sees only the
    # fixed cells of a fence's own group as obstacles inside it.
    foreach inst [$block getInsts] {
        set unit [unit_of [$inst getName]]
        dict for {name fence} $fences {
            if {$unit in [dict get $fence members]} {
                [dict get $fence group] addInst $inst
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                dict set fences $name cell_area [expr {[dict get $fences $name cell_area] + \
                    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
        }
    }

    # Fill of each fence, the memories taken out of the centre
    foreach inst $memories {
        set master [$inst getMaster]
        dict set fences pmi_centre area [expr {[dict get $fences pmi_centre area] - \
            double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    dict for {name fence} $fences {
        dict with fence {
            puts [format "fence %s: %.1f um2 of cells in %.1f um2 (%.0f%%)" $name $cell_area $area \
                [expr {100.0 * $cell_area / $area}]]
        }
    }
}
