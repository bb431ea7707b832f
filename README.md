# Gusli-CAL

Gusli-CAL is the transceiver self-measurement engine of a 77 GHz FMCW radar chip. For each
measurement step a microprogrammed sequencer sets a test tone and a loopback phase code, captures
512 complex samples on each of the four receive channels, runs a windowed 512-point
block-floating-point FFT per channel and analyses the 2,048 bins: tone power, tone phase by
CORDIC, the largest spur and the noise floor, compared with limits. It writes trims to the RF
control and raises an alarm on a failed step. The block is one flat level, `gusli_cal`, in
ASAP7 at 900 MHz at the slow corner, with 21 SRAMs, closed in three modes (`fast`, `mon`,
`shift`) on one routed database.

![Routed layout of gusli_cal, run R5](runs/routed.png)

**Status: not signed off.** Run R5 was rebuilt from a clean checkout with `make signoff` at
commit 221b9d2 (record `runs/r5_clean_rebuild.rst`). The sign-off command gave SIGNOFF PASS for
gusli_cal, with 27 checks passed and every mode and corner met. The project's own checks pass
except idle power at SS, which is 14.36% of full load against 14% and stands in
`signoff/pending`, so the block is not signed off.

## Targets and results

Every figure is from R5 at commit 221b9d2 unless the row says otherwise. Timing and power figures
that involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | R5 | Met |
|---|---|---|---|
| FFT of four channels, start to done seen | at most 2,650 core cycles | 2,633 (`FIGURE fft_cycles`, bench workload) | yes |
| Setup, SS, fast / mon / shift | slack at least 0 | +12.0 / +422.3 / +4,496.9 ps | yes |
| Hold, FF, every mode | slack at least 0 | +12.8 ps | yes |
| Skew per domain, SS | at most 80 ps | core 62.9 (fast, mon, shift), clk_cap 22.4, clk_safe 3.9, pclk 2.5, clk_fast 1.1 ps | yes |
| Insertion delay from each clock port, SS | at most 350 ps | clk_fast 294.7, clk_safe 293.0 (mon), scan_clk 302.0 (shift), clk_cap 175.7, pclk 102.2 ps | yes |
| Clock slew at register clock pins (sign-off) | at most 60 ps | 38.2 ps | yes |
| Idle standard-cell power | at most 14% of full load at SS and TT | 14.36% at SS, 12.50% at TT | no (SS) |
| Power, workload at TT | none | 64.4 mW | |
| Static IR drop per rail, from the M9 pins | at most 2.5% | 2.15% VDD, 2.03% VSS | yes |
| SLVT share | at most 25% of cells | 1.28% of 69,797 cells | yes |
| Outline | at most 30,500 um2, 1.3:1, 53% at start | 198.5 x 153.1 um, 30,389 um2; 58.2% of the core routed | yes |
| Signal routing | M1 to M7 | M2 to M7 (M1 pin access only) | yes |
| DRC, LVS, routing | no violation | pass | yes |
| Line and branch coverage | at least 90% | 99.3% lines, 98.5% branches | yes |
| Mutants | 85% of 30, 70% of 20 control | 100%, 100% (96.7%, 95.0% by the main bench alone) | yes |
| Scan shift through all 8 chains | every chain flushes | pass, 992 to 999 flops a chain | yes |
| Four-state reset simulation | no control output unknown | pass on RTL and synthesized netlist | yes |
| Hand-off views read back | every view | 14 of 14 | yes |
| CI (`bash .ci/run`, fresh clone, empty HOME) | about 20 minutes | 6 of 6 steps pass in 16 minutes at 4 threads, commit fcabaa2 | yes |

