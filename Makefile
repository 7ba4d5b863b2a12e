# Bobolink-MPE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Cores of each sign-off run, and flags for all four: "--release" at a release,
# which compares each level's figures with runs/signoff.csv, or "--record" in
# a run of its own to write them there
SIGNOFF_THREADS := 12
SIGNOFF_FLAGS ?=

# Partition
include tools/partition.mk

.PHONY: partition-synth partition-place partition-check partition-equiv partition-route partition-views partition-picture partition-signoff partition-early ci-partition
partition-synth: $(PARTITION_NETLIST)
partition-place: $(PARTITION_DEF)
partition-check: partition-check-placed partition-check-floorplan
partition-equiv: $(PARTITION_EQUIVALENCE)
partition-route: $(PARTITION_FINAL_DEF) $(PARTITION_FINAL_GDS)
partition-views: $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/mpe_partition_$(corner).lib) $(PARTITION_VIEWS)/mpe_partition.lef \
    $(if $(filter %/final.odb,$(PARTITION_VIEW_DB)),$(PARTITION_VIEWS)/mpe_partition.v)

# Picture of the routed partition
partition-picture: $(PARTITION_FINAL_DEF)
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(partition_lefs)" PICTURE_DEF=$(PARTITION_FINAL_DEF) \
	    PICTURE_FILE=$(PARTITION_BUILD)/final.png PICTURE_WIDTH=420 \
	    openroad -no_init -no_splash -exit scripts/partition_picture.tcl 2>&1 | grep -v '^\[INFO'

# Sign-off of the routed partition; PARTITION_SIGNOFF_FLAGS=--record also writes its figures to runs/signoff.csv
PARTITION_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
partition-signoff: $(PARTITION_FINAL_DEF) $(PARTITION_FINAL_GDS)
	signoff run signoff/mpe_partition.toml --out $(PARTITION_BUILD)/signoff -j $(SIGNOFF_THREADS) $(PARTITION_SIGNOFF_FLAGS)

# Early sign-off of the placed partition
partition-early: $(PARTITION_DEF)
	signoff run signoff/mpe_partition.toml --early $(PARTITION_DEF)

# Synthesis, placement and its checks, equivalence and early sign-off, as CI runs them
ci-partition:
	$(MAKE) partition-synth
	$(MAKE) partition-place
	$(MAKE) partition-check
	$(MAKE) partition-equiv
	$(MAKE) partition-early

# Kit update from the installed kit: banned cells, extraction rules and layer RC
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE := build/kit_update
KIT_UPDATE_FILES := $(KIT_UPDATE)/banned_cells.txt $(KIT_UPDATE)/rcx_patterns.rules $(KIT_UPDATE)/setRC.tcl

.PHONY: kit-update
kit-update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE)/banned_cells.txt: scripts/kit_update.py $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules $(wildcard $(KIT_DIR)/lib/*/*.lib*)
	python3 scripts/kit_update.py --kit $(KIT_DIR) --out $(KIT_UPDATE)

$(KIT_UPDATE)/rcx_patterns.rules $(KIT_UPDATE)/setRC.tcl: $(KIT_UPDATE)/banned_cells.txt

# Top level
-include tools/top.mk

# Kit update ECO of the frozen partition and top
include tools/eco.mk

# Release 1.2: metal revision 1 of the ECO top
include tools/rev1.mk

# Checks beside sign-off
include tools/checks.mk

# Continuous integration
include ci.mk

# Every level to GDS and its sign-off: the frozen partition and top, the kit
# update ECO of each, and metal revision 1 of the ECO top, with the checks
# beside sign-off on each design and the hand-off views.
#
# Sign-off runs one at a time, in this order: frozen partition, frozen top,
# ECO partition, ECO top, metal revision 1. Each phase below is one sign-off
# run or build, with other work beside it in lanes of its own; lanes are
# parted by '+' and the steps of a lane by ','. A lane's steps run in turn,
# each even after an earlier one fails, and the summary counts every step. No
# two lanes of a phase build the same file. The top's views wait for its
# sign-off, whose parasitics they read. Two more draws of the DRC windows of
# the ECO partition run beside the top's sign-off. Those of the ECO top and of
# the revision take about eight core-hours each, so they run apart (make
# eco-top-drc-draws, make rev1-drc-draws and make rev1-drc-windows).
# SIGNOFF_FLAGS goes to all five runs: "--release" for a release.
SIGNOFF_PHASES := \
    partition-route,partition-views \
    partition-signoff+top-route,eco-partition,eco-partition-gds \
    top-signoff+eco-partition-views,eco-top,eco-top-gds+eco-partition-drc-seed1,eco-partition-drc-seed2 \
    eco-partition-signoff+top-views,checks+check-eco+rev1-rtl,rev1-synth \
    eco-top-signoff+rev1-eco,rev1-gds \
    rev1-signoff+eco-top-views \
    checks-eco+rev1-views+top-picture,eco-top-picture,rev1-picture \
    checks-rev1+handoff
SIGNOFF_LOGS := build/signoff_steps

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	for phase in $(SIGNOFF_PHASES); do \
	    echo "== phase $$phase"; \
	    for lane in $$(echo $$phase | tr '+' ' '); do \
	        ( for step in $$(echo $$lane | tr ',' ' '); do \
	              echo "== $$step"; \
	              if $(MAKE) --no-print-directory $$step; then echo passed > $(SIGNOFF_LOGS)/$$step.status; echo "== $$step passed"; \
	              else echo failed > $(SIGNOFF_LOGS)/$$step.status; echo "== $$step FAILED"; fi; \
	          done ) > $(SIGNOFF_LOGS)/$${lane%%,*}.log 2>&1 & \
	    done; \
	    wait; \
	    for lane in $$(echo $$phase | tr '+' ' '); do cat $(SIGNOFF_LOGS)/$${lane%%,*}.log; done; \
	done; \
	passed=$$(grep -l passed $(SIGNOFF_LOGS)/*.status | wc -l); failed=$$(grep -l failed $(SIGNOFF_LOGS)/*.status | wc -l); \
	steps=$$(echo $(SIGNOFF_PHASES) | tr ' +,' '\n\n\n' | grep -c .); \
	test $$((passed + failed)) -eq $$steps || echo "signoff: $$((steps - passed - failed)) steps left no status"; \
	echo "signoff steps: $$passed passed, $$failed failed of $$steps"; \
	test $$failed -eq 0 -a $$passed -eq $$steps

# Hand-off views
include tools/handoff.mk
