# Partition placement

# Partitions 0 to 3 fill the upper row and 4 to 7 the lower row, west to east,
# so that partitions k and k+4 share a column. Every column then sends one index
# bus pair east from the ingress and one drain bus pair on to the drain, and the
# drain words of the upper row (res_data[127:0]) stay north of the spine.
set channel 12.0
set spine 12.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Find the partitions by their cell
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mpe_partition"} {
        continue
    }
    if {![regexp {u_partition_(\d+)$} [$inst getName] -> index]} {
        error "partitions.tcl: unexpected partition instance [$inst getName]"
    }
    dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
    error "partitions.tcl: expected u_partition_0 to u_partition_7, found [dict keys $partitions]"
}

# Round the gaps down to whole sites and rows so they never exceed the limit
set master [[dict get $partitions 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set gap_x [expr {int($channel * $dbu / $site_width) * $site_width}]
set gap_y [expr {int($spine * $dbu / $row_height) * $row_height}]

# Centre the array in the core on the site and row grid
set array_width [expr {4 * $width + 3 * $gap_x}]
set array_height [expr {2 * $height + $gap_y}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set west [expr {[$core xMin] + (($core_width - $array_width) / 2 / $site_width) * $site_width}]
set south [expr {[$core yMin] + (($core_height - $array_height) / 2 / $row_height) * $row_height}]

# Place each partition, the lower row mirrored so its pins face the spine
dict for {index inst} $partitions {
    set column [expr {$index % 4}]
    set x [expr {$west + $column * ($width + $gap_x)}]
    if {$index < 4} {
        set y [expr {$south + $height + $gap_y}]
        set orient R0
    } else {
        set y $south
        set orient MX
    }
    # Let place_macro set the partition on the M5 tracks, which its pins need
    # for access in either orientation
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient
    $inst setPlacementStatus FIRM

    # Keep standard cells out of the partition during global placement
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts [format "Partition %s at %.3f %.3f %s" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}

# Check the channels after the snap to tracks
set boxes [lsort -integer -index 0 [lmap index {0 1 2 3} {
    set box [[dict get $partitions $index] getBBox]
    list [$box xMin] [$box xMax]
}]]
set widest 0
for {set column 1} {$column < 4} {incr column} {
    set widest [expr {max($widest, [lindex $boxes $column 0] - [lindex $boxes [expr {$column - 1}] 1])}]
}
if {$widest > $channel * $dbu} {
    error "partitions.tcl: a channel is [expr {double($widest) / $dbu}] um wide after the snap to tracks"
}
puts [format "Channels up to %.3f um, spine %.3f um, west strip %.3f um" \
    [expr {double($widest) / $dbu}] [expr {double($gap_y) / $dbu}] \
    [expr {double([lindex $boxes 0 0] - [$core xMin]) / $dbu}]]
