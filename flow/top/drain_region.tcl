# Drain region

# Keep the drain in the east strip. Left free, the placer packs the result
# buffer into the spine at the mouth of the third channel, where the spine's
# wires then overflow the routing tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {[$block getDbUnitsPerMicron] * 108 / 100}]

proc is_register {inst} {
    regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

# Take the drain's registers by name, then every cell whose loads are all in
# the drain (or on its result ports) and every cell fed by the drain alone.
# Logic that the drain shares, such as the reset buffers, stays free.
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match u_drain.* [$inst getName]]} {
        dict set members $inst 1
    }
}
if {![dict size $members]} {
    error "drain_region.tcl: no register of u_drain found"
}
set registers [dict size $members]

set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        if {[dict exists $members $inst] || [$inst isBlock] || [is_register $inst] || [$inst getPlacementStatus] eq "FIRM"} {
            continue
        }
        set loads_in 0
        set loads_out 0
        set sources_in 0
        set sources_out 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        if {[dict exists $members [$load getInst]]} {
                            incr loads_in
                        } else {
                            incr loads_out
                        }
                    }
                }
                foreach port [$net getBTerms] {
                    if {[string match res_* [$port getName]]} {
                        incr loads_in
                    } else {
                        incr loads_out
                    }
                }
            } elseif {[$iterm isInputSignal]} {
                foreach source [$net getITerms] {
                    if {[$source isOutputSignal]} {
                        if {[dict exists $members [$source getInst]]} {
                            incr sources_in
                        } else {
                            incr sources_out
                        }
                    }
                }
                if {[llength [$net getBTerms]]} {
                    incr sources_out
                }
            }
        }
        if {($loads_in && !$loads_out) || ($sources_in && !$sources_out)} {
            dict set members $inst 1
            set grown 1
        }
    }
}

# Fence them between the partitions' east side and the core's
set east_edge [$core xMin]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
    }
}
set region [odb::dbRegion_create $block drain_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$east_edge + $halo}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region drain]
foreach inst [dict keys $members] {
    $group addInst $inst
}
puts "Drain region: $registers registers and [expr {[dict size $members] - $registers}] other cells east of\
    [format %.2f [expr {double($east_edge + $halo) / [$block getDbUnitsPerMicron]}]] um"
