# Bobolink-MPE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Partition
include tools/partition.mk

.PHONY: partition-synth partition-place
partition-synth: $(PARTITION_NETLIST)
partition-place: $(PARTITION_DEF)

# Top level
-include tools/top.mk
