# Hand-off views of both levels, for the frozen design, the kit update ECO and
# its metal revision 1
#
# The top's timing models are written by laypnr from flat timing of both
# levels' routed netlists on the parasitics that their sign-off extracted,
# under the constraints that the cluster applies, one mode and corner a
# session. Each model is then fitted to flat timing at every port, so that
# it is never optimistic. They are written after the level's sign-off, whose
# report stands for its parasitics here. The abstract is written from the
# routed database with the partitions' views.

HANDOFF := build/handoff
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/mpe_top_views.sdc
TOP_CLUSTER_SDC := constraints/mpe_top_cluster.sdc
TOP_MODELS := func_ss func_tt func_ff shift_ss shift_ff
TOP_MODEL_SCRIPTS := $(TOP_CLUSTER_SDC) scripts/compare_top_model.tcl scripts/fit_top_model.py

.PHONY: handoff top-views
top-views: $(foreach model,$(TOP_MODELS),$(TOP_VIEWS)/mpe_top_$(model).lib) $(TOP_VIEWS)/mpe_top.lef $(TOP_VIEWS)/mpe_top_cluster.sdc

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(TOP_VIEWS)
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $@

# Abstract, with a timing model from the partitions' views that is not handed off
$(TOP_VIEWS)/mpe_top.lef: $(TOP_BUILD)/final.def $(TOP_VIEW_SDC) flow/partition/views.tcl $(TOP_BUILD)/signoff/report.json
	mkdir -p $(TOP_VIEWS)/abstract
	env VIEW_LIBS="$(call partition_variable,$(partition_corner_ss)_NLDM_LIB_FILES) $(TOP_PARTITION_VIEWS)/mpe_partition_ss.lib" \
	    VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=ss VIEW_LIB=$(TOP_VIEWS)/abstract/mpe_top_ss.lib \
	    VIEW_NAME=mpe_top VIEW_SPEF=$(TOP_BUILD)/signoff/parasitics/SS.spef \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MPE_MODE=func VIEW_LEF=$@ \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit flow/partition/views.tcl 2>&1 | grep -v '^read \|^\[INFO' | tee $(TOP_VIEWS)/abstract/mpe_top.log

# Netlists of a level without physical cells: $(1) DEF, $(2) LEFs beyond the kit's
define model_netlist
	@mkdir -p $(dir $@)
	@NETLIST_LEFS="$(CHECK_CELL_LEFS) $(2)" NETLIST_DEF=$(1) NETLIST_VERILOG=$@ \
	$(CHECK_OPENROAD) scripts/def_to_verilog.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep "^netlist:" $@.log
endef

# One model, mpe_top_MODE_CORNER.lib: written from flat timing, timed in a
# wrapper, and fitted to the flat figures. $(1) views folder, $(2) and (3)
# the partition's and the top's sign-off parasitics, $(4) threads.
define top_model
	@mkdir -p $(1)/model
	@set -e; mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	spef=$$(echo $$corner | tr a-z A-Z); base=$(1)/model/$*; \
	export MPE_MODE=$$mode COMPARE_CORNER=$$corner COMPARE_LIBS="$(CHECK_LIBS_$(word 2,$(subst _, ,$*)))" \
	    COMPARE_SDC=$(TOP_CLUSTER_SDC) COMPARE_PARTITION_NETLIST=$(1)/model/mpe_partition.v \
	    COMPARE_TOP_NETLIST=$(1)/model/mpe_top.v COMPARE_PARTITION_SPEF=$(2)/$$spef.spef COMPARE_TOP_SPEF=$(3)/$$spef.spef; \
	echo "top model: $$mode at $$corner, written from flat timing"; \
	COMPARE_VIEW=flat COMPARE_WRITE_MODEL=$$base.raw.lib COMPARE_FIGURES=$$base.unused \
	    $(LAYPNR) -no_init -no_splash -threads $(4) -exit scripts/compare_top_model.tcl > $$base.raw.log 2>&1 \
	    || { grep -v '^read ' $$base.raw.log; exit 1; }; \
	echo "top model: $$mode at $$corner, flat figures"; \
	COMPARE_VIEW=flat COMPARE_FIGURES=$$base.flat \
	    $(LAYPNR) -no_init -no_splash -threads $(4) -exit scripts/compare_top_model.tcl > $$base.flat.log 2>&1 \
	    || { grep -v '^read ' $$base.flat.log; exit 1; }; \
	echo "top model: $$mode at $$corner, figures of the written model"; \
	COMPARE_VIEW=model COMPARE_MODEL=$$base.raw.lib COMPARE_FIGURES=$$base.model \
	    $(LAYPNR) -no_init -no_splash -threads $(4) -exit scripts/compare_top_model.tcl > $$base.model.log 2>&1 \
	    || { grep -v '^read ' $$base.model.log; exit 1; }; \
	python3 scripts/fit_top_model.py --model $$base.raw.lib --model-figures $$base.model --flat-figures $$base.flat \
	    --library mpe_top_$* --out $@.part > $$base.fit.log || { cat $$base.fit.log; exit 1; }; \
	grep -v "dropped the" $$base.fit.log; \
	awk '/dropped the/ { count++ } END { print "top model: " count + 0 " arcs dropped, which flat timing does not time" }' $$base.fit.log
	@mv $@.part $@
