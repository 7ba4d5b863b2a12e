# Scan chains and scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {int(8.0 * $dbu)}]
set cluster_size 32
set cluster_bin [expr {int(20.0 * $dbu)}]
set chains {core_clk {32 33 34} apb_clk {35}}
set asynchronous_inputs {core_rst_n apb_rst_n}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

proc is_port {object} {
    string match *dbBTerm* $object
}

proc driver {net} {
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

# Follow a net back through buffers and inverters to the port or cell output that drives it
proc source_of {net} {
    while {1} {
        set from [driver $net]
        if {$from eq "NULL" || [is_port $from]} {
            return $from
        }
        set inst [$from getInst]
        if {![is_buffer $inst] && ![is_inverter $inst]} {
            return $from
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set from [driver $net]
        if {$from eq "NULL"} {
            break
        }
        if {[is_port $from]} {
            return [$from getName]
        }
        set inst [$from getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan_stitch.tcl: no clock port found for [[$iterm getInst] getName]"
}

# Flops that a net reaches through buffers and inverters, and whether anything else loads it
proc flop_loads {net} {
    set flops {}
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            lassign [flop_loads [[$inst findITerm Y] getNet]] more more_other
            lappend flops {*}$more
            incr other $more_other
        } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        } else {
            incr other
        }
    }
    if {[llength [$net getBTerms]]} {
        incr other
    }
    return [list $flops $other]
}

# Remove a cell and whatever drove only it
proc remove_dangling {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[$net getBTermCount]} {
            continue
        }
        set from [driver $net]
        if {[$net getITermCount] == 1 && $from ne "NULL"} {
            remove_dangling [$from getInst]
        }
        if {![$net getITermCount]} {
            odb::dbNet_destroy $net
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {block master name input output x y} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Move a point out of any partition to the nearest edge of it
proc outside_partitions {block x y} {
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] unused x y
        }
    }
    list $x $y
}

# Sort the scan flops by clock domain
# Spare flops stay out of the chains until a fix uses them.
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict lappend flops [clock_port [$inst findITerm CLK]] $inst
    }
}
dict for {clock members} $flops {
    if {![dict exists $chains $clock]} {
        error "scan_stitch.tcl: [llength $members] flops on $clock, which has no chain"
    }
    puts "Domain $clock: [llength $members] scan flops"
}

# Find each synchronizer by its first stage, whose data comes from an asynchronous
# input or from another clock domain. Its stages must follow each other in the chain,
# so that no stage but the last feeds anything except the next.
set domain_of [dict create]
dict for {clock members} $flops {
    foreach inst $members {
        dict set domain_of $inst $clock
    }
}
set later_stage [dict create]
set stages [dict create]
dict for {clock members} $flops {
    foreach inst $members {
        set from [source_of [[$inst findITerm D] getNet]]
        if {$from eq "NULL"} {
            continue
        }
        if {[is_port $from]} {
            set first [expr {[$from getName] in $asynchronous_inputs}]
        } else {
            set source_inst [$from getInst]
            set first [expr {[dict exists $domain_of $source_inst] && [dict get $domain_of $source_inst] ne $clock}]
        }
        if {!$first} {
            continue
        }
        set group [list $inst]
        set current $inst
        while {1} {
            lassign [flop_loads [[$current findITerm QN] getNet]] loads other
            if {$other || [llength $loads] != 1} {
                break
            }
            set current [lindex $loads 0]
            if {$current in $group || [dict get $domain_of $current] ne $clock} {
                break
            }
            lappend group $current
            dict set later_stage $current 1
        }
        dict set stages $inst $group
    }
}
puts "Found [dict size $stages] synchronizers"

# Share each domain's flops out to its chains from west to east, a synchronizer
# counting as one flop at its first stage
set chain_units [dict create]
dict for {clock members} $flops {
    set units {}
    foreach inst $members {
        if {![dict exists $later_stage $inst]} {
            lappend units [list {*}[centre $inst] $inst]
        }
    }
    set units [lsort -integer -index 0 $units]
    set numbers [dict get $chains $clock]
    set length [expr {([llength $units] + [llength $numbers] - 1) / [llength $numbers]}]
    foreach number $numbers {
        dict set chain_units $number [lrange $units 0 [expr {$length - 1}]]
        set units [lrange $units $length end]
    }
}

