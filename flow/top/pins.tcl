# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Collect the ports by name
set ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    dict set ports $name 1
}

proc bits {ports base} {
    set found {}
    dict for {name unused} $ports {
        if {$name eq $base} {
            lappend found [list 0 $name]
        } elseif {[regexp "^$base\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend found [list $index $name]
        }
    }
    if {![llength $found]} {
        error "pins.tcl: no port $base"
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

proc bit_range {ports base first last} {
    set names {}
    set step [expr {$first <= $last ? 1 : -1}]
    for {set index $first} {$index != $last + $step} {incr index $step} {
        set name "$base\[$index\]"
        if {![dict exists $ports $name]} {
            error "pins.tcl: no port $name"
        }
        lappend names $name
    }
    return $names
}

# Spread pins evenly between two points along an edge
proc place_edge {names layer edge from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set position $from
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $names
}
set placed {}

# West edge, operands and commands, with the command channel beside the spine
set middle [expr {$die_height / 2}]
set lower [bit_range $ports op_data 127 0]
set centre [concat op_valid op_ready cmd_valid cmd_ready [bits $ports cmd_data] cmd_done [bits $ports cmd_done_tile]]
set upper [bit_range $ports op_data 128 255]
lappend placed {*}[place_edge [concat $lower $centre $upper] M4 west 6.0 [expr {$die_height - 6.0}]]

# East edge, results, each half of the beat on the side of its partitions
set lower [bit_range $ports res_data 255 128]
set centre {res_valid res_ready res_last}
set upper [bit_range $ports res_data 0 127]
lappend placed {*}[place_edge [concat $lower $centre $upper] M4 east 6.0 [expr {$die_height - 6.0}]]

# South edge, APB at the west end
set pitch 0.48
set apb [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bits $ports apb_paddr] \
    [bits $ports apb_pwdata] [bits $ports apb_prdata] apb_pready apb_pslverr {scan_in[35]} {scan_out[35]}]
lappend placed {*}[place_edge $apb M5 south 8.0 [expr {8.0 + $pitch * ([llength $apb] - 1)}]]

# South edge, core clock and reset at the centre below the centre channel
set middle [expr {$die_width / 2}]
lappend placed {*}[place_edge core_clk M5 south $middle $middle]
lappend placed {*}[place_edge {core_rst_n scan_en} M5 south [expr {$middle - 4.0}] [expr {$middle - 3.0}]]
lappend placed {*}[place_edge {scan_in[33] scan_out[33]} M5 south [expr {$middle + 3.0}] [expr {$middle + 4.0}]]

# South edge, the west and east chains of the top at the ends of the edge
set apb_end [expr {8.0 + $pitch * [llength $apb]}]
lappend placed {*}[place_edge {scan_in[32] scan_out[32]} M5 south [expr {$apb_end + 2.0}] [expr {$apb_end + 3.0}]]
lappend placed {*}[place_edge {scan_in[34] scan_out[34]} M5 south [expr {$die_width - 12.0}] [expr {$die_width - 11.0}]]

# South edge, each column's partition chains under it
for {set column 0} {$column < 4} {incr column} {
    set names {}
    foreach index [list $column [expr {$column + 4}]] {
        lappend names {*}[bit_range $ports scan_in [expr {4 * $index}] [expr {4 * $index + 3}]]
        lappend names {*}[bit_range $ports scan_out [expr {4 * $index}] [expr {4 * $index + 3}]]
    }
    set centre [expr {$die_width / 4 * ($column + 0.5)}]
    set from [expr {$centre - $pitch * ([llength $names] - 1) / 2}]
    lappend placed {*}[place_edge $names M5 south $from [expr {$from + $pitch * ([llength $names] - 1)}]]
}

# Check that every port found its place
dict for {name unused} $ports {
    if {$name ni $placed} {
        error "pins.tcl: port $name has no place"
    }
}
puts "Placed [llength $placed] pins"
