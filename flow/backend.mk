# The back end runs from $(BUILD)/3_place.odb. It uses the root Makefile's BUILD, STAMPS, LOGS,
# SDC, MODES, OPENROAD, PYTHON_EXE, TOOLS and update_stamp.
BACKEND_OPENROAD := THREADS=8 $(OPENROAD)
VIEWS := $(BUILD)/views
CORNERS := SS TT FF
CLOCK_REPORTS := $(foreach mode,fast mon,$(foreach corner,ss ff,$(BUILD)/reports/cts_$(mode)_$(corner)_clocks.txt))

.PHONY: scan cts route final gds views

# STAMPS
$(STAMPS)/scan: $(BUILD)/3_place.odb flow/setup.tcl flow/scan.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/cts: $(BUILD)/3_scan.odb flow/setup.tcl flow/cts.tcl flow/cts_repair.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/cts_reports: $(BUILD)/4_cts.odb flow/setup.tcl flow/clock_report.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/route: $(BUILD)/4_cts.odb flow/setup.tcl flow/route.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/final: $(BUILD)/6_final.odb flow/setup.tcl flow/finish.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(STAMPS)/gds: $(BUILD)/6_final.def flow/stream_gds.py FORCE
	$(call update_stamp,klayout -v)
$(STAMPS)/views: $(BUILD)/6_final.odb flow/setup.tcl flow/views.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))

# SCAN SWAP AND STITCH
scan: $(BUILD)/3_scan.odb
$(BUILD)/scan_chains.txt: $(BUILD)/3_scan.odb ;
$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(BACKEND_OPENROAD) flow/scan.tcl > $(LOGS)/3_scan.log 2>&1 || { tail -20 $(LOGS)/3_scan.log; false; }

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
route: $(BUILD)/6_final.odb
$(BUILD)/5_route.odb $(BUILD)/6_final.def: $(BUILD)/6_final.odb ;
$(BUILD)/6_final.odb: $(STAMPS)/route
	$(BACKEND_OPENROAD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; false; }

# NETLIST, ABSTRACT AND MODE CONSTRAINTS
final: $(BUILD)/6_final.v
$(BUILD)/6_final.v: $(STAMPS)/final
	for mode in $(MODES); do \
	    FLOW_MODE=$$mode $(BACKEND_OPENROAD) flow/finish.tcl > $(LOGS)/6_finish_$$mode.log 2>&1 || exit 1; \
	done

# GDS
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/6_final.def $@ gusli_cal > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; false; }

# TIMING VIEWS AND PARASITICS
views: $(BUILD)/6_final.v $(foreach corner,$(CORNERS),$(VIEWS)/gusli_cal_$(corner).lib)
$(foreach corner,$(CORNERS),$(VIEWS)/gusli_cal_$(corner).lib): $(VIEWS)/gusli_cal_%.lib: $(STAMPS)/views
	FLOW_CORNERS=$* $(BACKEND_OPENROAD) flow/views.tcl > $(LOGS)/6_views_$*.log 2>&1 || { tail -20 $(LOGS)/6_views_$*.log; false; }
