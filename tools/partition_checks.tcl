# Placed partition checks

# End the run on placement, grid and constraint checks only
# Before the clock tree, gated clocks have slews that break pulse width
# limits, so those limits are left to the later stages.
check_run {placement power_grid clocked timed}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# Check that every endpoint is constrained
check_setup -verbose > $::env(CHECK_DIR)/check_setup.txt
set text [string trim [read [set file [open $::env(CHECK_DIR)/check_setup.txt]]]]
close $file

# Leave out the clock pins of the spare flops, which are tied low until a fix uses them
set kept {}
set header ""
set section ""
set spare_pins 0
foreach line [split $text \n] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins} $line]} {
        set section unclocked
        set header $line
        continue
    }
    if {[string match Warning:* $line]} {
        set section other
    }
    if {$section eq "unclocked" && [regexp {^\s+spare_g\d+_flop/CLK$} $line]} {
        incr spare_pins
        continue
    }
    if {$header ne ""} {
        lappend kept $header
        set header ""
    }
    lappend kept $line
}
set text [join $kept \n]
puts "check_setup: $spare_pins unclocked spare flop clock pins left out"
if {$text ne ""} {
    puts $text
    lappend failures "check_setup reports gaps in the constraints"
}
report_checks -unconstrained -format end -group_path_count 20 > $::env(CHECK_DIR)/unconstrained.txt

# Check the placement and the macros
if {[catch {check_placement -verbose -report_file_name $::env(CHECK_DIR)/placement.txt} message]} {
    lappend failures "check_placement: $message"
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
}

# Check that both supplies reach every cell and macro
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(CHECK_DIR)/grid_$net.txt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Report setup at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "Placement checks passed"
