# Partition flow steps
#
# Synthesis is gatesyn, the layout flow is OpenROAD-flow-scripts run on
# laypnr, and equivalence is eqcheck. Every stage is rebuilt only when the
# hash of its inputs changes.

FLOW_HOME ?= /opt/orfs/flow
PARTITION_BUILD ?= build/mpe_partition
PARTITION_THREADS ?= 8
PARTITION_CONFIG := $(abspath flow/partition/config.mk)
PARTITION_SDC := constraints/mpe_partition.sdc
LAYPNR ?= /usr/local/bin/laypnr

# The partition's RTL is every file but the top's own units
PARTITION_TOP_ONLY := mpe_top mpe_ingress mpe_sequencer mpe_apb_slave mpe_drain mpe_sync_bit
PARTITION_RTL ?= $(filter-out $(foreach unit,$(PARTITION_TOP_ONLY),rtl/$(unit).v rtl/$(unit).sv),$(sort $(wildcard rtl/*.v rtl/*.sv)))
PARTITION_INCLUDES := $(wildcard rtl/*.vh rtl/*.svh)

PARTITION_NETLIST := $(PARTITION_BUILD)/synth/mpe_partition.v
PARTITION_RESULTS := $(abspath $(PARTITION_BUILD)/flow)/results/asap7/mpe_partition/base
PARTITION_DEF := $(PARTITION_BUILD)/placed.def
PARTITION_PLACED_NETLIST := $(PARTITION_BUILD)/placed.v

partition_flow = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PARTITION_CONFIG) \
    WORK_HOME=$(abspath $(PARTITION_BUILD)/flow) \
    FLOW_VARIANT=base \
    NUM_CORES=$(PARTITION_THREADS) \
    OPENROAD_EXE=$(LAYPNR) \
    SYNTH_NETLIST_FILES=$(abspath $(PARTITION_NETLIST))

# A flow variable as the platform and the partition's settings give it
partition_variable = $(shell $(partition_flow) print-$(1) | sed -n 's/^$(1): //p')

partition_lefs = $(call partition_variable,TECH_LEF) $(call partition_variable,SC_LEF) $(call partition_variable,ADDITIONAL_LEFS)

# Record the hash of a stage's inputs, touching the file only when it changes
define partition_hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(PARTITION_BUILD)/synth.hash: $(PARTITION_RTL) $(PARTITION_INCLUDES) $(PARTITION_SDC) tools/synth_partition.tcl $(PARTITION_CONFIG) FORCE
	$(partition_hash)

$(PARTITION_BUILD)/place.hash: $(PARTITION_NETLIST) $(PARTITION_SDC) $(PARTITION_CONFIG) $(wildcard flow/partition/*.tcl) FORCE
	$(partition_hash)

# Synthesis
$(PARTITION_NETLIST): $(PARTITION_BUILD)/synth.hash
	@test -n "$(filter %/mpe_partition.v,$(PARTITION_RTL))" || { echo "rtl/mpe_partition.v is missing"; exit 1; }
	rm -rf $(PARTITION_BUILD)/synth
	mkdir -p $(PARTITION_BUILD)/synth
	@echo "Synthesis of mpe_partition from $(words $(PARTITION_RTL)) files"
	env SYNTH_DIR=$(PARTITION_BUILD)/synth \
	    NUM_CORES=$(PARTITION_THREADS) \
	    SYNTH_LIBS="$(call partition_variable,SLOW_LIB_FILES)" \
	    SYNTH_LEFS="$(partition_lefs)" \
	    SYNTH_DONT_USE="$(call partition_variable,DONT_USE_CELLS)" \
	    SYNTH_RTL="$(PARTITION_RTL)" \
	    SYNTH_SDC=$(PARTITION_SDC) \
	    gatesyn tools/synth_partition.tcl 2>&1 | tee $(PARTITION_BUILD)/synth/synth.log
	env REPORT_LEFS="$(partition_lefs)" REPORT_DESIGN=$(PARTITION_NETLIST) \
	    openroad -no_init -no_splash -exit scripts/partition_report.tcl | tee $(PARTITION_BUILD)/synth/cells.txt

# Floorplan, power grid, pins, scan and placement
$(PARTITION_DEF): $(PARTITION_BUILD)/place.hash
	rm -rf $(PARTITION_BUILD)/flow
	$(partition_flow) synth
	$(partition_flow) place
	$(partition_flow) 3_place.odb.def 3_place.odb.v
	cp $(PARTITION_RESULTS)/3_place.odb.v $(PARTITION_PLACED_NETLIST)
	cp $(PARTITION_RESULTS)/3_place.odb.def $@
	env REPORT_LEFS="$(partition_lefs)" REPORT_DESIGN=$@ \
	    openroad -no_init -no_splash -exit scripts/partition_report.tcl | tee $(PARTITION_BUILD)/cells.txt

.PHONY: FORCE
FORCE:
