# Global placement, timing driven
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

load_checkpoint $build/pdn.odb

# Buffers that timing-driven placement keeps would join no fence and be pushed
# out of it, so with fences they are dropped and repair adds them after.
set keep_resize {}
if {[llength [[ord::get_db_block] getRegions]]} {
    set keep_resize {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$keep_resize
global_connect
report_fences $reports/gplace_fences.rpt

estimate_parasitics -placement
write_db $build/gplace.odb
stage_reports gplace
