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
