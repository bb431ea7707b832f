# The back end runs from $(BUILD)/3_place.odb to the final database 7_final.odb, from which the
# netlist, GDS and views are written. It uses the root Makefile's BUILD, STAMPS, LOGS,
# SDC, MODES, OPENROAD, PYTHON_EXE, TOOLS and update_stamp.
BACKEND_OPENROAD := THREADS=8 $(OPENROAD)
VIEWS := $(BUILD)/views
CORNERS := SS TT FF
CLOCK_REPORTS := $(foreach mode,fast mon,$(foreach corner,ss ff,$(BUILD)/reports/cts_$(mode)_$(corner)_clocks.txt))

.PHONY: scan cts route eco clock-vt recover final gds views routed-picture

# STAMPS
$(STAMPS)/scan: $(BUILD)/3_place.odb flow/setup.tcl flow/scan.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/cts: $(BUILD)/3_scan.odb flow/setup.tcl flow/cts.tcl flow/cts_repair.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/cts_reports: $(BUILD)/4_cts.odb flow/setup.tcl flow/clock_report.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/route: $(BUILD)/4_cts.odb flow/setup.tcl flow/route.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/eco: $(BUILD)/5_route.odb flow/setup.tcl flow/eco.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/clock_vt: $(BUILD)/6_eco.odb flow/setup.tcl flow/clock_vt.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/recover: $(BUILD)/6_clock.odb flow/setup.tcl flow/eco.tcl flow/recover.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/final: $(BUILD)/7_final.odb flow/setup.tcl flow/finish.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/gds: $(BUILD)/7_final.def flow/stream_gds.py FORCE
	$(call update_stamp,klayout -v)
$(STAMPS)/views: $(BUILD)/7_final.odb flow/setup.tcl flow/views.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))

# SCAN SWAP AND STITCH
scan: $(BUILD)/3_scan.odb
$(BUILD)/scan_chains.txt: $(BUILD)/3_scan.odb ;
ifneq ($(VARIANT),compact)
$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(BACKEND_OPENROAD) flow/scan.tcl > $(LOGS)/3_scan.log 2>&1 || { tail -20 $(LOGS)/3_scan.log; false; }
endif

# CLOCK TREE AND REPAIR IN EVERY MODE
cts: $(BUILD)/4_cts.odb $(CLOCK_REPORTS)
$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(BACKEND_OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -20 $(LOGS)/4_cts.log; false; }
	FLOW_MODE=mon $(BACKEND_OPENROAD) flow/cts_repair.tcl > $(LOGS)/4_cts_mon.log 2>&1 || { tail -20 $(LOGS)/4_cts_mon.log; false; }
	FLOW_MODE=shift $(BACKEND_OPENROAD) flow/cts_repair.tcl > $(LOGS)/4_cts_shift.log 2>&1 || { tail -20 $(LOGS)/4_cts_shift.log; false; }
$(CLOCK_REPORTS) &: $(STAMPS)/cts_reports
	for mode in fast mon; do for corner in SS FF; do \
	    FLOW_MODE=$$mode FLOW_CORNERS=$$corner FLOW_STAGE=cts $(BACKEND_OPENROAD) flow/clock_report.tcl \
	        > $(LOGS)/4_clocks_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	@cat $(BUILD)/reports/cts_*_clocks.txt

# ROUTING AND FILL
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.def: $(BUILD)/5_route.odb ;
$(BUILD)/5_route.odb: $(STAMPS)/route
	$(BACKEND_OPENROAD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; false; }

# TIMING ECO ON THE ROUTED BLOCK
# Each mode in turn, shift, mon and then fast, is timed on extracted parasitics and repaired where
# it misses, with incremental routing. A mode that meets timing passes the database on unchanged.
define eco_round
	FLOW_STEP=extract FLOW_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(BACKEND_OPENROAD) flow/eco.tcl \
	    > $(LOGS)/$(3)_extract.log 2>&1 || { tail -20 $(LOGS)/$(3)_extract.log; false; }
	FLOW_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(BACKEND_OPENROAD) flow/eco.tcl \
	    > $(LOGS)/$(3).log 2>&1 || { tail -20 $(LOGS)/$(3).log; false; }
endef
eco: $(BUILD)/6_eco.odb
$(BUILD)/6_eco.odb: $(STAMPS)/eco
	$(call eco_round,shift,5_route,6_1_eco)
	$(call eco_round,mon,6_1_eco,6_2_eco)
	$(call eco_round,fast,6_2_eco,6_eco)

