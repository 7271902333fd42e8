# Abstract of a hardened block: its LEF, or its Liberty at one corner. Each corner
# is written in a session of its own, since with several corners loaded every
# view takes the slow clock-to-output.
source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
set source $build/$::env(ABSTRACT_SOURCE).odb
set out_dir $build
if {[info exists ::env(VIEW_DIR)]} {
    set out_dir $::env(VIEW_DIR)
    file mkdir $out_dir
}

if {$view eq "lef"} {
    read_lefs
    read_db $source
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    exit
}

foreach lib [concat [kit_cell_libs $view $vts] [kit_macro_libs]] {
    read_liberty $lib
}
foreach {block dir} $blocks {
    read_liberty $dir/${block}_$view.lib
}
read_db $source

# write_timing_model would count the port driver into every arc, so the SDC is
# read with set_driving_cell turned into a no-op.
rename set_driving_cell ""
proc set_driving_cell {args} {}

# From a database with its tree, the clock pin's arcs carry the built
# latency, which the top's tree builder balances against
set built [expr {$::env(ABSTRACT_SOURCE) ni {place scan}}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$built} {
    set_propagated_clock [all_clocks]
}
set_parasitic_rc
if {$::env(ABSTRACT_SOURCE) in {route final}} {
    # The extractor's parasitics go to the timer through SPEF. Taken straight
    # from the extractor, they leave out the coupling capacitance, which in
    # this partition is about half of each clock net's load: the view gave
    # 138 to 210 ps of clock tree path at SS, where the sign-off parasitics
    # give about 255 ps (run signoff-2).
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef $out_dir/${design}_$view.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

set lib_file $out_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $lib_file

# Outputs that test_mode = 0 holds constant (the scan_out gates) keep their
# clock arcs only while test_mode is high. The model has no logic function, so
# without the condition the top's func and bist modes time the lockup latch at
# the end of each segment into the next scan cell, a path that the partition
# itself does not have (run signoff-4: -2.8 ps on u_part0/scan_out[7]).
# Outputs that are constant either way (tied AXI response bits at the top)
# have no arcs to condition.
set condition test_mode
set gated {}
if {[llength [get_ports -quiet $condition]]} {
    foreach value {0 1} {
        set_case_analysis $value [get_ports $condition]
        set constant($value) {}
        foreach port [all_outputs] {
            if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
                lappend constant($value) [get_full_name $port]
            }
        }
        unset_case_analysis [get_ports $condition]
    }
    foreach port $constant(0) {
        if {$port ni $constant(1)} {
            lappend gated $port
        }
    }
}
set file [open $lib_file]
set lines [split [read $file] \n]
close $file
set pin ""
set conditioned 0
set text {}
foreach line $lines {
    lappend text $line
    if {[regexp {^(\s*)direction : input;} $line -> indent]} {
        # The kit's slew limit holds at the block's inputs too. Without it the
        # top's long nets reached 0.74 ns at partition pins unseen by repair
        # and sign-off (run signoff-4).
        lappend text "${indent}max_transition : $kit_max_transition;"
    } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> name]} {
        set pin $name
    } elseif {$pin in $gated && [regexp {^(\s*)related_pin : "(.+)";} $line -> indent related] && $related ne $condition} {
        lappend text "${indent}when : \"$condition\";" "${indent}sdf_cond : \"$condition == 1'b1\";"
        incr conditioned
    }
}
if {[llength $gated] && $conditioned < [llength $gated]} {
    error "only $conditioned arcs conditioned on $condition for [llength $gated] gated outputs"
}
set file [open $lib_file w]
puts -nonewline $file [join $text \n]
close $file
puts "view: [llength $gated] outputs held by $condition = 0, $conditioned arcs conditioned on it"

# Clock latency of the clk flops from the clk pin at this corner, late and early,
# which the top's clock correction balances against (flow/csi_tracker_eco.tcl).
# Latches, memories and clock gates are left out.
set late {}
set early {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
}
if {![llength $late]} {
    error "no flop clock pins found for the latency file"
}
set file [open $out_dir/${design}_${view}_clock.txt w]
foreach name {late early} {
    set values [lsort -real [set $name]]
    puts $file [format "%s min %.1f median %.1f max %.1f flops %d" $name [lindex $values 0] \
        [lindex $values [expr {[llength $values] / 2}]] [lindex $values end] [llength $values]]
}
close $file
