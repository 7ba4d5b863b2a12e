# After global placement

source [file join [file dirname [info script]] clear_partitions.tcl]
source [file join [file dirname [info script]] release_drain.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
# Join the supply pins of the cells added here
global_connect

set report_name 3_3_top_global_place
source [file join [file dirname [info script]] report_place.tcl]
