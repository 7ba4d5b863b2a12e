# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name ([$inst getName])"
    }

    # Replace the instance, since the masters differ in pins
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops"

# Stop at any register that has no scan version
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[$master isSequential]} {
        error "[$inst getName] ([$master getName]) is a register without a scan version"
    }
}
