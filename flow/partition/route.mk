# mpe_partition settings from the clock tree on
# The stages after placement read this file in place of config.mk, so a
# change here leaves the placement as it is.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(PARTITION_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(PARTITION_FLOW)/clock_repair.tcl
export PARTITION_SDC_FILE = $(SDC_FILE)

# Repair after the tree
# The flow's own repair runs before the constraints are read again, so it is
# skipped and done in the hook. Hold keeps 10 ps beyond the constraints,
# because flat timing across the levels reads hold 4 to 6 ps worse.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Reports
export SKIP_REPORT_METRICS = 1
