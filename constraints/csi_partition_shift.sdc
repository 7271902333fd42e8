# Sign-off constraints, shift mode
set ::sdc_mode shift
source [file join [file dirname [info script]] csi_partition_common.sdc]
