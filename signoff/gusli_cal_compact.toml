include = "signoff/gusli_cal_compact.limits.toml"
name = "gusli_cal_compact"
design = "eco/design.json"
patience = 4

[vars]
flow = "build/compact"
stage = "7_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/$stage.gds"

# MODES
[[mode]]
name = "fast"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "mon"
sdc = ["constraints/mon.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# WHITE-BOX BENCH
# The workload again, with probes bound to the kit's clock gate cells, which count edges of every
# root gate in the idle window. The main bench stays on the ports.
[[extra_bench]]
top = "gusli_cal_tb"
files = ["build/eco/tb/clock_source.sv", "build/eco/tb/apb_driver.sv", "build/eco/tb/rf_loopback.sv", "build/eco/tb/rf_monitor.sv", "build/eco/tb/gusli_cal_tb.sv", "build/eco/tb/gusli_cal_probes.sv"]
plusargs = ["+test=workload"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan output gates are inserted by the flow after synthesis"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
# The microprogram and results RAMs are accessed a few times a step, so IR adds their whole 2.5 mW estimate
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_128x64 = 2.5
# Feed points along each M9 supply pin at the strap pitch, as printed by
# scripts/power_sources.tcl from the power grid database.
sources.VDD = [["M9", 6.280, 11.871], ["M9", 6.280, 33.471], ["M9", 6.280, 55.071], ["M9", 6.280, 76.671], ["M9", 6.280, 98.271], ["M9", 6.280, 119.871], ["M9", 6.280, 141.471], ["M9", 27.880, 11.871], ["M9", 27.880, 33.471], ["M9", 27.880, 55.071], ["M9", 27.880, 76.671], ["M9", 27.880, 98.271], ["M9", 27.880, 119.871], ["M9", 27.880, 141.471], ["M9", 49.480, 11.871], ["M9", 49.480, 33.471], ["M9", 49.480, 55.071], ["M9", 49.480, 76.671], ["M9", 49.480, 98.271], ["M9", 49.480, 119.871], ["M9", 49.480, 141.471], ["M9", 71.080, 11.871], ["M9", 71.080, 33.471], ["M9", 71.080, 55.071], ["M9", 71.080, 76.671], ["M9", 71.080, 98.271], ["M9", 71.080, 119.871], ["M9", 71.080, 141.471], ["M9", 92.680, 11.871], ["M9", 92.680, 33.471], ["M9", 92.680, 55.071], ["M9", 92.680, 76.671], ["M9", 92.680, 98.271], ["M9", 92.680, 119.871], ["M9", 92.680, 141.471], ["M9", 114.280, 11.871], ["M9", 114.280, 33.471], ["M9", 114.280, 55.071], ["M9", 114.280, 76.671], ["M9", 114.280, 98.271], ["M9", 114.280, 119.871], ["M9", 114.280, 141.471], ["M9", 135.880, 11.871], ["M9", 135.880, 33.471], ["M9", 135.880, 55.071], ["M9", 135.880, 76.671], ["M9", 135.880, 98.271], ["M9", 135.880, 119.871], ["M9", 135.880, 141.471], ["M9", 157.480, 11.871], ["M9", 157.480, 33.471], ["M9", 157.480, 55.071], ["M9", 157.480, 76.671], ["M9", 157.480, 98.271], ["M9", 157.480, 119.871], ["M9", 157.480, 141.471], ["M9", 179.080, 11.871], ["M9", 179.080, 33.471], ["M9", 179.080, 55.071], ["M9", 179.080, 76.671], ["M9", 179.080, 98.271], ["M9", 179.080, 119.871], ["M9", 179.080, 141.471]]
sources.VSS = [["M9", 3.080, 11.871], ["M9", 3.080, 33.471], ["M9", 3.080, 55.071], ["M9", 3.080, 76.671], ["M9", 3.080, 98.271], ["M9", 3.080, 119.871], ["M9", 3.080, 141.471], ["M9", 24.680, 11.871], ["M9", 24.680, 33.471], ["M9", 24.680, 55.071], ["M9", 24.680, 76.671], ["M9", 24.680, 98.271], ["M9", 24.680, 119.871], ["M9", 24.680, 141.471], ["M9", 46.280, 11.871], ["M9", 46.280, 33.471], ["M9", 46.280, 55.071], ["M9", 46.280, 76.671], ["M9", 46.280, 98.271], ["M9", 46.280, 119.871], ["M9", 46.280, 141.471], ["M9", 67.880, 11.871], ["M9", 67.880, 33.471], ["M9", 67.880, 55.071], ["M9", 67.880, 76.671], ["M9", 67.880, 98.271], ["M9", 67.880, 119.871], ["M9", 67.880, 141.471], ["M9", 89.480, 11.871], ["M9", 89.480, 33.471], ["M9", 89.480, 55.071], ["M9", 89.480, 76.671], ["M9", 89.480, 98.271], ["M9", 89.480, 119.871], ["M9", 89.480, 141.471], ["M9", 111.080, 11.871], ["M9", 111.080, 33.471], ["M9", 111.080, 55.071], ["M9", 111.080, 76.671], ["M9", 111.080, 98.271], ["M9", 111.080, 119.871], ["M9", 111.080, 141.471], ["M9", 132.680, 11.871], ["M9", 132.680, 33.471], ["M9", 132.680, 55.071], ["M9", 132.680, 76.671], ["M9", 132.680, 98.271], ["M9", 132.680, 119.871], ["M9", 132.680, 141.471], ["M9", 154.280, 11.871], ["M9", 154.280, 33.471], ["M9", 154.280, 55.071], ["M9", 154.280, 76.671], ["M9", 154.280, 98.271], ["M9", 154.280, 119.871], ["M9", 154.280, 141.471], ["M9", 175.880, 11.871], ["M9", 175.880, 33.471], ["M9", 175.880, 55.071], ["M9", 175.880, 76.671], ["M9", 175.880, 98.271], ["M9", 175.880, 119.871], ["M9", 175.880, 141.471]]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cap_rst_n", "apb_presetn"]
reason = "asynchronous reset ports, each synchronized by two flops in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["mon_req"]
reason = "asynchronous monitor request from outside"

[[crossing]]
scheme = "synchroniser"
from = ["apb.request_toggle", "apb.acknowledge_toggle"]
reason = "toggle handshake between pclk and the core clock; each toggle is a single bit"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].capture_unit.fifo.write_gray", "lane[*].capture_unit.fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].capture_unit.drop_gray", "lane[*].capture_unit.drop_binary", "lane[*].capture_unit.gap_gray", "lane[*].capture_unit.gap_binary"]
reason = "Gray-coded event counts from clk_cap; synthesis merges the top Gray bit with the top binary bit"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].capture_unit.mark_toggle"]
reason = "single-bit toggle from clk_cap for each frame start whose sample was missing or dropped"

