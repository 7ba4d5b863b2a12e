# Top floorplan and scan check

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc check {condition message} {
    upvar #0 failures failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

# Read the flow's settings
set settings [dict create]
set file [open $::env(TOP_CONFIG)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

# Die
puts "Die"
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
check {$width > $height} [format "long side west to east (%.2f x %.2f um)" $width $height]
check {$width / $height >= 1.9 && $width / $height <= 2.3} [format "aspect %.2f, about 2:1" [expr {$width / $height}]]
check {abs($width - 500) <= 25 && abs($height - 232) <= 12} "size near 500 x 232 um"

# Partitions
puts "Partitions"
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mpe_partition" && [regexp {^u_partition_(\d+)$} [$inst getName] -> index]} {
        dict set partitions $index $inst
    }
}
check {[lsort -integer [dict keys $partitions]] eq {0 1 2 3 4 5 6 7}} "u_partition_0 to u_partition_7 present"
set boxes [dict create]
dict for {index inst} $partitions {
    set box [$inst getBBox]
    dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set box_width [expr {[$box xMax] - [$box xMin]}]
    set box_height [expr {[$box yMax] - [$box yMin]}]
    set aspect [expr {double($box_width) / $box_height}]
    check {$aspect > 0.9 && $aspect < 1.1} [format "%s near-square (%.2f x %.2f um)" [$inst getName] [um $box_width] [um $box_height]]
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] fixed"
    set orient [$inst getOrient]
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    check {$orient eq $expected} "[$inst getName] orientation $orient, expected $expected"

    # Pins of the partition face the spine
    set facing 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        set edge_y [expr {$index < 4 ? [$box yMin] : [$box yMax]}]
        if {abs($y - $edge_y) > $dbu} {
            set facing 0
        }
    }
    check {$facing} "[$inst getName] pins face the spine"
}
if {[dict size $boxes] == 8} {
    set spine_bottom 0
    set spine_top 0
    for {set column 0} {$column < 4} {incr column} {
        lassign [dict get $boxes $column] ux0 uy0 ux1 uy1
        lassign [dict get $boxes [expr {$column + 4}]] lx0 ly0 lx1 ly1
        check {$ux0 == $lx0} "partitions $column and [expr {$column + 4}] share a column"
        set spine [um [expr {$uy0 - $ly1}]]
        check {$spine > 0 && $spine <= 12.0} [format "spine under partition %d %.3f um" $column $spine]
        if {$column < 3} {
            lassign [dict get $boxes [expr {$column + 1}]] nx0
            set channel [um [expr {$nx0 - $ux1}]]
            check {$channel > 0 && $channel <= 12.0} [format "channel east of column %d %.3f um" $column $channel]
        }
    }
    set west [um [expr {[lindex [dict get $boxes 0] 0] - [$die xMin]}]]
    set east [um [expr {[$die xMax] - [lindex [dict get $boxes 3] 2]}]]
    check {$west >= 18.0 && $west <= 26.0} [format "west strip %.3f um" $west]
    check {$east >= 18.0 && $east <= 26.0} [format "east strip %.3f um" $east]
}

# Pins
puts "Pins"
set misplaced {}
set layers_ok 1
set apb_east 0
set clock_x ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        lappend misplaced "$name unplaced"
        continue
    }
    if {[regexp {^(op|cmd)_} $name]} {
        set edge west
    } elseif {[string match res_* $name]} {
        set edge east
    } else {
        set edge south
    }
    set on_edge 1
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            switch $edge {
                west { set touch [expr {[$shape xMin] == [$die xMin]}] }
                east { set touch [expr {[$shape xMax] == [$die xMax]}] }
                south { set touch [expr {[$shape yMin] == [$die yMin]}] }
            }
            set on_edge [expr {$on_edge && $touch}]
        }
    }
    if {!$on_edge} {
        lappend misplaced "$name not on the $edge edge"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M2 M3 M4 M5 M6 M7}} {
                set layers_ok 0
                lappend misplaced "$name on $layer"
            }
        }
    }
    if {[string match apb_* $name]} {
        set apb_east [expr {max($apb_east, $x)}]
    }
    if {$name eq "core_clk"} {
        set clock_x $x
    }
}
check {![llength $misplaced]} "every port on its edge: op_ and cmd_ west, res_ east, the rest south [lrange $misplaced 0 4]"
check {$layers_ok} "port pins on M2 to M7"
check {[um $apb_east] <= [um [$die dx]] / 4} [format "APB at the west end of the south edge (east end %.1f um)" [um $apb_east]]
check {$clock_x ne "" && abs([um $clock_x] - [um [expr {[$die xMin] + [$die dx] / 2}]]) <= 5.0} "core_clk at the centre of the south edge"

