# Top rows and taps

# Rows stop one micron short of each partition's sides and two rows short of
# its top and bottom. The channel rows are then under 14 um long, which the tap
# inserter drops, so taps are placed here row by row instead.
set halo_x 1.08
set halo_y 0.54
set tap_step 50.0

cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap getWidth]
set step [expr {int($tap_step * $dbu)}]

# Place a tap at both ends of every row and every 50 um between them, staggered
# by half a step in alternate rows, so no site is over 25 um from a tap
set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set start [$box xMin]
    set end [expr {[$box xMax] - $tap_width}]
    set row_index [expr {([$box yMin] - [[$block getCoreArea] yMin]) / [$box dy]}]
    set places [list $start $end]
    set x [expr {$start + ($row_index % 2 ? $step / 2 : $step)}]
    while {$x < $end - $tap_width} {
        lappend places [expr {$start + (($x - $start) / $site_width) * $site_width}]
        incr x $step
    }
    foreach x [lsort -integer -unique $places] {
        set inst [odb::dbInst_create $block $tap "TAP_[incr count]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
puts "Placed $count taps in [llength [$block getRows]] rows"

# Place the spare cell groups
# They go in ahead of the power grid, whose global connection then reaches them.
source $::env(SPARE_CELLS_TCL)
