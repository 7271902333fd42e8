# Short reports written at the end of each stage
proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
        return $vt
    }
    return -
}

# Unit: the first level of the name; an escaped slash belongs to a cell's own name
proc unit_of {inst_name} {
    if {[regexp {^((?:[^/\\]|\\.)+)/} $inst_name -> unit]} {
        return $unit
    }
    return (top)
}

proc stage_reports {stage {timing 1}} {
    global reports design
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Cells by unit and by Vt
    set counts [dict create]
    set areas [dict create]
    set vt_counts [dict create]
    set logic 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {$type eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        if {[string match CORE_SPACER $type] || [string match *FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set unit [unit_of [$inst getName]]
        dict incr counts $unit
        if {![dict exists $areas $unit]} {
            dict set areas $unit 0.0
        }
        dict set areas $unit [expr {[dict get $areas $unit] + $area}]
        dict incr vt_counts [vt_of [$master getName]]
        incr logic
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    set file [open $reports/$stage.rpt w]
    puts $file "$design after $stage"
    puts $file ""
    puts $file [format "core           %.2f x %.2f um (%.0f um2)" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
    puts $file [format "cells          %d (%.1f um2)" $logic $cell_area]
    puts $file [format "taps           %.1f um2" $tap_area]
    puts $file [format "macros         %.1f um2" $macro_area]
    puts $file [format "utilization    %.1f%%" $utilization]
    puts $file ""
    puts $file "Vt     cells   share"
    foreach vt [lsort [dict keys $vt_counts]] {
        set count [dict get $vt_counts $vt]
        puts $file [format "%-6s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / max($logic, 1)}]]
    }
    puts $file ""
    puts $file "unit                          cells    area um2"
    foreach unit [lsort [dict keys $counts]] {
        puts $file [format "%-28s %7d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    }

    # Timing: setup at the slow corner, hold at both
    if {$timing} {
        puts $file ""
        puts $file [format "setup WNS      %s ps" [sta::format_time [sta::worst_slack_cmd max] 1]]
        puts $file [format "setup TNS      %s ps" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
        puts $file [format "hold WNS       %s ps" [sta::format_time [sta::worst_slack_cmd min] 1]]
        puts $file [format "hold TNS       %s ps" [sta::format_time [sta::total_negative_slack_cmd min] 1]]
        puts $file [format "setup failing  %d endpoints" [sta::endpoint_violation_count max]]
        puts $file [format "hold failing   %d endpoints" [sta::endpoint_violation_count min]]

        # Functional mode: the scan controls held low, as the func constraints do
        set controls [get_ports -quiet {scan_en test_mode}]
        if {[llength $controls]} {
            set_case_analysis 0 $controls
            puts $file ""
            puts $file [format "func setup WNS %s ps" [sta::format_time [sta::worst_slack_cmd max] 1]]
            puts $file [format "func setup TNS %s ps" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
            puts $file [format "func failing   %d endpoints" [sta::endpoint_violation_count max]]
            report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_func_setup.rpt
            unset_case_analysis $controls
        }
    }
    close $file

    if {$timing} {
        report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
        report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/${stage}_hold.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
    }
    puts "[exec cat $reports/$stage.rpt]"
}
