# Abstract of a hardened block: its LEF, or its Liberty at one corner. Each corner
# is written in a session of its own, since with several corners loaded every
# view takes the slow clock-to-output.
source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
set source $build/$::env(ABSTRACT_SOURCE).odb

if {$view eq "lef"} {
    read_lefs
    read_db $source
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
    exit
}

foreach lib [concat [kit_cell_libs $view $vts] [kit_macro_libs]] {
    read_liberty $lib
}
read_db $source

# write_timing_model would count the port driver into every arc, so the SDC is
# read with set_driving_cell turned into a no-op.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
set_parasitic_rc
estimate_parasitics -placement

write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
