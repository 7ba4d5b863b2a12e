# Targets outside sign-off

set slvt_limit 32.0
set utilization_target 53.0
set channel_limit 12.0
set copies 8

# Read cell and block sizes from the LEFs
array set size {}
array set site_height {}
foreach lef $env(TARGET_LEFS) {
    set file [open $lef]
    set macro ""
    set site ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set site ""
        } elseif {[regexp {^\s*SITE\s+(\S+)\s*$} $line -> site]} {
            set macro ""
        } elseif {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            if {$macro ne ""} {
                set size($macro) [list $width $height]
            } elseif {$site ne ""} {
                set site_height($site) $height
            }
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && ($name eq $macro || $name eq $site)} {
            set macro ""
            set site ""
        }
    }
    close $file
}

# Read a DEF's units, rows and placed components
proc read_def_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> dbu]} {
        error "$path has no UNITS DISTANCE MICRONS line"
    }
    set rows [regexp -all -inline {\n\s*ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+\d+\s+\d+} $text]
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        error "$path has no COMPONENTS section"
    }
    set components {}
    foreach entry [split [string range $text $start $end] ";"] {
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $entry -> name master]} {
            continue
        }
        set x ""
        set y ""
        set orient N
        regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> x y orient
        lappend components [list $name $master $x $y $orient]
    }
    if {![llength $components]} {
        error "$path lists no component"
    }
    return [list $dbu $rows $components]
}

# Count standard cells by threshold voltage, leaving out taps, fill and blocks
proc count_cells {components} {
    set counts [dict create L 0 R 0 SL 0 other 0]
    foreach component $components {
        set master [lindex $component 1]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr counts $vt
        } elseif {![regexp {^(fakeram|fakeregfile|mpe_partition)} $master]} {
            dict incr counts other
        }
    }
    return $counts
}

proc total_cells {counts} {
    expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}
}

set results {}
set passed 0
set failed 0
proc result {target level measured limit ok} {
    global results passed failed
    lappend results [list $target $level $measured $limit [expr {$ok ? "pass" : "FAIL"}]]
    if {$ok} {
        incr passed
    } else {
        incr failed
    }
}

puts "targets: reading $env(TARGET_PARTITION_DEF)"
lassign [read_def_file $env(TARGET_PARTITION_DEF)] partition_dbu partition_rows partition_components
puts "targets: reading $env(TARGET_TOP_DEF)"
lassign [read_def_file $env(TARGET_TOP_DEF)] top_dbu top_rows top_components

# SLVT share at each level and over all levels
set partition_counts [count_cells $partition_components]
set top_counts [count_cells $top_components]
set partition_cells [total_cells $partition_counts]
set top_cells [total_cells $top_counts]
set blocks [llength [lsearch -all -index 1 $top_components mpe_partition]]
if {$blocks != $copies} {
    puts "targets: the top places $blocks partitions, not $copies"
    result "partition copies" mpe_top $blocks $copies 0
}
foreach {level counts cells} [list mpe_partition $partition_counts $partition_cells mpe_top $top_counts $top_cells] {
    set share [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
    puts [format "targets: %s has %d cells, %d SLVT, %d LVT, %d RVT, %d of no Vt" $level $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts other]]
    result "SLVT share" $level [format "%.1f%%" $share] [format "<= %.0f%%" $slvt_limit] [expr {$cells > 0 && $share <= $slvt_limit}]
}
set all_cells [expr {$top_cells + $copies * $partition_cells}]
set all_slvt [expr {[dict get $top_counts SL] + $copies * [dict get $partition_counts SL]}]
set all_share [expr {100.0 * $all_slvt / max($all_cells, 1)}]
puts [format "targets: all levels hold %d cells, %d SLVT" $all_cells $all_slvt]
result "SLVT share" "all levels" [format "%.1f%%" $all_share] [format "<= %.0f%%" $slvt_limit] [expr {$all_share <= $slvt_limit}]

