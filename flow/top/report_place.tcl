# Placement report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/$report_name.rpt
set report [open $report_file w]

# Time the placed top with the partitions as their Liberty views
estimate_parasitics -placement
puts $report "Setup at the slow corner"
puts $report [format "  worst slack %.1f ps, total negative slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "  hold worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Count cells and thresholds
set cells 0
set slvt 0
set regions [dict create]
set partitions {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend partitions [$inst getBBox]
    }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $partitions {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $partitions {$box xMax}]]
set spine_low [tcl::mathfunc::min {*}[lmap box $partitions {expr {[$box yMin] < 100000 ? [$box yMax] : [continue]}}]]
set spine_high [tcl::mathfunc::max {*}[lmap box $partitions {expr {[$box yMin] > 100000 ? [$box yMin] : [continue]}}]]

proc region_of {x y west_edge east_edge spine_low spine_high} {
    if {$x < $west_edge} {
        return west
    } elseif {$x > $east_edge} {
        return east
    } elseif {$y >= $spine_low && $y <= $spine_high} {
        return spine
    }
    return channels
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $west_edge $east_edge $spine_low $spine_high]
    dict set regions $region cells [expr {[dict exists $regions $region cells] ? [dict get $regions $region cells] + $area : $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $west_edge $east_edge $spine_low $spine_high]
    dict set regions $region rows [expr {[dict exists $regions $region rows] ? [dict get $regions $region rows] + $area : $area}]
}
puts $report [format "Cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $report "Utilization by region (cells and taps over rows)"
foreach region {west spine channels east} {
    if {[dict exists $regions $region rows]} {
        set used [expr {[dict exists $regions $region cells] ? [dict get $regions $region cells] : 0}]
        puts $report [format "  %-9s %8.0f um2 of %8.0f um2, %5.1f%%" $region $used [dict get $regions $region rows] \
            [expr {100.0 * $used / [dict get $regions $region rows]}]]
    }
}

# List the worst paths
puts $report ""
close $report
report_clock_min_period >> $report_file
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap slew} >> $report_file
report_checks -path_delay max -path_group apb_clk -fields {fanout cap slew} >> $report_file
puts [exec head -12 $report_file]
