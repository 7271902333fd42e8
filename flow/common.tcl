# Views, constraints and parasitics shared by the OpenROAD stages
source [file dirname [info script]]/kit.tcl

set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

set vts $::env(SYNTH_VT)
set clock_vt $::env(CLOCK_VT)

# Hardened blocks below this level, each with its LEF and one Liberty per corner
set blocks {}
foreach block $::env(BLOCKS) {
    lappend blocks $block [file dirname $build]/$block
}

# Slow corner for setup, fast corner for hold
set corners {ss SS ff FF}

proc read_lefs {} {
    global vts blocks
    foreach lef [kit_lefs $vts] {
        read_lef $lef
    }
    foreach {block dir} $blocks {
        read_lef $dir/$block.lef
    }
}

proc read_libs {} {
    global vts corners blocks
    define_corners {*}[dict keys $corners]
    foreach {corner kit_corner} $corners {
        foreach lib [concat [kit_cell_libs $kit_corner $vts] [kit_macro_libs]] {
            read_liberty -corner $corner $lib
        }
        foreach {block dir} $blocks {
            read_liberty -corner $corner $dir/${block}_$kit_corner.lib
        }
    }
}

proc set_dont_use_cells {} {
    global kit_dont_use
    foreach pattern $kit_dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5, which has 19.
proc set_parasitic_rc {} {
    global kit_dir
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# scan_en and the internal resets reach every flop, so repair splits such nets
# into trees instead of chaining buffers along them.
proc load_checkpoint {odb} {
    read_libs
    read_db $odb
    read_sdc $::env(SDC_FILE)
    set_max_fanout $::env(MAX_FANOUT) [current_design]
    set_dont_use_cells
    set_parasitic_rc
}

# Global placement keeps the fences' units inside them. Detailed placement
# cannot legalize a fenced group here: it stopped on cells of the PMI fence
# (DPL-0017) at every reach, exclusive or suggested, and ran for 10 minutes
# unbounded, where it takes 2 s without groups (run place-t6). So each fence is
# written into a block property and its region removed once global placement
# is done; every later stage reports its units against the property.
proc release_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set units {}
        set group [lindex [$region getGroups] 0]
        foreach inst [$group getInsts] {
            lappend units [unit_of [$inst getName]]
            $group removeInst $inst
        }
        set rect [lindex [$region getBoundaries] 0]
        lappend fences [$region getName] [concat [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [lsort -unique $units]]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    if {[llength $fences]} {
        odb::dbStringProperty_create $block fences $fences
    }
}

proc legalize {} {
    detailed_placement
}

# Setup repair runs with the scan controls held at 0, so that it works on the
# functional paths and leaves the shift paths to hold repair.
proc repair_setup_and_hold {setup_margin hold_margin} {
    set scan_controls [get_ports -quiet {scan_en test_mode}]
    set_case_analysis 0 $scan_controls
    repair_timing -setup -setup_margin $setup_margin -max_utilization $::env(MAX_UTILIZATION)
    unset_case_analysis $scan_controls
    repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
    global_connect
    legalize
}

# Slew, load and fanout, with the level's repeater pitch for long nets
proc repair_nets {} {
    set options [list -slew_margin $::env(REPAIR_SLEW_MARGIN) -max_utilization $::env(MAX_UTILIZATION)]
    if {$::env(REPAIR_MAX_WIRE) > 0} {
        lappend options -max_wire_length $::env(REPAIR_MAX_WIRE)
    }
    repair_design {*}$options
}

# Cells of each fence's units placed outside it, with the farthest distance in
# um. Repeaters, repair and tree buffers take their driver's unit in their
# names but stand along the nets they drive, so they are counted apart.
proc report_fences {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set fences {}
    set property [odb::dbStringProperty_find $block fences]
    if {$property ne "NULL"} {
        set fences [$property getValue]
    }
    foreach region [$block getRegions] {
        set rect [lindex [$region getBoundaries] 0]
        set units {}
        foreach inst [[lindex [$region getGroups] 0] getInsts] {
            lappend units [unit_of [$inst getName]]
        }
        lappend fences [$region getName] [concat [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [lsort -unique $units]]
    }
    set file [open $path w]
    foreach {name value} $fences {
        lassign $value x0 y0 x1 y1
        set units [lrange $value 4 end]
        set outside 0
        set farthest 0.0
        set members 0
        set buffers 0
        foreach inst [$block getInsts] {
            if {[unit_of [$inst getName]] ni $units || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[regexp {/(wire|max_length|rebuffer|split|hold|place|clkbuf|clkload|delaybuf)[_0-9]} [$inst getName]]} {
                incr buffers
                continue
            }
            incr members
            set bbox [$inst getBBox]
            set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            if {$dx + $dy > 0} {
                incr outside
                set farthest [expr {max($farthest, double($dx + $dy) / $dbu)}]
            }
        }
        puts $file [format "%-12s %6d cells of %s, %4d outside, farthest %.1f um; %d buffers apart" \
            $name $members [join $units ", "] $outside $farthest $buffers]
    }
    close $file
    puts [exec cat $path]
}
