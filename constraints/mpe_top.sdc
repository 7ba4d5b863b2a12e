# Bobolink-MPE top constraints

# Times are in ps and loads in fF, the units of the kit's Liberty.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MPE_MODE)]} {
    set mode $::env(MPE_MODE)
}
if {$mode ni {func shift}} {
    error "mpe_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
    set core_period 1111
    set apb_period 5000
} else {
    set core_period 10000
    set apb_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Modes
if {$mode eq "func"} {
    # Scan is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}
# In shift scan_en stays free and is timed as a port below, because it
# changes between the shift and the capture cycles.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set west_inputs [get_ports {op_valid op_data[*] cmd_valid cmd_data[*]}]
set west_outputs [get_ports {op_ready cmd_ready cmd_done cmd_done_tile*}]
set east_inputs [get_ports res_ready]
set east_outputs [get_ports {res_valid res_data[*] res_last}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Chains 0 to 34 shift on core_clk and chain 35 on apb_clk.
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set apb_scan_inputs [get_ports {scan_in[35]}]
set apb_scan_outputs [get_ports {scan_out[35]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# Functional port budgets
if {$mode eq "func"} {
    set_input_delay {*}$core_reference -max 500 $west_inputs
    set_input_delay {*}$core_reference -min 0 $west_inputs
    set_output_delay {*}$core_reference -max 500 $west_outputs
    set_output_delay {*}$core_reference -min 0 $west_outputs

    set_input_delay {*}$core_reference -max 445 $east_inputs
    set_input_delay {*}$core_reference -min 0 $east_inputs
    set_output_delay {*}$core_reference -max 445 $east_outputs
    set_output_delay {*}$core_reference -min 0 $east_outputs

    set_input_delay {*}$apb_reference -max 2250 $apb_inputs
    set_input_delay {*}$apb_reference -min 0 $apb_inputs
    set_output_delay {*}$apb_reference -max 2250 $apb_outputs
    set_output_delay {*}$apb_reference -min 0 $apb_outputs

    set_input_delay {*}$core_reference 0 $core_scan_inputs
    set_output_delay {*}$core_reference 0 $core_scan_outputs
    set_input_delay {*}$apb_reference 0 $apb_scan_inputs
    set_output_delay {*}$apb_reference 0 $apb_scan_outputs

    # Scan pins carry data only in shift, where they are timed at 10 ns, so their
    # setup is dropped in functional operation and their hold is kept.
    set_false_path -setup -from [concat $core_scan_inputs $apb_scan_inputs]
    set_false_path -setup -to [concat $core_scan_outputs $apb_scan_outputs]
}

# Shift port budgets
if {$mode eq "shift"} {
    set core_inputs [concat $west_inputs $east_inputs $core_scan_inputs]
    set core_outputs [concat $west_outputs $east_outputs $core_scan_outputs]
    set apb_inputs [concat $apb_inputs $apb_scan_inputs]
    set apb_outputs [concat $apb_outputs $apb_scan_outputs]

    set_input_delay {*}$core_reference -max 2500 $core_inputs
    set_input_delay {*}$core_reference -min 0 $core_inputs
    set_output_delay {*}$core_reference -max 2500 $core_outputs
    set_output_delay {*}$core_reference -min 0 $core_outputs

    set_input_delay {*}$apb_reference -max 2500 $apb_inputs
    set_input_delay {*}$apb_reference -min 0 $apb_inputs
    set_output_delay {*}$apb_reference -max 2500 $apb_outputs
    set_output_delay {*}$apb_reference -min 0 $apb_outputs

    # scan_en reaches scan flops and clock gates of both domains, so it is
    # timed against both clocks.
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$core_reference -max 2500 $scan_enable
    set_input_delay {*}$core_reference -min 0 $scan_enable
    set_input_delay {*}$apb_reference -max 2500 -add_delay $scan_enable
    set_input_delay {*}$apb_reference -min 0 -add_delay $scan_enable
    # Each register takes scan_en against its own clock. Against the other
    # clock its paths are bounded to one shift period instead of the one core
    # period of the crossings below, which the 2.5 ns budget alone exceeds.
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_clk] -through $scan_enable -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -through $scan_enable -to [get_clocks apb_clk]
}

# Reset inputs
# Both resets are asynchronous and enter only through their synchronizers, so the
# wire to the first stage is bounded to one core period and has no hold check.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency 1111 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# The APB request and the core's answer cross through synchronizers, with their
# address and data held still until the request is seen. Each direction is bounded
# to one core period so the held words arrive before the synchronized request,
# and the hold check is dropped because the two clocks have no fixed phase.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