endef

$(TOP_VIEWS)/model/mpe_partition.v: $(PARTITION_FINAL_DEF) scripts/def_to_verilog.tcl
	$(call model_netlist,$<)

$(TOP_VIEWS)/model/mpe_top.v: $(TOP_BUILD)/final.def $(TOP_PARTITION_LEF) scripts/def_to_verilog.tcl
	$(call model_netlist,$<,$(TOP_PARTITION_LEF))

$(TOP_VIEWS)/mpe_top_%.lib: $(TOP_VIEWS)/model/mpe_partition.v $(TOP_VIEWS)/model/mpe_top.v $(TOP_MODEL_SCRIPTS) \
    $(TOP_BUILD)/signoff/report.json
	$(call top_model,$(TOP_VIEWS),$(PARTITION_BUILD)/signoff/parasitics,$(TOP_BUILD)/signoff/parasitics,$(TOP_THREADS))

$(TOP_VIEWS)/mpe_top_cluster.sdc: $(TOP_CLUSTER_SDC)
	mkdir -p $(TOP_VIEWS)
	cp $< $@

# Timing models and abstract of the ECO top, from the ECO netlists of both
# levels and their own sign-off parasitics, and its database on the kit
# update's layer RC with the ECO partition's views
ECO_TOP_VIEWS := $(abspath $(ECO_TOP_BUILD)/views)

.PHONY: eco-top-views
eco-top-views: $(foreach model,$(TOP_MODELS),$(ECO_TOP_VIEWS)/mpe_top_$(model).lib) $(ECO_TOP_VIEWS)/mpe_top.lef \
    $(ECO_TOP_VIEWS)/mpe_top_cluster.sdc

$(ECO_TOP_VIEWS)/mpe_top.lef: $(ECO_TOP_DB) $(TOP_VIEW_SDC) $(ECO_PARTITION_VIEWS)/mpe_partition_ss.lib flow/partition/views.tcl \
    $(ECO_TOP_BUILD)/signoff/report.json
	mkdir -p $(ECO_TOP_VIEWS)/abstract
	env VIEW_LIBS="$(call partition_variable,$(partition_corner_ss)_NLDM_LIB_FILES) $(abspath $(ECO_PARTITION_VIEWS))/mpe_partition_ss.lib" \
	    VIEW_DB=$(ECO_TOP_DB) VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=ss VIEW_LIB=$(ECO_TOP_VIEWS)/abstract/mpe_top_ss.lib \
	    VIEW_NAME=mpe_top VIEW_SPEF=$(ECO_TOP_BUILD)/signoff/parasitics/SS.spef \
	    PLATFORM_DIR=$(abspath $(KIT_UPDATE)) MPE_MODE=func VIEW_LEF=$@ \
	    $(LAYPNR) -threads $(ECO_THREADS) -exit flow/partition/views.tcl 2>&1 | grep -v '^read \|^\[INFO' | tee $(ECO_TOP_VIEWS)/abstract/mpe_top.log

$(ECO_TOP_VIEWS)/model/mpe_partition.v: $(ECO_PARTITION_BUILD)/final.def scripts/def_to_verilog.tcl
	$(call model_netlist,$<)

