# Continuous integration steps

CI_BUILD := build/ci
CI_THREADS ?= 8

.PHONY: ci ci-model ci-units ci-function ci-partition-function ci-top-early ci-check-tests

# Run every step, even after a failure, and count them
CI_STEPS := ci-model ci-units ci-function ci-partition-function ci-partition ci-top-early ci-check-tests

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "ci steps: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Check the model and that the committed cases are what the generator writes
ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Run the unit benches of the lane and the partition
ci-units:
	sh tests/lane/run.sh
	sh tests/partition/run.sh

# Run the testbench, its coverage and its mutants on the RTL at the top level
ci-function:
	signoff run signoff/mpe_top.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_BUILD)/top_function

# Run the partition's coverage and mutants through the testbench
ci-partition-function:
	signoff run signoff/mpe_partition.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_BUILD)/partition_function

# Place the top on views of the placed partition and hold its constraints and taps to the limits
# The views and the top go to their own folders, so that a routed partition
# and top in build/ are left alone.
CI_VIEWS := $(abspath $(CI_BUILD)/partition_views)
CI_TOP := $(abspath $(CI_BUILD)/mpe_top)

ci-top-early:
	$(MAKE) partition-views PARTITION_VIEW_DB=$(PARTITION_RESULTS)/3_place.odb PARTITION_VIEWS=$(CI_VIEWS)
	$(MAKE) top-place top-check TOP_BUILD=$(CI_TOP) TOP_PARTITION_VIEWS=$(CI_VIEWS)
	signoff run signoff/mpe_top.toml --early $(CI_TOP)/placed.def -j $(CI_THREADS) --out $(CI_BUILD)/top_early

# Show that each check of the project's own fails on a bad input
# The clock report's test needs a routed partition: route the placed one and
# take the router's own extraction as its parasitics. The tests of the top
# model, of the netlist reset check, of the partitions' clock offsets, of the
# base comparison and of the DRC window report need the routed top, which CI
# does not build, so they are run with check-tests on a routed build.
ci-check-tests:
	@echo "ci-check-tests: tests/checks/top_model_test.sh, reset_netlist_test.sh, clock_offset_test.sh, base_test.sh and drc_windows_test.sh are left out, because they need the routed top"
	$(MAKE) partition-route
	mkdir -p $(CI_BUILD)/partition_spef
	cp $(PARTITION_BUILD)/final.spef $(CI_BUILD)/partition_spef/SS.spef
	CLOCK_TEST_LAYOUT=$(PARTITION_FINAL_DEF) CLOCK_TEST_SPEF_DIR=$(CI_BUILD)/partition_spef \
	$(MAKE) -f tools/checks.mk check-tests CHECKS_BUILD=$(CI_BUILD)/checks \
	    CHECK_TESTS="$(filter-out %/top_model_test.sh %/reset_netlist_test.sh %/clock_offset_test.sh %/base_test.sh %/drc_windows_test.sh,$(sort $(wildcard tests/checks/*_test.sh)))" \
	    CHECK_PARTITION_DEF=$(PARTITION_DEF) CHECK_TOP_DEF=$(CI_TOP)/placed.def \
	    CHECK_PARTITION_LEF=$(CI_VIEWS)/mpe_partition.lef
