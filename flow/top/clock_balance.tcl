# Top register arrival against the partitions

# The flow sources this inside a procedure, so the helpers below share these
global balance_block balance_buffers balance_count balance_derate

set balance_block [ord::get_db_block]
set balance_buffers [lmap name $::env(TRUNK_BALANCE_BUFFERS) {lindex [get_lib_cells */$name] 0}]
set balance_count 0

# Read the partition's mean register arrival behind its clock pin
set file [open $::env(TRUNK_PARTITION_LATENCY)]
lassign [read $file] clock inner
close $file

# Nominal arrival at the slow corner, without the late derate of every clock path
set balance_derate [expr {1.0 + $::env(TRUNK_CLOCK_DERATE)}]
proc nominal_arrival {pin} {
    expr {[get_property $pin arrival_max_rise] / $::balance_derate}
}

# Collect the register clock pins below a net, through the tree's buffers
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [nominal_arrival [get_pins $pin]]}]
    }
    expr {$sum / [llength $pins]}
}

# Find the partitions' register arrival
set pins [get_pins -of_objects [get_cells -filter "ref_name == mpe_partition" *] -filter "name == core_clk"]
set target [expr {[mean_arrival [lmap pin $pins {get_full_name $pin}]] + $inner}]
puts [format "Balance: partitions' registers at %.1f ps at the slow corner" $target]

# Gather the groups: the registers of each tap and of each clock gate, each
# with the pins that a delay would drive
proc input_pins {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set iterm
    }
}

set groups {}
foreach net [$balance_block getNets] {
    if {![string match clock_tap_* [$net getName]] || [string match clock_tap_*_* [$net getName]]} {
        continue
    }
    dict set groups [$net getName] [list loads [input_pins $net] sinks [clock_sinks $net]]
}
foreach inst [$balance_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set groups [$inst getName] [list loads [list [$inst findITerm CLK]] sinks [clock_sinks [[$inst findITerm GCLK] getNet]]]
    }
}

# Delay each group that arrives early by whole buffers ahead of it, the
# larger buffer while the gap is above the step, until the gap is below the
# tolerance
dict for {name group} $groups {
    set sinks [dict get $group sinks]
    if {![llength $sinks]} {
        error "clock_balance.tcl: no registers below $name"
    }
    set loads [dict get $group loads]
    set before [mean_arrival $sinks]
    set arrival $before
    set added {}
    for {set round 0} {$round < 6} {incr round} {
        set gap [expr {$target - $arrival}]
        if {$gap < $::env(TRUNK_BALANCE_TOLERANCE)} {
            break
        }
        set box [[[lindex $loads 0] getInst] getBBox]
        set dbu [$balance_block getDbUnitsPerMicron]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        set cell [lindex $balance_buffers [expr {$gap > $::env(TRUNK_BALANCE_STEP) ? 0 : 1}]]
        incr balance_count
        set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
            -buffer_name clock_balance_$balance_count -net_name clock_balance_$balance_count
        lappend added [get_name $cell]
        estimate_parasitics -placement
        set arrival [mean_arrival $sinks]
    }
    puts [format "Balance: %-40s %4d registers at %6.1f ps, %6.1f ps after %d buffers (%s)" \
        $name [llength $sinks] $before $arrival [llength $added] [join $added]]
}
