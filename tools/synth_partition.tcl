# Partition synthesis

set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL
# The sign-off RTL check pairs registers by name, which joined or dropped
# constant registers would break.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs core_rst_n

# Give each constant output its own tie cell, for the scan stitch to replace
set_tie_cells -per_port

# Read the RTL and the flow's constraints
read_rtl -top mpe_partition -include rtl {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/mpe_partition.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
