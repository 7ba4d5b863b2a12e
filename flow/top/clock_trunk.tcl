# Core clock trunk

# The flow sources this inside a procedure, so the helpers below share these
global block dbu trunk_cells trunk_nets chain_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set tap_buffer [[ord::get_db] findMaster $::env(TRUNK_TAP_BUFFER)]
set tap_stages $::env(TRUNK_TAP_STAGES)
set gate_stages $::env(TRUNK_GATE_TAP_STAGES)
set gate_cell [[ord::get_db] findMaster $::env(TRUNK_GATE_CELL)]
if {$trunk_buffer eq "NULL" || $tap_buffer eq "NULL" || $gate_cell eq "NULL"} {
    error "clock_trunk.tcl: no cell $::env(TRUNK_BUFFER), $::env(TRUNK_TAP_BUFFER) or $::env(TRUNK_GATE_CELL)"
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the clock port and the partitions' clock pins
set port [$block findBTerm core_clk]
set root [$port getNet]
set port_box [$port getBBox]
set centre_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set partition_pins {}
set north_edge {}
set south_edge {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "mpe_partition"} {
        continue
    }
    lappend partition_pins $iterm
    lassign [pin_centre $iterm] x y
    if {[$inst getOrient] eq "R0"} {
        lappend north_edge $y
    } else {
        lappend south_edge $y
    }
}
if {[llength $partition_pins] != 8 || [llength $north_edge] != 4} {
    error "clock_trunk.tcl: expected four partitions above and four below the spine on core_clk"
}

# Run the trunk along the middle of the spine
set spine_y [expr {([tcl::mathfunc::min {*}$north_edge] + [tcl::mathfunc::max {*}$south_edge]) / 2}]

# Group the pins into columns, west to east
set columns {}
foreach iterm $partition_pins {
    lassign [pin_centre $iterm] x y
    dict lappend columns $x $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
    error "clock_trunk.tcl: the partitions' clock pins stand in [llength $column_x] columns, not 4"
}
foreach x $column_x {
    if {[llength [dict get $columns $x]] != 2} {
        error "clock_trunk.tcl: column at [microns $x] um has [llength [dict get $columns $x]] clock pins"
    }
}

# Each half has a branch point midway between its two columns
set branch_x(west) [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set branch_x(east) [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set arms(west) [list outer [lindex $column_x 0] inner [lindex $column_x 1]]
set arms(east) [list inner [lindex $column_x 2] outer [lindex $column_x 3]]
puts [format "Trunk: port at %.2f um, spine at %.2f um, branch points at %.2f and %.2f um, columns at %s um" \
    [microns $centre_x] [microns $spine_y] [microns $branch_x(west)] [microns $branch_x(east)] \
    [join [lmap x $column_x {format %.2f [microns $x]}] ", "]]

# Keep the top's own sinks for the taps
set top_sinks {}
foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "mpe_partition"} {
        lappend top_sinks $iterm
    }
}

# Place a buffer with its centre at a point and wire it
proc add_buffer {name master x y input output} {
    set inst [odb::dbInst_create $::block $master $name]
    set x0 [expr {$x - [$master getWidth] / 2}]
    set y0 [expr {$y - [$master getHeight] / 2}]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type ne "SIGNAL"} {
            continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input
        } else {
            $iterm connect $output
        }
    }
    lappend ::trunk_cells $inst
    return $inst
}

proc add_net {name {kind trunk_nets}} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    lappend ::$kind $net
    return $net
}

# Chain buffers from a trunk net along a line towards their sinks
# No net takes the name of an instance, which the sign-off's parasitics check
# would mistake for a net without parasitics.
proc add_chain {name master input stages from_x from_y to_x to_y sinks} {
    set row_height [$master getHeight]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage - 1) / max(1, $stages - 1)}]
        set x [expr {round($from_x + $fraction * ($to_x - $from_x))}]
        set y [expr {round($from_y + $row_height + $fraction * ($to_y - $from_y))}]
        if {$stage == $stages} {
            set output [odb::dbNet_create $::block $name]
            $output setSigType CLOCK
        } else {
            set output [add_net ${name}_$stage chain_nets]
        }
        add_buffer ${name}_buffer_$stage $master $x $y $input $output
        set input $output
    }
    foreach iterm $sinks {
        $iterm connect $input
    }
    return [$input getName]
}

