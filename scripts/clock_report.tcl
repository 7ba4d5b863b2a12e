# Clock insertion delay and port register skew

set corner $::env(CLOCK_CORNER)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Stop at a missing input
set layout $::env(CLOCK_LAYOUT)
set lefs [expr {[string match *.odb $layout] ? {} : $::env(CLOCK_LEFS)}]
foreach file [concat [list $layout $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] $::env(CLOCK_LIBS) $lefs] {
    if {![file isfile $file]} {
        puts "FAIL: $file is missing"
        puts "CLOCK REPORT FAIL: an input is missing, so nothing was measured"
        exit 1
    }
}

# Load the corner's Liberty and the routed layout
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $layout
}
set design [[ord::get_db_block] getName]
puts "clock report: $design from $layout at $corner"

# Read the parasitics
# Unloaded outputs (a full adder's unused carry) have no wire to annotate
# and are passed over.
set spef $::env(CLOCK_SPEF)
puts "clock report: parasitics from $spef"
if {[catch {with_output_to_variable spef_log {read_spef $spef}} message]} {
    fail "$spef did not load ($message)"
} else {
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $spef_log]
    foreach line [lrange $warnings 0 2] {
        puts $line
    }
    if {[llength $warnings]} {
        fail "$spef loaded with [llength $warnings] warnings, so some of it was not applied"
    }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_property $pin net]
    if {$net eq "NULL"} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] loaded drivers have no parasitics from $spef, among them [lrange $missing 0 4]"
}

# Read the constraints after the tree
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Arrival midway between early and late, as the port budgets count it
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc figure {clock label value {style %8.1f}} {
    puts [format "%-9s %-52s $style ps" $clock $label $value]
}

proc spread {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Find every register and macro clock pin
# Memories and the partitions' views count as macros.
proc is_macro {cell} {
    expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

# A spare flop that nothing reads has its clock on a tie until a fix uses it,
# so it is left out. A spare flop whose output is read must be clocked.
proc is_idle_spare {cell} {
    if {![string match spare_* [lindex [split [get_full_name $cell] /] end]]} {
        return 0
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            return 0
        }
    }
    return 1
}

set register_pins {}
set idle_spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro $cell]} {
        continue
    }
    if {[is_idle_spare $cell]} {
        incr idle_spares
        continue
    }
    lappend register_pins $pin
}
set macro_pins {}
foreach cell [concat [get_cells -quiet -filter "is_macro == 1" *] [get_cells -quiet -filter "is_memory == 1" *]] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property [get_property $pin liberty_port] is_clock]} {
            lappend macro_pins $pin
        }
    }
}
puts "clock report: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins, $idle_spares idle spare flops left out"

