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
