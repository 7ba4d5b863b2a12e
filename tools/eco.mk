# Kit update ECO steps: laypnr runs the scripts in eco/ on the frozen databases

ECO_THREADS ?= 6
ECO_PARTITION_BUILD ?= build/mpe_partition_eco
ECO_PARTITION_START ?= $(PARTITION_BUILD)/final.odb
ECO_PARTITION_DB := $(ECO_PARTITION_BUILD)/final.odb
ECO_PARTITION_VIEWS := $(ECO_PARTITION_BUILD)/views
ECO_PARTITION_SCRIPTS := eco/common.tcl eco/partition.tcl

.PHONY: eco-partition eco-partition-views eco-partition-gds

# Redo the ECO only when the frozen database, the kit update or the scripts change
$(ECO_PARTITION_BUILD)/eco.hash: $(ECO_PARTITION_START) $(KIT_UPDATE_FILES) $(ECO_PARTITION_SCRIPTS) $(PARTITION_SDC) FORCE
	$(partition_hash)

eco-partition: $(ECO_PARTITION_DB)

$(ECO_PARTITION_DB): $(ECO_PARTITION_BUILD)/eco.hash
	@echo "eco-partition: replacing banned cells, repairing and rerouting $(ECO_PARTITION_START) with laypnr"
	env ECO_SLOW_LIBS="$(call partition_variable,SLOW_LIB_FILES)" \
	    ECO_FAST_LIBS="$(call partition_variable,FAST_LIB_FILES)" \
	    ECO_START_DB=$(ECO_PARTITION_START) \
	    ECO_SDC=$(PARTITION_SDC) \
	    ECO_LAYER_RC=$(KIT_UPDATE)/setRC.tcl \
	    ECO_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	    ECO_BANNED=$(KIT_UPDATE)/banned_cells.txt \
	    ECO_DONT_USE="$(call partition_variable,DONT_USE_CELLS)" \
	    ECO_FILL_CELLS="$(call partition_variable,FILL_CELLS)" \
	    ECO_MIN_LAYER=$(call partition_variable,MIN_ROUTING_LAYER) \
	    ECO_MAX_LAYER=$(call partition_variable,MAX_ROUTING_LAYER) \
	    ECO_OUT=$(ECO_PARTITION_BUILD) \
	    $(LAYPNR) -threads $(ECO_THREADS) -exit eco/partition.tcl 2>&1 \
	    | grep -v '^read \|^\[INFO' | tee $(ECO_PARTITION_BUILD)/eco.log
	@grep -q '^eco: cells ' $(ECO_PARTITION_BUILD)/eco.log || { echo "eco-partition: the ECO did not finish"; exit 1; }

$(ECO_PARTITION_BUILD)/final.def $(ECO_PARTITION_BUILD)/final.v $(ECO_PARTITION_BUILD)/final.spef: $(ECO_PARTITION_DB)

# Timing views of the ECO partition, one session per corner, on the updated rules
# views.tcl takes setRC.tcl and rcx_patterns.rules from PLATFORM_DIR, which
# for the ECO is the kit update's folder.
eco-partition-views: $(foreach corner,ss tt ff,$(ECO_PARTITION_VIEWS)/mpe_partition_$(corner).lib) \
    $(ECO_PARTITION_VIEWS)/mpe_partition.lef $(ECO_PARTITION_VIEWS)/mpe_partition.v

$(ECO_PARTITION_VIEWS)/mpe_partition_%.lib: $(ECO_PARTITION_DB) $(PARTITION_SDC) flow/partition/views.tcl
	mkdir -p $(ECO_PARTITION_VIEWS)
	env VIEW_LIBS="$(call partition_variable,$(partition_corner_$*)_NLDM_LIB_FILES) $(call partition_variable,MEMORY_LIBS)" \
	    VIEW_DB=$(ECO_PARTITION_DB) VIEW_SDC=$(PARTITION_SDC) VIEW_CORNER=$* VIEW_LIB=$@ VIEW_LATENCY=$(basename $@).latency \
	    PLATFORM_DIR=$(KIT_UPDATE) \
	    $(if $(filter ss,$*),VIEW_LEF=$(ECO_PARTITION_VIEWS)/mpe_partition.lef) \
	    $(LAYPNR) -threads $(ECO_THREADS) -exit flow/partition/views.tcl 2>&1 | grep -v '^read \|^\[INFO' | tee $(basename $@).log

