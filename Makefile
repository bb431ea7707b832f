SHELL := /bin/bash
THREADS ?= 8
export THREADS

# VARIANT compact builds release 2.0, the compact derivative, in its own folder: its own rules for
# synthesis, floorplan, placement and spare cells (flow/compact/compact.mk), and release 1.0's
# back end from the scan stage on.
VARIANT ?= release
ifeq ($(VARIANT),compact)
BUILD := build/compact
PLACED_PICTURE := runs/compact_placed.png
ROUTED_PICTURE := runs/compact_routed.png
else
BUILD := build/flow
PLACED_PICTURE := runs/placed.png
ROUTED_PICTURE := runs/routed.png
endif
export BUILD_DIR = $(BUILD)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
MODES := fast mon shift
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: all synth floorplan place reports picture ci-place clean FORCE
.DELETE_ON_ERROR:

all: reports picture $(BUILD)/7_final.gds views $(ROUTED_PICTURE)

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a
# stage runs again when the content of an input changes, not its date.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOOLS = yosys -V; openroad -version 2>/dev/null | head -1

ifneq ($(VARIANT),compact)
$(STAMPS)/synth: $(RTL) flow/synth.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/floorplan: $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/global: $(BUILD)/2_pdn.odb flow/setup.tcl flow/place.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/place: $(BUILD)/2_pdn.odb flow/setup.tcl flow/place.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
endif
$(STAMPS)/reports: $(BUILD)/3_place.odb flow/setup.tcl flow/report.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/ci: $(BUILD)/3_1_global.odb flow/setup.tcl flow/check_global.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/picture: $(BUILD)/3_place.odb flow/setup.tcl flow/layout_image.tcl FORCE
	$(call update_stamp,$(TOOLS))

# SYNTHESIS
ifneq ($(VARIANT),compact)
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL)" yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

# FLOORPLAN AND POWER GRID
floorplan: $(BUILD)/2_pdn.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; false; }
$(BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/2_pdn.log 2>&1 || { tail -20 $(LOGS)/2_pdn.log; false; }

# PLACEMENT AND REPAIR
# Scan swap and stitch, clock tree, routing and finish follow from 3_place.odb.
place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; false; }
endif

reports: $(BUILD)/reports/place_shift_ss_summary.txt
$(BUILD)/reports/place_shift_ss_summary.txt: $(STAMPS)/reports
	for mode in $(MODES); do \
	    FLOW_MODE=$$mode FLOW_STAGE=place $(OPENROAD) flow/report.tcl > $(LOGS)/3_report_$$mode.log 2>&1 || exit 1; \
	done
	FLOW_MODE=fast FLOW_STAGE=place FLOW_CORNERS=FF $(OPENROAD) flow/report.tcl > $(LOGS)/3_report_fast_ff.log 2>&1
	@cat $(BUILD)/reports/place_*_summary.txt

# CI: THROUGH GLOBAL PLACEMENT
ci-place: $(BUILD)/ci.pass
ifneq ($(VARIANT),compact)
$(BUILD)/3_1_global.odb: $(STAMPS)/global
	FLOW_STOP=global $(OPENROAD) flow/place.tcl > $(LOGS)/3_1_global.log 2>&1 || { tail -20 $(LOGS)/3_1_global.log; false; }
endif
$(BUILD)/ci.pass: $(STAMPS)/ci
	@rm -f $@
	for mode in $(MODES); do \
	    FLOW_MODE=$$mode $(OPENROAD) flow/check_global.tcl > $(LOGS)/ci_$$mode.log 2>&1 \
	        || { grep -E "^FAIL|Error" $(LOGS)/ci_$$mode.log; exit 1; }; \
	done
	@touch $@

# LAYOUT PICTURE
picture: $(PLACED_PICTURE)
$(PLACED_PICTURE): $(STAMPS)/picture
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ $(OPENROAD) flow/layout_image.tcl > $(LOGS)/layout_image.log 2>&1

# BACK END AND PROJECT CHECKS
include flow/backend.mk
include scripts/checks.mk
include eco/eco.mk
include flow/compact/compact.mk

# CONTINUOUS INTEGRATION
# The bench with mutants, the model's self-checks, the flow through global placement with its
# checks, the early sign-off run on the placed database and the floorplan targets. The release 1.1
# configuration's bench and mutants run on the patched RTL beside the flow, and the proofs of the
# loss flags' set and clear rules after it. Release 2.0's flow through global placement, its
# floorplan check, its lock and design checks and its early run go beside them at 4 threads.
SIGNOFF_CONFIG := signoff/gusli_cal.toml
.PHONY: ci model-test signoff signoff-checks signoff-record
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	run() { name=$$1; shift; echo "=== $$name"; start=$$(date +%s); \
	        if "$$@"; then passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
	        echo "ci: $$name $$result in $$(($$(date +%s) - start)) s"; }; \
	run model python3 model/test_model.py; \
	run signoff-function signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function; \
	eco_start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-sources > build/ci/eco_sources.log 2>&1 || cat build/ci/eco_sources.log; \
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/ci/eco_function \
	    > build/ci/eco_function.log 2>&1 & eco_job=$$!; \
	{ $(MAKE) --no-print-directory eco-synth && \
	  $(COMPACT_MAKE) THREADS=4 ci-place && \
	  $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(COMPACT_BUILD)/3_1_global.odb CHECK_OUTLINE=compact && \
	  signoff run $(COMPACT_CONFIG) --only lock,design,coverage -j 4 --out build/ci/compact_function && \
	  signoff run $(COMPACT_CONFIG) --early $(COMPACT_BUILD)/3_1_global.odb -j 4; } \
	    > build/ci/compact.log 2>&1 & compact_job=$$!; \
	run flow-global $(MAKE) --no-print-directory ci-place; \
	echo "=== eco-function"; \
	if wait $$eco_job; then passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
	cat build/ci/eco_function.log; \
	echo "ci: eco-function $$result in $$(($$(date +%s) - eco_start)) s"; \
	run signoff-early signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_1_global.odb -j 4; \
	echo "=== compact-global"; \
	if wait $$compact_job; then passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
	cat build/ci/compact.log; \
	echo "ci: compact-global $$result in $$(($$(date +%s) - eco_start)) s"; \
	run floorplan $(MAKE) --no-print-directory check-floorplan; \
	run reset $(MAKE) --no-print-directory check-reset; \
	run loss-flags $(MAKE) --no-print-directory check-loss-flags check-loss-flags-selftest; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 model/test_model.py

# SIGN-OFF
# Release 2.0 from a clean checkout to GDS and views, then the sign-off command beside the project's
# own checks (flow/compact/compact.mk). Releases 1.0 and 1.1 are built and signed off by make
# signoff at commit baaf349, since the RTL now carries the capture change.
ECO_CONFIG := signoff/gusli_cal_eco.toml
signoff: signoff-compact

signoff-checks:
	@status=0; \
	for target in check-reset check-floorplan check-floorplan-scan check-scan check-clocks check-vt check-power check-views; do \
	    $(MAKE) --no-print-directory $$target || { echo "$$target FAILED"; status=1; }; \
	done; \
	echo "signoff-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Records the figures of one configuration in runs/signoff.csv, to be committed with the run record.
RECORD_CONFIG ?= $(COMPACT_CONFIG)
signoff-record:
	signoff run $(RECORD_CONFIG) -j 8 --record

clean:
	rm -rf $(BUILD)

FORCE:
