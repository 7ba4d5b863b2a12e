# mpe_partition flow settings

PARTITION_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
REPO := $(abspath $(PARTITION_FLOW)/../..)

# Design
export DESIGN_NAME = mpe_partition
export DESIGN_NICKNAME = mpe_partition
export PLATFORM = asap7
export SDC_FILE = $(REPO)/constraints/mpe_partition.sdc

# Cells and corners
# The first threshold voltage gives taps, ties and fill; synthesis has
# already chosen among all three.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# Barred cells
# DFFHQx4 has no scan twin and the partition has no asynchronous reset or
# latch. The platform sets this list with a plain assignment, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan
# The flops become scan flops before the core is sized, so the utilization
# counts them. Taps and placement repair take 51% to 52.3%.
export CORE_UTILIZATION = 51
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1
export PRE_FLOORPLAN_TCL = $(PARTITION_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros and taps
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PIN_KEEPOUT = 8
export TAPCELL_TCL = $(PARTITION_FLOW)/tapcell.tcl
export TAP_DISTANCE = 25

# Spare cells
# They are placed with the taps, after CORE_UTILIZATION has sized the core
# from the netlist, so the outline is the same as without them.
export SPARE_CELLS_TCL = $(REPO)/flow/spares.tcl
export SPARE_GROUPS = $(PARTITION_FLOW)/spare_groups.txt

# Power grid
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl

# Scan
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_FLOW)/scan_stitch.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(PARTITION_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:* -min_distance 0.5

# Placement
export PLACE_DENSITY = 0.60

# Finishing
# The kit's register file has no layout.
export GDS_ALLOW_EMPTY = fake.*
