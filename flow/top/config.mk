# Top layout settings

top_flow_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
top_repo_dir := $(abspath $(top_flow_dir)/../..)

export DESIGN_NAME = mpe_top
export DESIGN_NICKNAME = mpe_top
export PLATFORM = asap7

# Netlist, constraints and libraries
export SDC_FILE = $(top_repo_dir)/constraints/mpe_top.sdc
export ASAP7_USE_VT ?= RVT LVT
export CORNER = WC
PARTITION_VIEWS ?= $(top_repo_dir)/build/mpe_partition/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/mpe_partition.lef
# The libraries are copies of the views whose clock tree path arcs give the
# partition's mean register arrival, which the tree balances to.
PARTITION_CTS_VIEWS ?= $(top_repo_dir)/build/mpe_top/cts_views
export ADDITIONAL_LIBS = $(PARTITION_CTS_VIEWS)/mpe_partition_ss.lib

# Repair may size scan flops, which the platform bars, but never picks a flop
# with Q or an unscannable one
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
export DONT_USE_CELLS

# Floorplan
export DIE_AREA = 0 0 500 232
export CORE_AREA = 1.08 1.08 498.96 230.94
export PRE_FLOORPLAN_TCL = $(top_flow_dir)/dont_use.tcl
export FOOTPRINT_TCL = $(top_flow_dir)/pins.tcl
export POST_FLOORPLAN_TCL = $(top_flow_dir)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(top_flow_dir)/partitions.tcl
export TAPCELL_TCL = $(top_flow_dir)/tapcell.tcl
# Use the partition's tap cell, so that a layout check of the top finds the
# taps inside the partitions among the top's own cells
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export SPARE_CELLS_TCL = $(top_repo_dir)/flow/spares.tcl
export SPARE_GROUPS = $(top_flow_dir)/spare_groups.txt
export PDN_TCL = $(top_flow_dir)/pdn.tcl

# Routing layers, with M8 and M9 kept for supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(top_flow_dir)/drain_region.tcl
export POST_GLOBAL_PLACE_TCL = $(top_flow_dir)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(top_flow_dir)/post_detail_place.tcl

# Cells left over the partitions at the stock overflow of 10% would be legalized
# tens of microns away, so placement runs on to 3%.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.03

# Timing corners, each with the partition's view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_CTS_VIEWS)/mpe_partition_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_CTS_VIEWS)/mpe_partition_ff.lib
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The flow drops SDC_FILE before this stage, so the constraints go by another name.
export TOP_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(top_flow_dir)/post_cts.tcl
# The core clock trunk is built by hand before the tree, and the tree builder
# then builds only the leaf trees below its taps.
export PRE_CTS_TCL = $(top_flow_dir)/clock_trunk.tcl
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TRUNK_TAP_BUFFER = BUFx4_ASAP7_75t_L
export TRUNK_TAP_STAGES = 2
export TRUNK_GATE_TAP_STAGES = 2
export TRUNK_GATE_CELL = ICGx5_ASAP7_75t_L
# After the tree, groups of top registers that arrive early are delayed by
# whole buffers, the larger above the step and the smaller below it.
export TRUNK_PARTITION_LATENCY = $(PARTITION_VIEWS)/mpe_partition_ss.latency
export TRUNK_CLOCK_DERATE = 0.05
export TRUNK_BALANCE_BUFFERS = BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TRUNK_BALANCE_STEP = 30
export TRUNK_BALANCE_TOLERANCE = 10
# Skew is bounded so that every register on a port path stays near the mean
# arrival, which the port budgets count from. Nets into the partitions get no
# wide rule, which their clock pins' gcells have no room for.
# The tree is built from the LVT buffers that the partition's tree uses, so
# that both trees' delays scale alike from the SS to the FF corner. With RVT
# buffers the top's tree slowed more at SS than the partition's, and the
# levels' register arrivals were 23 ps apart at SS and 28 ps at FF, in
# opposite directions.
export CTS_ARGS = -max_skew 20 -apply_ndr half \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(top_flow_dir)/pre_global_route.tcl

# Finishing, with the partition's layout merged into the GDS
export PRE_FINAL_REPORT_TCL = $(top_flow_dir)/pre_final_report.tcl
PARTITION_GDS ?= $(top_repo_dir)/build/mpe_partition/final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