# CORE CLOCK TREE ON LVT
# Every tree buffer below the core trunk moves from SLVT to its LVT twin, which has about a
# quarter less internal energy and far less leakage. The ungated branch toggles in every idle
# cycle, and the gated tree leaks while its gates are closed. The trunk, the root gates and the
# free-running tap keep SLVT, so every branch changes at the same depth.
clock-vt: $(BUILD)/6_clock.odb
$(BUILD)/6_clock.odb: $(STAMPS)/clock_vt
	CLOCK_VT_INPUT=6_eco CLOCK_VT_OUTPUT=6_clock $(BACKEND_OPENROAD) flow/clock_vt.tcl \
	    > $(LOGS)/6_clock.log 2>&1 || { tail -20 $(LOGS)/6_clock.log; false; }

# LEAKAGE RECOVERY AND FINAL DATABASE
# Cells with setup slack to spare in fast mode move to a higher threshold, and mon and then shift
# mode take back any swap on a path that they need. A threshold swap keeps the footprint and the
# wiring, so the ECO database's parasitics serve every session, and the clock tree's swap too.
define recover_round
	FLOW_MODE=$(1) RECOVER_INPUT=$(2) RECOVER_OUTPUT=$(3) RECOVER_SPEF=$(BUILD)/6_eco.spef \
	    $(BACKEND_OPENROAD) flow/recover.tcl > $(LOGS)/$(3).log 2>&1 || { tail -20 $(LOGS)/$(3).log; false; }
endef
recover: $(BUILD)/7_final.odb
$(BUILD)/7_final.def: $(BUILD)/7_final.odb ;
$(BUILD)/7_final.odb: $(STAMPS)/recover
	FLOW_STEP=extract ECO_INPUT=6_eco ECO_OUTPUT=6_eco $(BACKEND_OPENROAD) flow/eco.tcl \
	    > $(LOGS)/6_eco_extract.log 2>&1 || { tail -20 $(LOGS)/6_eco_extract.log; false; }
	$(call recover_round,fast,6_clock,7_1_final)
	$(call recover_round,mon,7_1_final,7_2_final)
	$(call recover_round,shift,7_2_final,7_final)

# NETLIST, ABSTRACT AND MODE CONSTRAINTS
final: $(BUILD)/7_final.v
$(BUILD)/7_final.v: $(STAMPS)/final
	for mode in $(MODES); do \
	    FLOW_MODE=$$mode $(BACKEND_OPENROAD) flow/finish.tcl > $(LOGS)/7_finish_$$mode.log 2>&1 || exit 1; \
	done

# GDS
gds: $(BUILD)/7_final.gds
$(BUILD)/7_final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/7_final.def $@ gusli_cal > $(LOGS)/7_gds.log 2>&1 || { tail -20 $(LOGS)/7_gds.log; false; }

# TIMING VIEWS AND PARASITICS
# A timing model for each functional mode and corner, each in a session of its own. The fast
# session of a corner also extracts and writes its SPEF, which the mon session reads.
MODELS := $(foreach mode,fast mon,$(foreach corner,$(CORNERS),$(VIEWS)/gusli_cal_$(mode)_$(corner).lib))
SPEFS := $(foreach corner,$(CORNERS),$(VIEWS)/gusli_cal_$(corner).spef)
views: $(BUILD)/7_final.v $(MODELS) $(SPEFS)
$(VIEWS)/gusli_cal.lef $(foreach mode,$(MODES),$(VIEWS)/gusli_cal_$(mode).sdc): $(BUILD)/7_final.v ;
$(VIEWS)/gusli_cal_fast_%.lib $(VIEWS)/gusli_cal_%.spef: $(STAMPS)/views
	FLOW_MODE=fast FLOW_CORNERS=$* $(BACKEND_OPENROAD) flow/views.tcl > $(LOGS)/7_views_fast_$*.log 2>&1 || { tail -20 $(LOGS)/7_views_fast_$*.log; false; }
$(VIEWS)/gusli_cal_mon_%.lib: $(VIEWS)/gusli_cal_%.spef $(STAMPS)/views
	FLOW_MODE=mon FLOW_CORNERS=$* $(BACKEND_OPENROAD) flow/views.tcl > $(LOGS)/7_views_mon_$*.log 2>&1 || { tail -20 $(LOGS)/7_views_mon_$*.log; false; }

# ROUTED LAYOUT PICTURE
routed-picture: $(ROUTED_PICTURE)
$(STAMPS)/routed_picture: $(BUILD)/7_final.odb flow/setup.tcl flow/layout_image.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(ROUTED_PICTURE): $(STAMPS)/routed_picture
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(BUILD)/7_final.odb IMAGE_FILE=$@ $(BACKEND_OPENROAD) flow/layout_image.tcl \
	    > $(LOGS)/layout_image_routed.log 2>&1
