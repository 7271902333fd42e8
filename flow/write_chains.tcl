# Scan chain file of one level, traced through the stitched database
source [file dirname [info script]]/common.tcl

set input $build/scan.odb
if {[info exists ::env(SCAN_INPUT)]} {
    set input $::env(SCAN_INPUT)
}
read_db $input
source $flow_dir/scan_procs.tcl

set block [ord::get_db_block]

# Chains of the hardened blocks, in their own coordinates
proc read_block_chains {path} {
    set chains [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [regexp -inline -all {\S+} $line]
        switch -- [lindex $fields 0] {
            chain {
                set scan_in [lindex $fields 2]
                dict set chains $scan_in out [lindex $fields 3]
                dict set chains $scan_in inverted [lindex $fields 6]
                dict set chains $scan_in cells {}
            }
            cell {
                dict with chains $scan_in {
                    lappend cells [lrange $fields 2 end]
                }
            }
        }
    }
    close $file
    return $chains
}

# The file of each hardened block has the same name in its own build directory
set path $build/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS)]} {
    set path $::env(SCAN_CHAINS)
}
set block_chains [dict create]
foreach {name dir} $blocks {
    dict set block_chains $name [read_block_chains $dir/[file tail $path]]
}

# Top coordinates of a point inside a placed block
proc block_point {inst x y} {
    global scan_dbu
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($scan_dbu)}]
    set right [expr {[$box xMax] / double($scan_dbu)}]
    set bottom [expr {[$box yMin] / double($scan_dbu)}]
    set top [expr {[$box yMax] / double($scan_dbu)}]
    switch [$inst getOrient] {
        R0 {return [list [expr {$left + $x}] [expr {$bottom + $y}]]}
        MY {return [list [expr {$right - $x}] [expr {$bottom + $y}]]}
        MX {return [list [expr {$left + $x}] [expr {$top - $y}]]}
        R180 {return [list [expr {$right - $x}] [expr {$top - $y}]]}
    }
    error "block [$inst getName] in orientation [$inst getOrient]"
}

# Scan sinks of a net, behind buffers, inverters and the test_mode gates. Each
# is a list of pin or port and the inversion on the way.
proc scan_sinks {net inverted} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend sinks [list block $iterm $inverted]
            }
        } elseif {[string match SDFH* $master_name] && $pin eq "SI"} {
            lappend sinks [list cell $iterm $inverted]
        } elseif {[string match DLL* $master_name] && $pin eq "D"} {
            lappend sinks [list cell $iterm $inverted]
        } elseif {[scan_is_buffer $master_name] || [scan_is_inverter $master_name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[scan_sinks $output [expr {$inverted ^ [scan_is_inverter $master_name]}]]
            }
        } elseif {[regexp {^AND2} $master_name]} {
            set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
            set output [[$inst findITerm Y] getNet]
            if {[$other getNet] ne "NULL" && [scan_root_port [$other getNet]] eq "test_mode" && $output ne "NULL"} {
                lappend sinks {*}[scan_sinks $output $inverted]
            }
        }
    }
    return $sinks
}

# Walk every chain from its scan_in port
set chains {}
set chained [dict create]
set ports {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
foreach port [lsort -dictionary $ports] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set inverted 0
    set cells {}
    set end {}
    while {$net ne "NULL"} {
        set sinks [scan_sinks $net $inverted]
        if {[llength $sinks] != 1} {
            error "chain from $port: net [$net getName] has [llength $sinks] scan sinks"
        }
        lassign [lindex $sinks 0] kind term inverted
        if {$kind eq "port"} {
            set end [$term getName]
            break
        }
        set inst [$term getInst]
        if {$kind eq "block"} {
            set block_name [[$inst getMaster] getName]
            set chain [dict get $block_chains $block_name [[$term getMTerm] getName]]
            foreach cell [dict get $chain cells] {
                lassign $cell type clock level x y parity name
                set clock [scan_root_port [[$inst findITerm $clock] getNet]]
                lassign [block_point $inst $x $y] x y
                lappend cells [list $type $clock [$inst getName] $x $y [expr {$parity ^ $inverted}] $name]
            }
            set inverted [expr {$inverted ^ [dict get $chain inverted]}]
            set net [[$inst findITerm [dict get $chain out]] getNet]
            continue
        }
        set master_name [[$inst getMaster] getName]
        set clock [scan_root_port [[$inst findITerm CLK] getNet]]
        lassign [scan_location $inst] x y
        if {[string match SDFH* $master_name]} {
            set inverted [expr {!$inverted}]
            lappend cells [list flop $clock - $x $y $inverted [$inst getName]]
            set net [[$inst findITerm QN] getNet]
        } else {
            lappend cells [list lockup $clock - $x $y $inverted [$inst getName]]
            set net [[$inst findITerm Q] getNet]
        }
        dict set chained [$inst getName] 1
    }
    if {$end eq ""} {
        error "chain from $port ends without reaching a scan_out port"
    }
    lappend chains [list $port $end $inverted $cells]
}

# Hand-off file
set file [open $path w]
puts $file "# Scan chains of $design, generated by flow/write_chains.tcl from [file tail $input]"
puts $file "design $design"
set index 0
foreach chain $chains {
    lassign $chain port end inverted cells
    set flops [llength [lsearch -all -index 0 $cells flop]]
    set lockups [expr {[llength $cells] - $flops}]
    puts $file "chain $index $port $end $flops $lockups $inverted"
    set position 0
    foreach cell $cells {
        lassign $cell type clock level x y parity name
        puts $file [format "cell %d %s %s %s %.3f %.3f %d %s" $position $type $clock $level $x $y $parity [string map {\\ {}} $name]]
        incr position
    }
    incr index
}

# Scan flops on no chain, the synchronizer stages among them
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        set clock [scan_root_port [[$inst findITerm CLK] getNet]]
        puts $file "unchained $clock - [string map {\\ {}} [$inst getName]]"
    }
}
foreach {name dir} $blocks {
    set file_in [open $dir/[file tail $path]]
    set unchained [regexp -all -inline -line {^unchained .*$} [read $file_in]]
    close $file_in
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $name} {
            continue
        }
        foreach line $unchained {
            lassign $line - clock - flop
            puts $file "unchained [scan_root_port [[$inst findITerm $clock] getNet]] [$inst getName] $flop"
        }
    }
}
close $file
puts "scan chains: [llength $chains] written to $path"
