# Sign-off constraints, bist mode
set ::sdc_mode bist
source [file join [file dirname [info script]] csi_partition_common.sdc]
