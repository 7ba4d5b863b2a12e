# Release 1.2: metal revision 1 of the kit update ECO top
#
# rtl/ stays release 1.1's. The change is eco/rev1_rtl.patch, applied to a
# copy of rtl/ under build/; gatesyn synthesizes the patched copy with the
# top's own script into the reference netlist for equivalence.

REV1_BUILD := build/mpe_top_rev1
REV1_RTL_DIR := $(REV1_BUILD)/rtl
REV1_PATCH := eco/rev1_rtl.patch
REV1_NETLIST := $(REV1_BUILD)/synth/mpe_top.v

.PHONY: rev1-rtl rev1-synth

rev1-rtl: $(REV1_RTL_DIR)/.patched

# The copy is made again whenever rtl/ or the patch changes
$(REV1_BUILD)/rtl.hash: $(TOP_RTL) $(wildcard rtl/*.vh) $(REV1_PATCH) FORCE
	$(top_hash)

$(REV1_RTL_DIR)/.patched: $(REV1_BUILD)/rtl.hash
	rm -rf $(REV1_RTL_DIR); mkdir -p $(REV1_RTL_DIR)
	cp rtl/*.v rtl/*.vh $(REV1_RTL_DIR)/
	patch --no-backup-if-mismatch -p0 -d $(REV1_BUILD) < $(REV1_PATCH)
	touch $@

rev1-synth: $(REV1_NETLIST)

$(REV1_BUILD)/synth.hash: $(REV1_BUILD)/rtl.hash $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) tools/top_synth.tcl FORCE
	$(top_hash)

$(REV1_NETLIST): $(REV1_BUILD)/synth.hash $(REV1_RTL_DIR)/.patched
	@mkdir -p $(dir $@)
	@echo "rev1-synth: synthesizing the patched mpe_top with gatesyn on $(TOP_THREADS) threads"
	TOP_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(TOP_PLATFORM) TOP_THRESHOLDS="$(TOP_THRESHOLDS)" \
	TOP_PARTITION_LIB=$(TOP_PARTITION_LIB) TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) \
	TOP_RTL="$(sort $(wildcard $(REV1_RTL_DIR)/*.v))" TOP_RTL_INCLUDE=$(REV1_RTL_DIR) TOP_SDC=$(TOP_SDC) TOP_NETLIST=$@.part \
	gatesyn tools/top_synth.tcl > $(dir $@)synth.log 2>&1 || (tail -30 $(dir $@)synth.log; exit 1)
	mv $@.part $@
	@grep -A1 "Chip area" $(dir $@)synth.log

# Metal-only ECO of the rebuilt 1.1 ECO top: laypnr rewires spares and
# reroutes the changed nets under the kit update's rules
REV1_DB := $(REV1_BUILD)/final.odb
REV1_SCRIPTS := eco/common.tcl eco/rev1.tcl eco/rev1_spares.txt
REV1_THREADS ?= 6

.PHONY: rev1-eco rev1-gds

$(REV1_BUILD)/eco.hash: $(ECO_TOP_DB) $(KIT_UPDATE_FILES) $(REV1_SCRIPTS) $(ECO_TOP_SDC) $(ECO_TOP_PARTITION_LIBS) FORCE
	$(partition_hash)

rev1-eco: $(REV1_DB)

# The base is first held to the sign-off record, and the ECO stops on any
# difference
$(REV1_DB): $(REV1_BUILD)/eco.hash
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rev1-base
	$(eco_top_check_libs)
	@echo "rev1-eco: rewiring spares of $(ECO_TOP_DB) with laypnr"
	env ECO_SLOW_LIBS="$(call eco_top_variable,SLOW_LIB_FILES)" \
	    ECO_FAST_LIBS="$(call eco_top_variable,FAST_LIB_FILES)" \
	    ECO_START_DB=$(ECO_TOP_DB) \
	    ECO_SDC="$(ECO_TOP_SDC)" \
	    ECO_LAYER_RC=$(KIT_UPDATE)/setRC.tcl \
	    ECO_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	    ECO_MIN_LAYER=$(call eco_top_variable,MIN_ROUTING_LAYER) \
	    ECO_MAX_LAYER=$(call eco_top_variable,MAX_ROUTING_LAYER) \
	    REV1_SPARES=eco/rev1_spares.txt \
	    ECO_OUT=$(REV1_BUILD) \
	    $(LAYPNR) -threads $(REV1_THREADS) -exit eco/rev1.tcl 2>&1 \
	    | grep -v '^read \|^\[INFO' | tee $(REV1_BUILD)/eco.log
	@grep -q '^rev1: wrote ' $(REV1_BUILD)/eco.log || { echo "rev1-eco: the ECO did not finish"; exit 1; }

$(REV1_BUILD)/final.def $(REV1_BUILD)/final.v $(REV1_BUILD)/final.spef: $(REV1_DB)

# GDS of the revision, with the ECO partition's layout merged in
REV1_FLOW := $(abspath $(REV1_BUILD)/orfs)

rev1-gds: $(REV1_BUILD)/final.gds

$(REV1_BUILD)/final.gds: $(REV1_DB) $(ECO_PARTITION_BUILD)/final.gds
	mkdir -p $(REV1_FLOW)/results/asap7/mpe_top/base $(REV1_FLOW)/logs/asap7/mpe_top/base
	cp $(REV1_BUILD)/final.def $(REV1_FLOW)/results/asap7/mpe_top/base/6_final.def
	$(subst WORK_HOME=$(TOP_BUILD)/orfs,WORK_HOME=$(REV1_FLOW),$(eco_top_flow)) do-gds
	cp $(REV1_FLOW)/results/asap7/mpe_top/base/6_final.gds $@

# Sign-off of the revision; REV1_SIGNOFF_FLAGS=--record also writes its figures to runs/signoff.csv
REV1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
REV1_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)
.PHONY: rev1-signoff

rev1-signoff: $(REV1_DB) $(REV1_BUILD)/final.gds $(REV1_NETLIST) $(REV1_RTL_DIR)/.patched
	signoff run signoff/mpe_top_rev1.toml --out $(REV1_BUILD)/signoff -j $(REV1_SIGNOFF_THREADS) $(REV1_SIGNOFF_FLAGS)

# Further draws of the revision's DRC windows, one folder a draw, and the
# windows that hold new metal with the draws that judged each
# A window that no passing draw judged is checked by the flow's own deck on
# clips of the base and the revision, which must find no new marker. A
# sample is a draw of another seed stopped once its window clips were
# written, because none of them held a window that was still open; the
# report reads its clips and counts it as judging nothing.
REV1_DRC_SEEDS ?= 1 2
REV1_DRC_SAMPLES ?= 3 4 5 6 7
.PHONY: rev1-drc-draws rev1-drc-windows

rev1-drc-draws: $(foreach seed,$(REV1_DRC_SEEDS),rev1-drc-seed$(seed))

rev1-drc-seed%: $(REV1_DB) $(REV1_BUILD)/final.gds FORCE
	signoff run signoff/mpe_top_rev1.toml --only drc --seed $* --out $(REV1_BUILD)/drc_seed$* -j $(DRC_DRAW_THREADS)

rev1-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --base $(ECO_TOP_BUILD)/final.def --revised $(REV1_BUILD)/final.def \
	    --draw $(REV1_BUILD)/signoff $(foreach seed,$(REV1_DRC_SEEDS),--draw $(REV1_BUILD)/drc_seed$(seed)) \
	    $(foreach seed,$(REV1_DRC_SAMPLES),--sample $(REV1_BUILD)/drc_seed$(seed)) \
	    --base-gds $(ECO_TOP_BUILD)/final.gds --revised-gds $(REV1_BUILD)/final.gds \
	    --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --work $(REV1_BUILD)/drc_windows \
	    | tee $(REV1_BUILD)/drc_windows.txt

# Pictures of the revision: the whole top with its signal wires, and the
# south-west corner, where the west strip's spare group and the rewired nets lie
REV1_PICTURE_AREA ?= 0 0 60 35
.PHONY: rev1-picture
rev1-picture: $(REV1_BUILD)/final.png $(REV1_BUILD)/change.png

$(REV1_BUILD)/final.png: $(REV1_BUILD)/final.def $(ECO_PARTITION_VIEWS)/mpe_partition.lef scripts/top_picture.tcl
	TOP_DEF=$< TOP_LEFS="$(filter-out $(TOP_PARTITION_LEF),$(TOP_LEFS)) $(abspath $(ECO_PARTITION_VIEWS))/mpe_partition.lef" \
	TOP_PICTURE=$@ TOP_PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/top_picture.tcl
	@echo "rev1-picture: wrote $@"

$(REV1_BUILD)/change.png: $(REV1_BUILD)/final.def $(ECO_PARTITION_VIEWS)/mpe_partition.lef scripts/top_picture.tcl
	TOP_DEF=$< TOP_LEFS="$(filter-out $(TOP_PARTITION_LEF),$(TOP_LEFS)) $(abspath $(ECO_PARTITION_VIEWS))/mpe_partition.lef" \
	TOP_PICTURE=$@ TOP_PICTURE_WIRES=1 TOP_PICTURE_AREA="$(REV1_PICTURE_AREA)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/top_picture.tcl
	@echo "rev1-picture: wrote $@"
