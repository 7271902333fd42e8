# Scan flops: each plain flop becomes an SDFHx1 with SE on scan_en. SI is tied low
# until the chains are stitched in placement order. Flops on a clock that is held
# in scan (tck) and the synchronizers' first stages stay plain.
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_$clock_vt]
set scan_enable [$block findNet scan_en]

set held_nets {}
foreach port {tck} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
        lappend held_nets [[$bterm getNet] getName]
    }
}

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$clock_vt] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tied]
[$tie findITerm L] connect $tie_net

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx\d+_ASAP7_75t_} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [$clock_net getName] in $held_nets} {
        incr kept
        continue
    }
    set name [$inst getName]

    # The first stage of a csi_sync stays a plain flop off the chains, since a
    # scan path from it would load it beyond its second stage
    if {[regexp {u_sync[^/]*[./]stage1} $name]} {
        incr kept
        continue
    }
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
# The tie net is rewired by the chain stitching, so repair leaves it alone.
set_dont_touch [get_nets scan_si_tied]
puts "scan flops: $swapped swapped to [$scan_master getName], $kept kept plain"
