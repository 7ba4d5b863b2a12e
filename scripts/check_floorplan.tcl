# Partition floorplan check

suppress_message ORD 2011
foreach lef $::env(FLOORPLAN_LEFS) {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc judge {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# Read the flow's settings
set settings [read [set file [open $::env(FLOORPLAN_CONFIG)]]]
close $file
proc setting {name} {
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $::settings -> value]} {
        error "$name is not set in $::env(FLOORPLAN_CONFIG)"
    }
    return $value
}
set top_layer [setting MAX_ROUTING_LAYER]
set chain_count [setting SCAN_CHAINS]
set keepout [expr {round([setting MACRO_PIN_KEEPOUT] * $dbu)}]
judge [expr {$top_layer eq "M6"}] "routing stops at $top_layer (M6)"
judge [expr {[setting MACRO_PIN_KEEPOUT] >= 7.5}] "pin edge keep-out of [setting MACRO_PIN_KEEPOUT] um (about 8)"

# Check the outline and utilization
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
judge [expr {abs($utilization - 53.0) <= 3.0}] [format "utilization %.1f%% (53 +- 3)" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($aspect - 1.0) <= 0.05}] [format "core %s x %s um, aspect %.3f (near square)" [um [$core dx]] [um [$core dy]] $aspect]

# Check each macro's place, orientation and pin edge
# The pin edge is the side of the placed macro nearest to its signal pins.
proc pin_side {inst} {
    set box [$inst getBBox]
    set x 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count}]
    expr {$x - [$box xMin] < [$box xMax] - $x ? "west" : "east"}
}
set tolerance [expr {round(0.1 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set accumulators {}
set codebooks {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 {lappend accumulators $inst}
        fakeram7_64x256 {lappend codebooks $inst}
    }
}
judge [expr {[llength $accumulators] == 4 && [llength $codebooks] == 1 && [llength $macros] == 5}] \
    "macros: [llength $accumulators] fakeregfile_64x64 and [llength $codebooks] fakeram7_64x256 of [llength $macros]"
foreach inst $accumulators {
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {[string match *_p0* $name]} {
        judge [expr {$inside && abs([$box xMin] - [$core xMin]) <= $tolerance}] "$name flush with the west core edge"
        judge [expr {[pin_side $inst] eq "east"}] "$name pins face east ([$inst getOrient])"
    } else {
        judge [expr {$inside && abs([$box xMax] - [$core xMax]) <= $tolerance}] "$name flush with the east core edge"
        judge [expr {[pin_side $inst] eq "west"}] "$name pins face west ([$inst getOrient])"
    }
}
foreach inst $codebooks {
    set name [$inst getName]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]
    judge [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] <= $tolerance}] "$name flush with the north core edge"
    judge [expr {abs($centre) <= $dbu}] "$name centred on the north edge (off by [um $centre] um)"
    set clear 1
    foreach other $accumulators {
        set other_box [$other getBBox]
        if {[$other_box yMax] > [$box yMin] && [$other_box xMax] + $keepout > [$box xMin] && [$other_box xMin] - $keepout < [$box xMax]} {
            set clear 0
        }
    }
    judge $clear "$name lies between the accumulator columns and their keep-outs"
}

