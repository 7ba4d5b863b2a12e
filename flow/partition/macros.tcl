# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set keepout [expr {round($::env(MACRO_PIN_KEEPOUT) * $dbu)}]

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc size_of {block name} {
    set master [[$block findInst $name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Keep placement out of the strip in front of a pin edge
# The strip is left to the hold buffers of the macro's inputs, so it is a soft
# blockage that later repair may fill.
proc keep_pin_edge_free {block name side keepout} {
    set box [[$block findInst $name] getBBox]
    if {$side eq "east"} {
        set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
    } else {
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
    }
    $blockage setSoft
}

# Find the macros by master
set regfiles [macros_of $block fakeregfile_64x64]
set codebooks [macros_of $block fakeram7_64x256]
if {[llength $regfiles] != 4 || [llength $codebooks] != 1} {
    error "expected 4 fakeregfile_64x64 and 1 fakeram7_64x256, found [llength $regfiles] and [llength $codebooks]"
}
set west [lsearch -all -inline $regfiles *_p0*]
set east [lsearch -all -inline $regfiles *_p1*]
if {[llength $west] != 2 || [llength $east] != 2} {
    error "accumulator macros are not named *_p0* and *_p1*: $regfiles"
}

# Stack the accumulator columns about the core's middle height
# Lanes 0 and 1 (p0) are west and lanes 2 and 3 (p1) east. The LEF has its
# pins on the left edge, so the west column is mirrored to face the lanes.
# Each macro is snapped to put its pins on track, so the upper one of a
# column starts a little above the lower one's top.
lassign [size_of $block [lindex $regfiles 0]] regfile_width regfile_height
set column_bottom [expr {($core_bottom + $core_top) / 2 - $regfile_height}]
set y $column_bottom
foreach name $west {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
    keep_pin_edge_free $block $name east $keepout
    set y [expr {double([[[$block findInst $name] getBBox] yMax]) / $dbu + 0.1}]
}
set y $column_bottom
foreach name $east {
    place_macro -macro_name $name -location [list [expr {$core_right - $regfile_width}] $y] -orientation R0
    keep_pin_edge_free $block $name west $keepout
    set y [expr {double([[[$block findInst $name] getBBox] yMax]) / $dbu + 0.1}]
}

# Put the codebook in the middle of the north edge, pins toward the west lanes
set codebook [lindex $codebooks 0]
lassign [size_of $block $codebook] codebook_width codebook_height
# Lower it by a track until the snap to the pin tracks keeps it inside the core.
set y [expr {$core_top - $codebook_height}]
place_macro -macro_name $codebook -location [list [expr {($core_left + $core_right - $codebook_width) / 2}] $y] -orientation R0
while {[[[$block findInst $codebook] getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - 0.048}]
    [$block findInst $codebook] setPlacementStatus PLACED
    place_macro -macro_name $codebook -location [list [expr {($core_left + $core_right - $codebook_width) / 2}] $y] -orientation R0
}
keep_pin_edge_free $block $codebook west $keepout

# Report where they went
foreach name [concat $regfiles $codebooks] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "Macro %-28s %-18s %-3s (%.3f, %.3f) %s" $name [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getPlacementStatus]]
}
