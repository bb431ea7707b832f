# Gusli-CAL

Gusli-CAL is the transceiver self-measurement engine of a 77 GHz FMCW radar chip. For each
measurement step a microprogrammed sequencer sets a test tone and a loopback phase code, captures
512 complex samples on each of the four receive channels, runs a windowed 512-point
block-floating-point FFT per channel and analyses the 2,048 bins: tone power, tone phase by
CORDIC, the largest spur and the noise floor, compared with limits. It writes trims to the RF
control and raises an alarm on a failed step. The block is one flat level, `gusli_cal`, in
ASAP7 at 900 MHz at the slow corner, with 21 SRAMs, closed in three modes (`fast`, `mon`,
`shift`) on one routed database.

![Routed layout of gusli_cal, run R4](runs/routed.png)

**Status: not signed off.** The last whole sign-off run (R4, commit eb2a6ef) passed 25 checks,
slack in all three modes at every corner among them. Static IR drop is still open at 2.93%
against 2.5%, and it stands in `signoff/pending`. The run also failed the two pending rows of R3
for crossings and clocks, because nothing failed under them any more; those rows were then
removed.

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit that made them. Timing and power
figures that involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| FFT of four channels | at most 2,650 core cycles | 2,630 (`FIGURE fft_cycles`) | bench workload, R4, eb2a6ef |
| Setup, SS, fast / mon / shift | slack at least 0 | +27.8 / +445.5 / +877.2 ps | R4, eb2a6ef |
| Hold, FF, fast and mon / shift | slack at least 0 | +8.2 / +7.9 ps | R4, eb2a6ef |
| Skew per domain, SS, fast and mon | at most 80 ps | 77.3 ps (core), 27.3 ps (clk_cap) | R4, eb2a6ef |
| Insertion delay from each clock port, SS | at most 350 ps | 300.3 ps (core, from clk_fast) | R4, eb2a6ef |
| Clock slew at register clock pins (sign-off) | at most 60 ps | 28.7 ps | R4, eb2a6ef |
| Idle standard-cell power, fast | at most 14% of full load | 13.03% at TT (17.73% at SS) | R4, eb2a6ef |
| Power, workload at TT | none | 98.7 mW, of which SRAMs 80.3 mW (estimate) | R4, eb2a6ef |
| Static IR drop per rail | at most 2.5% | 2.93% VDD (open), VSS within | R4, eb2a6ef |
| SLVT share | at most 25% of cells | 16.82% of 69,559 cells | R4, eb2a6ef |
| Outline | rectangle 1.3:1, 53% at start | 198.5 x 153.1 um die, 53.9% at placement, 58.1% routed | R4, eb2a6ef |
| Signal routing | M1 to M7 | M2 to M7 (M1 pin access only) | R4, eb2a6ef |
| DRC, LVS, routing | no violation | pass | R4, eb2a6ef |
| Line and branch coverage | at least 90% | 99.3% lines, 98.5% branches | R4, eb2a6ef |
| Mutants | 85% of 30, 70% of 20 control | 96.7%, 95.0% | R4, eb2a6ef |
| Scan shift through all 8 chains | every chain flushes | pass, 996 to 998 flops a chain | R4, eb2a6ef |
| Four-state reset simulation | no control output unknown | pass on RTL and synthesized netlist | R4, eb2a6ef |
| CI (`bash .ci/run`, fresh clone, empty HOME) | about 20 minutes | 6 of 6 steps pass in 20 minutes at 4 threads | commit 9f212c7 |

## Size at first synthesis

The first synthesis of the whole RTL gave 62,139 cells and 7,988 flops against the plan's
estimate of 37,000 cells (record `runs/p1_first_placement.rst`). The plan's size is corrected to
this count; the design was neither padded nor cut. R4 synthesized to 62,128 cells.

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

- Static IR drop, 2.93% on VDD in R4 against 2.5% (3.85% in R3, before the M5 straps were
  widened and the M7 straps doubled). The SRAMs draw 80% of the power and the worst point lies
  under the bottom SRAM row of lane 3. Two grid attempts have missed; the next is more M5 to M6
  cuts (wider M6 straps) and denser M5 straps over the SRAMs.
- Core clock skew is 77.3 ps at SS against 80 ps, with little margin since three clock pins
  moved from branch nets to leaf nets in the ECO stage.
- Two mutants survive (the FFT clock gate's enable stuck at 1, and `coefficient_pending` never
  cleared). Both only keep the FFT clock gate open while idle, which no port or register shows;
  they stay listed as misses of the bench rather than be hidden.
- Idle power is 17.73% of full load at SS; the target is met at TT, the corner that the power
  analysis uses.
- `make signoff` has not yet been run as one command from a clean checkout. R3 and R4 were
  built with `make all` in build folders of their own, and the sign-off command and the
  project's checks were then run on them with the same commands as `make signoff`.
- The scan shift simulation has no delays, so it proves connections, lengths, inversions and
  output gating but not shift timing, which the shift mode's timing run covers.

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
