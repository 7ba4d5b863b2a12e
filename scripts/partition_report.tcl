# Partition cell report

suppress_message ORD 2011

foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
set design $::env(REPORT_DESIGN)
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_verilog $design
    link_design mpe_partition
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the standard cells by kind and threshold voltage
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macros 0
set macro_area 0.0
set spares 0
set spare_area 0.0
array set flavour {L 0 R 0 SL 0 SRAM 0}
array set kind {register 0 clock_gate 0 buffer 0 logic 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
        incr flavour($vt)
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        incr kind(register)
    } elseif {[string match ICG* $name]} {
        incr kind(clock_gate)
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        incr kind(buffer)
    } else {
        incr kind(logic)
    }
}

# Print the figures
puts [format "design            %s" $design]
puts [format "cells             %d (%.1f um2)" $cells $cell_area]
foreach name {register clock_gate buffer logic} {
    puts [format "  %-15s %d" $name $kind($name)]
}
puts [format "  %-15s %d (%.1f um2), counted in the kinds above" spares $spares $spare_area]
puts [format "SLVT              %d (%.1f%% of cells)" $flavour(SL) [expr {100.0 * $flavour(SL) / max($cells, 1)}]]
puts [format "LVT               %d (%.1f%%)" $flavour(L) [expr {100.0 * $flavour(L) / max($cells, 1)}]]
puts [format "RVT               %d (%.1f%%)" $flavour(R) [expr {100.0 * $flavour(R) / max($cells, 1)}]]
puts [format "taps              %d (%.1f um2)" $taps $tap_area]
puts [format "macros            %d (%.1f um2)" $macros $macro_area]
set rows [$block getRows]
if {[llength $rows]} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "core              %.2f x %.2f um (%.1f um2)" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
    puts [format "utilization       %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}
