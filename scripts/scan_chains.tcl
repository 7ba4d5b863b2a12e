# Scan chain trace

suppress_message ORD 2011

foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
set design [$block getName]
puts "scan chains: tracing $design from $::env(SCAN_DEF)"

# Read the chains of a hardened block, as traced in its own run
# Each line holds the block's scan_out index, its scan_in index, the flop count
# and the number of inversions along the chain.
array set inner {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
    set file [open $::env(SCAN_BLOCK_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 4} {
            lassign $line out in flops inversions
            set inner($out) [list $in $flops $inversions]
        }
    }
    close $file
}

proc port_index {name} {
    if {![regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> index]} {
        return -1
    }
    return $index
}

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

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Walk one chain back from its scan output to the scan input that feeds it
# A flop is counted through SI to QN, which inverts on this kit. Buffers and
# inverters are followed, and a hardened block is crossed by its own trace.
proc trace_chain {block out_index} {
    global inner chained
    set port [$block findBTerm scan_out\[$out_index\]]
    set net [$port getNet]
    set flops 0
    set inversions 0
    set steps 0
    while {1} {
        if {$net eq "NULL"} {
            return [list broken "an unconnected pin after $flops flops"]
        }
        if {[incr steps] > 1000000} {
            return [list broken "a loop"]
        }
        set from [driver_of $net]
        if {$from eq "NULL"} {
            return [list broken "undriven net [$net getName] after $flops flops"]
        }
        if {[string match *dbBTerm* $from]} {
            set in_index [port_index [$from getName]]
            if {$in_index < 0 || ![string match scan_in* [$from getName]]} {
                return [list broken "port [$from getName] after $flops flops"]
            }
            return [list $in_index $flops $inversions]
        }
        set inst [$from getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        set pin [[$from getMTerm] getName]
        if {[$master isBlock]} {
            set block_out [port_index $pin]
            if {$block_out < 0 || ![info exists inner($block_out)]} {
                return [list broken "[$inst getName]/$pin, which has no traced chain"]
            }
            lassign $inner($block_out) block_in block_flops block_inversions
            incr flops $block_flops
            incr inversions $block_inversions
            set net [input_net $inst scan_in\[$block_in\]]
        } elseif {[string match SDFH* $cell] && $pin eq "QN"} {
            incr flops
            incr inversions
            set chained([$inst getName]) $out_index
            set net [input_net $inst SI]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [input_net $inst A]
        } elseif {[string match INV* $cell]} {
            incr inversions
            set net [input_net $inst A]
        } else {
            return [list broken "[$inst getName] ($cell) after $flops flops"]
        }
    }
}

# Trace every chain and list the scan inputs that none reaches
set scan_outputs {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_out* $name]} {
        lappend scan_outputs [port_index $name]
    } elseif {[string match scan_in* $name]} {
        lappend scan_inputs [port_index $name]
    }
}
set scan_outputs [lsort -integer $scan_outputs]
if {![llength $scan_outputs]} {
    puts "FAIL: $design has no scan_out port"
    exit 1
}

set failures 0
set table {}
array set used {}
array set chained {}
puts [format "%-8s %-8s %8s %11s" chain scan_in flops inversions]
foreach out $scan_outputs {
    set result [trace_chain $block $out]
    if {[lindex $result 0] eq "broken"} {
        puts [format "%-8s FAIL: broken at %s" $out [lindex $result 1]]
        incr failures
        continue
    }
    lassign $result in flops inversions
    puts [format "%-8s %-8s %8d %11d" $out $in $flops $inversions]
    if {$flops == 0} {
        puts "FAIL: chain $out holds no flop"
        incr failures
    }
    if {[info exists used($in)]} {
        puts "FAIL: scan_in\[$in\] feeds chains $used($in) and $out"
        incr failures
    }
    set used($in) $out
    lappend table [list $out $in $flops $inversions]
}
foreach in $scan_inputs {
    if {![info exists used($in)]} {
        puts "FAIL: scan_in\[$in\] reaches no scan output"
        incr failures
    }
}

# Tell whether anything reads a flop's output
proc is_read {inst} {
    set net [input_net $inst QN]
    if {$net eq "NULL"} {
        return 0
    }
    expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}
}

# Find scan flops of this level that no chain passes through
# A spare flop joins a chain only when a fix uses it, so one that nothing
# reads is left out. A spare flop whose output is read must be chained.
set scan_flops 0
set unchained 0
set idle_spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]] && ![info exists chained([$inst getName])] && ![is_read $inst]} {
        incr idle_spares
        continue
    }
    incr scan_flops
    if {![info exists chained([$inst getName])]} {
        incr unchained
        if {$unchained <= 10} {
            puts "FAIL: [$inst getName] is on no chain"
        }
    }
}
if {$unchained} {
    puts "FAIL: $unchained of $scan_flops scan flops in $design are on no chain"
    incr failures
}
set total 0
foreach entry $table {
    incr total [lindex $entry 2]
}
puts "scan chains: [llength $table] of [llength $scan_outputs] chains traced, $total flops in them, [array size chained] of $scan_flops in $design itself"
puts "scan chains: $idle_spares spare flops that nothing reads left out"

# Write the chain table for the shift run
set file [open $::env(SCAN_TABLE) w]
foreach entry $table {
    puts $file $entry
}
close $file
puts "scan chains: wrote $::env(SCAN_TABLE)"

if {$failures} {
    puts "FAIL: $failures scan chain faults in $design"
    exit 1
}