[[crossing]]
scheme = "synchroniser"
from = ["frame.capture_busy", "registers.monitor_mode"]
reason = "single-bit levels: the capture window into clk_cap and CTRL.MON into the clock control"

[[crossing]]
scheme = "other"
from = ["clocks.fast_monitor.force_off", "clocks.safe_monitor.force_off"]
to = ["clocks.fast_gate.icg*", "clocks.safe_gate.icg*"]
reason = "a loss force closes the gate of a source that the other clock has seen stopped for 8 cycles, so the gate's own clock gives no edge to synchronize it; the mask follows only after three more cycles"

[[crossing]]
scheme = "synchroniser"
from = ["clocks.select_fast", "clocks.fast_gate_enable", "clocks.safe_enabled", "clocks.fast_divider*", "clocks.safe_divider*", "clocks.fast_monitor.seen", "clocks.safe_monitor.seen", "clocks.safe_monitor.unmasked", "clocks.fast_monitor.force_off", "clocks.safe_monitor.force_off"]
reason = "single-bit levels of the core clock mux handshake and the presence monitors"

[[crossing]]
scheme = "qualified"
from = ["lane[*].capture_unit.fifo.memory"]
reason = "FIFO words, read only at a read pointer behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["apb.request_address", "apb.request_write", "apb.request_data"]
reason = "APB request fields, held from the request toggle until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["apb.core_read_data", "apb.core_error"]
reason = "core response fields, held from the acknowledge toggle until the next request"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another, transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB address is a byte address of 32-bit registers; its two low bits are ignored"

