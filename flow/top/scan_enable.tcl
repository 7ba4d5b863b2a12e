# scan_en in the layout's functional sessions
#
# Read after constraints/mpe_top.sdc by the top's layout once the clock tree
# is built, and by the kit update ECO of the top and its metal revision. The
# layout and the ECOs time the functional mode only, where the sign-off holds
# scan_en low. scan_en is freed here and given the shift mode's hold budget
# against both clocks, no delay outside the block from the mean register
# arrival, so that hold repair covers its paths into every scan flop and
# clock gate and the scan paths that it opens. Its setup is judged in shift,
# where its budget is 2.5 ns of a 10 ns period; the functional periods here
# would ask for far more than that mode does.
source /opt/signoff/sdc.tcl
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_enable
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 -add_delay $scan_enable
