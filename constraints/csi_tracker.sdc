# Flow constraints: functional clocks, with scan_en and test_mode free so that shift paths get hold repair too
set ::sdc_mode flow
source [file join [file dirname [info script]] csi_tracker_common.sdc]
