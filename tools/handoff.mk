# Hand-off views of both levels
#
# The top's timing views and abstract are written by laypnr from its routed
# database, one corner a session, from a copy of the constraints without the
# driving cells.

HANDOFF := build/handoff
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/mpe_top_views.sdc

.PHONY: handoff top-views
top-views: $(foreach corner,ss tt ff,$(TOP_VIEWS)/mpe_top_$(corner).lib) $(TOP_VIEWS)/mpe_top.lef

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(TOP_VIEWS)
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $@

$(TOP_VIEWS)/mpe_top_%.lib: $(TOP_BUILD)/final.def $(TOP_VIEW_SDC) flow/partition/views.tcl
	mkdir -p $(TOP_VIEWS)
	env VIEW_LIBS="$(call partition_variable,$(partition_corner_$*)_NLDM_LIB_FILES) $(TOP_PARTITION_VIEWS)/mpe_partition_$*.lib" \
	    VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=$* VIEW_LIB=$@ VIEW_NAME=mpe_top \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MPE_MODE=func \
	    $(if $(filter ss,$*),VIEW_LEF=$(TOP_VIEWS)/mpe_top.lef) \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit flow/partition/views.tcl 2>&1 | grep -v '^read \|^\[INFO' | tee $(basename $@).log

$(TOP_VIEWS)/mpe_top.lef: $(TOP_VIEWS)/mpe_top_ss.lib

# Collect GDS, LEF, Liberty, netlist, SPEF and SDC of each level
handoff: partition-views top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mpe_partition $(HANDOFF)/mpe_top
	cp $(PARTITION_FINAL_GDS) $(HANDOFF)/mpe_partition/mpe_partition.gds
	cp $(PARTITION_VIEWS)/mpe_partition.lef $(PARTITION_VIEWS)/mpe_partition_*.lib $(HANDOFF)/mpe_partition/
	for kind in v spef sdc; do cp $(PARTITION_VIEWS)/mpe_partition.$$kind $(HANDOFF)/mpe_partition/; done
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/mpe_top/mpe_top.gds
	cp $(TOP_VIEWS)/mpe_top.lef $(TOP_VIEWS)/mpe_top_*.lib $(HANDOFF)/mpe_top/
	for kind in v spef sdc; do cp $(TOP_RESULTS)/6_final.$$kind $(HANDOFF)/mpe_top/mpe_top.$$kind; done
	@echo "handoff: views of both levels in $(HANDOFF)"
	@ls -l $(HANDOFF)/*
