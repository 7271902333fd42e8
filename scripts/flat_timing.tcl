# Flat timing and clk skew of the tracker, with the partition netlist linked under the top four times
# Run from the repository root as: MODE=func sta -no_init -exit scripts/flat_timing.tcl

set root [pwd]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set mode [setting MODE ""]
if {$mode ni {func bist shift capture}} {
    error "MODE is '$mode', not one of func bist shift capture"
}
set partition_netlist [setting FLAT_PARTITION_NETLIST build/signoff/csi_partition/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/csi_tracker/layout/final.v]
set partition_parasitics [setting FLAT_PARTITION_PARASITICS build/signoff/csi_partition/parasitics]
set top_parasitics [setting FLAT_TOP_PARASITICS build/signoff/csi_tracker/parasitics]
set ideal [setting FLAT_IDEAL 0]
set out [setting FLAT_OUT build/checks/flat]
file mkdir $out

set corners {SS FF}
set partitions {u_part0 u_part1 u_part2 u_part3}

# Inputs, all of them before the long library reads
set inputs [list $partition_netlist $top_netlist]
if {!$ideal} {
    foreach corner $corners {
        lappend inputs $top_parasitics/$corner.spef $partition_parasitics/$corner.spef
    }
}
foreach file $inputs {
    if {![file readable $file]} { error "$file does not exist" }
}
set skew_most 100e-12
set passed 0
set failed 0

proc item {name good text} {
    global passed failed
    if {$good} { incr passed } else { incr failed }
    puts "[expr {$good ? "pass" : "FAIL"}] $name: $text"
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Libraries
# The kit's clock gate conditions its falling arc on (ENA) + (!ENA * SE),
# which with SE held by case analysis disables the default arc and stops the
# gated clock. Copies without that condition are read instead.
source $root/flow/kit.tcl
set vts {L R SL}
set liberty_dir $out/liberty
file mkdir $liberty_dir
proc timer_view {lib} {
    global liberty_dir
    if {[file extension $lib] ne ".lib" || ![string match *SEQ* [file tail $lib]]} { return $lib }
    set file [open $lib]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} { return $lib }
    set copy $liberty_dir/[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

# The kit's FF files name timing groups that its SS files lack, and give
# timing groups from output pins; both are known and harmless.
suppress_msg 1111 1212
set every_lib {}
foreach corner $corners {
    set libs($corner) {}
    foreach lib [concat [kit_cell_libs $corner $vts] [kit_macro_libs]] {
        if {![file exists $lib]} { error "$lib does not exist" }
        lappend libs($corner) [timer_view $lib]
    }
    lappend every_lib {*}$libs($corner)
}
foreach lib [lsort -unique $every_lib] {
    read_liberty $lib
}

# Netlists
read_verilog $partition_netlist
read_verilog $top_netlist
link_design csi_tracker
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    item link/$instance [expr {[llength $cell] && [get_property $cell is_hierarchical]}] \
        [expr {[llength $cell] ? "[get_property $cell ref_name], linked from [file tail $partition_netlist]" : "not in the top netlist"}]
}

# Parasitics
# Each corner's SPEF files are read into one named set, the top's and then
# the partition's once per instance, and the corner's scene takes that set.
# A read without a name would replace the files read before it. Where a flat
# layout has slashes in its names, the extracted SPEF divides with | instead,
# so the divider is taken from each file's header.
proc read_parasitics {name file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_spef -name $name {*}$args $file
    sta::set_path_divider /
}

if {$ideal} {
    puts "note: FLAT_IDEAL is set, so no parasitics are read and clocks stay ideal; the result is never a pass"
    foreach corner $corners {
        define_scene $corner -liberty $libs($corner)
    }
} else {
    foreach corner $corners {
        read_parasitics flat_$corner $top_parasitics/$corner.spef
        foreach instance $partitions {
            read_parasitics flat_$corner $partition_parasitics/$corner.spef -path $instance
        }
        define_scene $corner -liberty $libs($corner) -spef flat_$corner
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated -name flat_$corner
        set annotation [sta::redirect_string_end]
        set file [open $out/${mode}_${corner}_unannotated.rpt w]
        puts $file $annotation
        close $file
        set unannotated -1
        regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
        item parasitics/$corner [expr {$unannotated == 0}] "$unannotated drivers without parasitics"
    }
}

# Constraints of the top, as the mode states them
set ::clock_tree_built [expr {!$ideal}]
cd $root
source constraints/csi_tracker_$mode.sdc
if {!$ideal} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Slack
# Setup is judged at SS and hold at both corners. An endless slack means that
# no path was timed, which is a failure too.
foreach corner $corners {
    foreach {kind side} {setup max hold min} {
        set slack [sta::worst_slack_scene $corner $side]
        set timed [expr {abs($slack) < 1e-3}]
        set text [expr {$timed ? "[ps $slack] ps" : "no path was timed"}]
        if {$kind eq "setup" && $corner eq "FF"} {
            puts "note: $kind/$mode/$corner $text"
            continue
        }
        item $kind/$mode/$corner [expr {$timed && $slack >= 0}] $text
    }
}
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $out/${mode}_setup_SS.rpt
report_checks -path_delay min -scenes {SS FF} -group_path_count 20 -format end > $out/${mode}_hold.rpt
report_checks -path_delay min_max -scenes {SS FF} -fields {slew capacitance fanout} > $out/${mode}_paths.rpt

# Skew across the hierarchy
# The clk latency of every register, midway between early and late, is split
# into partition flops and top flops, and the spread of all of them is judged.
# Memory clock pins are left out.
if {!$ideal} {
    set latencies [::clock_arrival::latencies $kit_macros]
    if {![dict exists $latencies clk]} {
        item skew/$mode false "no register is clocked by clk"
    } else {
        foreach corner $corners {
            set inside {}
            set outside {}
            dict for {pin times} [dict get $latencies clk] {
                if {![dict exists $times $corner]} continue
                if {[regexp {^u_part[0-3]/} [get_full_name $pin]]} {
                    lappend inside [dict get $times $corner]
                } else {
                    lappend outside [dict get $times $corner]
                }
            }
            if {![llength $inside] || ![llength $outside]} {
                item skew/$mode/$corner false "[llength $inside] partition flops and [llength $outside] top flops on clk"
                continue
            }
            set all [concat $inside $outside]
            set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
            item skew/$mode/$corner [expr {$spread <= $skew_most}] \
                "[ps $spread] ps (at most [ps $skew_most]); [llength $inside] partition flops from [ps [tcl::mathfunc::min {*}$inside]] to [ps [tcl::mathfunc::max {*}$inside]] ps, [llength $outside] top flops from [ps [tcl::mathfunc::min {*}$outside]] to [ps [tcl::mathfunc::max {*}$outside]] ps"
        }
    }
}

puts "$passed passed, $failed failed"
if {$ideal} {
    puts "FLAT TIMING PARTIAL: ideal clocks and no parasitics"
    exit 2
}
exit [expr {$failed || !$passed}]
