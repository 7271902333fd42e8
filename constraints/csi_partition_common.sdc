# CSI tracker partition, every mode. Times are in ps and loads in fF.
# The file that sources this one sets sdc_mode to flow, func, bist, shift or capture.

set mode $::sdc_mode
set scan_test [expr {$mode in {shift capture}}]

# Clock
if {$scan_test} {
    set clk_period 10000.0
} else {
    set clk_period 1176.0
}

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps as the specification states it.
proc setup_uncertainty {period} {
    return [expr {ceil(0.3 * $period - 1e-6) / 10.0}]
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [setup_uncertainty $clk_period] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The ingest buffer and the subspace banks have a typical view only, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Test controls
switch $mode {
    func -
    bist {
        # Functional use holds both scan controls low.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift: scan flops take scan data and the clock gates are open.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture: functional paths into the scan flops under test_mode.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# Port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Every port but clk, the scan ports and test_mode is registered at the boundary, and the top
# keeps 65% of the period for its band wires and slices.
set scan_in [get_ports {scan_in[*] scan_en test_mode}]
set scan_out [get_ports scan_out[*]]
set registered_in {}
foreach port [all_inputs] {
    if {![regexp {^(clk|scan_in\[\d+\]|scan_en|test_mode)$} [get_full_name $port]]} {
        lappend registered_in $port
    }
}
set registered_out {}
foreach port [all_outputs] {
    if {![regexp {^scan_out\[\d+\]$} [get_full_name $port]]} {
        lappend registered_out $port
    }
}

set boundary_budget [expr {0.65 * $clk_period}]
set_input_delay {*}$clk_outside -max $boundary_budget $registered_in
set_input_delay {*}$clk_outside -min 0 $registered_in
set_output_delay {*}$clk_outside -max $boundary_budget $registered_out
set_output_delay {*}$clk_outside -min 0 $registered_out

# Scan ports: 30% of the period, as at the top
set scan_budget [expr {0.30 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_in
set_input_delay {*}$clk_outside -min 0 $scan_in
set_output_delay {*}$clk_outside -max $scan_budget $scan_out
set_output_delay {*}$clk_outside -min 0 $scan_out
