# mpe_top in the cluster

# Times are in ps and loads in fF. Every object is a pin of the block, named
# as a port of mpe_top.
set mode func
if {[info exists ::env(MPE_MODE)]} {
    set mode $::env(MPE_MODE)
}
if {$mode ni {func shift}} {
    error "mpe_top_cluster.sdc: unknown mode $mode"
}

# Clocks
# The clocks are defined at the block's pins. The timing model gives the
# insertion delay behind them.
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
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks apb_clk]

# Scan enable
# In func scan_en is held low. In shift it is left free and timed at the
# shift period, because it changes between the shift and capture cycles.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
# The block's timing model holds nominal delays, so its arcs take the same
# derate as the cluster's own cells. Its checks are not derated.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The timing model is written without drivers, so that no driver delay is
# counted into its arcs.
set_load 10 [all_outputs]
if {![info exists ::env(MPE_SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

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

# Functional port budgets
# The cluster's logic takes these delays from the clock edge at the block's
# clock pin.
if {$mode eq "func"} {
    set_input_delay -clock core_clk -max 500 $west_inputs
    set_input_delay -clock core_clk -min 0 $west_inputs
    set_output_delay -clock core_clk -max 500 $west_outputs
    set_output_delay -clock core_clk -min 0 $west_outputs

    set_input_delay -clock core_clk -max 445 $east_inputs
    set_input_delay -clock core_clk -min 0 $east_inputs
    set_output_delay -clock core_clk -max 445 $east_outputs
    set_output_delay -clock core_clk -min 0 $east_outputs

    set_input_delay -clock apb_clk -max 2250 $apb_inputs
    set_input_delay -clock apb_clk -min 0 $apb_inputs
    set_output_delay -clock apb_clk -max 2250 $apb_outputs
    set_output_delay -clock apb_clk -min 0 $apb_outputs

    # Scan pins carry data only in shift, so their setup is dropped here and
    # their hold is kept.
    set_input_delay -clock core_clk 0 $core_scan_inputs
    set_output_delay -clock core_clk 0 $core_scan_outputs
    set_input_delay -clock apb_clk 0 $apb_scan_inputs
    set_output_delay -clock apb_clk 0 $apb_scan_outputs
    set_false_path -setup -from [concat $core_scan_inputs $apb_scan_inputs]
    set_false_path -setup -to [concat $core_scan_outputs $apb_scan_outputs]
}

# Shift port budgets
# scan_en reaches registers of both domains, so it is timed against both
# clocks.
if {$mode eq "shift"} {
    set core_inputs [concat $west_inputs $east_inputs $core_scan_inputs]
    set core_outputs [concat $west_outputs $east_outputs $core_scan_outputs]
    set apb_inputs [concat $apb_inputs $apb_scan_inputs]
    set apb_outputs [concat $apb_outputs $apb_scan_outputs]

    set_input_delay -clock core_clk -max 2500 $core_inputs
    set_input_delay -clock core_clk -min 0 $core_inputs
    set_output_delay -clock core_clk -max 2500 $core_outputs
    set_output_delay -clock core_clk -min 0 $core_outputs

    set_input_delay -clock apb_clk -max 2500 $apb_inputs
    set_input_delay -clock apb_clk -min 0 $apb_inputs
    set_output_delay -clock apb_clk -max 2500 $apb_outputs
    set_output_delay -clock apb_clk -min 0 $apb_outputs

    set scan_enable [get_ports scan_en]
    set_input_delay -clock core_clk -max 2500 $scan_enable
    set_input_delay -clock core_clk -min 0 $scan_enable
    set_input_delay -clock apb_clk -max 2500 -add_delay $scan_enable
    set_input_delay -clock apb_clk -min 0 -add_delay $scan_enable
}

# Resets
# Each reset enters only through its synchronizer, so its path is bounded to
# one core period without clock latency and has no hold check, in both
# modes. The model's reset arcs hold the path inside the block plus the
# synchronizer's setup, without the insertion delay.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency 1111 -through $reset_inputs
set_false_path -hold -through $reset_inputs