Skew and insertion delay per domain and clock port, from `make check-clocks` on R5 (ps; "no
sinks" where that clock reaches no register of the domain in that mode):

| Skew, domain (clock) | fast SS | fast FF | mon SS | mon FF | shift SS | shift FF |
|---|---|---|---|---|---|---|
| core (clk_fast, clk_safe or scan_clk) | 62.9 | 57.2 | 62.9 | 57.2 | 62.9 | 57.2 |
| clk_fast side | 1.1 | 1.0 | 1.1 | 1.0 | 1.1 | 1.0 |
| clk_safe side | 3.9 | 3.5 | 3.9 | 3.5 | 3.9 | 3.5 |
| clk_cap | 22.4 | 17.7 | 22.4 | 17.7 | 22.4 | 17.7 |
| pclk | 2.5 | 2.7 | 2.5 | 2.7 | 2.5 | 2.7 |

| Insertion min/max, port | fast SS | fast FF | mon SS | mon FF | shift SS | shift FF |
|---|---|---|---|---|---|---|
| clk_fast | 86.2/294.7 | 53.1/205.3 | 86.2/87.2 | 53.1/54.1 | no clock | no clock |
| clk_safe | 90.3/94.2 | 55.3/58.9 | 90.3/293.0 | 55.3/203.8 | no clock | no clock |
| clk_cap | 153.4/175.7 | 93.7/111.4 | 153.4/175.7 | 93.7/111.4 | no clock | no clock |
| pclk | 99.7/102.2 | 58.9/61.6 | 99.7/102.2 | 58.9/61.6 | no clock | no clock |
| scan_clk | no sinks | no sinks | no sinks | no sinks | 91.1/302.0 | 55.5/212.4 |

In shift every domain runs on scan_clk, and its rows above give each domain's own skew there.

### Idle power

The idle and full-load windows are those of the workload test (busy 48,243 to 61,396 ns, idle
73,845 to 94,845 ns). `scripts/idle_power` on R5:

| Corner | Busy (mW) | Idle (mW) | Idle share |
|---|---|---|---|
| TT | 17.314 | 2.164 | 12.50% |
| SS | 14.189 | 2.037 | 14.36% |

| Idle at SS, by source | mW |
|---|---|
| Core clock, ungated branches on clk_fast (85 tree cells, 849 sinks) | 0.811 |
| Register file registers | 0.305 |
| Capture units, core side | 0.156 |
| FFT lanes, leakage | 0.119 |
| clk_cap logic and tree | 0.148 |
| Sequencer wait logic | 0.106 |
| Tree behind the closed root gates, leakage | 0.094 |
| APB, clock control, stepper and the rest | 0.298 |

Leakage recovery took the leakage at SS from 1.077 to 0.314 mW (R4's idle share at SS was
17.70%). The rest is mostly the clock of logic that is never gated.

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
freeze are recorded in `runs/` (R1 to R3). One change followed the freeze, with a review finding
as its reason (`doc/design_review.rst`, case found after RTL freeze): `mon_ack` is driven by a
single clk_safe flop, since the old two-domain AND could glitch into a receiver's synchronizer
(86a54e9).

## Release

Release 1.0 has not been made. `signoff run --release` was not run, because the idle power at SS
is still open and a release allows nothing open. The hand-off views of R5 are complete and read
back (`make check-views`), and doc/integration.rst describes them.

What R5 signs off, by the sign-off command and the project's own checks: function (bench on RTL
and gate level, coverage, mutants, equivalence), crossings, timing in fast, mon and shift at SS,
TT and FF, clocks, electrical rules, the power grid and static drop, DRC, LVS and routing, scan
shift through all chains, the four-state reset and the floorplan targets.

Still open:

- Idle power at SS is 14.36% of full load against 14% (12.50% at TT). Two steps have been taken:
  the root gates are checked closed in the idle window by the bench, and leakage recovery cut
  the leakage at SS by 71%. The rest is mostly the clock of the never-gated logic (register file,
  sequencer wait logic, capture units' core side), whose ungated clock branch alone draws
  0.81 mW. The next attempt is a cheaper ungated branch (smaller or lower-leakage tree buffers)
  or clock gates on the register file's enable registers.
- The release run and [[fault]] entries for the project's own checks.

## Closed and open

Closed: the specification, reference model and review tables (`doc/`), the full RTL, the bench
with every review test in, the constraints of the three modes, the flow from synthesis through
scan, clock tree, routing, ECO, leakage recovery, GDS and views, CI, and the project's own checks.

Noticed and left alone:

- The clock trunk is routed on M4 to M7 and not forced onto M6 and M7, since M4 to M7 meets the
  skew and insertion targets (specification, Clock tree as laid out).
- The scan shift simulation has no delays, so it proves connections, lengths, inversions and
  output gating but not shift timing, which the shift mode's timing run covers.
- A strobe that straddles a clock switch is wider than one core cycle, at most 15 ns, and the RF
  control must take it by its edge (interface, RF control).
- Two mutants are caught only by the white-box probe bench, which counts the root gates' edges in
  the idle window. A release counts the main bench alone, which catches 96.7% and 95.0%.

The project's own checks run from `make signoff-checks` (and from `make signoff`): the scan
shift simulation (`scripts/scan_sim`), the four-state reset simulation (`scripts/reset_sim`),
idle power (`scripts/idle_power`), skew, insertion delay and clock slew in every mode
(`scripts/clock_report.tcl`), the SLVT share and utilization (`scripts/vt_share.tcl`), the
floorplan and scan targets (`scripts/check_floorplan.tcl`) and the read-back of every hand-off
view (`scripts/read_views.tcl`). `scripts/selftest.sh` shows each of them failing on a damaged
input.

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
| `make` | Synthesis to the final database `7_final.odb`, its GDS and netlist, and the hand-off views, under `build/flow/` |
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
| `flow/` | Synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO, leakage recovery, finish, views |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Runs table, run records and layout pictures |
