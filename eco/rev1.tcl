# Metal revision 1 of the ECO top

source [file join [file dirname [info script]] common.tcl]
file mkdir $::env(ECO_OUT)

# Read the ECO top and time it on its own wires under the updated rules
read_design
set block [ord::get_db_block]
set frozen [snapshot]
extract_and_time base

# Find a net by name, or stop
proc existing_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "rev1.tcl: no net $name in the ECO top"
    }
    return $net
}

# Find a pin of a cell by name, or stop
proc existing_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "rev1.tcl: no cell $inst_name in the ECO top"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rev1.tcl: $inst_name has no pin $pin"
    }
    return $iterm
}

# Move a pin to another net
proc rewire {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Stop unless a pin is on the net that the netlist reading found
proc expect_net {inst_name pin net_name} {
    set net [[existing_pin $inst_name $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "rev1.tcl: $inst_name/$pin is not on $net_name"
    }
}

# Nets and pins of the change, as read from the ECO top's netlist
# Only short nets near the sequencer's CTRL registers are tapped, because a
# tapped net is routed again whole. The long ones (CTRL's format, the index
# width's inverse and the busy state) would spread new metal over ten more
# windows, so each comparison takes the polarities found on short nets and
# builds its XOR from a NOR2 or NAND2 ahead of the AOI22 or OAI22.
set write_format [existing_net _06418_]
set write_width [existing_net _06420_]
set format_n [existing_net _02967_]
set width [existing_net net1418]
set idle [existing_net _03633_]
expect_net _10146_ Y _06418_
expect_net _10148_ Y _06420_
expect_net {u_sequencer.ctrl_format$_SDFFE_PP0P_} QN _02967_
expect_net rebuffer1418 Y net1418
expect_net rebuffer1418 A _02968_
expect_net {u_sequencer.ctrl_index_width$_SDFFE_PP0P_} QN _02968_
expect_net _07361_ Y _03633_
foreach pin {{u_apb.request_data[1]$_DFFE_PP_ QN} {u_apb.request_data[2]$_DFFE_PP_ QN}} {
    lassign $pin inst_name pin_name
    set net [[existing_pin $inst_name $pin_name] getNet]
    set inverter [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "INVx1_ASAP7_75t_R" ? [[$iterm getInst] getName] : [continue]}}] 0]
    if {$inverter ni {_10146_ _10148_}} {
        error "rev1.tcl: $inst_name/$pin_name does not reach its inverter"
    }
}

# CTRL's write enable and the core side's error both take the engine's
# idle state on one net, which nothing else reads
set write_enable [existing_pin _10330_ B]
set error_term [existing_pin _10434_ B2]
expect_net _10330_ B _03633_
expect_net _10434_ B2 _03633_
if {[$idle getITermCount] != 3} {
    error "rev1.tcl: _03633_ has loads beyond the CTRL write enable and the error"
}

# Bit 8 of the core side's answer register, and the term that loads the
# ID's one bits
set id_flop {u_apb.core_read_data[8]$_DFFE_PP_}
set id_hold [existing_net _03662_]
set id_load [existing_net _03674_]
expect_net $id_flop D _03662_
expect_net _07390_ Y _03662_
expect_net {u_apb.core_read_data[20]$_DFFE_PP_} D _03675_
expect_net _07403_ B _03674_

# Spares of the change, from the group nearest the sequencer's CTRL registers
set group spare_g00
set high [existing_net ${group}_hi]
set low [existing_net ${group}_lo]
set spares [dict create \
    format_nor ${group}_nor2_0 \
    format_same ${group}_aoi22 \
    width_nand ${group}_nand2_0 \
    width_same ${group}_oai22 \
    format_changes ${group}_nand2_1 \
    busy ${group}_inv_0 \
    write_allowed ${group}_maj \
    id_load_n ${group}_nor2_1 \
    id_next ${group}_inv_1]
set listed [list]
set file [open $::env(REV1_SPARES)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend listed $line
    }
}
close $file
if {[lsort $listed] ne [lsort [dict values $spares]]} {
    error "rev1.tcl: $::env(REV1_SPARES) lists [lsort $listed], the script uses [lsort [dict values $spares]]"
}

# Free the spares in use from their ties and from dont_touch
global_route -start_incremental
foreach net [list $high $low $write_format $format_n $write_width $width $idle $id_hold $id_load] {
    $net setDoNotTouch 0
}
dict for {role name} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "rev1.tcl: no spare $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
}

