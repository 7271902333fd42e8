# Repair and detailed placement
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

load_checkpoint $build/gplace.odb

# Tie cells: synthesis gives each module one per constant, which at the top
# drove 87 pins across the die at 0.81 ns of slew (run signoff-t1). Each pin
# gets a tie cell of its own beside it.
foreach {cell port} [list TIELOx1_ASAP7_75t_$clock_vt L TIEHIx1_ASAP7_75t_$clock_vt H] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

estimate_parasitics -placement

# Port buffers, then slew, load and fanout
buffer_ports -buffer_cell BUFx4_ASAP7_75t_$clock_vt
repair_nets

# Setup at the slow corner, as func times it. scan_en and test_mode change at
# speed in no mode, so their paths are left to the shift and capture modes.
set scan_controls [get_ports -quiet {scan_en test_mode}]
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
unset_case_analysis $scan_controls

# Legalize
global_connect
legalize
optimize_mirroring
check_placement -verbose
report_fences $reports/place_fences.rpt

estimate_parasitics -placement
write_db $build/place.odb
stage_reports place