# FAULTS
# The project's own checks on the release 2.0 database, each run on a copy of the project and its
# build with one planted fault. The scripts and the patch under tests/faults say 'deliberate test bug' in their first
# lines. The self-test (make check-selftest) damages the inputs of every own check in its own way.
[[fault]]
name = "reset_phase_code"
patch = "tests/faults/rf_phase_no_reset.patch"
build = "make eco-sources"
command = "scripts/reset_sim --rtl --rtl-dir build/eco/rtl --build build/checks_compact/fault_reset"
says = "rf_phase_code is unknown at the end"
release = true

[[fault]]
name = "floorplan_bank_orientation"
build = "env FAULT_DB=build/compact/3_1_global.odb openroad -no_init -no_splash -exit tests/faults/bank_orientation.tcl"
command = "env CHECK_DB=build/compact/3_1_global.odb CHECK_SCAN=0 CHECK_OUTLINE=compact openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "is R0, not MX or R180"
needs = ["build/compact/3_1_global.odb"]
release = true

[[fault]]
name = "scan_chain_short"
build = "python3 tests/faults/short_scan_chain.py build/compact/7_final.v build/compact/scan_chains.txt build/compact/7_final.v"
command = "scripts/scan_sim --netlist build/compact/7_final.v --chains build/compact/scan_chains.txt --build build/checks_compact/fault_scan"
says = "walking 1 on scan_out[3] after"
needs = ["build/compact/7_final.v", "build/compact/scan_chains.txt"]
release = true

[[fault]]
name = "vt_all_slvt"
build = "env FAULT_DB=build/compact/7_final.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "env CHECK_DB=build/compact/7_final.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl"
says = "is above 25%"
needs = ["build/compact/7_final.odb"]
release = true

[[fault]]
name = "view_missing_pin"
build = "python3 tests/faults/rename_pin.py build/compact/views/gusli_cal_mon_SS.lib mon_ack mon_ack_damaged"
command = "env CHECK_VIEWS=build/compact/views CHECK_NETLIST=build/compact/7_final.v openroad -no_init -no_splash -exit scripts/read_views.tcl"
says = "FAIL gusli_cal_mon_SS.lib: "
needs = ["build/compact/7_final.v", "build/compact/views/gusli_cal.lef", "build/compact/views/gusli_cal_fast_SS.lib", "build/compact/views/gusli_cal_fast_TT.lib", "build/compact/views/gusli_cal_fast_FF.lib", "build/compact/views/gusli_cal_mon_SS.lib", "build/compact/views/gusli_cal_mon_TT.lib", "build/compact/views/gusli_cal_mon_FF.lib", "build/compact/views/gusli_cal_SS.spef", "build/compact/views/gusli_cal_TT.spef", "build/compact/views/gusli_cal_FF.spef", "build/compact/views/gusli_cal_fast.sdc", "build/compact/views/gusli_cal_mon.sdc", "build/compact/views/gusli_cal_shift.sdc"]
release = true

[[fault]]
name = "clock_weak_leaf"
build = "env FAULT_DB=build/compact/7_final.odb FAULT_LEAF=clkbuf_leaf_*gclk_lane* FAULT_CELL=HB1xp67_ASAP7_75t_R openroad -no_init -no_splash -exit tests/faults/weak_clock_leaf.tcl"
command = "env BUILD_DIR=build/compact CHECK_DB=build/compact/7_final.odb CHECK_SPEF=build/compact/views/gusli_cal_SS.spef FLOW_MODE=fast FLOW_CORNER=SS THREADS=4 openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "above 80 ps in domain clk_core"
needs = ["build/compact/7_final.odb", "build/compact/views/gusli_cal_SS.spef"]
release = true

[[fault]]
name = "idle_all_slvt"
build = "env FAULT_DB=build/compact/7_final.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "env BUILD_DIR=build/compact THREADS=4 scripts/idle_power --db build/compact/7_final.odb --spef build/compact/views/gusli_cal_SS.spef --build build/checks_compact/fault_power"
says = "of full load at SS, above 14%"
needs = ["build/compact/7_final.odb", "build/compact/views/gusli_cal_SS.spef"]
release = true


[[fault]]
name = "spare_group_incomplete"
build = "env FAULT_DB=build/compact/7_final.odb openroad -no_init -no_splash -exit tests/faults/spare_cells.tcl"
command = "env CHECK_DB=build/compact/7_final.odb openroad -no_init -no_splash -exit scripts/check_spares.tcl"
says = "has 0 xor2 cells, not 1"
needs = ["build/compact/7_final.odb", "build/compact/scan_chains.txt"]
release = true
