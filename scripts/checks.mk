# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each fails when its input is missing.
CHECK_OPENROAD := openroad -no_init -no_splash -exit
CHECK_THREADS := $(shell t=$${THREADS:-4}; [ $$t -gt 4 ] && t=4; echo $$t)

# CHECK_BUILD names the build folder whose results are checked, release 1.0's by default, and
# CHECK_OUT the folder of the checks' own logs.
CHECK_BUILD ?= $(BUILD)
CHECK_OUT ?= build/checks
CHECK_RTL ?= rtl
CHECK_VIEWS := $(CHECK_BUILD)/views
FLOORPLAN_DB ?= $(BUILD)/3_1_global.odb
SCAN_DB ?= $(CHECK_BUILD)/3_scan.odb
CLOCK_DB ?= $(CHECK_BUILD)/7_final.odb
VT_DB ?= $(CHECK_BUILD)/7_final.odb
POWER_DB ?= $(CHECK_BUILD)/7_final.odb
SCAN_NETLIST ?= $(CHECK_BUILD)/7_final.v
SPARE_DB ?= $(CHECK_BUILD)/7_final.odb
# Utilization and fill rules of the floorplan check, release 1.0's or release 2.0's compact outline
CHECK_OUTLINE ?= $(if $(filter compact,$(VARIANT)),compact,release)
CLOCK_MODES := fast mon shift
CLOCK_CORNERS := SS FF

