# Partition plan: ingest memory at the north-west corner under the ingest pins,
# the two subspace banks in the south corners, memory pins facing the logic

# Outline from the synthesized area. Scan, repair and the tree add to the
# netlist's cells, so the core is sized for the grown area at the target
# utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / $::env(UTILIZATION)}]
set aspect $::env(ASPECT)

# Die width is a whole number of sites, 4 more than a multiple of 8, so that the
# M5 pins stay on the top's tracks in both R0 and MY copies.
set margin 1.08
set core_sites [expr {int(sqrt($core_area * $aspect) / $site_width)}]
set core_sites [expr {$core_sites - ($core_sites % 8) + 4}]
set core_rows [expr {int(ceil($core_area / ($core_sites * $site_width) / $row_height))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.0f um2, memories %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Memories, found by master, flush with the core edge
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set banks {}
set ingest {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {lappend banks $inst}
        fakeregfile_128x64 {lappend ingest $inst}
    }
}
if {[llength $banks] != 2 || [llength $ingest] != 1} {
    error "expected two fakeram_256x64 and one fakeregfile_128x64, found [llength $banks] and [llength $ingest]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The kit's memories have every pin on their west edge; MY turns it east. Their
# pins sit on the M4 tracks when the origin is on the 48 nm pitch, so each
# origin is rounded into the core.
set pitch 0.048
set bottom [expr {$pitch * ceil($core_bottom / $pitch)}]
lassign [macro_size $ingest] ingest_width ingest_height
place_macro -macro_name [$ingest getName] -orientation MY -exact \
    -location [list $core_left [expr {$pitch * floor(($core_top - $ingest_height) / $pitch)}]]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
place_macro -macro_name [[lindex $banks 0] getName] -orientation MY -exact \
    -location [list $core_left $bottom]
place_macro -macro_name [[lindex $banks 1] getName] -orientation R0 -exact \
    -location [list [expr {$core_right - $bank_width}] $bottom]
foreach inst [concat $banks $ingest] {
    $inst setPlacementStatus FIRM
}

# Pins: ingest on the north edge over the ingest memory, clk at the middle of the
# south edge, the result stream on its east half and everything else on its west
# half, clear of the banks
set middle [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
set north_pins {}
set result_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
        continue
    }
    if {[string match ingest_* $name]} {
        lappend north_pins $name
    } elseif {[string match res_* $name]} {
        lappend result_pins $name
    } else {
        lappend south_pins $name
    }
}
set bank_clearance [expr {$bank_width + 2.0}]
set_io_pin_constraint -pin_names $north_pins \
    -region [format "top:%.3f-%.3f" $core_left [expr {$core_left + 4 * $ingest_width}]]
set_io_pin_constraint -pin_names $south_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$core_left + $bank_clearance}] [expr {$middle - 1.0}]]
set_io_pin_constraint -pin_names $result_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$middle + 1.0}] [expr {$core_right - $bank_clearance}]]
# place_pin centres the shape on its location, so clk sits half its height up
# to keep it inside the die
place_pin -pin_name clk -layer M5 -location [list $middle 0.096] -pin_size {0.024 0.192}
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:*
