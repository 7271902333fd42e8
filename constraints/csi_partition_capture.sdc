# Sign-off constraints, capture mode
set ::sdc_mode capture
source [file join [file dirname [info script]] csi_partition_common.sdc]
