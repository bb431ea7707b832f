# RELEASE 1.1 ECO STAGES
# The functional ECO that made release 1.1 on release 1.0's routed database. The RTL now carries
# the capture change, which that database lacks, so this file is not included in the build. It
# runs with the make files of commit baaf349, which include it from eco/eco.mk.

# STAMPS
$(ECO_STAMPS)/plan: $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(BUILD)/7_final.v eco/cones.py FORCE
	$(call update_stamp,z3 --version)
$(ECO_STAMPS)/netlist: $(ECO_BUILD)/eco_plan.tcl $(BUILD)/7_final.odb $(BUILD)/scan_chains.txt eco/netlist.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(ECO_STAMPS)/place: $(ECO_BUILD)/e1_netlist.odb eco/place.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(ECO_STAMPS)/route: $(ECO_BUILD)/e2_place.odb eco/route.tcl FORCE
	$(call update_stamp,$(TOOLS))
$(ECO_STAMPS)/repair: $(ECO_BUILD)/e3_route.odb flow/setup.tcl flow/eco.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(ECO_STAMPS)/final: $(ECO_BUILD)/7_final.odb flow/setup.tcl flow/finish.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(ECO_STAMPS)/gds: $(ECO_BUILD)/7_final.def flow/stream_gds.py FORCE
	$(call update_stamp,klayout -v)
$(ECO_STAMPS)/views: $(ECO_BUILD)/7_final.odb flow/setup.tcl flow/views.tcl $(SDC) FORCE
	$(call update_stamp,$(TOOLS))
$(ECO_STAMPS)/picture: $(ECO_BUILD)/7_final.odb flow/setup.tcl flow/layout_image.tcl FORCE
	$(call update_stamp,$(TOOLS))

.PHONY: eco-plan eco-netlist eco-place eco-route eco-repair eco-final eco-views eco-build
eco-build: $(ECO_BUILD)/7_final.gds eco-views runs/eco_routed.png

# FUNCTIONAL PATCH
# The endpoints whose logic the patch changes, proved against release 1.0's synthesis, and the
# cells that drive them anew, taken from the database where it has them.
eco-plan: $(ECO_BUILD)/eco_plan.tcl
$(ECO_BUILD)/eco_plan.tcl: $(ECO_STAMPS)/plan
	python3 eco/cones.py $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(BUILD)/7_final.v $@.new \
	    --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM > $(ECO_LOGS)/eco_plan.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_plan.log; false; }
	mv $@.new $@
	@head -3 $(ECO_LOGS)/eco_plan.log

