# The tracker's Liberty view at one corner, written the hierarchical way or flat, for scripts/compare_views.py
# Run from the repository root as: VIEW_KIND=flat VIEW_CORNER=SS VIEW_OUT=flat_SS.lib sta -no_init -exit scripts/check_view.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set kind [setting VIEW_KIND ""]
set corner [setting VIEW_CORNER ""]
if {$kind ni {hierarchical flat}} {
    error "VIEW_KIND is '$kind', not hierarchical or flat"
}
if {$corner ni {SS TT FF}} {
    error "VIEW_CORNER is '$corner', not SS, TT or FF"
}

# Inputs, by default the hand-off files of both levels
set handoff [setting VIEW_HANDOFF build/handoff]
set top_netlist [setting VIEW_TOP_NETLIST $handoff/csi_tracker/csi_tracker.v]
set top_parasitics [setting VIEW_TOP_SPEF $handoff/csi_tracker/csi_tracker_$corner.spef]
set partition_view [setting VIEW_PARTITION_LIB $handoff/csi_partition/csi_partition_$corner.lib]
set partition_netlist [setting VIEW_PARTITION_NETLIST $handoff/csi_partition/csi_partition.v]
set partition_parasitics [setting VIEW_PARTITION_SPEF $handoff/csi_partition/csi_partition_$corner.spef]
set sdc [setting VIEW_SDC constraints/csi_tracker.sdc]
set out [setting VIEW_OUT ""]
if {$out eq ""} {
    error "VIEW_OUT names no file to write"
}

set inputs [list $top_netlist $top_parasitics $sdc]
if {$kind eq "flat"} {
    lappend inputs $partition_netlist $partition_parasitics
} else {
    lappend inputs $partition_view
}
foreach file $inputs {
    if {![file readable $file]} { error "$file does not exist" }
}
file mkdir [file dirname $out]
file delete $out

sta::set_thread_count [setting NUM_THREADS 4]
set partitions {u_part0 u_part1 u_part2 u_part3}

# Libraries of this corner alone, as flow/abstract.tcl reads them
source flow/kit.tcl
suppress_msg 1111 1212
set libs [concat [kit_cell_libs $corner [setting SYNTH_VT "L R SL"]] [kit_macro_libs]]
if {$kind eq "hierarchical"} {
    lappend libs $partition_view
}
foreach lib $libs {
    read_liberty $lib
}

# Netlists
if {$kind eq "flat"} {
    read_verilog $partition_netlist
}
read_verilog $top_netlist
link_design csi_tracker
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne "csi_partition"} {
        error "$instance is not a csi_partition in $top_netlist"
    }
    if {[get_property $cell is_hierarchical] != ($kind eq "flat")} {
        error "$instance is linked to the wrong kind of csi_partition for a $kind view"
    }
}

# Constraints, then parasitics, in the order of flow/abstract.tcl. The order
# matters: read the other way round, the same files gave output arcs up to
# 35 ps longer at SS, in both kinds of view alike.
# The model would count the port driver into every arc, so set_driving_cell
# does nothing here.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
# Both kinds read the same top SPEF. The flat one adds the partition's own
# under every instance, into the same named set, since a read without a name
# replaces the files read before it.
read_spef -name $corner $top_parasitics
if {$kind eq "flat"} {
    foreach instance $partitions {
        read_spef -name $corner -path $instance $partition_parasitics
    }
}
define_scene $corner -liberty $libs -spef $corner

# A driver without parasitics is excused only when its net has no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated -name $corner
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no driver counts:\n$annotation"
}
set loaded {}
set heading ""
foreach line [split $annotation \n] {
    if {[string match "Found *" $line]} {
        set heading $line
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name] || ![string match "Found * unannotated drivers*" $heading]} continue
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
puts "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them with loads; $partial partially annotated"
if {$partial || [llength $loaded]} {
    error "parasitics missing on loaded nets: [lrange $loaded 0 9]"
}

set start [clock milliseconds]
write_timing_model -scene $corner -library_name csi_tracker_$corner -cell_name csi_tracker $out
puts [format "view: %s %s written in %.1f s to %s" $kind $corner [expr {([clock milliseconds] - $start) / 1000.0}] $out]
if {![file exists $out] || [file size $out] == 0} {
    error "write_timing_model wrote nothing to $out"
}
