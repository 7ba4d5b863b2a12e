# Flat timing across levels

set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(MPE_MODE)

proc exists_file {variable} {
    expr {[info exists ::env($variable)] && $::env($variable) ne "" && [file exists $::env($variable)]}
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Load the corner's cells and the memories' typical views
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Link the level, with the partition netlist behind each copy at the top
read_verilog $::env(FLAT_PARTITION_NETLIST)
if {$level eq "flat"} {
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design mpe_top
    set copies [lsort [lmap cell [get_cells -filter "ref_name == mpe_partition" *] {get_full_name $cell}]]
    if {![llength $copies]} {
        error "mpe_top holds no mpe_partition"
    }
    puts "flat timing: mpe_top from $::env(FLAT_TOP_NETLIST), [llength $copies] copies of mpe_partition from $::env(FLAT_PARTITION_NETLIST)"
} else {
    link_design mpe_partition
    puts "flat timing: mpe_partition alone from $::env(FLAT_PARTITION_NETLIST)"
}

# Read each level's parasitics, the partition's once for every copy
# A level without them is timed with ideal wires and ideal clocks, which
# is only an estimate and is never reported as a pass.
set estimate 0
set partition_spef [exists_file FLAT_PARTITION_SPEF]
set top_spef [expr {$level eq "flat" ? [exists_file FLAT_TOP_SPEF] : 1}]
if {$level eq "flat" && $top_spef} {
    read_spef $::env(FLAT_TOP_SPEF)
    puts "flat timing: top parasitics from $::env(FLAT_TOP_SPEF)"
}
if {$partition_spef} {
    if {$level eq "flat"} {
        foreach copy $copies {
            read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
        }
    } else {
        read_spef $::env(FLAT_PARTITION_SPEF)
    }
    puts "flat timing: partition parasitics from $::env(FLAT_PARTITION_SPEF)"
}
if {!$partition_spef || !$top_spef} {
    set estimate 1
    puts "flat timing: NO PARASITICS for [expr {$partition_spef ? "the top" : ($top_spef ? "the partition" : "either level")}]: wires and clocks are ideal and every figure below is an ESTIMATE"
}

# Find loaded nets that the parasitics leave out
# Unused input ports have no net to annotate and are passed over.
proc unannotated_loads {} {
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set object [get_ports -quiet $name]
        if {![llength $object]} {
            set object [get_pins -quiet $name]
        }
        if {[llength $object]} {
            set net [get_nets -quiet -of_objects $object]
            if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
                continue
            }
        }
        lappend missing $name
    }
    return $missing
}

set missing {}
if {!$estimate} {
    set missing [unannotated_loads]
    if {[llength $missing]} {
        puts "flat timing: [llength $missing] loaded drivers have no parasitics, among them [lrange $missing 0 4]"
    }
}

# Constraints of the level in this mode
# With parasitics the clocks are built, so the port delays count from the
# mean clock arrival as they do at sign-off.
if {!$estimate} {
    set ::clock_tree_built 1
}
if {$level eq "flat"} {
    source $::env(FLAT_TOP_SDC)
} else {
    source $::env(FLAT_PARTITION_SDC)
}

# The memory macros have a typical view only, so they take twice the derate,
# as the partition's constraints give them.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

if {!$estimate} {
    set_propagated_clock [all_clocks]
}

# Whole-design slack
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]