set trunk_cells {}
set trunk_nets {}
set chain_nets {}
set tap_nets {}

# Move every load off the port's net, which keeps only the first buffer
foreach iterm [$root getITerms] {
    $iterm disconnect
}

# Drive the rise through the centre channel from a buffer at the port
set half_width [expr {[$trunk_buffer getWidth] / 2}]
set row_height [$trunk_buffer getHeight]
set rise [add_net clock_trunk_rise]
set core [$block getCoreArea]
add_buffer clock_trunk_port $trunk_buffer $centre_x [expr {[$core yMin] + 3 * $row_height / 2}] $root $rise

foreach side {west east} {
    # Drive each half of the spine from the centre
    set offset [expr {$side eq "west" ? -($half_width + $row_height) : ($half_width + $row_height)}]
    set spine_net [add_net clock_trunk_$side]
    add_buffer clock_trunk_centre_$side $trunk_buffer [expr {$centre_x + $offset}] $spine_y $rise $spine_net

    # Drive each arm from the branch point to its column's two pins
    foreach {arm x} $arms($side) {
        set step [expr {$x < $branch_x($side) ? -1 : 1}]
        set arm_net [add_net clock_trunk_${side}_$arm]
        add_buffer clock_trunk_branch_${side}_$arm $trunk_buffer \
            [expr {$branch_x($side) + $step * ($half_width + $row_height)}] $spine_y $spine_net $arm_net
        foreach iterm [dict get $columns $x] {
            $iterm connect $arm_net
        }
    }

    # Tap the top's registers of this half at the branch point through delay
    # chains that run towards them, one to the clock gates and one to the
    # other registers, so that both arrive with the partitions' registers
    set gates {}
    set registers {}
    set sum_x 0
    set sum_y 0
    foreach iterm $top_sinks {
        lassign [pin_centre $iterm] x y
        if {($side eq "west") != ($x < $centre_x)} {
            continue
        }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {![llength $registers]} {
        error "clock_trunk.tcl: no top register in the $side half"
    }
    # Drive each gated tree from a stronger gate, so that it needs fewer levels
    foreach iterm $gates {
        [$iterm getInst] swapMaster $gate_cell
    }
    set sink_x [expr {$sum_x / [llength $registers]}]
    set sink_y [expr {$sum_y / [llength $registers]}]
    lappend tap_nets [add_chain clock_tap_$side $tap_buffer $spine_net $tap_stages $branch_x($side) $spine_y $sink_x $sink_y $registers]
    puts [format "Trunk: %s tap of %d registers behind %d stages of %s, ending at %.1f %.1f um" \
        $side [llength $registers] $tap_stages [$tap_buffer getName] [microns $sink_x] [microns $sink_y]]
    if {[llength $gates]} {
        lassign [pin_centre [lindex $gates 0]] gate_x gate_y
        lappend tap_nets [add_chain clock_gate_tap_$side $trunk_buffer $spine_net $gate_stages $branch_x($side) $spine_y $gate_x $gate_y $gates]
        puts "Trunk: $side tap of [llength $gates] clock gates behind $gate_stages stages"
    }
}
global_connect

# Legalize the trunk's cells where they stand and hold them there
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Route the trunk at double spacing, and keep repairs off the trunk and chains
# The width stays the default: the kit's width table allows no M6 or M7 wire
# between 0.032 and 0.16 um, and the router writes wider rules as taper,
# because the cuts below them would have to be as wide as the metal.
create_ndr -name clock_trunk -spacing {M6 *2 M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net [concat $trunk_nets $chain_nets] {
    set_dont_touch [$net getName]
}
foreach inst $trunk_cells {
    set_dont_touch [$inst getName]
}

# Build trees only below the taps, behind the clock gates and on apb_clk
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat $tap_nets $gated [[[$block findBTerm apb_clk] getNet] getName]]}"
puts "Trunk: [llength $trunk_cells] cells, trees below [llength $tap_nets] taps and [llength $gated] clock gates"
