# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin of the same drive and threshold, keeping its
# name and connections. The kit's scan flops have QN only, so a flop with Q has no twin.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![string match DFF* $cell]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $cell -> edge drive threshold]} {
        error "scan_swap.tcl: [$inst getName] is a $cell, which has no scan twin"
    }
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$threshold"]
    if {$twin eq "NULL"} {
        error "scan_swap.tcl: no scan twin for $cell"
    }

    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "Swapped $swapped flops for scan flops"