# Check that a clock arrives at every one
set unclocked {}
foreach pin [concat $register_pins $macro_pins] {
    if {![llength [get_property $pin clocks]]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins have no clock arrival, among them [lrange $unclocked 0 4]"
}

# Trace the ports to their first registers
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    dict set port_registers [get_full_name [get_cells -quiet -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_registers [get_full_name [get_cells -quiet -of_objects $pin]] 1
}

# Limit on each partition's register arrival against the top's registers
set offset_limit $::env(CLOCK_OFFSET_LIMIT)
set compared 0

# Read the partition's figures at the top
set partition {}
if {[info exists ::env(CLOCK_PARTITION_FIGURES)] && $::env(CLOCK_PARTITION_FIGURES) ne ""} {
    if {![file isfile $::env(CLOCK_PARTITION_FIGURES)]} {
        fail "no partition figures in $::env(CLOCK_PARTITION_FIGURES) to compare with"
    } else {
        set file [open $::env(CLOCK_PARTITION_FIGURES)]
        set partition [read $file]
        close $file
        puts "clock report: partition figures from $::env(CLOCK_PARTITION_FIGURES)"
    }
    if {[dict size $partition] && [dict get $partition corner] ne $corner} {
        fail "the partition figures are of [dict get $partition corner], not $corner"
        set partition {}
    }
}
set inner_means {}
dict for {key value} $partition {
    set clock_key [lindex [split $key ,] 0]
    if {[string match *,source $key] && [dict exists $partition $clock_key,register_mean]} {
        dict set inner_means $value [dict get $partition $clock_key,register_mean]
    }
}

# Measure each clock
set figures [dict create design $design corner $corner]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_virtual]} {
        continue
    }
    dict set figures $name,source [get_name [lindex [get_property $clock sources] 0]]

    # Registers on the clock's rising edge
    set times {}
    set port_times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[is_macro $cell]} {
            continue
        }
        set time [arrival $pin]
        lappend times $time
        if {[dict exists $port_registers [get_full_name $cell]]} {
            lappend port_times [list $time [get_full_name $cell]]
        }
    }
    if {![llength $times]} {
        fail "$name reaches no register"
        continue
    }
    lassign [spread $times] least mean most
    puts [format "%-9s %-52s %8d" $name "registers" [llength $times]]
    figure $name "insertion delay at registers, minimum" $least
    figure $name "insertion delay at registers, mean" $mean
    figure $name "insertion delay at registers, maximum" $most
    dict set figures $name,register_mean $mean

    # Macro clock pins of this clock
    set macro_times {}
    foreach pin $macro_pins {
        if {$name in [lmap item [get_property $pin clocks] {get_name $item}]} {
            lappend macro_times [list [arrival $pin] $pin]
        }
    }
    if {[llength $macro_times]} {
        lassign [spread [lmap item $macro_times {lindex $item 0}]] macro_least macro_mean macro_most
        puts [format "%-9s %-52s %8d" $name "macro clock pins" [llength $macro_times]]
        figure $name "insertion delay at macro clock pins, minimum" $macro_least
        figure $name "insertion delay at macro clock pins, mean" $macro_mean
        figure $name "insertion delay at macro clock pins, maximum" $macro_most
    }

    # Port registers against the mean of all registers
    if {[llength $port_times]} {
        lassign [spread [lmap item $port_times {lindex $item 0}]] port_least port_mean port_most
        set farthest ""
        set distance -1
        foreach item $port_times {
            lassign $item time register
            if {abs($time - $mean) > $distance} {
                set distance [expr {abs($time - $mean)}]
                set farthest $register
            }
        }
        puts [format "%-9s %-52s %8d" $name "port registers" [llength $port_times]]
        figure $name "port register arrival, minimum" $port_least
        figure $name "port register arrival, mean" $port_mean
        figure $name "port register arrival, maximum" $port_most
        figure $name "port register skew (maximum less minimum)" [expr {$port_most - $port_least}]
        figure $name "port register farthest from the register mean" $distance
        puts [format "%-9s %-52s %s" $name "farthest port register" $farthest]
        dict set figures $name,port_skew [expr {$port_most - $port_least}]
        dict set figures $name,port_distance $distance
    } else {
        puts [format "%-9s %-52s %8d" $name "port registers" 0]
    }

    # Partitions' registers through the top against the top's own
    # The partition is measured from its clock pin, so its mean register
    # arrival adds to the top's arrival at that pin.
    set copies {}
    foreach item $macro_times {
        lassign $item time pin
        set cell [get_cells -of_objects $pin]
        set port [get_property $pin name]
        if {[dict size $partition] && [get_property $cell ref_name] eq [dict get $partition design] && [dict exists $inner_means $port]} {
            set inner [dict get $inner_means $port]
            lappend copies [list [expr {$time + $inner}] [get_full_name $cell]]
        }
    }
    if {![llength $copies]} {
        continue
    }
    lassign [spread [lmap item $copies {lindex $item 0}]] copy_least copy_mean copy_most
    figure $name "partition register mean inside its clock pin" $inner
    figure $name "partition registers through the top, mean" $copy_mean
    figure $name "partition registers through the top, minimum" $copy_least
    figure $name "partition registers through the top, maximum" $copy_most
    figure $name "partition mean less top register mean" [expr {$copy_mean - $mean}] %+8.1f
    figure $name "latest partition copy less top register mean" [expr {$copy_most - $mean}] %+8.1f
    figure $name "earliest partition copy less top register mean" [expr {$copy_least - $mean}] %+8.1f

    # Hold each partition's registers to the top's own
    incr compared [llength $copies]
    foreach item [lsort -index 1 $copies] {
        lassign $item time copy
        set offset [expr {$time - $mean}]
        figure $name "$copy registers less top register mean" $offset %+8.1f
        dict set figures $name,offset,$copy $offset
        if {abs($offset) > $offset_limit} {
            fail [format "%s registers of %s arrive %+.1f ps from the top's register mean at %s, beyond the %.1f ps limit" \
                $name $copy $offset $corner $offset_limit]
        }
    }
}

# Give the verdict and keep the figures for the level above
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $failures]} {
    puts "CLOCK REPORT FAIL: $design at $corner, [llength $failures] faults above, so its figures are incomplete"
    exit 1
}
if {[info exists ::env(CLOCK_FIGURES)]} {
    set file [open $::env(CLOCK_FIGURES) w]
    dict for {key value} $figures {
        puts $file [list $key $value]
    }
    close $file
}
set verdict [expr {$compared ? "with each of $compared partition copies within $offset_limit ps of the top's registers" : "with no partition copy to compare"}]
puts "CLOCK REPORT DONE: insertion delay and port register skew of [join $clocks {, }] in $design at $corner, $verdict"
