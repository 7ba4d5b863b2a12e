# Cells off the partitions

# Global placement leaves some repeaters of the nets that cross a partition on
# top of it. Move each to the nearest edge, where legalization would put it, so
# that the chains and the scan enable tree are built from real places.
set block [ord::get_db_block]
set margin [expr {[$block getDbUnitsPerMicron] * 3 / 2}]
set partitions {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend partitions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

set moved 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
    set x [expr {[$box xMin] + $half_width}]
    set y [expr {[$box yMin] + $half_height}]
    foreach partition $partitions {
        lassign $partition x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list [list [expr {$x - $x0}] [expr {$x0 - $half_width}] $y] \
            [list [expr {$x1 - $x}] [expr {$x1 + $half_width}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $half_height}]] \
            [list [expr {$y1 - $y}] $x [expr {$y1 + $half_height}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] unused x y
        $inst setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        incr moved
    }
}
puts "Moved $moved cells off the partitions"
