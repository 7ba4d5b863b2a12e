# After detailed placement

set report_name 3_5_top_detail_place
source [file join [file dirname [info script]] report_place.tcl]
