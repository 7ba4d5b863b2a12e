# After the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Free scan_en and give it its hold budget, so that hold repair also covers
# the scan paths, which functional mode would otherwise leave untimed
read_sdc [file join [file dirname [info script]] scan_enable.tcl]
estimate_parasitics -placement

# Bring the top's registers to the partitions' register arrival
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
estimate_parasitics -placement

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_name 4_top_cts
source [file join [file dirname [info script]] report_place.tcl]