# Check the keep-out in front of every pin edge
foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {$side eq "east"} {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $strip strip_left strip_bottom strip_right strip_top
    set covered 0
    foreach blockage [$block getBlockages] {
        set area_box [$blockage getBBox]
        if {[$area_box xMin] <= $strip_left && [$area_box xMax] >= $strip_right - $tolerance &&
            [$area_box yMin] <= $strip_bottom && [$area_box yMax] >= $strip_top} {
            set covered 1
        }
    }
    set filled 0.0
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|TIE)} [$master getName]]} {
            continue
        }
        set cell_box [$cell getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$x > $strip_left && $x < $strip_right && $y > $strip_bottom && $y < $strip_top} {
            set filled [expr {$filled + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set filled [expr {100.0 * $filled / (double($strip_right - $strip_left) * ($strip_top - $strip_bottom))}]
    judge $covered "[$inst getName] has a placement blockage of [um $keepout] um on its $side pin edge"
    judge [expr {$filled <= 10.0}] [format "%s pin edge strip %.1f%% filled, ties aside (at most 10%%)" [$inst getName] $filled]
}

# Check the pins
proc pins_like {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}
proc pin_box {bterm} {
    set pin [lindex [$bterm getBPins] 0]
    return [$pin getBBox]
}
# Supply pins are the M6 straps; signal pins are on the south edge.
set off_edge {}
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach shape [$pin getBoxes] {
                lappend supply_layers [[$shape getTechLayer] getName]
            }
        }
        continue
    }
    if {![llength $pins]} {
        lappend off_edge [$bterm getName]
        continue
    }
    foreach pin $pins {
        if {[[$pin getBBox] yMin] != [$die yMin]} {
            lappend off_edge [$bterm getName]
        }
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
                lappend high [$bterm getName]
            }
        }
    }
}
judge [expr {![llength $off_edge]}] "every pin is on the south edge [lrange $off_edge 0 4]"
judge [expr {![llength $high]}] "no pin above $top_layer [lrange $high 0 4]"
judge [expr {[lsort -unique $supply_layers] eq $top_layer}] "supply pins on [lsort -unique $supply_layers] ($top_layer)"
set groups {{index idx_*} {configuration cfg_*} {activation act_*} {drain drain_*}}
set previous_name ""
set previous_right ""
foreach group $groups {
    lassign $group name pattern
    set xs [lmap bterm [pins_like $block $pattern] {[pin_box $bterm] xMin}]
    if {![llength $xs]} {
        judge 0 "$name pins ($pattern) exist"
        continue
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    puts [format "      %-13s pins from %s to %s um" $name [um $left] [um $right]]
    if {$previous_right ne "" && $name ne "configuration"} {
        judge [expr {$left > $previous_right}] "$name pins lie east of the $previous_name pins"
    }
    if {$name ne "configuration"} {
        set previous_name $name
        set previous_right $right
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {core_clk core_rst_n} {
    set box [pin_box [$block findBTerm $name]]
    set offset [expr {([$box xMin] + [$box xMax]) / 2 - $middle}]
    judge [expr {abs($offset) <= 0.05 * [$die dx]}] "$name central (off by [um $offset] um)"
}

# Check that the grid and any wiring stay at or below the top layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set too_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {[$shape isVia]} {
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr too_high
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer_name [lmap shape [$wire getShapes] {[[$shape getTechLayer] getName]}] {
            if {[[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel] > $top_level} {
                incr too_high
            }
        }
    }
}
judge [expr {!$too_high}] "no wire above $top_layer ($too_high found)"

# Trace the scan chains through buffers and inverters
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]}
}
proc scan_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
# Leave out the spare flops that nothing reads, which join no chain until a
# fix uses them
set scan_flops 0
set idle_spares 0
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && [string match spare_* [$inst getName]]} {
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            incr idle_spares
            continue
        }
    }
    if {[string match SDFH* $name]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
        lappend plain_flops [$inst getName]
    }
}
judge [expr {![llength $plain_flops]}] "every register is a scan flop [lrange $plain_flops 0 4]"
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [$block findBTerm scan_in\[$chain\]]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        judge 0 "scan_in\[$chain\] drives a chain"
        continue
    }
    set sinks [scan_sinks [$start getNet]]
    set length 0
    set ending ""
    while {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "flop" && $length <= $scan_flops} {
        incr length
        set sinks [scan_sinks [[[lindex $sinks 0 1] findITerm QN] getNet]]
    }
    if {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "port"} {
        set ending [lindex $sinks 0 1]
    }
    judge [expr {$ending eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] through $length flops to [expr {$ending eq "" ? "no single end" : $ending}]"
    lappend lengths $length
    incr stitched $length
}
judge [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops are on the chains ($idle_spares idle spare flops left out)"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    judge [expr {$spread <= [llength $lengths]}] "chain lengths $lengths are balanced"
}

# Check that scan_en reaches every scan flop through a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set queue [list $enable_net]
set enables 0
while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
            incr enables
        } elseif {[is_repeater [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
set port_loads [llength [$enable_net getITerms]]
judge [expr {$enables == $scan_flops}] "scan_en reaches $enables of $scan_flops scan enables"
judge [expr {$port_loads <= 16}] "scan_en port drives $port_loads pins through its buffer tree (at most 16)"

if {$failures} {
    puts "Floorplan check: $failures failures"
    exit 1
}
puts "Floorplan check passed"
