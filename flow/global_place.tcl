# Global placement, timing driven
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

load_checkpoint $build/pdn.odb

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
write_db $build/gplace.odb
stage_reports gplace
