# Checks beside sign-off

FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 3
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR := $(CHECK_PLATFORM)/lib/NLDM
CHECK_LEF_DIR := $(CHECK_PLATFORM)/lef
CHECK_ICG_MODEL := tests/partition/icg_model.v tests/checks/icg_layout_model.v
CHECK_MACRO_MODELS := $(sort $(wildcard macros/*.v))
POPPY ?= poppy
LAYPNR ?= /usr/local/bin/laypnr
CHECK_OPENROAD ?= openroad -no_init -no_splash -exit

# Routed layouts once they exist, placed ones before
CHECK_PARTITION_DEF ?= $(firstword $(wildcard build/mpe_partition/final.def) build/mpe_partition/placed.def)
CHECK_TOP_DEF ?= $(firstword $(wildcard build/mpe_top/final.def) build/mpe_top/placed.def)
# The partition's abstract is the one that the top was placed with
CHECK_PARTITION_LEF ?= $(if $(TOP_PARTITION_LEF),$(TOP_PARTITION_LEF),build/mpe_partition/views/mpe_partition.lef)
CHECK_CELL_LEFS := $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_LEF_DIR)/fakeram7_64x256.lef $(CHECK_LEF_DIR)/fakeregfile_64x64.lef

# Liberty of one corner (SS, FF or TT) for every threshold voltage, and the memories
check_libs = $(foreach vt,L R SL,\
	$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
CHECK_MEMORY_LIBS := $(CHECK_LIB_DIR)/fakeram7_64x256.lib $(CHECK_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: checks checks-eco checks-rev1 rev1-base check-rev1 port-timing check-spares check-reset check-reset-netlist check-scan check-scan-partition check-scan-top check-flat-timing check-top-model check-clocks check-targets check-eco check-tests

CHECKS_LIST ?= check-spares check-reset check-reset-netlist check-scan check-flat-timing check-top-model port-timing check-clocks check-targets

checks:
	@status=0; \
	for check in $(CHECKS_LIST); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# Spare cells of both levels against their group plans
# With the frozen layouts given, as checks-eco gives them, each spare's master
# and place must also be as they were. With a list of used spares, as
# checks-rev1 gives the top, the listed spares must be rewired and every other
# one as in the frozen layout. The banned list comes from make kit-update and
# is not a prerequisite, so that a missing list fails.
CHECK_SPARES_BANNED ?= build/kit_update/banned_cells.txt
CHECK_SPARES_PARTITION_FROZEN ?=
CHECK_SPARES_TOP_FROZEN ?=
CHECK_SPARES_TOP_USED ?=

check-spares:
	@status=0; \
	python3 scripts/check_spares.py --level partition --def $(CHECK_PARTITION_DEF) --plan flow/partition/spare_groups.txt \
	    --banned $(CHECK_SPARES_BANNED) --lef $(CHECK_CELL_LEFS) \
	    $(if $(CHECK_SPARES_PARTITION_FROZEN),--frozen $(CHECK_SPARES_PARTITION_FROZEN)) || status=1; \
	python3 scripts/check_spares.py --level top --def $(CHECK_TOP_DEF) --plan flow/top/spare_groups.txt \
	    --banned $(CHECK_SPARES_BANNED) --lef $(CHECK_CELL_LEFS) $(CHECK_PARTITION_LEF) \
	    $(if $(CHECK_SPARES_TOP_FROZEN),--frozen $(CHECK_SPARES_TOP_FROZEN)) \
	    $(if $(CHECK_SPARES_TOP_USED),--used $(CHECK_SPARES_TOP_USED)) || status=1; \
	test $$status -eq 0 && echo "check-spares: PASS" || { echo "FAIL: check-spares"; exit 1; }

# Four-state reset check, then from random start states
CHECK_RESET_RTL ?= rtl
CHECK_RESET_SEEDS ?= 1 2 3
check_reset_sources = -I$(abspath $(CHECK_RESET_RTL)) $(abspath $(sort $(wildcard $(CHECK_RESET_RTL)/*.v))) \
	$(abspath $(CHECK_MACRO_MODELS) $(CHECK_ICG_MODEL) tests/checks/reset_tb.sv)

# One four-state run of reset_tb, then one two-state run from a random start
# for each seed: $(1) check, $(2) folder under CHECKS_BUILD, $(3) sources,
# $(4) simulator flags, $(5) what is simulated
define reset_runs
	@mkdir -p $(CHECKS_BUILD)/$(2)
	@echo "$(1): four-state run of $(5)"
	@cd $(CHECKS_BUILD)/$(2) && \
	$(POPPY) sim --top reset_tb --build-threads $(CHECK_THREADS) --threads $(CHECK_THREADS) --seed 1 $(4) \
	    $(3) > four_state.log 2>&1; \
	status=$$?; grep -v "has no time unit" four_state.log; \
	test $$status -eq 0 && grep -qx "RESET CHECK PASS" four_state.log || { echo "FAIL: $(1) four-state run"; exit 1; }
	@for seed in $(CHECK_RESET_SEEDS); do \
	    echo "$(1): two-state run of $(5) from a random start, seed $$seed"; \
	    ( cd $(CHECKS_BUILD)/$(2) && \
	      $(POPPY) sim --top reset_tb --build-threads $(CHECK_THREADS) --threads $(CHECK_THREADS) --seed $$seed $(4) \
	        --two-state=random:$$seed --two-state-module mpe_top $(3) > random_$$seed.log 2>&1 ); \
	    status=$$?; grep -E "passed|FAIL|error" $(CHECKS_BUILD)/$(2)/random_$$seed.log; \
	    test $$status -eq 0 && grep -qx "RESET CHECK PASS" $(CHECKS_BUILD)/$(2)/random_$$seed.log || { echo "FAIL: $(1) seed $$seed"; exit 1; }; \
	done
	@echo "$(1): PASS"
endef

check-reset:
	$(call reset_runs,check-reset,reset,$(check_reset_sources),,mpe_top from $(CHECK_RESET_RTL))

# The same runs on the routed netlists of both levels, with the cell models
# from the typical Liberty
check_reset_netlist_sources = $(abspath $(CHECKS_BUILD)/cells/asap7_cells.v $(CHECK_ICG_MODEL) $(CHECK_MACRO_MODELS)) \
	$(abspath $(CHECKS_BUILD)/netlist/mpe_partition.v $(CHECKS_BUILD)/netlist/mpe_top.v tests/checks/reset_tb.sv)

check-reset-netlist: $(CHECKS_BUILD)/netlist/mpe_partition.v $(CHECKS_BUILD)/netlist/mpe_top.v $(CHECKS_BUILD)/cells/asap7_cells.v
	$(call reset_runs,check-reset-netlist,reset_netlist,$(check_reset_netlist_sources),-nospecify,the netlists from $(CHECK_PARTITION_DEF) and $(CHECK_TOP_DEF))

# Netlists without physical cells, written from the DEFs
$(CHECKS_BUILD)/netlist/mpe_partition.v: $(CHECK_PARTITION_DEF) scripts/def_to_verilog.tcl
	@mkdir -p $(dir $@)
	@NETLIST_LEFS="$(CHECK_CELL_LEFS)" NETLIST_DEF=$< NETLIST_VERILOG=$@ \
	$(CHECK_OPENROAD) scripts/def_to_verilog.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep "^netlist:" $@.log

$(CHECKS_BUILD)/netlist/mpe_top.v: $(CHECK_TOP_DEF) $(CHECK_PARTITION_LEF) scripts/def_to_verilog.tcl
	@mkdir -p $(dir $@)
	@NETLIST_LEFS="$(CHECK_CELL_LEFS) $(CHECK_PARTITION_LEF)" NETLIST_DEF=$< NETLIST_VERILOG=$@ \
	$(CHECK_OPENROAD) scripts/def_to_verilog.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep "^netlist:" $@.log

# Cell models from the typical Liberty; the clock gate has its own model
$(CHECKS_BUILD)/cells/asap7_cells.v: $(call check_libs,TT)
	@mkdir -p $(dir $@)
	@echo "check-scan: cell models from $(words $^) Liberty files"
	@yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part" > $@.log 2>&1 || { cat $@.log; exit 1; }
	@mv $@.part $@

# Scan chains traced in each netlist, then shifted in the simulator
check-scan: check-scan-partition check-scan-top

check-scan-partition: $(CHECKS_BUILD)/netlist/mpe_partition.v $(CHECKS_BUILD)/cells/asap7_cells.v
	@mkdir -p $(CHECKS_BUILD)/scan
	@SCAN_LEFS="$(CHECK_CELL_LEFS)" SCAN_DEF=$(CHECK_PARTITION_DEF) SCAN_TABLE=$(CHECKS_BUILD)/scan/mpe_partition.chains \
	$(CHECK_OPENROAD) scripts/scan_chains.tcl > $(CHECKS_BUILD)/scan/mpe_partition.trace.log 2>&1; \
	status=$$?; grep -v "^\[INFO" $(CHECKS_BUILD)/scan/mpe_partition.trace.log; \
	test $$status -eq 0 || { echo "FAIL: check-scan trace of mpe_partition"; exit 1; }
	@echo "check-scan: shifting every mpe_partition chain in the simulator"
	@cd $(CHECKS_BUILD)/scan && \
	$(POPPY) sim --top scan_tb --build-threads $(CHECK_THREADS) --threads $(CHECK_THREADS) -nospecify \
	    $(abspath $(CHECKS_BUILD)/cells/asap7_cells.v $(CHECK_ICG_MODEL) $(CHECK_MACRO_MODELS)) \
	    $(abspath $(CHECKS_BUILD)/netlist/mpe_partition.v tests/checks/scan_tb.sv) \
	    +chains=mpe_partition.chains > mpe_partition.shift.log 2>&1; \
	status=$$?; grep -v "has no time unit" mpe_partition.shift.log; \
	test $$status -eq 0 && grep -qx "SCAN SHIFT PASS" mpe_partition.shift.log || { echo "FAIL: check-scan shift of mpe_partition"; exit 1; }

check-scan-top: check-scan-partition $(CHECKS_BUILD)/netlist/mpe_top.v
	@SCAN_LEFS="$(CHECK_CELL_LEFS) $(CHECK_PARTITION_LEF)" SCAN_DEF=$(CHECK_TOP_DEF) \
	SCAN_BLOCK_CHAINS=$(CHECKS_BUILD)/scan/mpe_partition.chains SCAN_TABLE=$(CHECKS_BUILD)/scan/mpe_top.chains \
	$(CHECK_OPENROAD) scripts/scan_chains.tcl > $(CHECKS_BUILD)/scan/mpe_top.trace.log 2>&1; \
	status=$$?; grep -v "^\[INFO" $(CHECKS_BUILD)/scan/mpe_top.trace.log; \
	test $$status -eq 0 || { echo "FAIL: check-scan trace of mpe_top"; exit 1; }
	@echo "check-scan: shifting every mpe_top chain, partitions included, in the simulator"
	@cd $(CHECKS_BUILD)/scan && \
	$(POPPY) sim --top scan_tb -DSCAN_TOP_LEVEL --build-threads $(CHECK_THREADS) --threads $(CHECK_THREADS) -nospecify \
	    $(abspath $(CHECKS_BUILD)/cells/asap7_cells.v $(CHECK_ICG_MODEL) $(CHECK_MACRO_MODELS)) \
	    $(abspath $(CHECKS_BUILD)/netlist/mpe_partition.v $(CHECKS_BUILD)/netlist/mpe_top.v tests/checks/scan_tb.sv) \
	    +chains=mpe_top.chains > mpe_top.shift.log 2>&1; \
	status=$$?; grep -v "has no time unit" mpe_top.shift.log; \
	test $$status -eq 0 && grep -qx "SCAN SHIFT PASS" mpe_top.shift.log || { echo "FAIL: check-scan shift of mpe_top"; exit 1; }

# Flat timing of both levels in laypnr, one corner and mode a session
# Parasitics are each level's extracted SPEF of the corner; without them the
# run is an estimate and fails.
CHECK_FLAT_MODES ?= func shift
CHECK_FLAT_CORNERS ?= ss ff tt
CHECK_PARTITION_SPEF_DIR ?= build/mpe_partition/signoff/parasitics
CHECK_TOP_SPEF_DIR ?= build/mpe_top/signoff/parasitics
CHECK_TOP_SDC ?= constraints/mpe_top.sdc
CHECK_FLAT_OFFSET_LIMIT ?= 20
CHECK_PARTITION_SDC ?= constraints/mpe_partition.sdc
CHECK_LIBS_ss := $(call check_libs,SS) $(CHECK_MEMORY_LIBS)
CHECK_LIBS_ff := $(call check_libs,FF) $(CHECK_MEMORY_LIBS)
CHECK_LIBS_tt := $(call check_libs,TT) $(CHECK_MEMORY_LIBS)

check-flat-timing: $(CHECKS_BUILD)/netlist/mpe_partition.v $(CHECKS_BUILD)/netlist/mpe_top.v
	@mkdir -p $(CHECKS_BUILD)/timing
	@passed=0; failed=0; \
	for mode in $(CHECK_FLAT_MODES); do \
	  for corner in $(CHECK_FLAT_CORNERS); do \
	    case $$corner in \
	      ss) libs="$(CHECK_LIBS_ss)"; spef=SS ;; \
	      ff) libs="$(CHECK_LIBS_ff)"; spef=FF ;; \
	      tt) libs="$(CHECK_LIBS_tt)"; spef=TT ;; \
	      *) echo "FAIL: unknown corner $$corner"; exit 1 ;; \
	    esac; \
	    base=$(CHECKS_BUILD)/timing/$${mode}_$$corner; \
	    echo "check-flat-timing: $$mode at $$corner, the partition alone and then flat"; \
	    MPE_MODE=$$mode FLAT_LEVEL=partition FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_PARTITION_NETLIST=$(CHECKS_BUILD)/netlist/mpe_partition.v \
	    FLAT_PARTITION_SPEF=$(CHECK_PARTITION_SPEF_DIR)/$$spef.spef FLAT_PARTITION_SDC=$(CHECK_PARTITION_SDC) \
	    FLAT_FIGURES=$$base.alone \
	    $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$base.alone.log 2>&1 \
	      || echo "FAIL: the partition alone did not run in $$mode at $$corner"; \
	    MPE_MODE=$$mode FLAT_LEVEL=flat FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_PARTITION_NETLIST=$(CHECKS_BUILD)/netlist/mpe_partition.v FLAT_TOP_NETLIST=$(CHECKS_BUILD)/netlist/mpe_top.v \
	    FLAT_PARTITION_SPEF=$(CHECK_PARTITION_SPEF_DIR)/$$spef.spef FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$$spef.spef \
	    FLAT_TOP_SDC=$(CHECK_TOP_SDC) FLAT_FIGURES=$$base.flat FLAT_ALONE_FIGURES=$$base.alone FLAT_OFFSET_LIMIT=$(CHECK_FLAT_OFFSET_LIMIT) \
	    $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$base.flat.log 2>&1; \
	    status=$$?; \
	    grep -h -E "^(level|flat|partition) |^flat timing: (NO|inner|worst|between|over|core_clk)|FAIL|PASS|ERROR|Error" $$base.alone.log $$base.flat.log; \
	    if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Top timing models against flat timing of its boundary paths in laypnr,
# under the constraints that the cluster applies, per mode and corner
# The flat figures of each are kept, so that a new model is compared in one
# short session. A model fails where it is optimistic by more than 1 ps at
# any port, or where a port or arc is missing on either side.
CHECK_MODEL_VIEWS ?= func_ss func_tt func_ff shift_ss shift_ff
CHECK_TOP_MODEL_DIR ?= $(abspath build/mpe_top/views)
CHECK_TOP_MODEL_OUT ?= $(CHECKS_BUILD)/top_model
CHECK_CLUSTER_SDC ?= constraints/mpe_top_cluster.sdc

$(CHECKS_BUILD)/top_model/flat_%.figures: $(CHECKS_BUILD)/netlist/mpe_partition.v $(CHECKS_BUILD)/netlist/mpe_top.v \
    scripts/compare_top_model.tcl $(CHECK_CLUSTER_SDC)
	@mkdir -p $(dir $@)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); spef=$$(echo $$corner | tr a-z A-Z); \
	echo "check-top-model: flat boundary paths in $$mode at $$corner"; \
	COMPARE_VIEW=flat MPE_MODE=$$mode COMPARE_CORNER=$$corner COMPARE_LIBS="$(CHECK_LIBS_$(word 2,$(subst _, ,$*)))" \
	COMPARE_PARTITION_NETLIST=$(CHECKS_BUILD)/netlist/mpe_partition.v COMPARE_TOP_NETLIST=$(CHECKS_BUILD)/netlist/mpe_top.v \
	COMPARE_PARTITION_SPEF=$(CHECK_PARTITION_SPEF_DIR)/$$spef.spef COMPARE_TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$$spef.spef \
	COMPARE_SDC=$(CHECK_CLUSTER_SDC) COMPARE_FIGURES=$@ \
	$(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/compare_top_model.tcl > $(basename $@).log 2>&1; \
	status=$$?; grep -E "^compare top model|FAIL|ERROR|Error" $(basename $@).log; \
	test $$status -eq 0 -a -s $@ || { echo "FAIL: flat boundary paths in $$mode at $$corner"; exit 1; }

check-top-model: $(foreach view,$(CHECK_MODEL_VIEWS),$(CHECKS_BUILD)/top_model/flat_$(view).figures)
	@mkdir -p $(CHECK_TOP_MODEL_OUT)
	@passed=0; failed=0; \
	for view in $(CHECK_MODEL_VIEWS); do \
	    mode=$${view%%_*}; corner=$${view#*_}; \
	    case $$corner in \
	      ss) libs="$(CHECK_LIBS_ss)" ;; \
	      ff) libs="$(CHECK_LIBS_ff)" ;; \
	      tt) libs="$(CHECK_LIBS_tt)" ;; \
	      *) echo "FAIL: unknown corner $$corner"; exit 1 ;; \
	    esac; \
	    base=$(CHECK_TOP_MODEL_OUT)/$$view; \
	    echo "check-top-model: mpe_top_$$view.lib in a wrapper, $$mode at $$corner"; \
	    COMPARE_VIEW=model MPE_MODE=$$mode COMPARE_CORNER=$$corner COMPARE_LIBS="$$libs" \
	    COMPARE_MODEL=$(CHECK_TOP_MODEL_DIR)/mpe_top_$$view.lib COMPARE_SDC=$(CHECK_CLUSTER_SDC) COMPARE_FIGURES=$$base.model \
	    $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/compare_top_model.tcl > $$base.model.log 2>&1; \
	    status=$$?; grep -E "^compare top model|FAIL|ERROR|Error" $$base.model.log; \
	    if [ $$status -eq 0 ]; then \
	        COMPARE_VIEW=compare COMPARE_MODEL_FIGURES=$$base.model \
	        COMPARE_FLAT_FIGURES=$(CHECKS_BUILD)/top_model/flat_$$view.figures COMPARE_RESULT=$$base.differences \
	        tclsh scripts/compare_top_model.tcl > $$base.log 2>&1; \
	        status=$$?; cat $$base.log; \
	    fi; \
	    if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL: top model in $$mode at $$corner"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Worst port slack by edge of the block, from the flat boundary runs above
port-timing: $(CHECKS_BUILD)/top_model/flat_func_ss.figures $(CHECKS_BUILD)/top_model/flat_func_ff.figures
	@python3 scripts/port_timing.py --slow $(CHECKS_BUILD)/top_model/flat_func_ss.figures --fast $(CHECKS_BUILD)/top_model/flat_func_ff.figures \
	    | tee $(CHECKS_BUILD)/top_model/port_timing.txt

# Clock insertion delay and port register skew in laypnr, one level and corner a session
# The partition is measured from its clock pin without a driver, as its views
# are written, so that the top adds its own arrival at that pin.
CHECK_CLOCK_CORNERS ?= ss tt ff
CHECK_CLOCK_LEVELS ?= partition top
CHECK_CLOCK_PARTITION_LAYOUT ?= build/mpe_partition/final.def
CHECK_CLOCK_TOP_LAYOUT ?= build/mpe_top/final.def
CHECK_CLOCK_OFFSET_LIMIT ?= 20

check-clocks:
	@mkdir -p $(CHECKS_BUILD)/clock
	@passed=0; failed=0; \
	for corner in $(CHECK_CLOCK_CORNERS); do \
	  case $$corner in \
	    ss) libs="$(CHECK_LIBS_ss)"; spef=SS ;; \
	    ff) libs="$(CHECK_LIBS_ff)"; spef=FF ;; \
	    tt) libs="$(CHECK_LIBS_tt)"; spef=TT ;; \
	    *) echo "FAIL: unknown corner $$corner"; exit 1 ;; \
	  esac; \
	  partition_figures=$(CHECKS_BUILD)/clock/mpe_partition_$$corner.figures; \
	  for level in $(CHECK_CLOCK_LEVELS); do \
	    base=$(CHECKS_BUILD)/clock/mpe_$${level}_$$corner; \
	    rm -f $$base.figures; \
	    case $$level in \
	      partition) set -- MPE_SDC_NO_DRIVER=1 CLOCK_LAYOUT=$(CHECK_CLOCK_PARTITION_LAYOUT) \
	          CLOCK_LEFS="$(CHECK_CELL_LEFS)" CLOCK_LIBS="$$libs" \
	          CLOCK_SPEF=$(CHECK_PARTITION_SPEF_DIR)/$$spef.spef CLOCK_SDC=$(CHECK_PARTITION_SDC) ;; \
	      top) set -- CLOCK_LAYOUT=$(CHECK_CLOCK_TOP_LAYOUT) \
	          CLOCK_LEFS="$(CHECK_CELL_LEFS) $(CHECK_PARTITION_LEF)" \
	          CLOCK_LIBS="$$libs $(basename $(CHECK_PARTITION_LEF))_$$corner.lib" \
	          CLOCK_SPEF=$(CHECK_TOP_SPEF_DIR)/$$spef.spef CLOCK_SDC=$(CHECK_TOP_SDC) \
	          CLOCK_PARTITION_FIGURES=$$partition_figures ;; \
	      *) echo "FAIL: unknown level $$level"; exit 1 ;; \
	    esac; \
	    echo "check-clocks: mpe_$$level at $$corner"; \
	    env MPE_MODE=func CLOCK_CORNER=$$corner CLOCK_FIGURES=$$base.figures CLOCK_OFFSET_LIMIT=$(CHECK_CLOCK_OFFSET_LIMIT) "$$@" \
	      $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $$base.log 2>&1; \
	    status=$$?; \
	    grep -v -e "^\[INFO" -e "^read " -e "^generated-by" $$base.log; \
	    if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL: mpe_$$level at $$corner"; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Utilization, SLVT share and channel widths
check-targets: $(CHECK_PARTITION_DEF) $(CHECK_TOP_DEF) $(CHECK_PARTITION_LEF)
	@echo "check-targets: $(CHECK_PARTITION_DEF) and $(CHECK_TOP_DEF)"
	@TARGET_LEFS="$(CHECK_CELL_LEFS) $(CHECK_PARTITION_LEF)" TARGET_PARTITION_DEF=$(CHECK_PARTITION_DEF) \
	TARGET_TOP_DEF=$(CHECK_TOP_DEF) tclsh scripts/check_targets.tcl

# Kit update ECO targets: banned cells, macro placement, SLVT share and changed instances
# The inputs are not prerequisites, so that the check never starts an ECO run
# and fails on a missing file instead.
CHECK_ECO_BANNED ?= build/kit_update/banned_cells.txt
CHECK_ECO_PARTITION_FROZEN ?= build/mpe_partition/final.def
CHECK_ECO_TOP_FROZEN ?= build/mpe_top/final.def
CHECK_ECO_PARTITION_BUILD ?= $(if $(ECO_PARTITION_BUILD),$(ECO_PARTITION_BUILD),build/mpe_partition_eco)
CHECK_ECO_TOP_BUILD ?= $(if $(ECO_TOP_BUILD),$(ECO_TOP_BUILD),build/mpe_top_eco)
CHECK_ECO_PARTITION_DEF ?= $(CHECK_ECO_PARTITION_BUILD)/final.def
CHECK_ECO_PARTITION_NETLIST ?= $(CHECK_ECO_PARTITION_BUILD)/final.v
CHECK_ECO_PARTITION_CHANGES ?= $(CHECK_ECO_PARTITION_BUILD)/changes.txt
CHECK_ECO_TOP_DEF ?= $(CHECK_ECO_TOP_BUILD)/final.def
CHECK_ECO_TOP_NETLIST ?= $(CHECK_ECO_TOP_BUILD)/final.v
CHECK_ECO_TOP_CHANGES ?= $(CHECK_ECO_TOP_BUILD)/changes.txt

check-eco:
	@echo "check-eco: $(CHECK_ECO_PARTITION_DEF) and $(CHECK_ECO_TOP_DEF) against the frozen layouts"
	@ECO_CHECK_BANNED=$(CHECK_ECO_BANNED) \
	ECO_CHECK_PARTITION_FROZEN=$(CHECK_ECO_PARTITION_FROZEN) ECO_CHECK_PARTITION_DEF=$(CHECK_ECO_PARTITION_DEF) \
	ECO_CHECK_PARTITION_NETLIST=$(CHECK_ECO_PARTITION_NETLIST) ECO_CHECK_PARTITION_CHANGES=$(CHECK_ECO_PARTITION_CHANGES) \
	ECO_CHECK_TOP_FROZEN=$(CHECK_ECO_TOP_FROZEN) ECO_CHECK_TOP_DEF=$(CHECK_ECO_TOP_DEF) \
	ECO_CHECK_TOP_NETLIST=$(CHECK_ECO_TOP_NETLIST) ECO_CHECK_TOP_CHANGES=$(CHECK_ECO_TOP_CHANGES) \
	tclsh scripts/check_eco.tcl

# Each check must fail on a bad input
CHECK_TESTS ?= $(sort $(wildcard tests/checks/*_test.sh))

check-tests:
	@passed=0; failed=0; \
	for test in $(CHECK_TESTS); do \
	    echo "check-tests: $$test"; \
	    if sh $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The checks beside sign-off on the kit update ECO: its netlists, layouts,
# views and its own sign-off parasitics, in build/checks_eco. The RTL reset
# check is left out, as the ECO changes no RTL.
CHECKS_ECO_BUILD ?= build/checks_eco

checks-eco:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks \
	    CHECKS_LIST="check-spares check-reset-netlist check-scan check-flat-timing check-top-model port-timing check-clocks check-targets" \
	    CHECKS_BUILD=$(CHECKS_ECO_BUILD) \
	    CHECK_SPARES_PARTITION_FROZEN=$(CHECK_ECO_PARTITION_FROZEN) CHECK_SPARES_TOP_FROZEN=$(CHECK_ECO_TOP_FROZEN) \
	    CHECK_PARTITION_DEF=$(CHECK_ECO_PARTITION_BUILD)/final.def CHECK_TOP_DEF=$(CHECK_ECO_TOP_BUILD)/final.def \
	    CHECK_PARTITION_LEF=$(CHECK_ECO_PARTITION_BUILD)/views/mpe_partition.lef \
	    CHECK_PARTITION_SPEF_DIR=$(CHECK_ECO_PARTITION_BUILD)/signoff/parasitics \
	    CHECK_TOP_SPEF_DIR=$(CHECK_ECO_TOP_BUILD)/signoff/parasitics \
	    CHECK_TOP_MODEL_DIR=$(abspath $(CHECK_ECO_TOP_BUILD)/views) \
	    CHECK_CLOCK_PARTITION_LAYOUT=$(CHECK_ECO_PARTITION_BUILD)/final.def \
	    CHECK_CLOCK_TOP_LAYOUT=$(CHECK_ECO_TOP_BUILD)/final.def

# Metal revision 1 of the ECO top, against the ECO top of the sign-off
# record and with the ECO partition. The inputs are not prerequisites, so that a check
# never starts a build and fails on a missing file instead.
CHECK_REV1_BUILD ?= $(if $(REV1_BUILD),$(REV1_BUILD),build/mpe_top_rev1)
CHECK_REV1_RECORD ?= runs/signoff_1_3.rst
CHECK_REV1_BASE ?= $(CHECK_ECO_TOP_BUILD)/final.def
CHECK_REV1_DEF ?= $(CHECK_REV1_BUILD)/final.def
CHECK_REV1_NETLIST ?= $(CHECK_REV1_BUILD)/final.v
CHECK_REV1_BANNED ?= $(CHECK_ECO_BANNED)
CHECK_REV1_SPARES ?= eco/rev1_spares.txt
CHECKS_REV1_BUILD ?= build/checks_rev1

# Hold the rebuilt ECO top to the md5 sum in the sign-off record
# The sign-off's frozen check proves the revision against this layout, so it
# must be the one that was integrated and not only a rebuild of it.
rev1-base:
	@echo "rev1-base: $(CHECK_REV1_BASE) against $(CHECK_REV1_RECORD)"
	@python3 scripts/check_base.py --record $(CHECK_REV1_RECORD) --level mpe_top_eco --def $(CHECK_REV1_BASE)

# Banned cells and changed instances of the revision against its base
check-rev1:
	@echo "check-rev1: $(CHECK_REV1_DEF) against $(CHECK_REV1_BASE)"
	@python3 scripts/check_revision.py --level mpe_top --banned $(CHECK_REV1_BANNED) --base $(CHECK_REV1_BASE) \
	    --def $(CHECK_REV1_DEF) --netlist $(CHECK_REV1_NETLIST)

# The checks beside sign-off on the revision, in build/checks_rev1: the reset
# check runs on the patched RTL under the revision's build folder, and the
# top's spares are held to the change's own list.
checks-rev1:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks \
	    CHECKS_LIST="rev1-base check-rev1 check-spares check-reset check-reset-netlist check-scan check-flat-timing check-top-model port-timing check-clocks check-targets" \
	    CHECKS_BUILD=$(CHECKS_REV1_BUILD) \
	    CHECK_SPARES_PARTITION_FROZEN=$(CHECK_ECO_PARTITION_FROZEN) CHECK_SPARES_TOP_FROZEN=$(CHECK_REV1_BASE) \
	    CHECK_SPARES_TOP_USED=$(CHECK_REV1_SPARES) \
	    CHECK_RESET_RTL=$(CHECK_REV1_BUILD)/rtl \
	    CHECK_PARTITION_DEF=$(CHECK_ECO_PARTITION_BUILD)/final.def CHECK_TOP_DEF=$(CHECK_REV1_DEF) \
	    CHECK_PARTITION_LEF=$(CHECK_ECO_PARTITION_BUILD)/views/mpe_partition.lef \
	    CHECK_PARTITION_SPEF_DIR=$(CHECK_ECO_PARTITION_BUILD)/signoff/parasitics \
	    CHECK_TOP_SPEF_DIR=$(CHECK_REV1_BUILD)/signoff/parasitics \
	    CHECK_TOP_MODEL_DIR=$(abspath $(CHECK_REV1_BUILD)/views) \
	    CHECK_CLOCK_PARTITION_LAYOUT=$(CHECK_ECO_PARTITION_BUILD)/final.def \
	    CHECK_CLOCK_TOP_LAYOUT=$(CHECK_REV1_DEF)