RESET_INPUTS := scripts/reset_sim scripts/reset_sim.sv scripts/cell_models.py scripts/netlist_ports.py \
	doc/interface.rst $(wildcard sim/*.v) $(RTL)

SCAN_INPUTS := scripts/scan_sim scripts/scan_shift_tb.sv scripts/cell_models.py scripts/netlist_ports.py \
	$(wildcard sim/*.v)

# The flow scripts that a check runs read the folder of the database from BUILD_DIR.
check-reset check-floorplan check-floorplan-scan check-scan check-clocks check-vt check-power check-views: \
	export BUILD_DIR = $(CHECK_BUILD)

check-floorplan check-floorplan-scan: export CHECK_OUTLINE := $(CHECK_OUTLINE)

.PHONY: check-reset check-floorplan check-floorplan-scan check-scan check-clocks check-vt check-power check-selftest \
	check-spares

# FOUR-STATE RESET SIMULATION
check-reset: $(RESET_INPUTS) $(CHECK_BUILD)/1_synth.v
	scripts/reset_sim --rtl --rtl-dir $(CHECK_RTL) --netlist $(CHECK_BUILD)/1_synth.v --build $(CHECK_OUT)/reset_sim

# FLOORPLAN AND SCAN TARGETS
check-floorplan: scripts/check_floorplan.tcl $(FLOORPLAN_DB) flow/floorplan.tcl
	CHECK_DB=$(FLOORPLAN_DB) CHECK_SCAN=0 $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-scan: scripts/check_floorplan.tcl $(SCAN_DB) $(dir $(SCAN_DB))scan_chains.txt
	CHECK_DB=$(SCAN_DB) CHECK_SCAN=1 SCAN_CHAINS=$(dir $(SCAN_DB))scan_chains.txt \
	    $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# SPARE CELLS
# Release 2.0 only. The chain list is the one beside the database.
check-spares: scripts/check_spares.tcl $(SPARE_DB)
	CHECK_DB=$(SPARE_DB) $(CHECK_OPENROAD) scripts/check_spares.tcl

# SCAN SHIFT SIMULATION
# The chain list is the one that the scan stage wrote beside the netlist.
check-scan: $(SCAN_INPUTS) $(SCAN_NETLIST) $(dir $(SCAN_NETLIST))scan_chains.txt
	scripts/scan_sim --netlist $(SCAN_NETLIST) --chains $(dir $(SCAN_NETLIST))scan_chains.txt \
	    --build $(CHECK_OUT)/scan_sim

# CLOCK TREE
# Every mode and corner runs, and the target fails if any of them missed. The table of skew and
# insertion is made from the logs of these runs.
check-clocks: scripts/clock_report.tcl scripts/parasitics.tcl $(CLOCK_DB) $(SDC) flow/setup.tcl
	@mkdir -p $(CHECK_OUT)
	@status=0; runs=; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        log=$(CHECK_OUT)/clock_$${mode}_$$corner.log; \
	        runs="$$runs $$mode $$corner $$log"; \
	        CHECK_DB=$(CLOCK_DB) FLOW_MODE=$$mode FLOW_CORNER=$$corner THREADS=$(CHECK_THREADS) \
	            $(CHECK_OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	        grep -v 'STA-1212' $$log | grep -E '^(clock_report|FAIL|  |Error)'; \
	    done; \
	done; \
	CLOCK_RUNS="$$runs" $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECK_OUT)/clock_table.log 2>&1 || status=1; \
	cat $(CHECK_OUT)/clock_table.log; \
	exit $$status

# THRESHOLD SHARE
check-vt: scripts/vt_share.tcl $(VT_DB)
	CHECK_DB=$(VT_DB) $(CHECK_OPENROAD) scripts/vt_share.tcl

# IDLE POWER
check-power: scripts/idle_power scripts/power_harness.sv scripts/power_report.tcl scripts/parasitics.tcl \
	    scripts/cell_models.py scripts/netlist_ports.py $(POWER_DB) $(wildcard tb/*.sv) $(SDC)
	THREADS=$(CHECK_THREADS) scripts/idle_power --db $(POWER_DB) --build $(CHECK_OUT)/idle_power

# STATIC DROP WITH THE SRAM ESTIMATES
# The power of each instance is the sign-off run's, from build/signoff/NAME after a full run or from
# the --out folder of an --only run (IR_REPORT). The configuration follows the build folder.
IR_NAME ?= $(patsubst $(notdir $(CHECK_BUILD))=%,%,$(filter $(notdir $(CHECK_BUILD))=%,\
	flow=gusli_cal eco=gusli_cal_eco compact=gusli_cal_compact))
IR_CONFIG ?= signoff/$(IR_NAME).toml
IR_REPORT ?= build/signoff/$(IR_NAME)
IR_DB ?= $(CHECK_BUILD)/7_final.odb
.PHONY: check-ir-estimate
check-ir-estimate: scripts/ir_estimate.tcl scripts/ir_sources.py $(IR_DB) $(IR_CONFIG) $(IR_REPORT)/power/instances.tsv
	CHECK_DB=$(IR_DB) IR_POWER=$(IR_REPORT)/power/instances.tsv IR_CONFIG=$(IR_CONFIG) \
	    IR_WORK=$(CHECK_OUT)/ir_estimate THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) scripts/ir_estimate.tcl

# SELF-TEST ON DAMAGED COPIES
# The scan database and the final netlist are used where they exist, and are not built for it.
check-selftest: scripts/selftest.sh $(RESET_INPUTS) $(SCAN_INPUTS) scripts/check_floorplan.tcl \
	    scripts/clock_report.tcl scripts/parasitics.tcl scripts/vt_share.tcl scripts/idle_power \
	    scripts/power_report.tcl $(BUILD)/1_synth.v $(FLOORPLAN_DB)
	THREADS=$(CHECK_THREADS) NETLIST=$(BUILD)/1_synth.v DATABASE=$(FLOORPLAN_DB) SCAN_DB=$(SCAN_DB) \
	    SCAN_NETLIST=$(SCAN_NETLIST) IR_DB=$(IR_DB) IR_POWER=$(IR_REPORT)/power/instances.tsv \
	    IR_CONFIG=$(IR_CONFIG) scripts/selftest.sh

# HAND-OFF VIEWS READ BACK
# Each view is read once by the tools, with the kit's LEF and Liberty and the SRAM views.
VIEW_FILES := $(CHECK_BUILD)/7_final.v $(CHECK_VIEWS)/gusli_cal.lef \
	$(foreach mode,fast mon,$(foreach corner,SS TT FF,$(CHECK_VIEWS)/gusli_cal_$(mode)_$(corner).lib)) \
	$(foreach corner,SS TT FF,$(CHECK_VIEWS)/gusli_cal_$(corner).spef) \
	$(foreach mode,$(MODES),$(CHECK_VIEWS)/gusli_cal_$(mode).sdc)
.PHONY: check-views
check-views: scripts/read_views.tcl flow/setup.tcl $(VIEW_FILES)
	CHECK_VIEWS=$(CHECK_VIEWS) CHECK_NETLIST=$(CHECK_BUILD)/7_final.v THREADS=$(CHECK_THREADS) \
	    $(CHECK_OPENROAD) scripts/read_views.tcl
check-selftest: scripts/read_views.tcl tests/faults/short_scan_chain.py
check-selftest: scripts/check_spares.tcl tests/faults/spare_cells.tcl
check-selftest: scripts/ir_estimate.tcl scripts/ir_sources.py
