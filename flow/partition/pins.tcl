# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set third [expr {($die_right - $die_left) / 3}]

proc ports_named {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    if {![llength $found]} {
        error "no port matches $patterns"
    }
    return $found
}

# Index and configuration pins in the west third
set_io_pin_constraint -region bottom:$die_left-[expr {$die_left + $third}] \
    -pin_names [ports_named $block {idx_* cfg_*}]

# Activation pins in the middle third, with clock and reset at the centre
set centre [expr {($die_left + $die_right) / 2}]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $centre $die_bottom] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $::env(IO_PLACER_V) -location [list [expr {$centre + 1}] $die_bottom] -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$die_left + $third}]-[expr {$die_right - $third}] \
    -pin_names [ports_named $block {act_*}]

# Drain pins in the east third
set_io_pin_constraint -region bottom:[expr {$die_right - $third}]-$die_right \
    -pin_names [ports_named $block {drain_*}]

# Scan pins anywhere on the edge, near the ends of their chains
set_io_pin_constraint -region bottom:* -pin_names [ports_named $block {scan_*}]
