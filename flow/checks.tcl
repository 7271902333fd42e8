# Checks on the globally placed level: constraints, macros and supplies.
# Exits non-zero when any of them fails.
source [file dirname [info script]]/common.tcl

read_libs
read_db $build/gplace.odb
set failures {}

# Every SDC name matches something: the SDC is read with its warnings captured
tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
set sdc_warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
foreach line $sdc_warnings {
    lappend failures "sdc: [string trim $line]"
}

# Every endpoint constrained, every register clocked, no loop
tee -variable setup_log -quiet {check_setup -verbose}
foreach line [split [string trim $setup_log] "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: [string trim $line]"
    }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name: origin ($x, $y) off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies: every supply pin on a supply net, every net on the grid
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 20} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
            }
        }
    }
}
if {$floating > 20} {
    lappend failures "supply: [expr {$floating - 20}] more supply pins unconnected"
}
# The grid check needs cells on rows, so this session legalizes its own copy.
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/checks_$net.rpt} message]} {
        lappend failures "grid $net: $message"
    }
}

set file [open $reports/checks.rpt w]
puts $file "$design checks after global placement: [llength $failures] failures"
foreach failure $failures {
    puts $file $failure
}
close $file
puts [exec cat $reports/checks.rpt]
if {[llength $failures]} {
    exit 1
}