# Connect a spare's pins; its output gets a new net of the given name
proc connect_spare {name pins output net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $output] connect $net
    return $net
}

# Format kept: the written format differs from CTRL's inverse, an XOR built
# as AOI22(a, b, NOR2(a, b), 1)
set format_nor [connect_spare [dict get $spares format_nor] [list A $write_format B $format_n] Y rev1_format_nor]
set format_same [connect_spare [dict get $spares format_same] \
    [list A1 $write_format A2 $format_n B1 $format_nor B2 $high] Y rev1_format_same]

# Index width kept: an XNOR built as OAI22(a, b, NAND2(a, b), 0)
set width_nand [connect_spare [dict get $spares width_nand] [list A $write_width B $width] Y rev1_width_nand]
set width_same [connect_spare [dict get $spares width_same] \
    [list A1 $write_width A2 $width B1 $width_nand B2 $low] Y rev1_width_same]

# A write changes format or index width
set format_changes [connect_spare [dict get $spares format_changes] \
    [list A $format_same B $width_same] Y rev1_format_changes]

# CTRL may be written unless the engine is busy and the write changes either;
# the MAJI with one input low is a NAND2
set busy [connect_spare [dict get $spares busy] [list A $idle] Y rev1_busy]
set write_allowed [connect_spare [dict get $spares write_allowed] \
    [list A $busy B $format_changes C $low] Y rev1_ctrl_write_allowed]
rewire $write_enable $write_allowed
rewire $error_term $write_allowed

# Bit 8 loads with the ID's other one bits, and holds as before
set id_load_n [connect_spare [dict get $spares id_load_n] [list A $id_hold B $id_load] Y rev1_id8_load_n]
set id_next [connect_spare [dict get $spares id_next] [list A $id_load_n] Y rev1_id8_next]
rewire [existing_pin $id_flop D] $id_next

# Time the new paths at SS and FF on estimated wires, before any wire is committed
set changed_nets [changed_nets $frozen]
set new_nets [lsearch -all -inline -glob [lmap net $changed_nets {$net getName}] rev1_*]
puts "rev1: [llength $changed_nets] nets changed: [lsort [lmap net $changed_nets {$net getName}]]"
proc report_new_paths {stage names} {
    set file [open $::env(ECO_OUT)/new_paths_$stage.rpt w]
    foreach corner {ss ff} {
        foreach kind {max min} {
            set paths [find_timing_paths -through [get_nets $names] -corner $corner \
                -path_delay $kind -group_path_count 20 -endpoint_path_count 1]
            foreach path $paths {
                set line [format "%s %s %-45s %-45s %8.1f ps" $corner $kind [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
                puts "rev1: $stage $line"
                puts $file $line
            }
        }
    }
    close $file
    foreach corner {ss ff} {
        report_checks -through [get_nets $names] -corner $corner -path_delay max \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(ECO_OUT)/new_paths_${stage}_${corner}_max.rpt
        report_checks -through [get_nets $names] -corner $corner -path_delay min \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(ECO_OUT)/new_paths_${stage}_${corner}_min.rpt
    }
}
estimate_parasitics -placement
report_new_paths placed $new_nets

# Route the changed nets alone; every other wire stays
set changed [changed_insts $frozen]
if {[llength $changed]} {
    error "rev1.tcl: [llength $changed] cells changed master or place: [lmap inst [lrange $changed 0 4] {$inst getName}]"
}
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
    -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 0

# Stop on a routing or antenna violation
# No diode may be added, so a violation would have to be mended by moving
# the new wires' layers or by a spare; none has been needed.
if {[file size $::env(ECO_OUT)/route_drc.rpt] > 0} {
    error "rev1.tcl: the router left violations in $::env(ECO_OUT)/route_drc.rpt"
}
set antenna_violations [check_antennas -report_file $::env(ECO_OUT)/antenna.rpt]
puts "rev1: $antenna_violations antenna violations, 0 routing violations"
if {$antenna_violations != 0} {
    error "rev1.tcl: $antenna_violations antenna violations on the new wires"
}

# Write the layout, then time it on extracted wires
write_db $::env(ECO_OUT)/final.odb
write_def $::env(ECO_OUT)/final.def
write_verilog $::env(ECO_OUT)/final.v
extract_and_time final
report_new_paths routed $new_nets
write_sdc $::env(ECO_OUT)/final.sdc
report_changes $frozen {} $::env(ECO_OUT)/changes.txt
puts "rev1: wrote $::env(ECO_OUT)/final.def"
