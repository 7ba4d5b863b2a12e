# Bobolink-MPE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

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
partition-signoff: $(PARTITION_FINAL_DEF) $(PARTITION_FINAL_GDS)
	signoff run signoff/mpe_partition.toml --out $(PARTITION_BUILD)/signoff -j $(PARTITION_THREADS) $(PARTITION_SIGNOFF_FLAGS)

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

# Checks beside sign-off
include tools/checks.mk

# Continuous integration
include ci.mk

# Every level of the frozen design from a clean checkout to GDS, its sign-off
# and the checks beside it, and apart from it the kit update ECO of each level
# Each step runs even after an earlier one fails, and the summary counts them.
SIGNOFF_STEPS := partition-route partition-views partition-signoff top-route top-signoff checks handoff
ECO_SIGNOFF_STEPS := partition-route partition-views top-route \
    eco-partition-views eco-partition-signoff eco-top-signoff check-eco

.PHONY: signoff signoff-eco
signoff signoff-eco:
	@passed=0; failed=0; \
	for step in $(if $(filter signoff-eco,$@),$(ECO_SIGNOFF_STEPS),$(SIGNOFF_STEPS)); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "signoff steps: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views
include tools/handoff.mk
