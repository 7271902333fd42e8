# Flat timing and clk skew of the tracker, with the partition netlist linked under the top four times
# Run from the repository root as: MODE=func FLAT_CORNER=SS sta -no_init -exit scripts/flat_timing.tcl
#
# One corner a session. With the SS and FF libraries both read and a scene
# for each, this OpenSTA times the min paths of the SS scene with the FF
# data of cells whose arcs carry conditions (XOR2x2 among them: 24.4 ps
# where the SS library alone gives 49.2), while max paths and unconditioned
# cells take the SS data. Start 11 of run signoff-6 so read hold at SS at
# -12.5 ps on a path that the SS library alone puts at +13.2 ps.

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

set corner_name [setting FLAT_CORNER ""]
if {$corner_name ni {SS FF}} {
    error "FLAT_CORNER is '$corner_name', not one of SS FF"
}
set corners [list $corner_name]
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

# The skew limit is the specification's 100 ps. A tighter one can be set to
# see the item fail, a looser one never.
set skew_most_ps [setting FLAT_SKEW_MOST_PS 100]
if {![string is double -strict $skew_most_ps] || $skew_most_ps <= 0 || $skew_most_ps > 100} {
    error "FLAT_SKEW_MOST_PS is '$skew_most_ps', not a limit above 0 and at most 100 ps"
}
set skew_most [expr {$skew_most_ps * 1e-12}]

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
# A driver with no load has no net in the SPEF, so it is listed as
# unannotated. Such drivers (CTS dummy loads, unused inputs) are named in the
# report and excused, and every other listed driver fails the item.
proc unloaded {name} {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set driver [get_ports -quiet $name]
        if {![llength $driver]} { return "" }
        set net [get_nets -quiet $name]
    }
    if {![llength $net] || $net eq "NULL"} { return "not connected" }
    set others 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        if {[get_full_name [$pins next]] ne [get_full_name $driver]} { incr others }
    }
    $pins finish
    return [expr {$others ? "" : "no load on [get_full_name $net]"}]
}