# Routing layers
puts "Layers"
check {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] eq "M2"} "lowest signal layer M2"
check {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "M7"} "highest signal layer M7"
set signal_high 0
set supply_high 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer in {M8 M9}} {
                if {$supply} {
                    incr supply_high
                } else {
                    incr signal_high
                }
            }
        }
    }
}
check {!$signal_high} "M8 and M9 carry supply only"
check {$supply_high > 0} "supply straps on M8 and M9"

# Taps
puts "Taps"
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set far 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set positions [lsort -integer [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]]
    set inside [lmap x $positions {expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]}}]
    if {![llength $inside]} {
        incr far
        continue
    }
    set reach [expr {max([lindex $inside 0] - [$box xMin], [$box xMax] - [lindex $inside end])}]
    foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
        set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    if {$reach > 30 * $dbu} {
        incr far
    }
}
check {!$far} "every row site within 30 um of a tap in its row ($far rows beyond)"

# Cells clear of the partitions, beyond what legalization moves
set margin [expr {2 * $dbu}]
set inside 0
set cells 0
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {index partition} $boxes {
        lassign $partition x0 y0 x1 y1
        if {$x > $x0 + $margin && $x < $x1 - $margin && $y > $y0 + $margin && $y < $y1 - $margin} {
            incr inside
        }
    }
}
check {!$inside} "no cell over 2 um inside a partition ($inside of $cells)"

# Scan chains
puts "Scan"
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Loads of a net through buffers and inverters, as {instance pin} pairs and port names
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend found {*}[loads_of [[$inst findITerm Y] getNet]]
        } else {
            lappend found [list $inst [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set from [driver_of $net]
        if {$from eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $from]} {
            return [$from getName]
        }
        set source [$from getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[is_repeater $source]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Leave out the spare flops that nothing reads, which join no chain until a
# fix uses them
set scan_flops [dict create]
set idle_spares 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match DFF* $cell]} {
        check 0 "[$inst getName] is a $cell, not a scan flop"
    }
    if {[string match SDF* $cell] && [string match spare_* [$inst getName]]} {
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            incr idle_spares
            continue
        }
    }
    if {[string match SDF* $cell]} {
        dict set scan_flops $inst [clock_of $inst]
    }
}
puts "  $idle_spares idle spare flops left out of the chains"

# Follow each of the top's chains from scan_in to scan_out
set domains {32 core_clk 33 core_clk 34 core_clk 35 apb_clk}
set chained [dict create]
dict for {chain clock} $domains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set steps [loads_of [$port getNet]]
    set length 0
    set ok 1
    set ended 0
    while {[llength $steps] == 1} {
        lassign [lindex $steps 0] inst pin
        if {$inst eq "port"} {
            set ended [expr {$pin eq "scan_out\[$chain\]"}]
            break
        }
        if {$pin ne "SI" || ![dict exists $scan_flops $inst] || [dict exists $chained $inst]} {
            set ok 0
            break
        }
        if {[dict get $scan_flops $inst] ne $clock} {
            set ok 0
            puts "        [$inst getName] on [dict get $scan_flops $inst] in chain $chain"
        }
        dict set chained $inst $chain
        incr length
        set steps [lmap load [loads_of [[$inst findITerm QN] getNet]] {
            lassign $load target pin
            expr {$pin eq "SI" || ($target eq "port" && [string match scan_out* $pin]) ? $load : [continue]}
        }]
    }
    check {$ok && $ended && $length > 0} "chain $chain: $length flops on $clock from scan_in to scan_out"
}
check {[dict size $chained] == [dict size $scan_flops]} "every top flop on a chain ([dict size $chained] of [dict size $scan_flops])"