$(ECO_TOP_VIEWS)/model/mpe_top.v: $(ECO_TOP_BUILD)/final.def $(ECO_PARTITION_VIEWS)/mpe_partition.lef scripts/def_to_verilog.tcl
	$(call model_netlist,$<,$(ECO_PARTITION_VIEWS)/mpe_partition.lef)

$(ECO_TOP_VIEWS)/mpe_top_%.lib: $(ECO_TOP_VIEWS)/model/mpe_partition.v $(ECO_TOP_VIEWS)/model/mpe_top.v $(TOP_MODEL_SCRIPTS) \
    $(ECO_TOP_BUILD)/signoff/report.json
	$(call top_model,$(ECO_TOP_VIEWS),$(ECO_PARTITION_BUILD)/signoff/parasitics,$(ECO_TOP_BUILD)/signoff/parasitics,$(ECO_THREADS))

$(ECO_TOP_VIEWS)/mpe_top_cluster.sdc: $(TOP_CLUSTER_SDC)
	mkdir -p $(ECO_TOP_VIEWS)
	cp $< $@

# Timing models and abstract of metal revision 1, as for the ECO top, from
# the revision's netlist and its own sign-off parasitics with the ECO
# partition's, and its database with the ECO partition's views
REV1_VIEWS := $(abspath $(REV1_BUILD)/views)
REV1_DB := $(REV1_BUILD)/final.odb

.PHONY: rev1-views
rev1-views: $(foreach model,$(TOP_MODELS),$(REV1_VIEWS)/mpe_top_$(model).lib) $(REV1_VIEWS)/mpe_top.lef \
    $(REV1_VIEWS)/mpe_top_cluster.sdc

$(REV1_VIEWS)/mpe_top.lef: $(REV1_DB) $(TOP_VIEW_SDC) $(ECO_PARTITION_VIEWS)/mpe_partition_ss.lib flow/partition/views.tcl \
    $(REV1_BUILD)/signoff/report.json
	mkdir -p $(REV1_VIEWS)/abstract
	env VIEW_LIBS="$(call partition_variable,$(partition_corner_ss)_NLDM_LIB_FILES) $(abspath $(ECO_PARTITION_VIEWS))/mpe_partition_ss.lib" \
	    VIEW_DB=$(REV1_DB) VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=ss VIEW_LIB=$(REV1_VIEWS)/abstract/mpe_top_ss.lib \
	    VIEW_NAME=mpe_top VIEW_SPEF=$(REV1_BUILD)/signoff/parasitics/SS.spef \
	    PLATFORM_DIR=$(abspath $(KIT_UPDATE)) MPE_MODE=func VIEW_LEF=$@ \
	    $(LAYPNR) -threads $(ECO_THREADS) -exit flow/partition/views.tcl 2>&1 | grep -v '^read \|^\[INFO' | tee $(REV1_VIEWS)/abstract/mpe_top.log

$(REV1_VIEWS)/model/mpe_partition.v: $(ECO_PARTITION_BUILD)/final.def scripts/def_to_verilog.tcl
	$(call model_netlist,$<)

$(REV1_VIEWS)/model/mpe_top.v: $(REV1_BUILD)/final.def $(ECO_PARTITION_VIEWS)/mpe_partition.lef scripts/def_to_verilog.tcl
	$(call model_netlist,$<,$(ECO_PARTITION_VIEWS)/mpe_partition.lef)

$(REV1_VIEWS)/mpe_top_%.lib: $(REV1_VIEWS)/model/mpe_partition.v $(REV1_VIEWS)/model/mpe_top.v $(TOP_MODEL_SCRIPTS) \
    $(REV1_BUILD)/signoff/report.json
	$(call top_model,$(REV1_VIEWS),$(ECO_PARTITION_BUILD)/signoff/parasitics,$(REV1_BUILD)/signoff/parasitics,$(ECO_THREADS))

$(REV1_VIEWS)/mpe_top_cluster.sdc: $(TOP_CLUSTER_SDC)
	mkdir -p $(REV1_VIEWS)
	cp $< $@

# Collect GDS, LEF, Liberty, netlist, SPEF and SDC of each level, the frozen
# design in frozen/, the kit update ECO in eco/ and metal revision 1 in rev1/.
# The partition has a Liberty view per corner, and the top a model per mode
# and corner with the cluster's constraints beside it. The revision's
# partition is the ECO partition, copied into rev1/ so that each folder holds
# a whole design.
HANDOFF_DESIGNS := frozen eco rev1

