# CSI tracker top level, every mode. Times are in ps and loads in fF.
# The file that sources this one sets sdc_mode to flow, func, bist, shift or capture.

set mode $::sdc_mode
set scan_test [expr {$mode in {shift capture}}]

# Clocks
if {$scan_test} {
    set clk_period 10000.0
    set aclk_period 10000.0
} else {
    set clk_period 1176.0
    set aclk_period 2352.0
    set tck_period 20000.0
}

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps as the specification states it.
proc setup_uncertainty {period} {
    return [expr {ceil(0.3 * $period - 1e-6) / 10.0}]
}

create_clock -name clk -period $clk_period [get_ports clk]
# aclk is clk divided by two at the SoC clock generator, rising with every second clk edge.
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]
if {!$scan_test} {
    create_clock -name tck -period $tck_period [get_ports tck]
}

set_clock_uncertainty -setup [setup_uncertainty $clk_period] [get_clocks clk]
set_clock_uncertainty -setup [setup_uncertainty $aclk_period] [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]
if {!$scan_test} {
    set_clock_uncertainty -setup [setup_uncertainty $tck_period] [get_clocks tck]
    set_clock_uncertainty -hold 8 [get_clocks tck]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The metric memories have a typical view only, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
switch $mode {
    func -
    bist {
        # Functional use holds both scan controls low.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift: scan flops take scan data, resets and scan_out follow the tester.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture: functional paths into scan flops, resets still from the tester.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}
if {$scan_test} {
    # The tester holds tck low during scan, so the TAP stays static and is not scanned.
    set_case_analysis 0 [get_ports tck]
}

# Port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

set ingest_in [get_ports {ingest*_valid ingest*_data[*] ingest*_last}]
set ingest_out [get_ports ingest*_ready]
set report_in [get_ports report_ready]
set report_out [get_ports {report_valid report_data[*] report_last}]
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set scan_in [get_ports {scan_in[*] scan_en test_mode}]
set scan_out [get_ports scan_out[*]]
set tap_in [get_ports {tdi tms}]
set tap_out [get_ports tdo]
set resets [get_ports {rst_n aresetn trst_n}]

if {$scan_test} {
    # Scan shift and capture: the tester drives and samples every port, 30% of the period each way.
    set clk_budget [expr {0.30 * $clk_period}]
    set aclk_budget [expr {0.30 * $aclk_period}]
    set clk_inputs [concat $ingest_in $report_in $scan_in $tap_in [get_ports {rst_n trst_n}]]
    set clk_outputs [concat $ingest_out $report_out $scan_out $tap_out]

    set_input_delay {*}$clk_outside -max $clk_budget $clk_inputs
    set_input_delay {*}$clk_outside -min 0 $clk_inputs
    set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
    set_output_delay {*}$clk_outside -min 0 $clk_outputs
    set_input_delay {*}$aclk_outside -max $aclk_budget [concat $axi_in [get_ports aresetn]]
    set_input_delay {*}$aclk_outside -min 0 [concat $axi_in [get_ports aresetn]]
    set_output_delay {*}$aclk_outside -max $aclk_budget $axi_out
    set_output_delay {*}$aclk_outside -min 0 $axi_out
} else {
    set tck_outside [at_mean_arrival tck]

    # North edge: ingest streams
    set_input_delay {*}$clk_outside -max 470 $ingest_in
    set_input_delay {*}$clk_outside -min 0 $ingest_in
    set_output_delay {*}$clk_outside -max 470 $ingest_out
    set_output_delay {*}$clk_outside -min 0 $ingest_out

    # South edge: report stream
    set_input_delay {*}$clk_outside -max 530 $report_in
    set_input_delay {*}$clk_outside -min 0 $report_in
    set_output_delay {*}$clk_outside -max 530 $report_out
    set_output_delay {*}$clk_outside -min 0 $report_out

    # West edge: AXI4-Lite
    set_input_delay {*}$aclk_outside -max 1180 $axi_in
    set_input_delay {*}$aclk_outside -min 0 $axi_in
    set_output_delay {*}$aclk_outside -max 1180 $axi_out
    set_output_delay {*}$aclk_outside -min 0 $axi_out

    # West edge: TAP. tdo changes on the falling edge of tck, so its budget counts from that edge.
    set_input_delay {*}$tck_outside -max 10000 $tap_in
    set_input_delay {*}$tck_outside -min 0 $tap_in
    set_output_delay {*}$tck_outside -clock_fall -max 10000 $tap_out
    set_output_delay {*}$tck_outside -clock_fall -min 0 $tap_out

    # West edge: scan ports, held by the tester at 30% of the period
    set_input_delay {*}$clk_outside -max [expr {0.30 * $clk_period}] $scan_in
    set_input_delay {*}$clk_outside -min 0 $scan_in
    set_output_delay {*}$clk_outside -max [expr {0.30 * $clk_period}] $scan_out
    set_output_delay {*}$clk_outside -min 0 $scan_out
}

# Asynchronous resets
if {!$scan_test} {
    # rst_n, aresetn and trst_n are asserted at any time and reach only their synchronizers and the TAP's
    # asynchronous clears. Bound them by one clk period and drop hold, since the release is synchronized.
    set_max_delay 1176 -ignore_clock_latency -from $resets
    if {$mode eq "flow"} {
        # The scan modes time the removal of rst_n and aresetn from the tester's edge, and missed it by
        # 75 ps after the tree (run signoff-t1). The flow times it the same way, so that hold repair sees it.
        set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
        set_input_delay {*}$aclk_outside -min 0 [get_ports aresetn]
        set_false_path -hold -from [get_ports trst_n]
    } else {
        set_false_path -hold -from $resets
    }
}

# TAP and BIST controller crossings
if {!$scan_test} {
    source [file join [file dirname [info script]] csi_tracker_crossings.sdc]
}

# Scan outputs in the flow
if {$mode eq "flow"} {
    # scan_out is gated by test_mode at the west edge, so it is constant in func and bist and the shift
    # mode times its setup at 10 ns. Hold stays timed so that the flow repairs it.
    set_false_path -setup -to $scan_out
}

# Scan data in functional timing
if {$mode in {flow func bist}} {
    # The SDFH views give SI a setup check with no SE condition, so every shift hop would be timed at
    # 850 MHz, the lockup latches' half-cycle hops and the partitions' scan_in pins included. SI reaches
    # the flop only while SE is high, and every SE pin follows scan_en, which func and bist hold low; the
    # shift mode times the same hops at 10 ns. Hold stays timed so that the flow repairs it. The
    # synthesized netlist has no scan flops yet, only the partitions' pins. The false path covers hops
    # within one clock. A hop between clk and aclk, through a lockup latch, stays timed as the two clocks
    # relate (run signoff-t1 found such hops unbounded under a false path to every clock).
    set scan_data [get_pins u_part*/scan_in*]
    set scan_flop_data [get_pins -quiet -hierarchical */SI]
    if {[llength $scan_flop_data]} {
        set scan_data [concat $scan_data $scan_flop_data]
    }
    foreach scan_clock {clk aclk tck} {
        set_false_path -setup -from [get_clocks $scan_clock] -through $scan_data -to [get_clocks $scan_clock]
    }
}