$(ECO_PARTITION_VIEWS)/mpe_partition.lef: $(ECO_PARTITION_VIEWS)/mpe_partition_ss.lib

$(ECO_PARTITION_VIEWS)/mpe_partition.v: $(ECO_PARTITION_DB)
	mkdir -p $(ECO_PARTITION_VIEWS)
	for kind in v spef sdc; do cp $(ECO_PARTITION_BUILD)/final.$$kind $(ECO_PARTITION_VIEWS)/mpe_partition.$$kind; done

# GDS of the ECO partition, merged by the stock flow's KLayout step from its DEF
ECO_PARTITION_FLOW := $(abspath $(ECO_PARTITION_BUILD)/flow)
eco_partition_flow = $(subst NUM_CORES=$(PARTITION_THREADS),NUM_CORES=$(ECO_THREADS),$(subst WORK_HOME=$(abspath $(PARTITION_BUILD)/flow),WORK_HOME=$(ECO_PARTITION_FLOW),$(partition_flow)))

eco-partition-gds: $(ECO_PARTITION_BUILD)/final.gds

$(ECO_PARTITION_BUILD)/final.gds: $(ECO_PARTITION_DB)
	mkdir -p $(ECO_PARTITION_FLOW)/results/asap7/mpe_partition/base $(ECO_PARTITION_FLOW)/logs/asap7/mpe_partition/base
	cp $(ECO_PARTITION_BUILD)/final.def $(ECO_PARTITION_FLOW)/results/asap7/mpe_partition/base/6_final.def
	$(eco_partition_flow) do-gds
	cp $(ECO_PARTITION_FLOW)/results/asap7/mpe_partition/base/6_final.gds $@

# Top ECO on the frozen top, with the ECO partition's views
# The top flow reads the partition through its clock tree views (tools/top.mk),
# so the ECO top gets such views of its own, made from the ECO partition's.
ECO_TOP_BUILD ?= build/mpe_top_eco
ECO_TOP_START ?= $(TOP_RESULTS)/6_final.odb
ECO_TOP_DB := $(ECO_TOP_BUILD)/final.odb
ECO_TOP_SCRIPTS := eco/common.tcl eco/top.tcl
ECO_TOP_SDC := $(TOP_SDC) flow/top/scan_enable.tcl
ECO_TOP_CTS_VIEWS := $(abspath $(ECO_TOP_BUILD)/cts_views)
ECO_TOP_PARTITION_LIBS := $(foreach corner,ss ff,$(ECO_TOP_CTS_VIEWS)/mpe_partition_$(corner).lib)
eco_top_flow = $(subst PARTITION_GDS=$(TOP_PARTITION_GDS),PARTITION_GDS=$(abspath $(ECO_PARTITION_BUILD)/final.gds),\
    $(subst PARTITION_VIEWS=$(TOP_PARTITION_VIEWS),PARTITION_VIEWS=$(abspath $(ECO_PARTITION_VIEWS)),\
    $(subst PARTITION_CTS_VIEWS=$(TOP_CTS_VIEWS),PARTITION_CTS_VIEWS=$(ECO_TOP_CTS_VIEWS),\
    $(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=$(ECO_THREADS),$(TOP_ORFS)))))
eco_top_variable = $(shell $(eco_top_flow) print-$(1) | sed -n 's/^$(1): //p')

$(ECO_TOP_CTS_VIEWS)/mpe_partition_%.lib: $(ECO_PARTITION_VIEWS)/mpe_partition_%.lib scripts/partition_cts_view.py
	@mkdir -p $(dir $@)
	python3 scripts/partition_cts_view.py $< $(basename $<).latency $@

# The partition libraries that the ECO top's and the revision's sessions
# read, as the flow's settings give them; the step stops unless they are
# the ECO partition's clock tree views
eco_top_partition_libs = $(filter %/mpe_partition_ss.lib %/mpe_partition_ff.lib,\
    $(call eco_top_variable,SLOW_LIB_FILES) $(call eco_top_variable,FAST_LIB_FILES))
