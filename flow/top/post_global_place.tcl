# After global placement

source [file join [file dirname [info script]] clear_partitions.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
