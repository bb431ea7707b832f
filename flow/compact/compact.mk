# RELEASE 2.0
# The function of release 1.1 laid out again in the compact outline. Its synthesis is the patched
# RTL's, as synthesized for release 1.1. Floorplan, power grid, placement and the spare cells have
# scripts of their own, and every other stage is release 1.0's script on the folder build/compact. The
# targets below run a make of their own with VARIANT=compact.
COMPACT_BUILD := build/compact
COMPACT_MAKE := $(MAKE) --no-print-directory VARIANT=compact

ifeq ($(VARIANT),compact)
# STAMPS
$(STAMPS)/synth: $(ECO_BUILD)/1_synth.v FORCE
	$(call update_stamp,true)
$(STAMPS)/floorplan: $(BUILD)/1_synth.v flow/setup.tcl flow/compact/floorplan.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb flow/setup.tcl flow/compact/pdn.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/global: $(BUILD)/2_pdn.odb flow/setup.tcl flow/compact/place.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/place: $(BUILD)/2_pdn.odb flow/setup.tcl flow/compact/place.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/spares: $(BUILD)/3_1_stitch.odb flow/setup.tcl flow/compact/spares.tcl FORCE
	$(call update_stamp,$(TOOLS))

# SYNTHESIS
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	cp $(ECO_BUILD)/1_synth.v $@

# FLOORPLAN AND POWER GRID
floorplan: $(BUILD)/2_pdn.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/compact/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; false; }
$(BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/compact/pdn.tcl > $(LOGS)/2_pdn.log 2>&1 || { tail -20 $(LOGS)/2_pdn.log; false; }

# PLACEMENT
place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/compact/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; false; }
$(BUILD)/3_1_global.odb: $(STAMPS)/global
	FLOW_STOP=global $(OPENROAD) flow/compact/place.tcl > $(LOGS)/3_1_global.log 2>&1 || { tail -20 $(LOGS)/3_1_global.log; false; }

# SCAN, THEN SPARE CELLS
# Release 1.0's scan stage writes 3_scan.odb, which is kept as 3_1_stitch.odb. The spare cells
# are added to it as 3_scan.odb, the name under which the clock tree stage reads its input.
$(BUILD)/3_1_stitch.odb: $(STAMPS)/scan
	$(BACKEND_OPENROAD) flow/scan.tcl > $(LOGS)/3_scan.log 2>&1 || { tail -20 $(LOGS)/3_scan.log; false; }
	mv $(BUILD)/3_scan.odb $@
$(BUILD)/3_scan.odb: $(STAMPS)/spares
	$(BACKEND_OPENROAD) flow/compact/spares.tcl > $(LOGS)/3_spares.log 2>&1 || { tail -20 $(LOGS)/3_spares.log; false; }

# TRIAL TO GLOBAL ROUTE
# Placement, clock tree and global route with timing, before any detailed routing.
global-route: $(BUILD)/5_1_grt.odb
$(STAMPS)/global_route: $(BUILD)/4_cts.odb flow/setup.tcl flow/route.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route
	FLOW_STOP=global_route $(BACKEND_OPENROAD) flow/route.tcl > $(LOGS)/5_1_grt.log 2>&1 || { tail -20 $(LOGS)/5_1_grt.log; false; }
endif

.PHONY: compact compact-trial compact-place
compact:
	$(COMPACT_MAKE) all
compact-trial:
	$(COMPACT_MAKE) reports picture global-route
compact-place:
	$(COMPACT_MAKE) $(COMPACT_BUILD)/3_1_global.odb

# SIGN-OFF OF RELEASE 2.0
# Everything from a clean checkout to the derivative's GDS and views, then the sign-off command
# beside the project's own checks. The drop check with the SRAM estimates reads the sign-off run's
# power report, so it follows the run. Run it on its own, never beside make signoff at full thread
# counts: two detailed routes need about 40 of the 48 GB.
COMPACT_CONFIG := signoff/gusli_cal_compact.toml
COMPACT_CHECKS := CHECK_BUILD=$(COMPACT_BUILD) CHECK_OUT=build/checks_compact CHECK_RTL=$(ECO_BUILD)/rtl \
	FLOORPLAN_DB=$(COMPACT_BUILD)/3_1_global.odb SCAN_DB=$(COMPACT_BUILD)/3_scan.odb CHECK_OUTLINE=compact
.PHONY: signoff-compact
signoff-compact: eco-sources
	$(COMPACT_MAKE) all $(COMPACT_BUILD)/3_1_global.odb
	@mkdir -p build
	@status=0; \
	signoff run $(COMPACT_CONFIG) -j 8 > build/signoff_compact.txt 2>&1 & job=$$!; \
	( result=0; $(MAKE) --no-print-directory signoff-checks $(COMPACT_CHECKS) || result=1; \
	  $(MAKE) --no-print-directory check-spares $(COMPACT_CHECKS) || result=1; \
	  $(MAKE) --no-print-directory check-loss-flags || result=1; exit $$result ) \
	    > build/signoff_checks_compact.txt 2>&1 || status=1; \
	wait $$job || status=1; \
	$(MAKE) --no-print-directory check-ir-estimate $(COMPACT_CHECKS) >> build/signoff_checks_compact.txt 2>&1 || status=1; \
	cat build/signoff_compact.txt build/signoff_checks_compact.txt; \
	exit $$status

# PLACED TIMING WITH SCAN FLOPS
# Release 1.0's report script times 3_place.odb, before the scan swap. The trial also times the
# placed database with its scan flops and spare cells, through a folder in which 3_place.odb
# names 3_scan.odb.
COMPACT_SCAN_REPORTS := $(COMPACT_BUILD)/scan_timing
.PHONY: compact-scan-reports
compact-scan-reports: $(COMPACT_BUILD)/3_scan.odb
	mkdir -p $(COMPACT_SCAN_REPORTS)
	ln -sfn ../3_scan.odb $(COMPACT_SCAN_REPORTS)/3_place.odb
	for mode in $(MODES); do \
	    BUILD_DIR=$(COMPACT_SCAN_REPORTS) FLOW_MODE=$$mode FLOW_STAGE=place THREADS=4 $(OPENROAD) flow/report.tcl \
	        > $(COMPACT_SCAN_REPORTS)/report_$$mode.log 2>&1 || exit 1; \
	done
	@cat $(COMPACT_SCAN_REPORTS)/reports/place_*_summary.txt
