# Top grid: rails and M5/M6 straps for the top's own cells, M7 straps over
# everything, and an M8/M9 mesh under the bumps, VDD and VSS alternating.
# The mesh's straps are 2 um wide, the most that M8 and M9 allow, at a 5 um
# pitch per rail, so that each 16 um bump pad covers two or three straps of
# its own rail. Straps of 1.6 um at the 50 um bump pitch, fed at one point per
# bump, dropped 7.4% (run signoff-t1); most of it was along M8 and M9, which
# have 0.4 ohm a square. At a 10 um pitch, with M7 at 10.8 um, the partitions
# still dropped 2.34% (run signoff-2). On that layout, the mesh at 5 um gave
# 1.75%, and with M7 at 5.4 um as well 1.22% (run ir-t1). M7 carries 0.1% of
# the top's routing, so its straps cost no tracks that are needed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 are spaced out by hand: the stock arrays break V6 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.456

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells csi_partition -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Metric memories: M4 supply bars to the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
