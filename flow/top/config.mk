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
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/mpe_partition_ss.lib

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
export PDN_TCL = $(top_flow_dir)/pdn.tcl

# Routing layers, with M8 and M9 kept for supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(top_flow_dir)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(top_flow_dir)/post_detail_place.tcl

# Cells left over the partitions at the stock overflow of 10% would be legalized
# tens of microns away, so placement runs on to 3%.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.03