# Partition utilization: cells, taps and macros over the rows' bounding box
set core_area 0.0
set xmin ""
foreach row $partition_rows {
    regexp {ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)} $row -> site x y count step
    if {![info exists site_height($site)]} {
        error "no LEF gives the site $site"
    }
    set x0 [expr {double($x) / $partition_dbu}]
    set y0 [expr {double($y) / $partition_dbu}]
    set x1 [expr {$x0 + double($count) * $step / $partition_dbu}]
    set y1 [expr {$y0 + $site_height($site)}]
    if {$xmin eq ""} {
        lassign [list $x0 $y0 $x1 $y1] xmin ymin xmax ymax
    }
    set xmin [expr {min($xmin, $x0)}]
    set ymin [expr {min($ymin, $y0)}]
    set xmax [expr {max($xmax, $x1)}]
    set ymax [expr {max($ymax, $y1)}]
}
if {$xmin eq ""} {
    error "$env(TARGET_PARTITION_DEF) has no rows"
}
set core_area [expr {($xmax - $xmin) * ($ymax - $ymin)}]
set used_area 0.0
foreach component $partition_components {
    set master [lindex $component 1]
    if {[regexp {^(FILLER|DECAP)} $master]} {
        continue
    }
    if {![info exists size($master)]} {
        error "no LEF gives the size of $master"
    }
    lassign $size($master) width height
    set used_area [expr {$used_area + $width * $height}]
}
set utilization [expr {100.0 * $used_area / $core_area}]
puts [format "targets: partition core %.2f x %.2f um, %.1f um2 used of %.1f um2" [expr {$xmax - $xmin}] [expr {$ymax - $ymin}] $used_area $core_area]
result "utilization" mpe_partition [format "%.1f%%" $utilization] [format ">= %.0f%%" $utilization_target] [expr {$utilization >= $utilization_target}]

# Channels between partition columns and across the spine
if {![info exists size(mpe_partition)]} {
    error "no LEF gives the size of mpe_partition"
}
lassign $size(mpe_partition) block_width block_height
set boxes {}
foreach component $top_components {
    lassign $component name master x y orient
    if {$master ne "mpe_partition"} {
        continue
    }
    if {$x eq ""} {
        error "$name is not placed"
    }
    set width $block_width
    set height $block_height
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    set x0 [expr {double($x) / $top_dbu}]
    set y0 [expr {double($y) / $top_dbu}]
    lappend boxes [list $name $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

# Group the copies into rows by their lower edge, south first
set rows {}
foreach box [lsort -real -index 2 $boxes] {
    if {[llength $rows] && abs([lindex $rows end 0 2] - [lindex $box 2]) < 1.0} {
        lset rows end [concat [lindex $rows end] [list $box]]
    } else {
        lappend rows [list $box]
    }
}
foreach row $rows {
    set row [lsort -real -index 1 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
        set west [lindex $row [expr {$index - 1}]]
        set east [lindex $row $index]
        set gap [expr {[lindex $east 1] - [lindex $west 3]}]
        result "channel" "[lindex $west 0] to [lindex $east 0]" [format "%.2f um" $gap] [format "<= %.0f um" $channel_limit] [expr {$gap >= 0 && $gap <= $channel_limit}]
    }
}
for {set index 1} {$index < [llength $rows]} {incr index} {
    foreach north [lindex $rows $index] {
        foreach south [lindex $rows [expr {$index - 1}]] {
            if {[lindex $south 1] < [lindex $north 3] && [lindex $north 1] < [lindex $south 3]} {
                set gap [expr {[lindex $north 2] - [lindex $south 4]}]
                result "spine" "[lindex $south 0] to [lindex $north 0]" [format "%.2f um" $gap] [format "<= %.0f um" $channel_limit] [expr {$gap >= 0 && $gap <= $channel_limit}]
            }
        }
    }
}
if {[llength $rows] < 2} {
    result "spine" mpe_top "[llength $rows] row" "2 rows" 0
}

# Print the table
puts ""
puts [format "%-12s %-32s %10s %10s  %s" target level measured limit result]
foreach entry $results {
    puts [format "%-12s %-32s %10s %10s  %s" {*}$entry]
}
puts ""
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
