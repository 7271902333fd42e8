# Worst setup and hold slack of a placed level in one mode (setup at SS, hold
# over SS and FF), with estimated parasitics; one session a mode, since an SDC
# read later adds to the first:
#   MODE=func openroad -exit -no_init flow/mode_timing.tcl
# with DESIGN, BUILD_DIR, BLOCKS, SYNTH_VT, CLOCK_VT and NUM_THREADS as for the
# stages, and STAGE naming the database (default place).
source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set mode $::env(MODE)
read_libs
read_db $build/$stage.odb
set_parasitic_rc
estimate_parasitics -placement
read_sdc constraints/${design}_$mode.sdc

set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]
set file [open $reports/${stage}_$mode.rpt w]
puts $file "$design after $stage, mode $mode"
puts $file "setup WNS $setup ps, TNS $tns ps; hold WNS $hold ps, TNS $hold_tns ps"
close $file
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $reports/${stage}_$mode.rpt
puts [exec head -2 $reports/${stage}_$mode.rpt]
