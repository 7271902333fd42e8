# Repair and detailed placement
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

load_checkpoint $build/gplace.odb
estimate_parasitics -placement

# Port buffers, then slew, load and fanout
buffer_ports -buffer_cell BUFx4_ASAP7_75t_$clock_vt
repair_design -max_utilization $::env(MAX_UTILIZATION)

# Setup at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build/place.odb
stage_reports place
