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
