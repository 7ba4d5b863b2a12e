# mpe_partition constraints

# Select the mode
# Sign-off sets MPE_MODE to func or shift. The flow leaves it unset and is
# timed at the functional period with scan_en free, so that the shift paths
# get hold repair too.
set mode flow
if {[info exists ::env(MPE_MODE)]} {
    set mode $::env(MPE_MODE)
}
if {$mode ni {flow func shift}} {
    error "MPE_MODE is $mode, not func or shift"
}

# core_clk
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 1111.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros have a typical view only, so they get twice the derate.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Hold scan_en low in functional sign-off
# Functional capture runs with the scan multiplexers and clock-gate test
# enables off. In shift scan_en stays free and takes the port budgets below,
# because it changes between the shift and the capture cycles.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads at the boundary
# The views for the top are written without drivers, because the timing
# model would add the clock port's driver to every arc.
set_load 10 [all_outputs]
if {![info exists ::env(MPE_SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets from the mean clock arrival
# Every port meets a top register, which takes 60% of the period before an
# input and 70% after an output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
