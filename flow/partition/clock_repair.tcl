# Timing repair after the clock tree

set block [ord::get_db_block]

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tell whether a net reaches the clock port through tree buffers alone
proc free_running {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Collect the leaf nets of the register tree
# Nets behind clock gates are left out, because the memories run on the
# free clock.
set leaves {}
set free {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $free $name]} {
        dict set free $name [expr {[llength [$net getBTerms]] == 0 && [free_running $net]}]
    }
    if {[dict get $free $name]} {
        lappend leaves [list {*}[centre_of [$inst getBBox]] $net]
    }
}
if {![llength $leaves]} {
    error "no register of the clock tree is driven by a tree buffer"
}

# Give each memory a clock buffer of its own beside its nearest leaf
# The new buffer is driven from the same net as that leaf's buffer, so the
# memory sees the registers' latency. Hung on the leaf itself, the memory's
# two 25 fF clock pins slowed the leaf's edge to 140 ps at typical.
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "no cell $::env(MEMORY_CLOCK_BUFFER)"
}
set memories {}
foreach entry $::memory_clock_pins {
    dict lappend memories [lindex $entry 0] [lindex $entry 1]
}
dict for {inst_name pin_names} $memories {
    set memory [$block findInst $inst_name]
    set iterms [lmap pin_name $pin_names {$memory findITerm $pin_name}]
    lassign [centre_of [[lindex $iterms 0] getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    set stem [string map {. _ / _} $inst_name]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$stem]
    set clock_net [odb::dbNet_create $block clknet_memory_$stem]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    $buffer setLocation [expr {[[$leaf_buffer getBBox] xMin]}] [expr {[[$leaf_buffer getBBox] yMin]}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock of %s from %s, beside %s, %.1f um from its register" $inst_name [$parent getName] \
        [$leaf_buffer getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect
detailed_placement

# Read the constraints again so that the port delays follow the tree
set ::clock_tree_built 1
source $::env(PARTITION_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree
report_clock_skew -digits 1

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
