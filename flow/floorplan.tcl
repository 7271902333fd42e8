# Floorplan: outline, memories, pins, taps and scan flops
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

read_lefs
read_libs
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FILE)
set_dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Outline, memories and pins of this level
source $flow_dir/${design}_floorplan.tcl

# Keep-out around each memory, as a hard placement blockage that every
# placement and legalization step respects. It is 2 um wide so that the 1 um
# keep-out holds already after global placement, whose cells still overlap a
# blockage's edge: with none, a cell stood within 1 um of two partition
# memories (run route-p6), and with 1 um, two cells came 0.5 um from them.
set keep_out [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit_macros} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
}

# Taps, also at the ends of the rows cut by the memories
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$clock_vt -endcap_master TAPCELL_ASAP7_75t_$clock_vt \
    -halo_width_x 2 -halo_width_y 2

# Clock gates from the RTL take the clock tree's Vt
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx\d+)_ASAP7_75t_(SL|L|R)$} $name -> base vt] && $vt ne $clock_vt} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$clock_vt]
    }
}

source $flow_dir/scan_flops.tcl

write_db $build/floorplan.odb
stage_reports floorplan
