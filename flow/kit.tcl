# ASAP7 views, read where the platform keeps them

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Vt flavour tags as they end the cell names
set kit_vt_names {L LVT R RVT SL SLVT}

proc kit_cell_libs {corner vts} {
    global kit_lib_dir kit_vt_names
    set libs {}
    foreach vt $vts {
        set name [dict get $kit_vt_names $vt]
        lappend libs $kit_lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz
        lappend libs $kit_lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
        lappend libs $kit_lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz
        lappend libs $kit_lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
        lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    return $libs
}

proc kit_seq_lib {corner vt} {
    global kit_lib_dir kit_vt_names
    set name [dict get $kit_vt_names $vt]
    return $kit_lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}

# Slew limit of every cell pin in ps (the libraries' default_max_transition)
set kit_max_transition 320

# The memories have one typical view, used at every corner
set kit_macros {fakeram_256x64 fakeregfile_128x64}

proc kit_macro_libs {} {
    global kit_lib_dir kit_macros
    set libs {}
    foreach macro $kit_macros {
        lappend libs $kit_lib_dir/$macro.lib
    }
    return $libs
}

proc kit_lefs {vts} {
    global kit_dir kit_macros
    set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $vts {
        lappend lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $kit_macros {
        lappend lefs $kit_dir/lef/$macro.lef
    }
    return $lefs
}

# Cells kept out of synthesis and repair. The weak xp cells crowd the pins,
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed on
# purpose only.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