# Each corner's SPEF files are read into one named set, the top's and then
# the partition's once per instance, and the corner's scene takes that set.
# A read without a name would replace the files read before it.
# The flat layouts' SPEF divides with | because their instance names hold
# slashes. Leave the path divider at / for the reads: the reader takes the
# divider from the file header and escapes those slashes to match the
# netlist, while a divider of | makes every such name unknown.
if {$ideal} {
    puts "note: FLAT_IDEAL is set, so no parasitics are read and clocks stay ideal; the result is never a pass"
    foreach corner $corners {
        define_scene $corner -liberty $libs($corner)
    }
} else {
    foreach corner $corners {
        read_spef -name flat_$corner $top_parasitics/$corner.spef
        foreach instance $partitions {
            read_spef -name flat_$corner -path $instance $partition_parasitics/$corner.spef
        }
        define_scene $corner -liberty $libs($corner) -spef flat_$corner
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated -name flat_$corner
        set annotation [sta::redirect_string_end]
        set unannotated -1
        set partial -1
        regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
        regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

        set listed 0
        set excused {}
        set section ""
        foreach line [split $annotation \n] {
            if {[string match "Found *" $line]} {
                set section $line
            } elseif {[regexp {^ (\S+)$} $line -> name] && [regexp {^Found \d+ unannotated} $section]} {
                incr listed
                set reason [unloaded $name]
                if {$reason ne ""} { lappend excused "$name: $reason" }
            }
        }
        set file [open $out/${mode}_${corner}_unannotated.rpt w]
        puts $file $annotation
        puts $file "Drivers excused for having no load ([llength $excused]):"
        puts $file [join $excused \n]
        close $file
        set good [expr {$unannotated >= 0 && $listed == $unannotated && $partial == 0 \
            && [llength $excused] == $unannotated}]
        item parasitics/$corner $good \
            "$unannotated drivers without parasitics ([llength $excused] of them with no load), $partial with some loads missing"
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
# Setup is judged at SS and hold at both corners, a session each. An endless slack means that
# no path was timed, which is a failure too.
#
# Paths from and to the top's ports are printed, not judged. Their budgets
# count from the register nearest the mean clock arrival, which the SDC picks
# when it is read: the sign-off command, with the partitions as views, takes
# the mean over the top's registers, and this flat session over the
# partitions' flops too, so the two budgets differ (on start 11 of run
# signoff-6 the ingest ports' hold read 15 ps lower here than in the flow's
# session). Port budgets are the sign-off command's check; this one judges
# the paths between registers and memories, across the hierarchy.
# Every failing path, up to 20 to an endpoint, and the 2,000 worst of each
# group for the figures
proc worst_inside {corner side} {
    set inside Inf
    set inside_end ""
    set outside Inf
    set outside_end ""
    foreach filter {{-slack_max 0 -group_path_count 1000000 -endpoint_path_count 20} {-group_path_count 2000 -endpoint_path_count 4}} {
        foreach end [sta::find_timing_paths -path_delay $side -scenes [list $corner] -unique_paths_to_endpoint \
                -sort_by_slack {*}$filter] {
            set slack [sta::time_ui_sta [get_property $end slack]]
            set start [get_property $end startpoint]
            set stop [get_property $end endpoint]
            set label "[get_full_name $start] to [get_full_name $stop]"
            if {[$start is_top_level_port] || [$stop is_top_level_port]} {
                if {$slack < $outside} { set outside $slack; set outside_end $label }
            } elseif {$slack < $inside} {
                set inside $slack
                set inside_end $label
            }
        }
        if {$inside_end ne ""} break
    }
    return [list $inside $inside_end $outside $outside_end]
}
foreach corner $corners {
    foreach {kind side} {setup max hold min} {
        set slack [sta::worst_slack_scene $corner $side]
        set timed [expr {abs($slack) < 1e-3}]
        if {!$timed} {
            item $kind/$mode/$corner false "no path was timed"
            continue
        }
        lassign [worst_inside $corner $side] reg_slack reg_end port_slack port_end
        if {$port_end ne ""} {
            puts "note: $kind/$mode/$corner port paths [ps $port_slack] ps at worst ($port_end), judged by the sign-off command"
        }
        # No failing path between registers, and none among the worst read:
        # every such path has positive slack, by an amount not read here
        if {$reg_end eq ""} {
            set text "no failing path between registers; none among the 2000 worst of each group"
            set good 1
        } else {
            set text "[ps $reg_slack] ps ($reg_end)"
            set good [expr {$reg_slack >= 0}]
        }
        if {$kind eq "setup" && $corner eq "FF"} {
            puts "note: $kind/$mode/$corner $text"
            continue
        }
        item $kind/$mode/$corner $good $text
    }
}
report_checks -path_delay max -scenes $corners -group_path_count 20 -format end > $out/${mode}_setup_$corner_name.rpt
report_checks -path_delay min -scenes $corners -group_path_count 20 -format end > $out/${mode}_hold.rpt
report_checks -path_delay min_max -scenes $corners -fields {slew capacitance fanout} > $out/${mode}_paths.rpt

# Skew across the hierarchy
# The clk latency of every flop, midway between early and late, is split into
# partition flops and top flops, and the spread of all of them is judged, as
# the specification measures it. Lockup latches open on the other edge, and
# their paths are timed as such in shift and capture, so they are listed
# apart and not judged. Memory clock pins are left out, and so are clock
# gates and dividers, whose output is a clock.
# A register counts at its active edge: a flop at the rise of CLK and a lockup
# latch at the fall of CLK, when it opens. Each arrival is measured from the
# clk edge that launched it, so a latch is timed from the falling edge of clk.
# The arrivals are read with report_arrival, one scene at a time. Reading them
# from the path tags takes about 0.1 s per tag on the flat design, because
# each clk tag prints the scan-data false path with every SI pin in it.
proc active_edge {vertex} {
    global latch_role
    set active ""
    set latch_role 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        set latch_role [expr {[$edge role] eq "Latch En to Q"}]
    }
    $edges finish
    return $active
}

# Midpoint in seconds, or "" where clk does not reach the pin at that edge.
# A line of the report that does not parse is kept in unparsed.
proc clk_latency {pin edge scene} {
    global clk_edge_time unparsed
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 6 $pin
    set report [sta::redirect_string_end]
    set early {}
    set late {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_min rise_max fall_min fall_max]} {
            lappend unparsed "[get_full_name $pin] $scene: $line"
            continue
        }
        if {$clock ne "clk"} continue
        set pair [expr {$edge eq "rise" ? [list $rise_min $rise_max] : [list $fall_min $fall_max]}]
        foreach time $pair list {early late} {
            if {$time eq "---"} continue
            if {![string is double -strict $time]} {
                lappend unparsed "[get_full_name $pin] $scene: $line"
                continue
            }
            lappend $list [expr {[sta::time_ui_sta $time] - $clk_edge_time($mark)}]
        }
    }
    if {![llength $early] || ![llength $late]} { return "" }
    return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
}