# Partition chains pass straight through
set through 1
for {set chain 0} {$chain < 32} {incr chain} {
    set partition "u_partition_[expr {$chain / 4}]"
    set pin "scan_in\[[expr {$chain % 4}]\]"
    set loads [loads_of [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {[llength $loads] != 1 || [[lindex $loads 0 0] getName] ne $partition || [lindex $loads 0 1] ne $pin} {
        set through 0
    }
    set from [[[$block findBTerm "scan_out\[$chain\]"] getNet] getName]
    set source [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while {$source ne "NULL" && ![string match *dbBTerm* $source] && [is_repeater [$source getInst]]} {
        set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL" || [string match *dbBTerm* $source] || [[$source getInst] getName] ne $partition
        || [[$source getMTerm] getName] ne "scan_out\[[expr {$chain % 4}]\]"} {
        set through 0
    }
}
check {$through} "chains 0 to 31 run from their ports through their partitions"

# A synchronizer's first stage, whose data comes from an asynchronous input or
# another domain, feeds its second stage and nothing else
set asynchronous {core_rst_n apb_rst_n}
set first_stages 0
set bad_stages {}
dict for {inst clock} $scan_flops {
    set from [driver_of [[$inst findITerm D] getNet]]
    while {$from ne "NULL" && ![string match *dbBTerm* $from] && [is_repeater [$from getInst]]} {
        set from [driver_of [[[$from getInst] findITerm A] getNet]]
    }
    if {$from eq "NULL"} {
        continue
    }
    if {[string match *dbBTerm* $from]} {
        set first [expr {[$from getName] in $asynchronous}]
    } else {
        set source [$from getInst]
        set first [expr {[dict exists $scan_flops $source] && [dict get $scan_flops $source] ne $clock}]
    }
    if {!$first} {
        continue
    }
    incr first_stages
    set targets [lsort -unique [lmap load [loads_of [[$inst findITerm QN] getNet]] {lindex $load 0}]]
    if {[llength $targets] != 1 || [lindex $targets 0] eq "port"} {
        lappend bad_stages [$inst getName]
    }
}
check {![llength $bad_stages]} "$first_stages synchronizer first stages feed only their next stage [lrange $bad_stages 0 3]"

# Scan enable tree
set scan_net [[$block findBTerm scan_en] getNet]
set enables [lmap load [loads_of $scan_net] {expr {[lindex $load 1] in {SE TE scan_en} ? $load : [continue]}}]
set widest 0
foreach net [$block getNets] {
    if {[string match scan_en* [$net getName]]} {
        set widest [expr {max($widest, [$net getITermCount])}]
    }
}
set flop_enables 0
set gate_enables 0
set partition_enables 0
foreach load $enables {
    lassign $load inst pin
    if {[dict exists $scan_flops $inst]} {
        incr flop_enables
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        incr gate_enables
    } elseif {[$inst isBlock]} {
        incr partition_enables
    }
}
check {$flop_enables == [dict size $scan_flops]} "scan_en reaches every scan flop ($flop_enables)"
check {$partition_enables == 8} "scan_en reaches every partition"
puts "        scan_en also reaches $gate_enables clock gates"
# A branch drives up to about 40 leaf buffers and a leaf 32 flops, while an
# unbuffered enable would load every one of the 3,000 scan flops.
check {[$scan_net getITermCount] <= 2 && $widest <= 64} "scan_en buffered as a tree (widest net $widest pins)"

# Report figures
puts "Figures"
set strip_area 0
set cell_area 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set strip_area [expr {$strip_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "  cells %d, SLVT %.1f%%, cell area %.0f um2, row area %.0f um2, utilization %.1f%%" \
    $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}] $cell_area $strip_area [expr {100.0 * $cell_area / $strip_area}]]

if {$failures} {
    puts "Top floorplan check: $failures failures"
    exit 1
}
puts "Top floorplan check: passed"
exit 0