define eco_top_check_libs
	@test "$(eco_top_partition_libs)" = "$(ECO_TOP_PARTITION_LIBS)" || \
	    { echo "$@: the session would read the partition as $(eco_top_partition_libs), not $(ECO_TOP_PARTITION_LIBS)"; exit 1; }
endef

.PHONY: eco-top eco-top-gds

$(ECO_TOP_BUILD)/eco.hash: $(ECO_TOP_START) $(KIT_UPDATE_FILES) $(ECO_TOP_SCRIPTS) $(ECO_TOP_SDC) $(ECO_TOP_PARTITION_LIBS) FORCE
	$(partition_hash)

eco-top: $(ECO_TOP_DB)

$(ECO_TOP_DB): $(ECO_TOP_BUILD)/eco.hash
	$(eco_top_check_libs)
	@echo "eco-top: replacing banned cells, repairing and rerouting $(ECO_TOP_START) with laypnr"
	env ECO_SLOW_LIBS="$(call eco_top_variable,SLOW_LIB_FILES)" \
	    ECO_FAST_LIBS="$(call eco_top_variable,FAST_LIB_FILES)" \
	    ECO_START_DB=$(ECO_TOP_START) \
	    ECO_SDC="$(ECO_TOP_SDC)" \
	    ECO_LAYER_RC=$(KIT_UPDATE)/setRC.tcl \
	    ECO_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	    ECO_BANNED=$(KIT_UPDATE)/banned_cells.txt \
	    ECO_DONT_USE="$(call eco_top_variable,DONT_USE_CELLS)" \
	    ECO_FILL_CELLS="$(call eco_top_variable,FILL_CELLS)" \
	    ECO_MIN_LAYER=$(call eco_top_variable,MIN_ROUTING_LAYER) \
	    ECO_MAX_LAYER=$(call eco_top_variable,MAX_ROUTING_LAYER) \
	    ECO_OUT=$(ECO_TOP_BUILD) \
	    $(LAYPNR) -threads $(ECO_THREADS) -exit eco/top.tcl 2>&1 \
	    | grep -v '^read \|^\[INFO' | tee $(ECO_TOP_BUILD)/eco.log
	@grep -q '^eco: cells ' $(ECO_TOP_BUILD)/eco.log || { echo "eco-top: the ECO did not finish"; exit 1; }

$(ECO_TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.v $(ECO_TOP_BUILD)/final.spef: $(ECO_TOP_DB)

# GDS of the ECO top, with the ECO partition's layout merged in
ECO_TOP_FLOW := $(abspath $(ECO_TOP_BUILD)/orfs)

eco-top-gds: $(ECO_TOP_BUILD)/final.gds

$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_DB) $(ECO_PARTITION_BUILD)/final.gds
	mkdir -p $(ECO_TOP_FLOW)/results/asap7/mpe_top/base $(ECO_TOP_FLOW)/logs/asap7/mpe_top/base
	cp $(ECO_TOP_BUILD)/final.def $(ECO_TOP_FLOW)/results/asap7/mpe_top/base/6_final.def
	$(subst WORK_HOME=$(TOP_BUILD)/orfs,WORK_HOME=$(ECO_TOP_FLOW),$(eco_top_flow)) do-gds
	cp $(ECO_TOP_FLOW)/results/asap7/mpe_top/base/6_final.gds $@

# Sign-off of both ECO levels; ECO_SIGNOFF_FLAGS=--record also writes their figures to runs/signoff.csv
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
.PHONY: eco-partition-signoff eco-top-signoff

eco-partition-signoff: $(ECO_PARTITION_DB) $(ECO_PARTITION_BUILD)/final.gds
	signoff run signoff/mpe_partition_eco.toml --out $(ECO_PARTITION_BUILD)/signoff -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_FLAGS)

eco-top-signoff: $(ECO_TOP_DB) $(ECO_TOP_BUILD)/final.gds
	signoff run signoff/mpe_top_eco.toml --out $(ECO_TOP_BUILD)/signoff -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_FLAGS)

# Picture of the routed ECO top with its signal wires, drawn by OpenROAD
.PHONY: eco-top-picture
eco-top-picture: $(ECO_TOP_BUILD)/final.png