# Order each chain one clock branch after another, west to east by the branch's
# mean place. Flops behind one clock gate share most of their tree, so a shift
# path within a branch meets hold with no buffers, where a hop between branches
# needs two on average.
set chain_flops [dict create]
dict for {number units} $chain_units {
    set branches [dict create]
    foreach unit $units {
        set clock_net [[[lindex $unit 2] findITerm CLK] getNet]
        dict lappend branches [$clock_net getName] $unit
    }
    set places {}
    dict for {name members} $branches {
        set sum 0
        foreach unit $members {
            incr sum [lindex $unit 0]
        }
        lappend places [list [expr {$sum / [llength $members]}] $name]
    }

    # Take each branch in 8 um columns, up one and down the next, so that it
    # ends at the south edge, where the chain's scan_out port is
    set ordered {}
    foreach place [lsort -integer -index 0 $places] {
        set members [dict get $branches [lindex $place 1]]
        set columns [lsort -integer -unique [lmap unit $members {expr {[lindex $unit 0] / $column_width}}]]
        set keyed {}
        foreach unit $members {
            lassign $unit x y inst
            set rank [lsearch -sorted -integer $columns [expr {$x / $column_width}]]
            set descending [expr {([llength $columns] - $rank) % 2 == 1}]
            lappend keyed [list $rank [expr {$descending ? -$y : $y}] $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        foreach unit [lsort -integer -index 0 $keyed] {
            set inst [lindex $unit 2]
            if {[dict exists $stages $inst]} {
                lappend ordered {*}[dict get $stages $inst]
            } else {
                lappend ordered $inst
            }
        }
    }
    dict set chain_flops $number $ordered
    puts "Chain $number: [dict size $branches] clock branches"
}

# Stitch each chain from its scan_in port to its scan_out port, with a buffer at each port
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
dict for {number members} $chain_flops {
    if {![llength $members]} {
        error "scan_stitch.tcl: chain $number is empty"
    }
    set input [$block findBTerm "scan_in\[$number\]"]
    set output [$block findBTerm "scan_out\[$number\]"]

    # Free scan_out from the constant that the netlist gives it
    set old [$output getNet]
    set port_net [odb::dbNet_create $block "scan_chain_${number}_out"]
    $output connect $port_net
    if {$old ne "NULL"} {
        set tie [driver $old]
        if {$tie ne "NULL" && ![is_port $tie] && [$old getITermCount] == 1 && ![$old getBTermCount]} {
            remove_dangling [$tie getInst]
        }
        if {![$old getITermCount] && ![$old getBTermCount]} {
            odb::dbNet_destroy $old
        }
    }

    set in_net [$input getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_chain_${number}_port"]
        $input connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_chain_${number}_in"]
    lassign [$input getFirstPinLocation] found x y
    add_buffer $block $port_buffer "scan_chain_${number}_in_buffer" $in_net $previous $x [expr {$y + $dbu}]

    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${number}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    lassign [$output getFirstPinLocation] found x y
    add_buffer $block $port_buffer "scan_chain_${number}_out_buffer" $previous $port_net $x [expr {$y + $dbu}]
    puts "Chain $number: [llength $members] flops"
}

# Gather every scan enable pin behind the port and drop the buffers in between
set scan_port [$block findBTerm scan_en]
set sinks {}
set dropped {}
set pending [list [$scan_port getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_inverter $inst]} {
            error "scan_stitch.tcl: scan_en is inverted at [$inst getName]"
        }
        if {[is_buffer $inst]} {
            set out [[$inst findITerm Y] getNet]
            lappend pending $out
            odb::dbInst_destroy $inst
            if {$out ne [$scan_port getNet] && ![$out getBTermCount]} {
                lappend dropped $out
            }
        } else {
            lappend sinks $iterm
        }
    }
}
set root_net [$scan_port getNet]
foreach iterm $sinks {
    $iterm disconnect
}
foreach net [lsort -unique $dropped] {
    if {![$net getITermCount] && ![$net getBTermCount]} {
        odb::dbNet_destroy $net
    }
}

# Cluster the sinks in 20 um squares, at most 32 to a leaf buffer
set bins [dict create]
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [centre [$iterm getInst]] x y
    }
    dict lappend bins [list [expr {$x / $cluster_bin}] [expr {$y / $cluster_bin}]] [list $x $y $iterm]
}
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set leaves {}
dict for {bin members} $bins {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $cluster_size} {
        set group [lrange $members $first [expr {$first + $cluster_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        lassign [outside_partitions $block $x $y] x y
        set index [llength $leaves]
        set net [odb::dbNet_create $block "scan_en_leaf_$index"]
        foreach member $group {
            [lindex $member 2] connect $net
        }
        lappend leaves [list $x $y $net $index]
    }
}

# Drive the leaves from one trunk buffer for each quarter of the die's width and
# each side of the spine, and the trunks from a buffer at the port
set die [$block getDieArea]
set trunks [dict create]
foreach leaf $leaves {
    lassign $leaf x y
    set key [list [expr {min(3, 4 * ($x - [$die xMin]) / [$die dx])}] [expr {2 * ($y - [$die yMin]) >= [$die dy]}]]
    dict lappend trunks $key $leaf
}
set trunk_net [odb::dbNet_create $block scan_en_trunk]
dict for {key members} $trunks {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    lassign [outside_partitions $block [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] x y
    set net [odb::dbNet_create $block "scan_en_branch_[join $key _]"]
    add_buffer $block $trunk_master "scan_en_branch_[join $key _]_buffer" $trunk_net $net $x $y
    foreach member $members {
        lassign $member leaf_x leaf_y leaf_net index
        add_buffer $block $leaf_master "scan_en_leaf_${index}_buffer" $net $leaf_net $leaf_x $leaf_y
    }
}
lassign [$scan_port getFirstPinLocation] found x y
add_buffer $block $trunk_master scan_en_port_buffer $root_net $trunk_net $x [expr {$y + $dbu}]
puts "Scan enable: [llength $sinks] pins, [llength $leaves] leaf buffers, [dict size $trunks] branch buffers"

# Keep the leaves as built, since timing repair otherwise merges them once the
# flow leaves scan_en free. The trunk and branches stay open to repair, which
# buffers their long wires.
foreach inst [$block getInsts] {
    if {[string match scan_en_leaf_*_buffer [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match scan_en_leaf_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
