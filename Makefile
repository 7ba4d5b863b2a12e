# Bobolink-MPE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Partition
include tools/partition.mk

.PHONY: partition-synth partition-place partition-check partition-eqcheck partition-route partition-views partition-picture partition-signoff partition-early ci-partition
partition-synth: $(PARTITION_NETLIST)
partition-place: $(PARTITION_DEF)
partition-check: partition-check-placed partition-check-floorplan
partition-eqcheck: $(PARTITION_BUILD)/eqcheck/passed
partition-route: $(PARTITION_FINAL_DEF) $(PARTITION_FINAL_GDS)
partition-views: $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/mpe_partition_$(corner).lib) $(PARTITION_VIEWS)/mpe_partition.lef \
    $(if $(filter %/final.odb,$(PARTITION_VIEW_DB)),$(PARTITION_VIEWS)/mpe_partition.v)

# Picture of the routed partition
partition-picture: $(PARTITION_FINAL_DEF)
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(partition_lefs)" PICTURE_DEF=$(PARTITION_FINAL_DEF) \
	    PICTURE_FILE=$(PARTITION_BUILD)/final.png PICTURE_WIDTH=420 \
	    openroad -no_init -no_splash -exit scripts/partition_picture.tcl 2>&1 | grep -v '^\[INFO'

# Sign-off of the routed partition
partition-signoff: $(PARTITION_FINAL_DEF) $(PARTITION_FINAL_GDS)
	signoff run signoff/mpe_partition.toml --out $(PARTITION_BUILD)/signoff -j $(PARTITION_THREADS)

# Early sign-off of the placed partition
partition-early: $(PARTITION_DEF)
	signoff run signoff/mpe_partition.toml --early $(PARTITION_DEF)

# Synthesis, placement and its checks, equivalence and early sign-off, as CI runs them
ci-partition:
	$(MAKE) partition-synth
	$(MAKE) partition-place
	$(MAKE) partition-check
	$(MAKE) partition-eqcheck
	$(MAKE) partition-early

# Top level
-include tools/top.mk

# Checks beside sign-off
include tools/checks.mk

# Continuous integration
include ci.mk
