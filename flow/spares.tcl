# Spare cell groups

# Every group holds the same cells, left to right in one row. Each entry is
# the name suffix, the master and the tie of each input, "hi" or "lo".
set spare_members {
    tiehi   TIEHIx1_ASAP7_75t_R  {}
    nand2_0 NAND2xp5_ASAP7_75t_R {A hi B hi}
    nand2_1 NAND2xp5_ASAP7_75t_R {A hi B hi}
    aoi22   AOI22xp5_ASAP7_75t_R {A1 hi A2 hi B1 hi B2 hi}
    flop    SDFHx1_ASAP7_75t_R   {CLK lo SE lo D hi SI hi}
    maj     MAJIxp5_ASAP7_75t_R  {A lo B lo C lo}
    buf     BUFx4_ASAP7_75t_R    {A lo}
    oai22   OAI22xp5_ASAP7_75t_R {A1 lo A2 lo B1 lo B2 lo}
    inv_0   INVx2_ASAP7_75t_R    {A lo}
    inv_1   INVx2_ASAP7_75t_R    {A lo}
    nor2_0  NOR2xp33_ASAP7_75t_R {A lo B lo}
    nor2_1  NOR2xp33_ASAP7_75t_R {A lo B lo}
    tielo   TIELOx1_ASAP7_75t_R  {}
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the plan: group name and centre in microns
set plan_file [open $::env(SPARE_GROUPS)]
set spare_plan {}
foreach line [split [read $plan_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(spare_g\d+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> name x y]} {
        error "spares.tcl: unreadable line in $::env(SPARE_GROUPS): $line"
    }
    lappend spare_plan $name $x $y
}
close $plan_file

# Add up the group's width
set group_width 0
foreach {suffix master_name ties} $spare_members {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares.tcl: no master $master_name"
    }
    dict set spare_masters $suffix $master
    incr group_width [$master getWidth]
}

# Collect the spans taken in each row by macros, taps and hard blockages
set rows [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set boxes [lmap inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    $inst getBBox
}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend boxes [$blockage getBBox]
    }
}
set taken {}
foreach box $boxes {
    set first [expr {max(0, ([$box yMin] - $core_bottom) / $row_height)}]
    for {set y [expr {$core_bottom + $first * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Find the free span of the group's width nearest a centre, in the nearest rows
proc spare_span {rows taken_name width x y} {
    upvar $taken_name taken
    set by_distance [lsort -integer -index 0 [lmap entry $rows {
        set row_box [[lindex $entry 1] getBBox]
        list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}] [lindex $entry 1]
    }]]
    foreach entry [lrange $by_distance 0 5] {
        set row [lindex $entry 1]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set first [expr {[$row_box xMin] + (($x - $width / 2 - [$row_box xMin]) / $site) * $site}]
        set spans [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]
        for {set step 0} {$step < 400} {incr step} {
            foreach start [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
                set end [expr {$start + $width}]
                if {$start < [$row_box xMin] || $end > [$row_box xMax]} {
                    continue
                }
                set free 1
                foreach span $spans {
                    if {$start < [lindex $span 1] && $end > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    return [list $row $start]
                }
            }
        }
    }
    return {}
}

# Place each group FIXED and tie its inputs
set spare_count 0
foreach {group x y} $spare_plan {
    set found [spare_span $rows taken $group_width [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$found eq {}} {
        error "spares.tcl: no free row span for $group near ($x, $y)"
    }
    lassign $found row left
    set row_box [$row getBBox]
    dict lappend taken [$row_box yMin] [list $left [expr {$left + $group_width}]]

    set high [odb::dbNet_create $block ${group}_hi]
    set low [odb::dbNet_create $block ${group}_lo]
    set place $left
    foreach {suffix master_name ties} $spare_members {
        set master [dict get $spare_masters $suffix]
        set inst [odb::dbInst_create $block $master ${group}_$suffix]
        $inst setOrient [$row getOrient]
        $inst setLocation $place [$row_box yMin]
        $inst setPlacementStatus FIRM
        incr place [$master getWidth]
        foreach {pin level} $ties {
            [$inst findITerm $pin] connect [expr {$level eq "hi" ? $high : $low}]
        }
        switch $suffix {
            tiehi { [$inst findITerm H] connect $high }
            tielo { [$inst findITerm L] connect $low }
        }
        incr spare_count
    }
    puts [format "Spare group %s at (%.3f, %.3f)" $group [expr {double($left) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
}

# Keep repair off the spares
# The flop stays free of dont_touch, which stops the tree builder.
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "Placed $spare_count spare cells in [expr {[llength $spare_plan] / 3}] groups"
