# Metal-only spare trial on the ECO partition

source [file join [file dirname [info script]] common.tcl]
file mkdir $::env(ECO_OUT)

# Read the routed ECO partition and time it on its own wires
read_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frozen [snapshot]
extract_and_time before

set group $::env(TRIAL_GROUP)
set nand [$block findInst ${group}_nand2_0]
set inverter [$block findInst ${group}_inv_0]
set flop [$block findInst ${group}_flop]
foreach inst [list $nand $inverter $flop] {
    if {$inst eq "NULL"} {
        error "spare_trial.tcl: $group lacks a NAND2, an inverter or a flop"
    }
}
set box [$nand getBBox]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]

# Pick the gate input near the group with the most setup slack
# Only inputs of logic gates on signal nets driven by a cell are taken, so the
# two inversions land on a path with room for them.
set best ""
set best_slack 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match spare_* $name] || [$master isBlock] || ![$master isCore] || [string match SDF* [$master getName]]
        || [string match ICG* [$master getName]] || [string match TAP* [$master getName]]} {
        continue
    }
    set inst_box [$inst getBBox]
    set distance [expr {abs(([$inst_box xMin] + [$inst_box xMax]) / 2 - $centre_x)
        + abs(([$inst_box yMin] + [$inst_box yMax]) / 2 - $centre_y)}]
    if {$distance > 8 * $dbu} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net getBTermCount]
            || [$net isDoNotTouch]} {
            continue
        }
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < 1e20 && ($best eq "" || $slack > $best_slack)} {
            set best $iterm
            set best_slack $slack
        }
    }
}
if {$best eq ""} {
    error "spare_trial.tcl: no gate input within 8 um of $group"
}
set load_name [[$best getInst] getName]/[[$best getMTerm] getName]
puts [format "trial: %s gets two inversions, setup slack %.1f ps" $load_name $best_slack]

# Find the clock leaf net of the nearest register
set clock_net ""
set clock_distance 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set inst_box [$inst getBBox]
    set distance [expr {abs([$inst_box xMin] - $centre_x) + abs([$inst_box yMin] - $centre_y)}]
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ($clock_net eq "" || $distance < $clock_distance)} {
        set clock_net $net
        set clock_distance $distance
    }
}
puts "trial: ${group}_flop is clocked from [$clock_net getName]"

# Free the spares in use from their ties and from dont_touch
global_route -start_incremental
foreach inst [list $nand $inverter $flop] {
    $inst setDoNotTouch 0
}
foreach net [list [$block findNet ${group}_hi] [$block findNet ${group}_lo] [$best getNet] $clock_net] {
    $net setDoNotTouch 0
}

# Insert the NAND2 and the inverter ahead of the load
set source_net [$best getNet]
$best disconnect
foreach pin {A B} {
    [$nand findITerm $pin] disconnect
    [$nand findITerm $pin] connect $source_net
}
set middle [odb::dbNet_create $block ${group}_fix_nand]
[$nand findITerm Y] connect $middle
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $middle
set output [odb::dbNet_create $block ${group}_fix_out]
[$inverter findITerm Y] connect $output
$best connect $output

# Clock the flop from core_clk with the NAND2 output on its D
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net
[$flop findITerm D] disconnect
[$flop findITerm D] connect $middle

# Reroute the touched nets in metal only
reroute $frozen
set changed [changed_insts $frozen]
if {[llength $changed]} {
    error "spare_trial.tcl: [llength $changed] cells changed master or place: [lmap inst [lrange $changed 0 4] {$inst getName}]"
}
extract_and_time after

# Write the trial layout
write_db $::env(ECO_OUT)/final.odb
write_def $::env(ECO_OUT)/final.def
write_verilog $::env(ECO_OUT)/final.v
puts "trial: wrote $::env(ECO_OUT)/final.def"
