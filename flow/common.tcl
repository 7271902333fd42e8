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

# Fences are exclusive, and the buffers that repair and the tree add join no
# group, so detailed placement would push those inside a fence out of it. Each
# one that lies in a fence joins the fence's group first.
proc join_fences {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        if {[llength [$region getGroups]]} {
            lappend regions $region [lindex [$region getGroups] 0]
        }
    }
    if {![llength $regions]} {
        return
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach {region group} $regions {
            foreach rect [$region getBoundaries] {
                if {$x >= [$rect xMin] && $x < [$rect xMax] && $y >= [$rect yMin] && $y < [$rect yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} {
                break
            }
        }
    }
    puts "fences: $joined new cells joined"
}

# Legalizing a fenced level moves a few cells across the fence's far side,
# beyond the default reach of 500 sites and 100 rows.
proc legalize {} {
    if {[llength [[ord::get_db_block] getRegions]]} {
        detailed_placement -max_displacement {3000 600}
    } else {
        detailed_placement
    }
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
    join_fences
    legalize
}

# Members of each fence placed outside it, with the farthest distance in um
proc report_fences {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $path w]
    foreach region [$block getRegions] {
        set boxes [$region getBoundaries]
        set outside 0
        set farthest 0.0
        set members 0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                incr members
                set bbox [$inst getBBox]
                set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                set distance 1e12
                foreach rect $boxes {
                    set dx [expr {max([$rect xMin] - $x, 0, $x - [$rect xMax])}]
                    set dy [expr {max([$rect yMin] - $y, 0, $y - [$rect yMax])}]
                    set distance [expr {min($distance, double($dx + $dy) / $dbu)}]
                }
                if {$distance > 0} {
                    incr outside
                    set farthest [expr {max($farthest, $distance)}]
                }
            }
        }
        puts $file [format "%-12s %6d members, %4d outside, farthest %.1f um" [$region getName] $members $outside $farthest]
    }
    close $file
    puts [exec cat $path]
}
