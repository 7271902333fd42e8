# Extraction of a routed database in a session of its own, for a stage that
# writes the database again. Extraction orders each net's wire, and the
# ordered wire has lost the detailed router's patches (the small rectangles
# that meet the minimum area): the top's trim stage wrote its database after
# extracting, and the sign-off command's routing check then found 24,620
# minimum-area markers on M2 and 3,633 corner-spacing markers in the final
# layout (run signoff-6, start 6). Reads SPEF_INPUT, writes SPEF_OUTPUT.
source [file dirname [info script]]/common.tcl
read_db $::env(SPEF_INPUT)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)
