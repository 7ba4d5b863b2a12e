# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Order flops along bands of about one flop's spacing, alternating direction
proc snake {flops upward} {
    if {[llength $flops] < 2} {
        return [lmap flop $flops {lindex $flop 0}]
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set band [expr {max(1.0, sqrt($area / [llength $flops]))}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Collect the scan flops
# Spare flops stay out of the chains until a fix uses them.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend flops [list $inst {*}[centre_of $inst]]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
}

# Stitch one chain a vertical stripe, west to east
# Each chain runs north through the west half of its stripe and back south
# through the east half, so that both ends lie near the south edge and its
# scan pins.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] 1] [snake [lrange $stripe $half end] 0]]

    set previous [net_of_port $block scan_in\[$chain\]]
    set length 0
    set place {}
    foreach inst $order {
        if {[llength $place]} {
            lassign [centre_of $inst] x y
            set length [expr {$length + abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        }
        set place [centre_of $inst]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $previous
        }
    }

    # Move scan_out from its tie cell to the chain's last flop
    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    if {[llength [$previous getBTerms]]} {
        error "the last flop of chain $chain already drives a port"
    }
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    puts [format "Scan chain %d: %d flops, %.0f um between them" $chain [llength $order] [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}
