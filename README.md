# Gusli-CAL

Gusli-CAL is the transceiver self-measurement engine of a 77 GHz FMCW radar chip. For each
measurement step a microprogrammed sequencer sets a test tone and a loopback phase code, captures
512 complex samples on each of the four receive channels, runs a windowed 512-point
block-floating-point FFT per channel and analyses the 2,048 bins: tone power, tone phase by
CORDIC, the largest spur and the noise floor, compared with limits. It writes trims to the RF
control and raises an alarm on a failed step. The block is one flat level, `gusli_cal`, in
ASAP7 at 900 MHz at the slow corner, with 21 SRAMs, closed in three modes (`fast`, `mon`,
`shift`) on one routed database.

![Routed layout of gusli_cal, run R3](runs/routed.png)

**Status: not signed off.** The last whole sign-off run (R3, commit 086ca0b) ended in SIGNOFF FAIL
with 25 checks passed and three failed (crossings, clocks, static IR drop). Each miss stands in
`signoff/pending` with its figure and is described below.

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit that made them. Timing and power
figures that involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| FFT of four channels | at most 2,650 core cycles | 2,630 (`FIGURE fft_cycles`) | bench workload, 086ca0b |
| Setup, SS, fast / mon / shift | slack at least 0 | +25.7 / +454.5 / +887.4 ps | R3, 086ca0b |
| Hold, FF, fast and mon / shift | slack at least 0 | +6.5 / +3.8 ps | R3, 086ca0b |
| Skew per domain, SS, fast and mon | at most 80 ps | 61.9 ps (core), 14.0 ps (clk_cap) | R3, 086ca0b |
| Insertion delay from each clock port, SS | at most 350 ps | 304.3 ps (core, from clk_fast) | R3, 086ca0b |
| Clock slew at register clock pins (sign-off, TT) | at most 60 ps | 108.7 ps at one pin | R3, 086ca0b |
| Idle standard-cell power, fast | at most 14% of full load | 12.78% at TT (17.45% at SS) | R3, 086ca0b |
| Power, workload at TT | none | 98.7 mW, of which SRAMs 80.3 mW (estimate) | R3, 086ca0b |
| Static IR drop per rail | at most 2.5% | 3.85% VDD, 3.20% VSS | R3, 086ca0b |
| SLVT share | at most 25% of cells | 16.78% | R3, 086ca0b |
| Outline | rectangle 1.3:1, 53% at start | 198.6 x 153.1 um die, 53.9% at placement, 58.2% routed | R3, 086ca0b |
| Signal routing | M1 to M7 | M2 to M7 (M1 pin access only) | R3, 086ca0b |
| DRC, LVS, routing | no violation | pass | R3, 086ca0b |
| Line and branch coverage | at least 90% | 99.3% lines, 98.5% branches | R3, 086ca0b |
| Mutants | 85% of 30, 70% of 20 control | 96.7%, 95.0% | R3, 086ca0b |
| Scan shift through all 8 chains | every chain flushes | pass, 997 to 1,000 flops a chain | R3, 086ca0b |
| Four-state reset simulation | no control output unknown | pass on RTL and synthesized netlist | R3, 086ca0b |

## Size at first synthesis

The first synthesis of the whole RTL gave 62,139 cells and 7,988 flops against the plan's
estimate of 37,000 cells (record `runs/p1_first_placement.rst`). The plan's size is corrected to
this count; the design was neither padded nor cut. R3 synthesized to 62,119 cells.

| Unit | Cells |
|---|---|
| fft_lane (each of four) | 8,734 to 8,762 |
| analysis | 8,004 |
| sequencer | 4,681 |
| capture (each of four) | 2,374 |
| register_file | 2,108 |
| fft_control | 1,520 |
| apb_regs | 678 |
| stepper, clock_control, frame_counter, synchronizers, gates | 674 |

## RTL freeze

The RTL is frozen at commit 086ca0b. The changes that the layout runs called for before the
freeze are recorded in `runs/` (R1 to R3): ON_SAFE formed behind its synchronizers, and the
clk_fast monitor taking clk_fast as lost in reset so that the core is clocked through rst_n.
From here on, an RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification, reference model and review tables (`doc/`), the full RTL, the bench
with every review test in, the constraints of the three modes, the flow from synthesis through
scan, clock tree, routing, ECO, GDS and views, CI, and the project's own checks.

Open:

- Static IR drop (3.85% on R3 against 2.5%). The SRAMs draw 80% of the power, and the drop is
  spread over the whole core. The power grid was made denser (commit b4e96d3) for the next run.
- One register clock pin at 108.7 ps of slew on R3. The ECO stage now moves clock pins off branch
  nets of the tree (commit 1657694) for the next run.
- The crossing entry for the clk_safe gate enable named the RTL signal rather than its netlist
  flop on R3; corrected in commit 785d317 for the next run.
- Two mutants survive (the FFT clock gate's enable stuck at 1, and `coefficient_pending` never
  cleared). Both only keep the FFT clock gate open while idle, which no port or register shows;
  they stay listed as misses of the bench rather than be hidden.
- Idle power is 17.45% of full load at SS; the target is met at TT, the corner that the power
  analysis uses.

The project's own checks run from `make signoff-checks` (and from `make signoff`): the scan
shift simulation (`scripts/scan_sim`), the four-state reset simulation (`scripts/reset_sim`),
idle power (`scripts/idle_power`), skew, insertion delay and clock slew
(`scripts/clock_report.tcl`), the SLVT share and utilization (`scripts/vt_share.tcl`) and the
floorplan and scan targets (`scripts/check_floorplan.tcl`). `scripts/selftest.sh` shows each of
them failing on a damaged input.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`),
Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, read in place.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | Model self-checks, the bench with mutants under `signoff`, the flow through global placement with its checks, the early sign-off run and the floorplan and reset checks |
| `make` | Synthesis to GDS and the hand-off views, under `build/flow/` |
| `make signoff` | Everything from a clean checkout, the whole `signoff run`, then the project's own checks |
| `python3 model/generate_cases.py` | Rewrites the bench cases in `tests/cases/` from the reference model |

A stage is redone when the content of its inputs changes. Runs are pinned at 8 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model, microprogram assembler and case generator |
| `tests/cases/` | Bench inputs and expected results, generated by the model |
| `sim/` | Behavioural models of the three SRAM macros |
| `constraints/` | SDC of the modes `fast`, `mon` and `shift` |
| `flow/` | Synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO, finish |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Runs table, run records and layout pictures |
