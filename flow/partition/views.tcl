# Timing view of one corner, and the abstract

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Tell the stage from the database name
# The flow's stage 4 has the clock tree and 5 the wires, and final.odb is
# the routed copy.
set name [file tail $::env(VIEW_DB)]
if {$name eq "final.odb"} {
    set stage 6
} else {
    set stage [string index $name 0]
}
set clocked [expr {$stage >= 4}]
set routed [expr {$stage >= 5}]

# Read the constraints without drivers
# The mode is left unset so that the model keeps the scan_en arcs. After the
# clock tree the port delays count from the mean arrival.
set ::env(MPE_SDC_NO_DRIVER) 1
if {$clocked} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$clocked} {
    set_propagated_clock [all_clocks]
}

# Take the parasitics from the wires where there are any: from the sign-off
# extraction of this corner where it is given (VIEW_SPEF), else extracted here
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed && [info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

    # Read the extraction back into timing
    # Extraction stores the parasitics in the database only, and a view
    # written straight after it has no wire delay at all (the clock arcs
    # then read about 60 ps short at SS).
    set spef_file [file rootname $::env(VIEW_LIB)].spef
    write_spef $spef_file
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

# Measure the mean register clock arrival
# The top's tree balances each partition clock pin to this latency rather
# than to the view's latest clock arc, which is a memory's clock pin.
if {!$clocked && [info exists ::env(VIEW_LATENCY)]} {
    set file [open $::env(VIEW_LATENCY) w]
    puts $file "core_clk ideal"
    close $file
} elseif {[info exists ::env(VIEW_LATENCY)]} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            continue
        }
        # Skip registers that no clock reaches, the idle spare flops
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {abs($early) > 1e6 || abs($late) > 1e6} {
            continue
        }
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} {
        error "views.tcl: no register clock pins to measure"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set file [open $::env(VIEW_LATENCY) w]
    puts $file [format "core_clk %.2f %d" $mean [llength $arrivals]]
    close $file
    puts [format "Mean register clock arrival %.2f ps over %d registers" $mean [llength $arrivals]]
}

# Write the view, and the abstract with the first corner
set view_name mpe_partition
if {[info exists ::env(VIEW_NAME)]} {
    set view_name $::env(VIEW_NAME)
}
write_timing_model -library_name ${view_name}_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "Wrote the $::env(VIEW_CORNER) view of [file tail $::env(VIEW_DB)]"
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "Wrote the abstract"
}
