# Fill, final database, netlist and the DEF for the GDS
source [file dirname [info script]]/common.tcl
source $flow_dir/reports.tcl

# Port budgets count from the built tree's arrival
set ::clock_tree_built 1
load_checkpoint $build/$::env(FINAL_INPUT).odb
set_propagated_clock [all_clocks]

# Fill of every Vt flavour, since the filler must match its neighbours' implant
set fillers {}
foreach vt $vts {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}] $build/final.v
stage_reports final 0
