# Scan chains of the partition: eight segments in placement order, each closed
# by a lockup latch whose output reaches its scan_out port through a test_mode
# gate, so that the port is constant in func and bist
source [file dirname [info script]]/common.tcl

set input $build/place.odb
if {[info exists ::env(SCAN_INPUT)]} {
    set input $::env(SCAN_INPUT)
}
load_checkpoint $input
source $flow_dir/scan_procs.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Repair was kept off the SI tie net, which the chains now take apart
set tie_net [$block findNet scan_si_tied]
if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
}

set segments 8

# Hops are kept 2 um under the specification's 30 um, so that legalizing the
# lockup latches cannot push one over.
set hop_limit 28.0

# Scan flops, all on clk
set flops {}
set excluded 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[scan_excluded [$inst getName]]} {
        incr excluded
        continue
    }
    set root [scan_root_port [[$inst findITerm CLK] getNet]]
    if {$root ne "clk"} {
        error "scan flop [$inst getName] is clocked from $root, not clk"
    }
    lappend flops [list $inst {*}[scan_location $inst]]
}
puts "scan: [llength $flops] flops in $segments segments, $excluded synchronizer flops left out"

# Segments of equal length, within one flop
set count [llength $flops]
set sizes {}
for {set segment 0} {$segment < $segments} {incr segment} {
    lappend sizes [expr {($count * ($segment + 1)) / $segments - ($count * $segment) / $segments}]
}
set clusters [scan_split $flops $sizes]

# scan_out gates take test_mode after its port buffer
set test_mode [[$block findBTerm test_mode] getNet]
set loads {}
foreach iterm [$test_mode getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] == 1} {
    set port_buffer [[lindex $loads 0] getInst]
    if {[scan_is_buffer [[$port_buffer getMaster] getName]]} {
        set test_mode [[$port_buffer findITerm Y] getNet]
    }
}

# Stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_$clock_vt]
set gate_master [$db findMaster AND2x2_ASAP7_75t_$clock_vt]
for {set segment 0} {$segment < $segments} {incr segment} {
    set scan_in [$block findBTerm "scan_in\[$segment\]"]
    set scan_out [$block findBTerm "scan_out\[$segment\]"]
    set path [scan_path [lindex $clusters $segment] [scan_port_location $scan_in] $hop_limit]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    foreach cell $path {
        set inst [lindex $cell 0]
        scan_connect [$inst findITerm SI] $net
        set net [scan_output_net $inst QN]
    }

    set last [lindex $path end 0]
    set lockup [odb::dbInst_create $block $latch_master scan_segment${segment}_lockup]
    scan_place_near $lockup [scan_location $last]
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_segment${segment}_lockup_q]
    [$lockup findITerm Q] connect $net

    # Gate at the port: the lockup latch launches on the falling edge, which
    # no func-mode budget at the port could meet, and the port has no
    # functional reader (doc/dft.rst)
    set gate [odb::dbInst_create $block $gate_master scan_out${segment}_gate]
    scan_place_near $gate [scan_port_location $scan_out]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    scan_release_output $scan_out
    set net [odb::dbNet_create $block [$scan_out getName]]
    [$gate findITerm Y] connect $net
    $scan_out connect $net

    puts [format "scan: segment %d, %d flops, longest hop %.1f um" $segment [llength $path] [scan_longest_hop $path]]
}

# The tie that held every SI low
set tie [$block findInst scan_si_tie]
if {$tie ne "NULL"} {
    set tie_net [[$tie findITerm L] getNet]
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# Port buffers on the scan ports, which the stitching joined straight to
# flops and gates
set port_buffer [$db findMaster BUFx4_ASAP7_75t_$clock_vt]
for {set index 0} {$index < $segments} {incr index} {
    scan_buffer_port [$block findBTerm "scan_in\[$index\]"] $port_buffer
    scan_buffer_port [$block findBTerm "scan_out\[$index\]"] $port_buffer
}

# The chains' new nets (latch outputs, gates, long hops) get their slew and
# capacitance repair before the tree, then the new cells are legalized
estimate_parasitics -placement
repair_design -max_utilization $::env(MAX_UTILIZATION)
legalize
check_placement -verbose
global_connect

set output $build/scan.odb
if {[info exists ::env(SCAN_OUTPUT)]} {
    set output $::env(SCAN_OUTPUT)
}
write_db $output
write_verilog [file rootname $output].v
