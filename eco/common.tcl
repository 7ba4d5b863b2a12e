# Kit update ECO: steps shared by both levels

# Read the libraries of both corners, the frozen database and the updated layer RC
proc read_design {} {
    define_corners ss ff
    foreach {corner libs} [list ss $::env(ECO_SLOW_LIBS) ff $::env(ECO_FAST_LIBS)] {
        foreach lib $libs {
            read_liberty -corner $corner $lib
            if {[string match mpe_partition_*.lib [file tail $lib]]} {
                puts "eco: $corner partition view $lib"
            }
        }
    }
    read_db $::env(ECO_START_DB)
    set ::clock_tree_built 1

    # Keep repair off the spare cells and their ties
    # The flop stays free of dont_touch, which stops the tree builder.
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    foreach sdc $::env(ECO_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    source $::env(ECO_LAYER_RC)
}

# Read the banned list written by the kit update
proc banned_cells {} {
    set file [open $::env(ECO_BANNED)]
    set names [split [string trim [read $file]] \n]
    close $file
    if {[llength $names] == 0} {
        error "no banned cell in $::env(ECO_BANNED)"
    }
    return $names
}

# Count instances of banned masters, and of any XOR or XNOR
proc banned_instances {banned} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $banned || [string match X*OR2* $master]} {
            incr count
        }
    }
    return $count
}

# Record each instance's master and place, and each net's pins
proc snapshot {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] [net_pins $net]
    }
    return [dict create insts $insts nets $nets]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Tell whether two masters differ only in threshold voltage, with the same pins
proc same_footprint {first second} {
    regsub {_75t_(R|L|SL)$} $first {} first
    regsub {_75t_(R|L|SL)$} $second {} second
    expr {$first eq $second}
}

# Instances that are new, moved or of another footprint since a snapshot
proc changed_insts {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before insts $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $before insts $name] master x y orient
        lassign [$inst getLocation] new_x new_y
        if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient
            || ![same_footprint $master [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Signal nets whose pins changed or moved since a snapshot
proc changed_nets {before} {
    set nets {}
    foreach inst [changed_insts $before] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before nets $name] || [dict get $before nets $name] ne [net_pins $net]} {
            dict set nets $name $net
        }
    }
    return [dict values $nets]
}

# Place what changed, with every cell that is as the frozen database had it locked
proc place_changed {frozen} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [changed_insts $frozen] {
        dict set changed [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco: placing [dict size $changed] changed cells with [llength $locked] cells locked"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Replace each banned instance by allowed cells of its function
# XOR2 is AOI21(A, B, NOR2(A, B)) and XNOR2 is OAI21(A, B, NAND2(A, B)). The
# output cell keeps the old name. SLVT becomes LVT, which keeps the SLVT share
# for repair. A banned buffer or inverter takes its LVT twin, whose pins are
# the same.
proc replace_banned {banned} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set gates 0
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $banned} {
            continue
        }
        if {![regexp {^(XOR2|XNOR2|BUF|HB1|INV)[^_]*_ASAP7_75t_(R|L|SL)$} $master -> family threshold]} {
            error "no replacement for $master"
        }
        set threshold [expr {$threshold eq "SL" ? "L" : $threshold}]

        # Swap buffers and inverters for their LVT twins
        if {$family ni {XOR2 XNOR2}} {
            regsub {_75t_SL$} $master _75t_L twin
            $inst swapMaster [$db findMaster $twin]
            incr swapped
            continue
        }

        # Build the gate pair in place of the XOR2 or XNOR2
        if {$family eq "XOR2"} {
            set front NOR2x1_ASAP7_75t_$threshold
            set back AOI21x1_ASAP7_75t_$threshold
        } else {
            set front NAND2x1_ASAP7_75t_$threshold
            set back OAI21x1_ASAP7_75t_$threshold
        }
        set name [$inst getName]
        set a [[$inst findITerm A] getNet]
        set b [[$inst findITerm B] getNet]
        set y [[$inst findITerm Y] getNet]
        lassign [$inst getLocation] x y_location
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst

        set front_inst [odb::dbInst_create $block [$db findMaster $front] ${name}_eco_front]
        set back_inst [odb::dbInst_create $block [$db findMaster $back] $name]
        set middle [odb::dbNet_create $block ${name}_eco_net]
        [$front_inst findITerm A] connect $a
        [$front_inst findITerm B] connect $b
        [$front_inst findITerm Y] connect $middle
        [$back_inst findITerm A1] connect $a
        [$back_inst findITerm A2] connect $b
        [$back_inst findITerm B] connect $middle
        if {$y ne "NULL"} {
            [$back_inst findITerm Y] connect $y
        }
        set width [[$front_inst getMaster] getWidth]
        foreach {cell offset} [list $front_inst 0 $back_inst $width] {
            $cell setOrient $orient
            $cell setLocation [expr {$x + $offset}] $y_location
            $cell setPlacementStatus PLACED
        }
        incr gates
    }
    global_connect
    puts "eco: $gates XOR2 and XNOR2 replaced by gate pairs, $swapped buffers and inverters swapped to LVT"
}

