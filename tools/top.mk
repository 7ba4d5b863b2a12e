# Top level flow steps: gatesyn synthesis, laypnr layout, KLayout GDS merge

TOP_BUILD := $(abspath build/mpe_top)
TOP_THREADS := 4
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_THRESHOLDS ?= RVT LVT
TOP_PARTITION_VIEWS ?= $(abspath build/mpe_partition/views)
TOP_PARTITION_LEF := $(TOP_PARTITION_VIEWS)/mpe_partition.lef
TOP_PARTITION_LIB := $(TOP_PARTITION_VIEWS)/mpe_partition_ss.lib
TOP_RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
TOP_SDC := constraints/mpe_top.sdc
TOP_CTS_FILES := flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/post_cts.tcl flow/top/scan_enable.tcl flow/top/report_place.tcl
TOP_ROUTE_FILES := flow/top/pre_global_route.tcl flow/top/pre_final_report.tcl
TOP_LAYOUT_FILES := $(filter-out $(TOP_CTS_FILES) $(TOP_ROUTE_FILES) flow/top/ir_early.tcl flow/top/write_def.tcl,\
	$(wildcard flow/top/*.tcl flow/top/*.mk)) flow/top/report_place.tcl flow/spares.tcl flow/top/spare_groups.txt

TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/mpe_top/base
TOP_ORFS_LOGS := $(TOP_BUILD)/orfs/logs/asap7/mpe_top/base
TOP_ORFS_REPORTS := $(TOP_BUILD)/orfs/reports/asap7/mpe_top/base
TOP_ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_BUILD)/orfs \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_THREADS) \
	PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) ASAP7_USE_VT="$(TOP_THRESHOLDS)"

.PHONY: top-synth top-place top-cts top-route top-signoff top-check top-ir top-picture

TOP_NETLIST := $(TOP_BUILD)/synth/mpe_top.v
TOP_PARTITION_GDS ?= $(abspath build/mpe_partition/final.gds)
TOP_CTS_VIEWS := $(TOP_BUILD)/cts_views
TOP_PARTITION_CORNERS := $(foreach corner,ss ff,$(TOP_CTS_VIEWS)/mpe_partition_$(corner).lib)
TOP_ORFS += PARTITION_GDS=$(TOP_PARTITION_GDS) PARTITION_CTS_VIEWS=$(TOP_CTS_VIEWS) POST_SYNTH_TCL=$(abspath tools/top_layout.tcl)

# Partition views whose clock tree path arcs give the mean register arrival,
# which the layout reads so that the tree balances to the partitions' registers
$(TOP_CTS_VIEWS)/mpe_partition_%.lib: $(TOP_PARTITION_VIEWS)/mpe_partition_%.lib scripts/partition_cts_view.py
	@mkdir -p $(dir $@)
	python3 scripts/partition_cts_view.py $< $(basename $<).latency $@

# Each stage runs again only when the hash of its inputs changes, and a stage's
# hash takes in the one before it
define top_hash
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(TOP_BUILD)/synth.hash: $(TOP_RTL) $(wildcard rtl/*.vh) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) tools/top_synth.tcl FORCE
	$(top_hash)

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/synth.hash $(TOP_LAYOUT_FILES) $(TOP_PARTITION_CORNERS) tools/top_layout.tcl signoff/mpe_top.power.toml FORCE
	$(top_hash)

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/place.hash $(TOP_CTS_FILES) FORCE
	$(top_hash)

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/cts.hash $(TOP_ROUTE_FILES) FORCE
	$(top_hash)

$(TOP_BUILD)/gds.hash: $(TOP_BUILD)/route.hash $(TOP_PARTITION_GDS) FORCE
	$(top_hash)

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_BUILD)/synth.hash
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

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.hash $(TOP_NETLIST)
	@echo "top-place: floorplan, grid, global placement, repair and detailed placement with laypnr"
	$(TOP_ORFS) do-1_synth do-floorplan do-place
	TOP_DATABASE=$(TOP_RESULTS)/3_place.odb TOP_DEF=$@ \
	/usr/local/bin/laypnr -exit -threads $(TOP_THREADS) flow/top/write_def.tcl
	@echo "top-place: wrote $@"

# Clock trees, and timing repair on them
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/cts.hash $(TOP_BUILD)/placed.def
	@echo "top-cts: clock trees of core_clk and apb_clk, then setup and hold repair with laypnr"
	$(TOP_ORFS) do-cts
	@sed -n '/^Setup at/,/^Cells/p' $(TOP_ORFS_REPORTS)/4_top_cts.rpt

# Global and detailed routing, fill and the final report, then the GDS with
# the partition's layout merged in by KLayout
top-route: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.def: $(TOP_BUILD)/route.hash $(TOP_RESULTS)/4_cts.odb
	@echo "top-route: global route, detailed route, fill and final report with laypnr"
	$(TOP_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_ORFS_LOGS)/5_1_grt.log
	@grep "Number of violations" $(TOP_ORFS_LOGS)/5_2_route.log | tail -1
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.hash $(TOP_BUILD)/final.def
	@echo "top-route: GDS of mpe_top with $(TOP_PARTITION_GDS)"
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# Sign-off of the routed top; TOP_SIGNOFF_FLAGS=--record also writes its figures to runs/signoff.csv
TOP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
top-signoff: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_NETLIST)
	signoff run signoff/mpe_top.toml --out build/mpe_top/signoff -j $(SIGNOFF_THREADS) $(TOP_SIGNOFF_FLAGS)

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

# Pictures drawn by OpenROAD: the placed top with its M8 and M9 straps, and the
# routed top with its signal wires
top-picture: $(TOP_BUILD)/placed.png $(TOP_BUILD)/final.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def scripts/top_picture.tcl
	TOP_DEF=$< TOP_LEFS="$(TOP_LEFS)" TOP_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/top_picture.tcl
	@echo "top-picture: wrote $@"

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def scripts/top_picture.tcl
	TOP_DEF=$< TOP_LEFS="$(TOP_LEFS)" TOP_PICTURE=$@ TOP_PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/top_picture.tcl
	@echo "top-picture: wrote $@"
