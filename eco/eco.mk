# PATCHED RTL AND BENCH
# The loss flags of release 1.1 are a patch of the RTL and one of the bench, applied to copies
# under $(ECO_BUILD). Release 2.0 is laid out from the synthesis of the patched RTL.
ECO_BUILD := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL))
ECO_TB := $(patsubst tb/%,$(ECO_BUILD)/tb/%,$(wildcard tb/*.sv))
ECO_OPENROAD := THREADS=8 BUILD_DIR=$(ECO_BUILD) $(OPENROAD)

.PHONY: eco-sources eco-synth

# PATCHED SOURCES
eco-sources: $(ECO_BUILD)/sources.done
$(ECO_STAMPS)/sources: $(RTL) $(wildcard tb/*.sv) eco/rtl.patch $(wildcard eco/tb.patch) FORCE
	$(call update_stamp,patch --version | head -1)
$(ECO_BUILD)/sources.done: $(ECO_STAMPS)/sources
	rm -rf $(ECO_BUILD)/patched
	mkdir -p $(ECO_BUILD)/patched
	cp -r rtl tb $(ECO_BUILD)/patched/
	patch -s -d $(ECO_BUILD)/patched -p1 < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -s -d $(ECO_BUILD)/patched -p1 < eco/tb.patch; fi
	rsync -rc --delete $(ECO_BUILD)/patched/rtl $(ECO_BUILD)/patched/tb $(ECO_BUILD)/
	rm -rf $(ECO_BUILD)/patched
	@touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script as release 1.0, so that every register keeps its RTL name.
eco-synth: $(ECO_BUILD)/1_synth.v
$(ECO_STAMPS)/synth: $(ECO_BUILD)/sources.done flow/synth.tcl FORCE
	$(call update_stamp,$(TOOLS); cat $(ECO_RTL))
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" yosys -q -l $(ECO_LOGS)/1_synth.log -c flow/synth.tcl

# SET AND CLEAR RULES OF THE LATCHED LOSS FLAGS
.PHONY: check-loss-flags check-loss-flags-selftest
check-loss-flags: $(ECO_BUILD)/sources.done eco/loss_flags
	eco/loss_flags --rtl-dir $(ECO_BUILD)/rtl --work build/checks_eco/loss_flags
check-loss-flags-selftest: $(ECO_BUILD)/sources.done eco/loss_flags eco/loss_flags_selftest
	eco/loss_flags_selftest $(ECO_BUILD)/rtl build/checks_eco/loss_flags_selftest
