# Global placement, timing driven
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

load_checkpoint $build/pdn.odb

# Buffers that timing-driven placement keeps would join no fence, so with
# fences they are dropped and repair adds them after.
set keep_resize {}
if {[llength [[ord::get_db_block] getRegions]]} {
    set keep_resize {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$keep_resize
global_connect

# Global placement stops at 10% overflow and leaves a few cells over the
# memories' keep-out, where the rows are cut (two cells of the partition, 0.5
# and 0.6 um from a memory). Each moves to the nearest edge of its blockage,
# as legalization would move it later.
set block [ord::get_db_block]
set moved 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
            continue
        }
        lassign [$inst getLocation] x y
        set moves [list \
            [list [expr {[$box xMin] - [$cell xMax]}] 0] [list [expr {[$box xMax] - [$cell xMin]}] 0] \
            [list 0 [expr {[$box yMin] - [$cell yMax]}]] [list 0 [expr {[$box yMax] - [$cell yMin]}]]]
        set best [lindex [lsort -integer -command {apply {{a b} {
            expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}
        }}} $moves] 0]
        $inst setLocation [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]
        incr moved
    }
}
puts "keep-out: $moved cells moved out of the memories' blockages"

release_fences
report_fences $reports/gplace_fences.rpt

estimate_parasitics -placement
write_db $build/gplace.odb
stage_reports gplace
