# Top synthesis with gatesyn

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOP_THREADS)

# Libraries at the slow corner, the first threshold giving the units
foreach threshold $::env(TOP_THRESHOLDS) {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${threshold}_SS_nldm_2*.lib*]] {
        read_liberty $file
    }
}
read_liberty $::env(TOP_PARTITION_LIB)
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach threshold $::env(TOP_THRESHOLDS) {
    read_lef -library $platform/lef/asap7sc7p5t_28_[string range $threshold 0 end-2]_1x_220121a.lef
}
read_lef -library $::env(TOP_PARTITION_LEF)

# Cells the layout flow cannot use or scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Registers keep their names and polarity for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top mpe_top -include $::env(TOP_RTL_INCLUDE) -blackbox mpe_partition {*}$::env(TOP_RTL)
link_design mpe_top
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

synthesize -effort medium
report_results
report_cell_usage
report_checks -path_count 5
write_netlist -flat $::env(TOP_NETLIST)
