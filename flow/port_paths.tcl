# Worst path through each data port on the top's west edge (the AXI slave,
# the TAP, the scan and test controls): its setup slack at SS on the flow SDC,
# on placement estimates, and its length, the Manhattan distances between the
# successive pins of the path, summed. It compares the west column's
# placement with and without fenced legalization (runs/place-t8.rst).
#   make port-paths PORT_PATHS_DB=build/csi_tracker/groute.odb
# The slack is that of the flow SDC (scan_en and test_mode free), with
# unconstrained paths listed as such. A port without a path (an unused input,
# a tied output, or a scan output before the chains are stitched) is listed as
# such and counted apart.
source [file dirname [info script]]/common.tcl

set db $::env(PORT_PATHS_DB)
set out $::env(PORT_PATHS_OUT)
set built [expr {[file rootname [file tail $db]] ni {gplace place scan clock_split}}]
if {$built} {
    set ::clock_tree_built 1
}
load_checkpoint $db
if {$built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc port_class {name} {
    switch -regexp -- $name {
        {^s_axi_|^aresetn$} { return axi }
        {^(tms|tdi|tdo|trst_n)$} { return tap }
        {^(scan_|test_mode$)} { return scan }
    }
    return ""
}

proc pin_centre {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        set box [[$iterm getInst] getBBox]
    } else {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set class [port_class $name]
    if {$class eq ""} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max -unconstrained -sort_by_slack -group_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay max -unconstrained -sort_by_slack -group_path_count 1]
    }
    if {![llength $ends]} {
        lappend rows [list $class $name - - "no path"]
        continue
    }
    set end [lindex $ends 0]
    set length 0
    set last {}
    foreach pin [[$end path] pins] {
        set xy [pin_centre $pin]
        if {[llength $last]} {
            set length [expr {$length + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
        }
        set last $xy
    }
    set slack [$end slack]
    if {abs($slack) > 1e20} {
        set slack_text unconstrained
    } else {
        set slack_text [sta::format_time $slack 1]
    }
    lappend rows [list $class $name [format %.1f [expr {double($length) / $dbu}]] $slack_text \
        [get_full_name [$end pin]]]
}

set file [open $out w]
puts $file "Worst path of each west-edge port on [file tail $db]: length in um, setup slack in ps at SS"
puts $file ""
foreach class {axi tap scan} {
    set lengths {}
    set slacks {}
    set count 0
    set none 0
    foreach row $rows {
        lassign $row row_class name length slack
        if {$row_class ne $class} {
            continue
        }
        incr count
        if {$length ne "-"} {
            lappend lengths $length
        } else {
            incr none
        }
        if {[string is double -strict $slack]} {
            lappend slacks $slack
        }
    }
    set lengths [lsort -real $lengths]
    puts $file [format "%-5s %3d ports, %3d without a path; length median %s um, longest %s um; worst slack %s ps" \
        $class $count $none \
        [expr {[llength $lengths] ? [lindex $lengths [expr {[llength $lengths] / 2}]] : "-"}] \
        [expr {[llength $lengths] ? [lindex $lengths end] : "-"}] \
        [expr {[llength $slacks] ? [lindex [lsort -real $slacks] 0] : "-"}]]
}
puts $file ""
puts $file [format "%-5s %-18s %10s %14s  %s" class port length slack endpoint]
foreach row [lsort -index 1 -dictionary $rows] {
    puts $file [format "%-5s %-18s %10s %14s  %s" {*}$row]
}
close $file
puts [exec cat $out]