handoff: partition-views top-views eco-partition-views eco-top-views rev1-views $(ECO_PARTITION_BUILD)/final.gds \
    $(ECO_TOP_BUILD)/final.gds $(REV1_BUILD)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(foreach design,$(HANDOFF_DESIGNS),$(foreach level,mpe_partition mpe_top,$(HANDOFF)/$(design)/$(level)))
	cp $(PARTITION_FINAL_GDS) $(HANDOFF)/frozen/mpe_partition/mpe_partition.gds
	cp $(PARTITION_VIEWS)/mpe_partition.lef $(PARTITION_VIEWS)/mpe_partition_*.lib $(HANDOFF)/frozen/mpe_partition/
	for kind in v spef sdc; do cp $(PARTITION_VIEWS)/mpe_partition.$$kind $(HANDOFF)/frozen/mpe_partition/; done
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/frozen/mpe_top/mpe_top.gds
	cp $(TOP_VIEWS)/mpe_top.lef $(foreach model,$(TOP_MODELS),$(TOP_VIEWS)/mpe_top_$(model).lib) $(TOP_VIEWS)/mpe_top_cluster.sdc $(HANDOFF)/frozen/mpe_top/
	for kind in v spef sdc; do cp $(TOP_RESULTS)/6_final.$$kind $(HANDOFF)/frozen/mpe_top/mpe_top.$$kind; done
	cp $(ECO_PARTITION_BUILD)/final.gds $(HANDOFF)/eco/mpe_partition/mpe_partition.gds
	cp $(ECO_PARTITION_VIEWS)/mpe_partition.lef $(ECO_PARTITION_VIEWS)/mpe_partition_*.lib $(HANDOFF)/eco/mpe_partition/
	for kind in v spef sdc; do cp $(ECO_PARTITION_VIEWS)/mpe_partition.$$kind $(HANDOFF)/eco/mpe_partition/; done
	cp $(ECO_TOP_BUILD)/final.gds $(HANDOFF)/eco/mpe_top/mpe_top.gds
	cp $(ECO_TOP_VIEWS)/mpe_top.lef $(foreach model,$(TOP_MODELS),$(ECO_TOP_VIEWS)/mpe_top_$(model).lib) $(ECO_TOP_VIEWS)/mpe_top_cluster.sdc $(HANDOFF)/eco/mpe_top/
	for kind in v spef sdc; do cp $(ECO_TOP_BUILD)/final.$$kind $(HANDOFF)/eco/mpe_top/mpe_top.$$kind; done
	cp -p $(HANDOFF)/eco/mpe_partition/* $(HANDOFF)/rev1/mpe_partition/
	cp $(REV1_BUILD)/final.gds $(HANDOFF)/rev1/mpe_top/mpe_top.gds
	cp $(REV1_VIEWS)/mpe_top.lef $(foreach model,$(TOP_MODELS),$(REV1_VIEWS)/mpe_top_$(model).lib) $(REV1_VIEWS)/mpe_top_cluster.sdc $(HANDOFF)/rev1/mpe_top/
	for kind in v spef sdc; do cp $(REV1_BUILD)/final.$$kind $(HANDOFF)/rev1/mpe_top/mpe_top.$$kind; done
	@for dir in $(foreach design,$(HANDOFF_DESIGNS),$(foreach level,mpe_partition mpe_top,$(HANDOFF)/$(design)/$(level))); do \
	    level=$$(basename $$dir); \
	    for kind in gds lef v spef sdc; do test -s $$dir/$$level.$$kind || { echo "FAIL: handoff has no $$level.$$kind in $$dir"; exit 1; }; done; \
	    if [ $$level = mpe_top ]; then views="$(TOP_MODELS)"; else views="ss tt ff"; fi; \
	    for view in $$views; do test -s $$dir/$${level}_$$view.lib || { echo "FAIL: handoff has no $${level}_$$view.lib in $$dir"; exit 1; }; done; \
	    if [ $$level = mpe_top ]; then test -s $$dir/mpe_top_cluster.sdc || { echo "FAIL: handoff has no mpe_top_cluster.sdc in $$dir"; exit 1; }; fi; \
	done
	@echo "handoff: views of the frozen design, the ECO and metal revision 1 in $(HANDOFF)"
	@ls -l $(HANDOFF)/*/*
