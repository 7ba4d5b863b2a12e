# Early static drop of the top grid

source [file join [file dirname [info script]] bumps.tcl]

foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
read_db $::env(TOP_DATABASE)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance that sign-off takes, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Load each partition with its macros at full power and an allowance for its logic
set partition_watts [expr {(4 * 4.0 + 3.0 + $::env(TOP_PARTITION_LOGIC_MW)) / 1000.0}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mpe_partition"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
    }
}

# Feed each rail at its bump pads
set volts $::env(TOP_SUPPLY_V)
set report [open $::env(TOP_IR_REPORT) w]
foreach net {VDD VSS} {
    set file $::env(TOP_IR_DIR)/$net.vsrc
    set sources [open $file w]
    foreach site $bump_sites($net) {
        lassign $site x y
        puts $sources "$x, $y, $bump_pad, [expr {$net eq "VDD" ? $volts : 0}]"
    }
    close $sources
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0}]
    set voltages $::env(TOP_IR_DIR)/$net.voltage.csv
    analyze_power_grid -net $net -vsrc $file -voltage_file $voltages

    # Report the worst drop at a partition and at a cell of the top
    set worst [dict create partition {0 none} cell {0 none}]
    set csv [open $voltages]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] name pin layer x y voltage
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        set kind [expr {[string match u_partition_* $name] ? "partition" : "cell"}]
        if {$drop > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $drop "$name at $x $y"]
        }
    }
    close $csv
    dict for {kind found} $worst {
        lassign $found drop place
        puts $report [format "%s worst %s drop %.2f mV (%.2f%%), %s" $net $kind [expr {$drop * 1000}] \
            [expr {100 * $drop / $volts}] $place]
    }
}
close $report
puts [exec cat $::env(TOP_IR_REPORT)]
