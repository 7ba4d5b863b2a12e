# Hand-off views of both levels, for the frozen design and the kit update ECO
#
# The top's timing views and abstract are written by laypnr from its routed
# database, one corner a session, from a copy of the constraints without the
# driving cells, on the parasitics that its sign-off extracted at that
# corner. They are written after the level's sign-off, whose report stands
# for its parasitics here.

HANDOFF := build/handoff
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/mpe_top_views.sdc
view_spef_corner = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,TT))

.PHONY: handoff top-views
top-views: $(foreach corner,ss tt ff,$(TOP_VIEWS)/mpe_top_$(corner).lib) $(TOP_VIEWS)/mpe_top.lef

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(TOP_VIEWS)
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $@

$(TOP_VIEWS)/mpe_top_%.lib: $(TOP_BUILD)/final.def $(TOP_VIEW_SDC) flow/partition/views.tcl $(TOP_BUILD)/signoff/report.json
	mkdir -p $(TOP_VIEWS)
	env VIEW_LIBS="$(call partition_variable,$(partition_corner_$*)_NLDM_LIB_FILES) $(TOP_PARTITION_VIEWS)/mpe_partition_$*.lib" \
	    VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=$* VIEW_LIB=$@ VIEW_NAME=mpe_top \
	    VIEW_SPEF=$(TOP_BUILD)/signoff/parasitics/$(call view_spef_corner,$*).spef \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MPE_MODE=func \
	    $(if $(filter ss,$*),VIEW_LEF=$(TOP_VIEWS)/mpe_top.lef) \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit flow/partition/views.tcl 2>&1 | grep -v '^read \|^\[INFO' | tee $(basename $@).log

$(TOP_VIEWS)/mpe_top.lef: $(TOP_VIEWS)/mpe_top_ss.lib

# Timing views and abstract of the ECO top, from its database on the kit
# update's layer RC, with the ECO partition's views
ECO_TOP_VIEWS := $(abspath $(ECO_TOP_BUILD)/views)

.PHONY: eco-top-views
eco-top-views: $(foreach corner,ss tt ff,$(ECO_TOP_VIEWS)/mpe_top_$(corner).lib) $(ECO_TOP_VIEWS)/mpe_top.lef

$(ECO_TOP_VIEWS)/mpe_top_%.lib: $(ECO_TOP_DB) $(TOP_VIEW_SDC) $(ECO_PARTITION_VIEWS)/mpe_partition_%.lib flow/partition/views.tcl \
    $(ECO_TOP_BUILD)/signoff/report.json
	mkdir -p $(ECO_TOP_VIEWS)
	env VIEW_LIBS="$(call partition_variable,$(partition_corner_$*)_NLDM_LIB_FILES) $(abspath $(ECO_PARTITION_VIEWS))/mpe_partition_$*.lib" \
	    VIEW_DB=$(ECO_TOP_DB) VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=$* VIEW_LIB=$@ VIEW_NAME=mpe_top \
	    VIEW_SPEF=$(ECO_TOP_BUILD)/signoff/parasitics/$(call view_spef_corner,$*).spef \
	    PLATFORM_DIR=$(abspath $(KIT_UPDATE)) MPE_MODE=func \
	    $(if $(filter ss,$*),VIEW_LEF=$(ECO_TOP_VIEWS)/mpe_top.lef) \
	    $(LAYPNR) -threads $(ECO_THREADS) -exit flow/partition/views.tcl 2>&1 | grep -v '^read \|^\[INFO' | tee $(basename $@).log

$(ECO_TOP_VIEWS)/mpe_top.lef: $(ECO_TOP_VIEWS)/mpe_top_ss.lib

# Collect GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level,
# the frozen design in frozen/ and the kit update ECO in eco/
handoff: partition-views top-views eco-partition-views eco-top-views $(ECO_PARTITION_BUILD)/final.gds $(ECO_TOP_BUILD)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(foreach design,frozen eco,$(foreach level,mpe_partition mpe_top,$(HANDOFF)/$(design)/$(level)))
	cp $(PARTITION_FINAL_GDS) $(HANDOFF)/frozen/mpe_partition/mpe_partition.gds
	cp $(PARTITION_VIEWS)/mpe_partition.lef $(PARTITION_VIEWS)/mpe_partition_*.lib $(HANDOFF)/frozen/mpe_partition/
	for kind in v spef sdc; do cp $(PARTITION_VIEWS)/mpe_partition.$$kind $(HANDOFF)/frozen/mpe_partition/; done
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/frozen/mpe_top/mpe_top.gds
	cp $(TOP_VIEWS)/mpe_top.lef $(TOP_VIEWS)/mpe_top_*.lib $(HANDOFF)/frozen/mpe_top/
	for kind in v spef sdc; do cp $(TOP_RESULTS)/6_final.$$kind $(HANDOFF)/frozen/mpe_top/mpe_top.$$kind; done
	cp $(ECO_PARTITION_BUILD)/final.gds $(HANDOFF)/eco/mpe_partition/mpe_partition.gds
	cp $(ECO_PARTITION_VIEWS)/mpe_partition.lef $(ECO_PARTITION_VIEWS)/mpe_partition_*.lib $(HANDOFF)/eco/mpe_partition/
	for kind in v spef sdc; do cp $(ECO_PARTITION_VIEWS)/mpe_partition.$$kind $(HANDOFF)/eco/mpe_partition/; done
	cp $(ECO_TOP_BUILD)/final.gds $(HANDOFF)/eco/mpe_top/mpe_top.gds
	cp $(ECO_TOP_VIEWS)/mpe_top.lef $(ECO_TOP_VIEWS)/mpe_top_*.lib $(HANDOFF)/eco/mpe_top/
	for kind in v spef sdc; do cp $(ECO_TOP_BUILD)/final.$$kind $(HANDOFF)/eco/mpe_top/mpe_top.$$kind; done
	@for dir in $(foreach design,frozen eco,$(foreach level,mpe_partition mpe_top,$(HANDOFF)/$(design)/$(level))); do \
	    for kind in gds lef v spef sdc; do ls $$dir/*.$$kind > /dev/null 2>&1 || { echo "FAIL: handoff has no .$$kind in $$dir"; exit 1; }; done; \
	    for corner in ss tt ff; do test -s $$dir/$$(basename $$dir)_$$corner.lib || { echo "FAIL: handoff has no $$corner Liberty in $$dir"; exit 1; }; done; \
	done
	@echo "handoff: views of the frozen design and of the ECO in $(HANDOFF)"
	@ls -l $(HANDOFF)/*/*