# E1: NETLIST EDIT ON 1.0'S DATABASE
# New cells and flops, changed endpoints, the new flops in a scan chain, dead cells swept.
eco-netlist: $(ECO_BUILD)/e1_netlist.odb
$(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/e1_netlist.odb ;
$(ECO_BUILD)/e1_netlist.odb: $(ECO_STAMPS)/netlist
	ECO_START=$(BUILD)/7_final.odb ECO_CHAINS=$(BUILD)/scan_chains.txt $(ECO_OPENROAD) eco/netlist.tcl \
	    > $(ECO_LOGS)/e1_netlist.log 2>&1 || { tail -20 $(ECO_LOGS)/e1_netlist.log; false; }

# E2: PLACEMENT OF THE NEW CELLS, RELEASED CELLS LOCKED
eco-place: $(ECO_BUILD)/e2_place.odb
$(ECO_BUILD)/e2_place.odb: $(ECO_STAMPS)/place
	$(ECO_OPENROAD) eco/place.tcl > $(ECO_LOGS)/e2_place.log 2>&1 || { tail -20 $(ECO_LOGS)/e2_place.log; false; }

# E3: INCREMENTAL ROUTING AND FILL
eco-route: $(ECO_BUILD)/e3_route.odb
$(ECO_BUILD)/e3_route.odb: $(ECO_STAMPS)/route
	$(ECO_OPENROAD) eco/route.tcl > $(ECO_LOGS)/e3_route.log 2>&1 || { tail -20 $(ECO_LOGS)/e3_route.log; false; }

# E4: TIMING IN EVERY MODE ON THE ONE DATABASE
# Release 1.0's timing ECO script, on extracted parasitics, fast, mon and then shift. Fast goes
# first because its setup margin is the smallest, and the hold buffers of the later rounds sit on
# paths that fast times as crossings with hundreds of picoseconds to spare. A mode that meets
# timing passes the database on unchanged.
define eco11_round
	FLOW_STEP=extract FLOW_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(ECO_OPENROAD) flow/eco.tcl \
	    > $(ECO_LOGS)/$(3)_extract.log 2>&1 || { tail -20 $(ECO_LOGS)/$(3)_extract.log; false; }
	FLOW_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(ECO_OPENROAD) flow/eco.tcl \
	    > $(ECO_LOGS)/$(3).log 2>&1 || { tail -20 $(ECO_LOGS)/$(3).log; false; }
endef
eco-repair: $(ECO_BUILD)/7_final.odb
$(ECO_BUILD)/7_final.def: $(ECO_BUILD)/7_final.odb ;
$(ECO_BUILD)/7_final.odb: $(ECO_STAMPS)/repair
	$(call eco11_round,fast,e3_route,e4_1_repair)
	$(call eco11_round,mon,e4_1_repair,e4_2_repair)
	$(call eco11_round,shift,e4_2_repair,e4_repair)
	cp $(ECO_BUILD)/e4_repair.def $(ECO_BUILD)/7_final.def
	cp $(ECO_BUILD)/e4_repair.odb $@

# NETLIST, GDS AND VIEWS OF RELEASE 1.1
eco-final: $(ECO_BUILD)/7_final.v
$(ECO_BUILD)/7_final.v: $(ECO_STAMPS)/final
	for mode in $(MODES); do \
	    FLOW_MODE=$$mode $(ECO_OPENROAD) flow/finish.tcl > $(ECO_LOGS)/7_finish_$$mode.log 2>&1 || exit 1; \
	done
$(ECO_BUILD)/7_final.gds: $(ECO_STAMPS)/gds
	$(PYTHON_EXE) flow/stream_gds.py $(ECO_BUILD)/7_final.def $@ gusli_cal > $(ECO_LOGS)/7_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/7_gds.log; false; }

ECO_VIEWS := $(ECO_BUILD)/views
ECO_MODELS := $(foreach mode,fast mon,$(foreach corner,$(CORNERS),$(ECO_VIEWS)/gusli_cal_$(mode)_$(corner).lib))
ECO_SPEFS := $(foreach corner,$(CORNERS),$(ECO_VIEWS)/gusli_cal_$(corner).spef)
eco-views: $(ECO_BUILD)/7_final.v $(ECO_MODELS) $(ECO_SPEFS)
$(ECO_VIEWS)/gusli_cal.lef $(foreach mode,$(MODES),$(ECO_VIEWS)/gusli_cal_$(mode).sdc): $(ECO_BUILD)/7_final.v ;
$(ECO_VIEWS)/gusli_cal_fast_%.lib $(ECO_VIEWS)/gusli_cal_%.spef: $(ECO_STAMPS)/views
	FLOW_MODE=fast FLOW_CORNERS=$* $(ECO_OPENROAD) flow/views.tcl > $(ECO_LOGS)/7_views_fast_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/7_views_fast_$*.log; false; }
$(ECO_VIEWS)/gusli_cal_mon_%.lib: $(ECO_VIEWS)/gusli_cal_%.spef $(ECO_STAMPS)/views
	FLOW_MODE=mon FLOW_CORNERS=$* $(ECO_OPENROAD) flow/views.tcl > $(ECO_LOGS)/7_views_mon_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/7_views_mon_$*.log; false; }

# ROUTED LAYOUT PICTURE OF RELEASE 1.1
runs/eco_routed.png: $(ECO_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(ECO_BUILD)/7_final.odb IMAGE_FILE=$@ $(ECO_OPENROAD) flow/layout_image.tcl \
	    > $(ECO_LOGS)/layout_image_routed.log 2>&1