$(ECO_TOP_BUILD)/final.png: $(ECO_TOP_BUILD)/final.def $(ECO_PARTITION_VIEWS)/mpe_partition.lef scripts/top_picture.tcl
	TOP_DEF=$< TOP_LEFS="$(filter-out $(TOP_PARTITION_LEF),$(TOP_LEFS)) $(abspath $(ECO_PARTITION_VIEWS))/mpe_partition.lef" \
	TOP_PICTURE=$@ TOP_PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/top_picture.tcl
	@echo "eco-top-picture: wrote $@"

# Further draws of the DRC windows at each ECO level, one folder a draw
# Sign-off's deck runs on a sample of the die's windows; each seed draws
# another sample.
DRC_DRAW_THREADS ?= 3
.PHONY: eco-drc-draws eco-partition-drc-draws eco-top-drc-draws
eco-drc-draws: eco-partition-drc-draws eco-top-drc-draws
eco-partition-drc-draws: eco-partition-drc-seed1 eco-partition-drc-seed2
eco-top-drc-draws: eco-top-drc-seed1 eco-top-drc-seed2

eco-partition-drc-seed%: $(ECO_PARTITION_DB) $(ECO_PARTITION_BUILD)/final.gds FORCE
	signoff run signoff/mpe_partition_eco.toml --only drc --seed $* --out $(ECO_PARTITION_BUILD)/drc_seed$* -j $(DRC_DRAW_THREADS)

eco-top-drc-seed%: $(ECO_TOP_DB) $(ECO_TOP_BUILD)/final.gds FORCE
	signoff run signoff/mpe_top_eco.toml --only drc --seed $* --out $(ECO_TOP_BUILD)/drc_seed$* -j $(DRC_DRAW_THREADS)

# Metal-only trial of the spares on the routed ECO partition, outside make signoff
# laypnr rewires one group's NAND2, inverter and flop and reroutes the touched
# nets; the sign-off's frozen check then holds the layout to the ECO
# partition's base layers.
TRIAL_BUILD ?= build/mpe_partition_trial
TRIAL_GROUP ?= spare_g12
TRIAL_SIGNOFF ?= build/so_trial
TRIAL_FLOW := $(abspath $(TRIAL_BUILD)/flow)

.PHONY: spare-trial

spare-trial: $(ECO_PARTITION_DB)
	mkdir -p $(TRIAL_BUILD)
	@echo "spare-trial: rewiring $(TRIAL_GROUP) in $(ECO_PARTITION_DB) with laypnr"
	env ECO_SLOW_LIBS="$(call partition_variable,SLOW_LIB_FILES)" \
	    ECO_FAST_LIBS="$(call partition_variable,FAST_LIB_FILES)" \
	    ECO_START_DB=$(ECO_PARTITION_DB) \
	    ECO_SDC=$(PARTITION_SDC) \
	    ECO_LAYER_RC=$(KIT_UPDATE)/setRC.tcl \
	    ECO_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	    ECO_MIN_LAYER=$(call partition_variable,MIN_ROUTING_LAYER) \
	    ECO_MAX_LAYER=$(call partition_variable,MAX_ROUTING_LAYER) \
	    TRIAL_GROUP=$(TRIAL_GROUP) \
	    ECO_OUT=$(TRIAL_BUILD) \
	    $(LAYPNR) -threads $(ECO_THREADS) -exit eco/spare_trial.tcl 2>&1 \
	    | grep -v '^read \|^\[INFO' | tee $(TRIAL_BUILD)/trial.log
	@grep -q '^trial: wrote ' $(TRIAL_BUILD)/trial.log || { echo "spare-trial: the trial did not finish"; exit 1; }
	mkdir -p $(TRIAL_FLOW)/results/asap7/mpe_partition/base $(TRIAL_FLOW)/logs/asap7/mpe_partition/base
	cp $(TRIAL_BUILD)/final.def $(TRIAL_FLOW)/results/asap7/mpe_partition/base/6_final.def
	$(subst WORK_HOME=$(ECO_PARTITION_FLOW),WORK_HOME=$(TRIAL_FLOW),$(eco_partition_flow)) do-gds
	cp $(TRIAL_FLOW)/results/asap7/mpe_partition/base/6_final.gds $(TRIAL_BUILD)/final.gds
	signoff run signoff/mpe_partition_trial.toml --only frozen --out $(TRIAL_SIGNOFF)
