# Bobolink-MPE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Partition
include tools/partition.mk

.PHONY: partition-synth partition-place partition-check partition-eqcheck partition-views partition-early ci-partition
partition-synth: $(PARTITION_NETLIST)
partition-place: $(PARTITION_DEF)
partition-check: partition-check-placed partition-check-floorplan
partition-eqcheck: $(PARTITION_BUILD)/eqcheck/passed
partition-views: $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/mpe_partition_$(corner).lib) $(PARTITION_VIEWS)/mpe_partition.lef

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