# Worst hold between registers of one partition copy
proc inner_hold {prefix} {
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $prefix* [get_full_name $pin]]} {
            lappend clock_pins $pin
        }
    }
    set data_pins {}
    foreach pin [all_registers -data_pins] {
        if {[string match $prefix* [get_full_name $pin]]} {
            lappend data_pins $pin
        }
    }
    if {![llength $clock_pins] || ![llength $data_pins]} {
        error "no registers under $prefix"
    }
    set ends [find_timing_paths -path_delay min -from $clock_pins -to $data_pins -group_path_count 1]
    if {![llength $ends]} {
        error "no hold path between registers under $prefix"
    }
    set worst ""
    foreach end $ends {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {$level eq "flat"} {
    set inner ""
    set inner_copy ""
    foreach copy $copies {
        set slack [inner_hold $copy/]
        if {$inner eq "" || $slack < $inner} {
            set inner $slack
            set inner_copy $copy
        }
    }
} else {
    set inner [inner_hold ""]
    set inner_copy mpe_partition
}

# Mean register clock arrival in the partitions against the top's own
# Memories are left out, as the top's tree balances to the registers. Arrival
# properties are in the library's unit, picoseconds.
set offset ""
set copy_offsets {}
if {$level eq "flat" && !$estimate} {
    set top_arrivals {}
    set copy_arrivals {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            continue
        }
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        set name [get_full_name $pin]
        set copy [lsearch -inline -glob $copies [lindex [split $name /] 0]]
        if {$copy ne "" && [string match $copy/* $name]} {
            dict lappend copy_arrivals $copy $arrival
        } else {
            lappend top_arrivals $arrival
        }
    }
    if {![llength $top_arrivals] || ![dict size $copy_arrivals]} {
        error "no core_clk registers to compare at one of the levels"
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    set all_copies [concat {*}[dict values $copy_arrivals]]
    set copy_mean [expr {[tcl::mathop::+ {*}$all_copies] / [llength $all_copies]}]
    set offset [expr {$copy_mean - $top_mean}]
    puts [format "flat timing: core_clk registers arrive at %.1f ps in the partitions and %.1f ps at the top, an offset of %+.1f ps" \
        $copy_mean $top_mean $offset]

    # Offset of each copy, which the limit holds
    foreach copy $copies {
        if {![dict exists $copy_arrivals $copy]} {
            error "no core_clk registers in $copy"
        }
        set arrivals [dict get $copy_arrivals $copy]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set copy_offsets $copy [expr {$mean - $top_mean}]
        puts [format "flat timing: core_clk registers in %s arrive at %.1f ps, %+.1f ps from the top's" $copy $mean [expr {$mean - $top_mean}]]
    }
}

# Figures of this corner and mode
set kind [expr {$estimate ? "estimate" : ([llength $missing] ? "partial" : "extracted")}]
set figures [open $::env(FLAT_FIGURES) w]
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns inner_hold $inner] {
    puts $figures "$name [ps $value]"
}
if {$offset ne ""} {
    puts $figures [format "clock_offset %.1f" $offset]
}
dict for {copy value} $copy_offsets {
    puts $figures [format "clock_offset_%s %.1f" $copy $value]
}
puts $figures "parasitics $kind"
close $figures

puts [format "%-10s %-6s %-6s %10s %12s %10s %12s %12s  %s" level mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "inner hold" parasitics]
puts [format "%-10s %-6s %-6s %10s %12s %10s %12s %12s  %s" $level $mode $corner [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] [ps $inner] $kind]
puts "flat timing: worst hold between registers of one copy is [ps $inner] ps, in $inner_copy"

# Compare with the partition timed alone at the same corner and mode
set failures 0
if {$level eq "flat"} {
    if {![exists_file FLAT_ALONE_FIGURES]} {
        puts "FAIL: no figures of the partition alone for $mode at $corner"
        incr failures
    } else {
        set file [open $::env(FLAT_ALONE_FIGURES)]
        array set alone [read $file]
        close $file
        set shift [expr {[ps $inner] - $alone(inner_hold)}]
        puts [format "flat timing: inner hold %s ps flat against %s ps alone, a shift of %+.1f ps" [ps $inner] $alone(inner_hold) $shift]
    }
}

# The partition's own slack is judged by sign-off, so only the flat run is judged here
if {$level ne "flat"} {
    exit 0
}
# Judge the paths between registers
# Port paths count from the mean clock arrival, which a flat run takes over
# the partitions' registers as well, so they are left to the top's sign-off
# and only printed here.
proc register_slack {delay} {
    set paths [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack]
    set worst ""
    foreach path $paths {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $delay path between registers"
    }
    return $worst
}

set register_setup [register_slack max]
set register_hold [register_slack min]
puts "flat timing: between registers, setup WNS [ps $register_setup] ps and hold WNS [ps $register_hold] ps"
puts "flat timing: over every path, port paths included, setup WNS [ps $setup_wns] ps and hold WNS [ps $hold_wns] ps"
if {$register_setup < 0} {
    puts "FAIL: setup WNS [ps $register_setup] ps between registers in $mode at $corner"
    incr failures
}
if {$register_hold < 0} {
    puts "FAIL: hold WNS [ps $register_hold] ps between registers in $mode at $corner"
    incr failures
}
set offset_limit $::env(FLAT_OFFSET_LIMIT)
dict for {copy value} $copy_offsets {
    if {abs($value) > $offset_limit} {
        puts [format "FAIL: core_clk registers in %s arrive %+.1f ps from the top's in %s at %s, beyond the %.1f ps limit" \
            $copy $value $mode $corner $offset_limit]
        incr failures
    }
}
if {[llength $missing]} {
    puts "FAIL: [llength $missing] loaded drivers without parasitics in $mode at $corner"
    incr failures
}
if {$estimate} {
    puts "FAIL: $mode at $corner is an estimate without parasitics, not a result"
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS: flat timing in $mode at $corner"
