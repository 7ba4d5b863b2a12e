# Top level flow steps: gatesyn synthesis, laypnr layout

TOP_BUILD := $(abspath build/mpe_top)
TOP_THREADS := 4
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_THRESHOLDS ?= RVT LVT
TOP_PARTITION_VIEWS ?= $(abspath build/mpe_partition/views)
TOP_PARTITION_LEF := $(TOP_PARTITION_VIEWS)/mpe_partition.lef
TOP_PARTITION_LIB := $(TOP_PARTITION_VIEWS)/mpe_partition_ss.lib
TOP_RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
TOP_SDC := constraints/mpe_top.sdc
TOP_LAYOUT_FILES := $(wildcard flow/top/*.tcl flow/top/*.mk)

TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/mpe_top/base
TOP_ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_BUILD)/orfs \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_THREADS) \
	PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) ASAP7_USE_VT="$(TOP_THRESHOLDS)"

.PHONY: top-synth top-place top-check top-ir top-picture

TOP_NETLIST := $(TOP_BUILD)/synth/mpe_top.v

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) tools/top_synth.tcl
	@mkdir -p $(TOP_BUILD)/synth $(TOP_RESULTS)
	@echo "top-synth: synthesizing mpe_top with gatesyn on $(TOP_THREADS) threads"
	TOP_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(TOP_PLATFORM) TOP_THRESHOLDS="$(TOP_THRESHOLDS)" \
	TOP_PARTITION_LIB=$(TOP_PARTITION_LIB) TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) \
	TOP_RTL="$(TOP_RTL)" TOP_RTL_INCLUDE=rtl TOP_SDC=$(TOP_SDC) TOP_NETLIST=$@.part \
	gatesyn tools/top_synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -30 $(TOP_BUILD)/synth/synth.log; exit 1)
	mv $@.part $@
	cp $@ $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@grep -A1 "Chip area" $(TOP_BUILD)/synth/synth.log

# Every stage writes its own database under $(TOP_RESULTS)
top-place: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/placed.def: $(TOP_NETLIST) $(TOP_LAYOUT_FILES) signoff/mpe_top.power.toml
	@echo "top-place: floorplan, grid, global placement, repair and detailed placement with laypnr"
	$(TOP_ORFS) do-1_synth do-floorplan do-place
	TOP_DATABASE=$(TOP_RESULTS)/3_place.odb TOP_DEF=$@ \
	/usr/local/bin/laypnr -exit -threads $(TOP_THREADS) flow/top/write_def.tcl
	@echo "top-place: wrote $@"

# Floorplan, pin, layer, tap and chain checks of the placed top, in OpenROAD
TOP_CHECK_DEF ?= $(TOP_BUILD)/placed.def
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach threshold,$(TOP_THRESHOLDS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(threshold))_1x_220121a.lef) \
	$(TOP_PARTITION_LEF)

top-check: $(TOP_CHECK_DEF)
	@echo "top-check: checking $(TOP_CHECK_DEF)"
	TOP_DEF=$(TOP_CHECK_DEF) TOP_CONFIG=flow/top/config.mk TOP_LEFS="$(TOP_LEFS)" \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/check_top_floorplan.tcl

# Early static drop at the typical corner, with each partition at its macros' full power
TOP_PARTITION_LOGIC_MW ?= 6
top-ir: $(TOP_BUILD)/placed.def
	@mkdir -p $(TOP_BUILD)/ir
	@echo "top-ir: static drop of VDD and VSS fed at the bumps"
	TOP_LIBS="$(foreach threshold,$(TOP_THRESHOLDS),$(sort $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(threshold)_TT_nldm_2*.lib*))) $(TOP_PARTITION_VIEWS)/mpe_partition_tt.lib" \
	TOP_DATABASE=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(TOP_PLATFORM) \
	TOP_PARTITION_LOGIC_MW=$(TOP_PARTITION_LOGIC_MW) TOP_SUPPLY_V=0.7 TOP_IR_DIR=$(TOP_BUILD)/ir TOP_IR_REPORT=$(TOP_BUILD)/ir/drop.txt \
	/usr/local/bin/laypnr -exit -threads $(TOP_THREADS) flow/top/ir_early.tcl 2>&1 | tee $(TOP_BUILD)/ir/ir.log | grep -E "PSM-9|worst"

# Picture of the placed top with its M8 and M9 straps, drawn by OpenROAD
top-picture: $(TOP_BUILD)/placed.def
	TOP_DEF=$(TOP_BUILD)/placed.def TOP_LEFS="$(TOP_LEFS)" TOP_PICTURE=$(TOP_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/top_picture.tcl
	@echo "top-picture: wrote $(TOP_BUILD)/placed.png"
