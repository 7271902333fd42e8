# Synthesis of one level, run as: yosys -c flow/synth.tcl
yosys -import
source [file dirname [info script]]/kit.tcl

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

set vts $::env(SYNTH_VT)
set clock_vt $::env(CLOCK_VT)
set cell_libs [kit_cell_libs SS $vts]

# Cells and memories as black boxes
foreach lib [concat $cell_libs [kit_macro_libs]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list --top $design -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Register arrays become flops word by word before any memory pass, as the
# RTL names them (array[word][bit]). Left to the coarse synthesis, memory
# sharing widened two-port arrays (the orthonormalizer's q_re into 12 words of
# 32 bits) and merged output registers into read ports, so the final
# netlist's register names no longer matched the RTL's (run signoff-p3, rtl).
yosys proc -norom
memory_collect
memory_map
opt_clean

# Coarse synthesis, one module kept per unit
synth -top $design -run :fine
set units [tee -q -s result.string select -list-mod $design %M A:blackbox %d]
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 $unit
}
flatten
opt_clean -purge
tee -q -o $reports/synth_units.txt select -list-mod $design %M A:blackbox %d

# Fine synthesis to generic gates. The default carry map ripples, which left a
# 48-bit sum 340 ps short, so carries use a parallel prefix.
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops, all of the clock tree's Vt
set dont_use_args {}
foreach pattern $kit_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [kit_seq_lib SS $clock_vt] {*}$dont_use_args
opt
setundef -zero

# Logic, timed against the clock period
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$clock_vt"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Constants and feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$clock_vt H -locell TIELOx1_ASAP7_75t_$clock_vt L
insbuf -buf BUFx2_ASAP7_75t_$clock_vt A Y
opt_clean -purge

# Hardened blocks are instantiated without parameters, as their views have none
foreach module $::env(SYNTH_BLACKBOXES) {
    set cells [tee -q -s result.string dump */t:$module]
    foreach {- parameter} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $parameter */t:$module
    }
}

# Reports and netlist
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex [kit_macro_libs] 0] -liberty [lindex [kit_macro_libs] 1]
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
