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
	@new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); $(if $(partition_hash_text),echo '$(partition_hash_text)';) } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(PARTITION_BUILD)/synth.hash: $(PARTITION_RTL) $(PARTITION_INCLUDES) $(PARTITION_SDC) tools/synth_partition.tcl $(PARTITION_CONFIG) FORCE
	$(partition_hash)

# Hooks of the stages from the clock tree on stay out of the placement's inputs.
PARTITION_ROUTE_CONFIG := $(abspath flow/partition/route.mk)
PARTITION_CTS_HOOKS := flow/partition/clock_prepare.tcl flow/partition/clock_repair.tcl
PARTITION_PLACE_HOOKS := $(filter-out %/views.tcl $(PARTITION_CTS_HOOKS),$(wildcard flow/partition/*.tcl)) \
    flow/spares.tcl flow/partition/spare_groups.txt

$(PARTITION_BUILD)/place.hash: $(PARTITION_NETLIST) $(PARTITION_SDC) $(PARTITION_CONFIG) $(PARTITION_PLACE_HOOKS) FORCE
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

# Clock tree, routing and finishing on the placed database
# These stages read route.mk, which takes in config.mk. laypnr's tree builder
# spends skew on timing unless -max_skew bounds it, and the port registers
# must stay within 30 ps of the mean arrival.
PARTITION_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 60
PARTITION_FINAL_DEF := $(PARTITION_BUILD)/final.def
PARTITION_FINAL_GDS := $(PARTITION_BUILD)/final.gds

partition_late_flow = $(subst DESIGN_CONFIG=$(PARTITION_CONFIG),DESIGN_CONFIG=$(PARTITION_ROUTE_CONFIG),$(partition_flow))

$(PARTITION_BUILD)/cts.hash: private partition_hash_text = $(PARTITION_CTS_ARGS)
$(PARTITION_BUILD)/cts.hash: $(PARTITION_DEF) $(PARTITION_SDC) $(PARTITION_ROUTE_CONFIG) $(PARTITION_CTS_HOOKS) FORCE
	$(partition_hash)

$(PARTITION_BUILD)/route.hash: $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_ROUTE_CONFIG) FORCE
	$(partition_hash)

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_BUILD)/cts.hash
	$(partition_late_flow) CTS_ARGS="$(PARTITION_CTS_ARGS) -buf_list {$$($(partition_late_flow) print-CTS_BUF_LIST | sed -n 's/^CTS_BUF_LIST: //p')}" do-cts
	grep -A3 'Clock core_clk\|Latency\|^worst slack\|^tns' $(abspath $(PARTITION_BUILD)/flow)/logs/asap7/mpe_partition/base/4_1_cts.log | grep -v '^\[INFO' | tail -20

$(PARTITION_FINAL_DEF): $(PARTITION_BUILD)/route.hash
	$(partition_late_flow) do-route
	$(partition_late_flow) do-finish
	$(partition_late_flow) do-gds
	cp $(PARTITION_RESULTS)/6_final.def $@
	cp $(PARTITION_RESULTS)/6_final.gds $(PARTITION_FINAL_GDS)
	for kind in odb v spef sdc; do cp $(PARTITION_RESULTS)/6_final.$$kind $(PARTITION_BUILD)/final.$$kind; done

$(PARTITION_FINAL_GDS): $(PARTITION_FINAL_DEF)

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

PARTITION_EQUIVALENCE := $(PARTITION_BUILD)/eqcheck/passed

$(PARTITION_EQUIVALENCE): $(PARTITION_DEF) $(PARTITION_BUILD)/synth.hash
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
# The routed results are copied out of the flow's folder, which a new
# placement empties.
PARTITION_VIEW_DB ?= $(PARTITION_BUILD)/final.odb

$(PARTITION_BUILD)/final.odb: $(PARTITION_FINAL_DEF)

$(PARTITION_VIEWS)/mpe_partition_%.lib: $(PARTITION_VIEW_DB) $(PARTITION_SDC) flow/partition/views.tcl
	mkdir -p $(PARTITION_VIEWS)
	env VIEW_LIBS="$(call partition_variable,$(partition_corner_$*)_NLDM_LIB_FILES) $(call partition_variable,MEMORY_LIBS)" \
	    VIEW_DB=$(PARTITION_VIEW_DB) VIEW_SDC=$(PARTITION_SDC) VIEW_CORNER=$* VIEW_LIB=$@ VIEW_LATENCY=$(basename $@).latency \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(if $(filter ss,$*),VIEW_LEF=$(PARTITION_VIEWS)/mpe_partition.lef) \
	    $(LAYPNR) -threads $(PARTITION_THREADS) -exit flow/partition/views.tcl 2>&1 | grep -v '^read \|^\[INFO' | tee $(basename $@).log

partition_corner_ss := WC
partition_corner_tt := TC
partition_corner_ff := BC

$(PARTITION_VIEWS)/mpe_partition.lef: $(PARTITION_VIEWS)/mpe_partition_ss.lib

# Netlist, parasitics and constraints of the routed partition
# The kit has one set of extraction rules, so one SPEF serves every corner.
$(PARTITION_VIEWS)/mpe_partition.v: $(PARTITION_FINAL_DEF)
	mkdir -p $(PARTITION_VIEWS)
	for kind in v spef sdc; do cp $(PARTITION_BUILD)/final.$$kind $(PARTITION_VIEWS)/mpe_partition.$$kind; done

.PHONY: FORCE
FORCE:
