# Path length and worst slack of the top's west-edge ports: AXI, TAP and scan.
# For each port, the register at the other end of its worst path, the
# Manhattan distance from the port to that register and the path's slack.
#   env DB=final.odb SPEF=SS.spef MODE=func|shift LIBS="..." OUT=file openroad -exit -no_init scripts/port_paths.tcl
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/csi_tracker_$::env(MODE).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inst_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set groups {
    axi  {s_axi_* aresetn}
    tap  {tck tms tdi tdo trst_n}
    scan {scan_in* scan_out* scan_en test_mode}
}
set out [open $::env(OUT) w]
puts $out [format "%-5s %-18s %-50s %9s %9s" group port register length_um slack_ps]
dict for {group patterns} $groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
            set register_pin endpoint
        } else {
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
            set register_pin startpoint
        }
        if {![llength $paths]} {
            puts $out [format "%-5s %-18s %-50s %9s %9s" $group $name "no timed path" - -]
            continue
        }
        set path [lindex $paths 0]
        set pin [get_property $path $register_pin]
        lassign [port_location $name] port_x port_y
        lassign [inst_location $pin] x y
        set length [expr {double(abs($x - $port_x) + abs($y - $port_y)) / $dbu}]
        puts $out [format "%-5s %-18s %-50s %9.1f %9.1f" $group $name [get_full_name $pin] $length [get_property $path slack]]
    }
}
close $out
