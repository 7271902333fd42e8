# Power grid
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/${design}_pdn.tcl
pdngen

write_db $build/pdn.odb
stage_reports pdn 0