if {!$ideal} {
    set clk [sta::find_clock clk]
    set clk_edge_time(^) [$clk time rise]
    set clk_edge_time(v) [$clk time fall]
    set unparsed {}
    foreach corner $corners {
        set inside($corner) {}
        set outside($corner) {}
        set latches($corner) {}
    }
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $kit_macros} continue
        set edge [active_edge [lindex [$pin vertices] 0]]
        if {$edge eq ""} continue
        set name [get_full_name $pin]
        set group [expr {[regexp {^u_part[0-3]/} $name] ? "inside" : "outside"}]
        if {$latch_role} {
            set group latches
        }
        foreach corner $corners {
            set latency [clk_latency $pin $edge $corner]
            if {$latency eq ""} continue
            lappend ${group}($corner) $latency
            lappend sinks($corner) [list $latency [expr {$latch_role ? "$name (lockup latch)" : $name}]]
        }
    }

    # Earliest and latest sinks
    set file [open $out/${mode}_skew.rpt w]
    foreach corner $corners {
        if {![info exists sinks($corner)]} continue
        set sorted [lsort -real -index 0 $sinks($corner)]
        foreach {title first last} {earliest 0 9 latest end-9 end} {
            puts $file "$corner, $title clk sinks:"
            foreach sink [lrange $sorted $first $last] {
                puts $file [format "%10.1f ps  %s" [expr {[lindex $sink 0] * 1e12}] [lindex $sink 1]]
            }
        }
    }
    close $file

    # Every sink, for the tree's own analysis
    foreach corner $corners {
        if {![info exists sinks($corner)]} continue
        set file [open $out/${mode}_latency_$corner.txt w]
        foreach sink $sinks($corner) {
            puts $file [format "%.1f %s" [expr {[lindex $sink 0] * 1e12}] [lindex $sink 1]]
        }
        close $file
    }

    if {[llength $unparsed]} {
        set file [open $out/${mode}_skew_unparsed.rpt w]
        puts $file [join $unparsed \n]
        close $file
    }
    foreach corner $corners {
        set inside_times $inside($corner)
        set outside_times $outside($corner)
        if {[llength $unparsed]} {
            item skew/$mode/$corner false "[llength $unparsed] report_arrival lines not understood, listed in ${mode}_skew_unparsed.rpt"
            continue
        }
        if {![llength $inside_times] || ![llength $outside_times]} {
            item skew/$mode/$corner false "[llength $inside_times] partition flops and [llength $outside_times] top flops on clk"
            continue
        }
        set all [concat $inside_times $outside_times]
        set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        if {[llength $latches($corner)]} {
            puts "note: latches/$mode/$corner [llength $latches($corner)] lockup latches from [ps [tcl::mathfunc::min {*}$latches($corner)]] to [ps [tcl::mathfunc::max {*}$latches($corner)]] ps at their falling edge, not judged"
        }
        item skew/$mode/$corner [expr {$spread <= $skew_most}] \
            "[ps $spread] ps (at most [ps $skew_most]); [llength $inside_times] partition flops from [ps [tcl::mathfunc::min {*}$inside_times]] to [ps [tcl::mathfunc::max {*}$inside_times]] ps, [llength $outside_times] top flops from [ps [tcl::mathfunc::min {*}$outside_times]] to [ps [tcl::mathfunc::max {*}$outside_times]] ps"
    }
}

puts "$passed passed, $failed failed"
if {$ideal} {
    puts "FLAT TIMING PARTIAL: ideal clocks and no parasitics"
    exit 2
}
exit [expr {$failed || !$passed}]
