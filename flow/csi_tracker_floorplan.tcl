# Top plan: a strip with the west column (registers, TAP, BIST controller), the
# partitions in a row, the PMI search in the centre, a north band for the ingest
# ports and a south band for the result buses, clock trunk, scan and BIST lines

set west_column 18.0
set channel 4.0
set centre 60.0
set north_band 3.0
set south_band 15.0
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
set part_y [expr {$margin + $row_height * ceil($south_band / $row_height)}]
set x [on_grid [expr {$margin + $west_column}]]
set part_x {}
lappend part_x $x
set x [on_grid [expr {$x + $part_width + $channel}]]
lappend part_x $x
set centre_left [expr {$x + $part_width}]
set x [on_grid [expr {$centre_left + $centre}]]
set centre_right $x
lappend part_x $x
set x [on_grid [expr {$x + $part_width + $channel}]]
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
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.192}
place_pins -hor_layers M4 -ver_layers M5 -exclude right:*
