# Partition flow steps

FLOW_HOME ?= /opt/orfs/flow
PARTITION_BUILD ?= build/mpe_partition
PARTITION_THREADS ?= 8
PARTITION_CONFIG := $(abspath flow/partition/config.mk)
PARTITION_SDC := constraints/mpe_partition.sdc
LAYPNR ?= /usr/local/bin/laypnr

# The RTL files as the design description lists them
PARTITION_RTL ?= $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mpe_partition.json"))["files"]))'))
PARTITION_INCLUDES := $(wildcard rtl/*.vh rtl/*.svh)

PARTITION_NETLIST := $(PARTITION_BUILD)/synth/mpe_partition.v
PARTITION_RESULTS := $(abspath $(PARTITION_BUILD)/flow)/results/asap7/mpe_partition/base
PARTITION_DEF := $(PARTITION_BUILD)/placed.def
PARTITION_PLACED_NETLIST := $(PARTITION_BUILD)/placed.v
PARTITION_CHECK_DEF ?= $(PARTITION_DEF)
PARTITION_CHECK_SDC ?= $(PARTITION_SDC)
PARTITION_VIEWS := $(PARTITION_BUILD)/views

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
# A stage depends on its hash file, so it runs again only on new content.
define partition_hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(PARTITION_BUILD)/synth.hash: $(PARTITION_RTL) $(PARTITION_INCLUDES) $(PARTITION_SDC) tools/synth_partition.tcl $(PARTITION_CONFIG) FORCE
	$(partition_hash)

$(PARTITION_BUILD)/place.hash: $(PARTITION_NETLIST) $(PARTITION_SDC) $(PARTITION_CONFIG) $(filter-out %/views.tcl,$(wildcard flow/partition/*.tcl)) FORCE
	$(partition_hash)

# Synthesis
$(PARTITION_NETLIST): $(PARTITION_BUILD)/synth.hash
	@test -n "$(filter rtl/mpe_partition.v,$(PARTITION_RTL))" || { echo "rtl/mpe_partition.v is missing"; exit 1; }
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
	    openroad -no_init -no_splash -exit scripts/partition_report.tcl | grep -v '^\[INFO' | tee $(PARTITION_BUILD)/synth/cells.txt

# Floorplan, power grid, pins, scan and placement, with a database per stage
$(PARTITION_DEF): $(PARTITION_BUILD)/place.hash
	rm -rf $(PARTITION_BUILD)/flow
	$(partition_flow) synth
	$(partition_flow) place
	$(partition_flow) 3_place.odb.def 3_place.odb.v
	cp $(PARTITION_RESULTS)/3_place.odb.v $(PARTITION_PLACED_NETLIST)
	cp $(PARTITION_RESULTS)/3_place.odb.def $@
	env REPORT_LEFS="$(partition_lefs)" REPORT_DESIGN=$@ \
	    openroad -no_init -no_splash -exit scripts/partition_report.tcl | grep -v '^\[INFO' | tee $(PARTITION_BUILD)/cells.txt
	sed -n '/report_worst_slack/,/report_clock_min_period/p' \
	    $(abspath $(PARTITION_BUILD)/flow)/reports/asap7/mpe_partition/base/3_detailed_place.rpt | grep 'slack\|tns'

# Placement, grid and constraint checks, then the floorplan check
# laypnr's --no-guess ends the run at any constraint that matches nothing.
.PHONY: partition-check-placed partition-check-floorplan
partition-check-placed: $(PARTITION_DEF)
	mkdir -p $(PARTITION_BUILD)/checks
	env SLOW_LIB_FILES="$(call partition_variable,SLOW_LIB_FILES)" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    CHECK_DB=$(PARTITION_RESULTS)/3_place.odb \
	    SDC_FILE=$(PARTITION_CHECK_SDC) \
	    CHECK_DIR=$(PARTITION_BUILD)/checks \
	    $(LAYPNR) --no-guess -threads $(PARTITION_THREADS) -exit tools/partition_checks.tcl 2>&1 \
	    | grep -v '^read \|^\[INFO' | tee $(PARTITION_BUILD)/checks/placed.log

partition-check-floorplan:
	@mkdir -p $(PARTITION_BUILD)/checks
	env FLOORPLAN_LEFS="$(partition_lefs)" FLOORPLAN_DEF=$(PARTITION_CHECK_DEF) FLOORPLAN_CONFIG=$(PARTITION_CONFIG) \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'

# Equivalence of the placed netlist and the RTL
# eqcheck refuses paths through the build folder's link and inputs in its
# own folder, so it runs in the real folder with its inputs one below.
PARTITION_EQCHECK = $(realpath $(dir $(PARTITION_BUILD)))/$(notdir $(PARTITION_BUILD))/eqcheck

$(PARTITION_BUILD)/eqcheck/passed: $(PARTITION_DEF) $(PARTITION_BUILD)/synth.hash
	rm -rf $(PARTITION_EQCHECK)
	mkdir -p $(PARTITION_EQCHECK)/in
	gatesyn ref --top mpe_partition $(foreach lib,$(call partition_variable,SLOW_LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out -I rtl -o $(PARTITION_EQCHECK)/in/ref.v --findings $(PARTITION_EQCHECK)/in/ref.found \
	    $(PARTITION_RTL)
	python3 scripts/netlist_remove_ports.py $(PARTITION_PLACED_NETLIST) $(PARTITION_EQCHECK)/in/net.v scan_out
	cp -r $(PARTITION_BUILD)/synth/stages $(PARTITION_EQCHECK)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mpe_partition'"; \
	  echo "verilog_design2_top: 'mpe_partition'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(call partition_variable,SLOW_LIB_FILES) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(PARTITION_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	} > $(PARTITION_EQCHECK)/job.yaml
	cd $(PARTITION_EQCHECK) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -2 eqcheck.log; exit $$status
	touch $@

# Abstract and timing views for the top, one session per corner
# The routed database is taken once it exists, else the placed one.
PARTITION_VIEW_DB ?= $(firstword $(wildcard $(PARTITION_RESULTS)/6_final.odb) $(PARTITION_RESULTS)/3_place.odb)

$(PARTITION_VIEWS)/mpe_partition_%.lib: $(PARTITION_VIEW_DB) $(PARTITION_SDC) flow/partition/views.tcl
	mkdir -p $(PARTITION_VIEWS)
	env VIEW_LIBS="$(call partition_variable,$(partition_corner_$*)_NLDM_LIB_FILES) $(call partition_variable,MEMORY_LIBS)" \
	    VIEW_DB=$(PARTITION_VIEW_DB) VIEW_SDC=$(PARTITION_SDC) VIEW_CORNER=$* VIEW_LIB=$@ \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(if $(filter ss,$*),VIEW_LEF=$(PARTITION_VIEWS)/mpe_partition.lef) \
	    $(LAYPNR) -threads $(PARTITION_THREADS) -exit flow/partition/views.tcl 2>&1 | grep -v '^read \|^\[INFO' | tee $(basename $@).log

partition_corner_ss := WC
partition_corner_tt := TC
partition_corner_ff := BC

$(PARTITION_VIEWS)/mpe_partition.lef: $(PARTITION_VIEWS)/mpe_partition_ss.lib

.PHONY: FORCE
FORCE:
