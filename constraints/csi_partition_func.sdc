# Sign-off constraints, func mode
set ::sdc_mode func
source [file join [file dirname [info script]] csi_partition_common.sdc]