# SLVT share of the logic cells, in percent
proc slvt_share {} {
    set all 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        incr all
        if {[string match *_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    expr {100.0 * $slvt / $all}
}

# Keep repair out of SLVT once the share nears the cap
proc limit_slvt {cap} {
    set share [slvt_share]
    puts [format "eco: SLVT share %.1f%%" $share]
    if {$share > $cap - 1.0} {
        set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
        puts "eco: SLVT cells are dont_use from here on"
    }
}

# Reroute the nets whose pins changed or moved since a snapshot
# The edits since that snapshot lie inside global_route -start_incremental.
proc reroute {before} {
    set nets [changed_nets $before]
    puts "eco: rerouting [llength $nets] nets"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    if {[llength $nets] == 0} {
        return
    }
    detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
        -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 0
}

# Extract with the updated rules and time both corners on those parasitics
proc extract_and_time {name} {
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    set spef $::env(ECO_OUT)/$name.spef
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: %s setup %.1f ps, hold %.1f ps" $name $setup $hold]
    return [list $setup $hold]
}

# Count the changed instances against the frozen database, fill left out
proc report_changes {frozen banned file} {
    set added 0
    set resized 0
    set moved 0
    set present {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match DECAP* $master]} {
            continue
        }
        if {![string match TAPCELL* $master]} {
            incr cells
        }
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $frozen insts $name]} {
            incr added
            continue
        }
        lassign [dict get $frozen insts $name] old_master x y orient
        lassign [$inst getLocation] new_x new_y
        if {$master ne $old_master} {
            incr resized
        }
        if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
            incr moved
        }
    }
    set removed 0
    dict for {name entry} [dict get $frozen insts] {
        set master [lindex $entry 0]
        if {![string match FILLER* $master] && ![string match DECAP* $master] && ![dict exists $present $name]} {
            incr removed
        }
    }
    set lines [list \
        "cells $cells" \
        "added $added" \
        "removed $removed" \
        "resized $resized" \
        "moved $moved" \
        "banned [banned_instances $banned]" \
        [format "slvt_pct %.2f" [slvt_share]] \
        [format "setup_ps %.1f" [sta::worst_slack -max]] \
        [format "hold_ps %.1f" [sta::worst_slack -min]]]
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts "eco: [join $lines {, }]"
}

# One round of repair on the parasitics in hand, then placement and reroute
proc repair_round {frozen setup_margin hold_margin slvt_cap} {
    set before [snapshot]
    global_route -start_incremental
    limit_slvt $slvt_cap
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    place_changed $frozen
    reroute $before
}

# Repair antennas on the new wires, fill, and write the layout
# The database and DEF are written before the last extraction, which drops
# the router's patches.
proc finish_layout {frozen} {
    set before [snapshot]
    global_route -start_incremental
    repair_antennas
    place_changed $frozen
    reroute $before
    check_antennas

    filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    check_placement
    write_db $::env(ECO_OUT)/final.odb
    write_def $::env(ECO_OUT)/final.def
    write_verilog $::env(ECO_OUT)/final.v
    extract_and_time final
    write_sdc $::env(ECO_OUT)/final.sdc
}
