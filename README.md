# Gusli-CAL

Gusli-CAL is the transceiver self-measurement engine of a 77 GHz FMCW radar chip. For each
measurement step a microprogrammed sequencer sets a test tone and a loopback phase code, captures
512 complex samples on each of the four receive channels, runs a windowed 512-point
block-floating-point FFT per channel and analyses the 2,048 bins: tone power, tone phase by
CORDIC, the largest spur and the noise floor, compared with limits. It writes trims to the RF
control and raises an alarm on a failed step. The block is one flat level, `gusli_cal`, in
ASAP7 at 900 MHz at the slow corner, with 21 SRAMs, closed in three modes (`fast`, `mon`,
`shift`) on one routed database.

![Routed layout of gusli_cal release 2.0, run C4](runs/compact_routed.png)

**Status: release 2.0, the compact derivative, carries the capture change. On run C4 its release
run gave SIGNOFF PASS with 30 checks and 8 of 8 planted faults caught, and every own check passed
(Release 2.0 below). Releases 1.0 and 1.1 are signed off as they were built, and
`make signoff` at commit baaf349 builds and signs them off again. They do not carry the capture
change: in them, a channel whose sample is missing or dropped at the capture's first frame start
starts one frame after the other channels, with no capture fault.**

The capture change: a capture begins at the first frame start after the arm at which some
channel's sample enters its FIFO, and a channel that loses that sample has a capture fault and
restarts at the next frame start, so STATUS.FAULT and condition X = 3 show that its samples come
from another frame. A frame start that every channel misses begins no capture
(`doc/interface.rst`, Capture interface). The bench's `capture_fault` run tests it on channels 0
and 3, on every channel and with a full FIFO on channel 2, against the reference model.

The IR analysis of every configuration now takes each SRAM at no less than its estimate. The
microprogram and results RAMs get their estimates added, and the limits RAM, which shares its
master with the 18 busy FFT macros, is covered by the project's own drop check (`signoff/pending`,
a `tool:` item). Releases 1.0 and 1.1 were analysed again in the same way (run R11, Release 1.0
below).

## Targets and results

Figures of release 2.0 are from C4, built from the inputs of commit 33d3aef and recorded at
commit 1f14999. Figures of release 1.1
are from R8 at commit 7281870 and those of release 1.0 from R7 at commit 99f4b54. R9 (commit
ea9012b) and R10 (commit b825997), each from a clean checkout, gave every one of them again. Timing and power
figures that involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | C4 (release 2.0) | R8 (release 1.1) | R7 (release 1.0) | Met |
|---|---|---|---|---|---|
| FFT of four channels, start to done seen | at most 2,650 core cycles | 2,633 | 2,633 | 2,633 (`FIGURE fft_cycles`, bench workload) | yes |
| Setup, SS, fast / mon / shift | slack at least 0 | +12.1 / +421.8 / +847.8 ps | +12.0 / +314.3 / +818.3 ps | +12.0 / +422.2 / +818.3 ps | yes |
| Hold, FF, fast and mon / shift | slack at least 0 | +10.3 / +10.3 ps | +10.0 / +10.0 ps | +11.1 / +10.6 ps | yes |
| Skew per domain, SS | at most 80 ps | core 62.5, clk_cap 9.5, clk_safe 2.1, pclk 2.3, clk_fast 1.0 ps | core 67.6 | core 67.0, clk_cap 22.4, clk_safe 3.9, pclk 2.5, clk_fast 1.1 ps | yes |
| Insertion delay from each clock port, SS | at most 350 ps | clk_fast 316.6, clk_safe 315.5 (mon), scan_clk 323.2 (shift), clk_cap 171.1, pclk 92.6 ps | clk_fast 318.1, scan_clk 325.4 (shift) | clk_fast 317.6, clk_safe 315.9 (mon), scan_clk 324.9 (shift), clk_cap 175.7, pclk 102.2 ps | yes |
| Clock slew at register clock pins (sign-off) | at most 60 ps | 28.7 ps | 38.8 ps | 38.8 ps | yes |
| Idle standard-cell power | at most 14% of full load at SS and TT | 13.77% at SS, 12.26% at TT, spare cells included | 13.60% at SS, 12.14% at TT | 13.52% at SS, 12.06% at TT | yes |
| Power, workload at TT | none | 63.5 mW (68.5 mW with the estimates added to two SRAMs) | 63.6 mW | 63.6 mW | |
| Static IR drop per rail, from the M9 pins | at most 2.5% | 1.50% VDD, 1.25% VSS; every SRAM at its estimate (own check): 1.54%, 1.31% | 2.03% VDD, 1.86% VSS | 2.03% VDD, 1.86% VSS | yes |
| SLVT share | at most 25% of cells | 0.53% of 70,400 cells | 0.71% of 69,840 cells | 0.69% of 69,797 cells | yes |
| Outline | at most 30,500 um2 (release 2.0: 27,000 um2), 1.3:1, 53% at start (release 2.0: 60%) | 186.8 x 144.2 um, 26,939 um2, 60.0% at start; 66.0% of the core routed | unchanged, 58.2% of the core | 198.5 x 153.1 um, 30,389 um2; 58.2% of the core routed | yes |
| Signal routing | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 (M1 pin access only) | yes |
| DRC, LVS, routing | no violation | pass | pass | pass | yes |
| Line and branch coverage | at least 90% | 99.3%, 98.5% (patched RTL) | 99.3%, 98.5% (patched RTL) | 99.3% lines, 98.5% branches | yes |
| Mutants | 85% of 30, 70% of 20 control | 100%, 100% (96.7%, 95.0% by the main bench alone) | 100%, 100% (96.7%, 95.0% by the main bench alone) | 100%, 100% (96.7%, 95.0% by the main bench alone) | yes |
| Scan shift through all 8 chains | every chain flushes | pass, 996 to 1,002 flops a chain, 63 spare flops left out | pass, 992 to 1,008 flops a chain | pass, 992 to 999 flops a chain | yes |
| Four-state reset simulation | no control output unknown | pass on RTL and synthesized netlist | pass on RTL and synthesized netlist | pass on RTL and synthesized netlist | yes |
| Hand-off views read back | every view | 14 of 14 | 14 of 14 | 14 of 14 | yes |
| ECO: cells added / removed / moved, nets rerouted | at most 80 / 15 / 0 / 190 | not an ECO | 58 / 15 / 0 / 177 | | yes |
| Spare cells (release 2.0) | about 1% of the cells, a group within 15 um of every point | 693 cells, 0.98% of 70,400, worst 14.29 um | | | yes |
| CI (`bash .ci/run`, fresh clone, empty HOME) | about 20 minutes | 9 of 9 steps pass in 16 minutes (986 s) at commit 4ef0e11, alone on the machine, with coverage in every function run (1,035 s at 421956c beside a release run) | 8 of 8 steps pass in 23 minutes at 4 threads, commit 61b3dd8 (18 minutes at 055543c); the landing CI of b825997 passed in 1,131 s | | yes |

Skew and insertion delay per domain and clock port of release 1.0, from `make check-clocks` on R7
(ps; "no sinks" where that clock reaches no register of the domain in that mode). R8 differs by at
most 0.6 ps in skew and 0.5 ps in insertion (run record R8):

| Skew, domain (clock) | fast SS | fast FF | mon SS | mon FF | shift SS | shift FF |
|---|---|---|---|---|---|
| core (clk_fast, clk_safe or scan_clk) | 67.0 | 58.9 | 67.0 | 58.9 | 67.0 | 58.9 |
| clk_fast side | 1.1 | 1.0 | 1.1 | 1.0 | 1.1 | 1.0 |
| clk_safe side | 3.9 | 3.5 | 3.9 | 3.5 | 3.9 | 3.5 |
| clk_cap | 22.4 | 17.7 | 22.4 | 17.7 | 22.4 | 17.7 |
| pclk | 2.5 | 2.7 | 2.5 | 2.7 | 2.5 | 2.7 |

| Insertion min/max, port | fast SS | fast FF | mon SS | mon FF | shift SS | shift FF |
|---|---|---|---|---|---|
| clk_fast | 86.2/317.6 | 53.1/212.6 | 86.2/87.2 | 53.1/54.1 | no clock | no clock |
| clk_safe | 90.3/94.2 | 55.3/58.9 | 90.3/315.9 | 55.3/211.1 | no clock | no clock |
| clk_cap | 153.4/175.7 | 93.7/111.4 | 153.4/175.7 | 93.7/111.4 | no clock | no clock |
| pclk | 99.7/102.2 | 58.9/61.6 | 99.7/102.2 | 58.9/61.6 | no clock | no clock |
| scan_clk | no sinks | no sinks | no sinks | no sinks | 91.1/324.9 | 55.5/219.7 |

In shift every domain runs on scan_clk, and its rows above give each domain's own skew there.

### Idle power

The idle and full-load windows are those of the workload test (busy 48,243 to 61,396 ns, idle
73,845 to 94,845 ns). `scripts/idle_power` on R7:

| Corner | Busy (mW) | Idle (mW) | Idle share |
|---|---|---|---|
| TT | 16.522 | 1.993 | 12.06% |
| SS | 13.291 | 1.797 | 13.52% |

| Idle at SS, by source | mW |
|---|---|
| Core clock, ungated branches on clk_fast (85 tree cells, 849 sinks) | 0.644 |
| Register file registers | 0.308 |
| Capture units, core side | 0.157 |
| clk_cap logic and tree | 0.148 |
| FFT lanes, leakage | 0.121 |
| Sequencer wait logic | 0.106 |
| APB, clock control, stepper and the rest | 0.313 |

Two steps took the share at SS from 17.70% (R4) to 13.52%: leakage recovery moves data cells with
slack to higher thresholds, and the core clock tree below the trunk moves to LVT ahead of it.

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

## Release 1.0

**Release 1.0 is commit a4a05fa.** In R7's clean checkout, updated from 99f4b54 to a4a05fa (the
commits between change documents, the fault entries and the self-test only), `make` found every
stage up to the GDS, the views and the picture current by its content stamps and ran none. Then
`signoff run signoff/gusli_cal.toml --release -j 8` gave (`runs/r7_release.txt`):

    PASS  faults       7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS gusli_cal: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What the release signs off, by the sign-off command and the project's own checks on R7: function
(bench on RTL and gate level, coverage, mutants, equivalence to the RTL), crossings, timing in
fast, mon and shift at SS, TT and FF, clocks, electrical rules, the power grid and static drop, DRC,
LVS and routing, idle power, scan shift through all chains, the four-state reset, the floorplan
targets and the read-back of every hand-off view (`doc/integration.rst`).

- The test that switches from FAST to MON and back during a measurement, by `mon_req` and by
  CTRL.MON, with results equal to the reference model, is the bench's `clock_switch`. It passed in
  the release run at a4a05fa (`run/test=clock_switch: BENCH PASS`), on the RTL and on the
  synthesized and final netlists.
- At a release the white-box probe bench does not count. The main bench alone gave 99.3% of lines
  and 98.5% of branches, and caught 96.7% of the 30 mutants and 95.0% of the 20 control mutants
  (bars 85% and 70%). The two survivors (the FFT clock gate's enable stuck at 1, and
  `coefficient_pending` never cleared) change only power in the idle window, which the probe bench
  checks.
- The [[fault]] entries (`signoff/gusli_cal.toml`, `tests/faults/`) plant one fault each, in a copy
  of the project and its build, for every own check but the floorplan check's scan chain list
  (whose damage only `make check-selftest` plants): the four-state reset simulation (a reset
  taken from `rf_phase_code`), the floorplan check (a north FFT bank turned to R0), the scan shift
  simulation (chain 3 two flops short), the SLVT share (every cell on SLVT), the view read-back (a
  pin renamed in the mon model at SS), the clock report (one leaf buffer of the core tree an RVT
  BUFx2: skew 82.1 ps) and idle power (every cell on SLVT: 28.45% at SS). Each passed clean and
  failed with its damage.

Open at the release: nothing fails, and `signoff/pending` is empty. The smallest margins are core
skew (67.0 of 80 ps), insertion from scan_clk in shift (324.9 of 350 ps), setup in fast (+12.0 ps)
and idle power at SS (13.52% of 14%). Skew, insertion, clock slew, idle power, scan shift,
the reset simulation, the SLVT share, the floorplan and the view read-back are the project's own
checks (`make signoff-checks`), not the sign-off command's.

What release 1.0 still has, and release 1.1 with it, since release 1.1 changes only the register
file:

- The capture fault described under Status is missing. A channel that loses the sample of the
  capture's first frame start captures the next frame, and STATUS.FAULT stays 0. The bench of this
  commit fails on release 1.0's RTL (run record C4), and release 1.1's capture logic is the same.
- Their sign-off IR analysis took the three sequencer SRAMs at about 0.26 mW from the kit's model.
  R11 rebuilt both databases at commit baaf349 and analysed them again. With the microprogram and
  results RAMs' estimates added, the sign-off analysis gives 2.07% on VDD and 1.90% on VSS for
  both releases (2.03% and 1.86% as released), and the own drop check with every SRAM at no less
  than its estimate gives 2.18% and 2.01%, under the 2.5% limit (`runs/r11_ir_estimates.rst`).

## Release 1.1

**Release 1.1 is commit 7281870**, signed off by the whole `make signoff` of R9 at commit ea9012b,
which left its ECO and configuration as they were, and of R10 at b825997, with the bench of
commit 0968094. It changes one thing seen at the ports:
STATUS[11] FAST_LOSS_SEEN and STATUS[12] SAFE_LOSS_SEEN latch a loss of clk_fast or clk_safe that
the presence monitors report, until CTRL[6] LOSS_CLR or `rst_n`, so a clock stop between two STATUS
reads leaves a trace (`doc/interface.rst`, Control and status registers). The ports, the other
registers, `mon_ack`, the alarm and the clock switch are unchanged. The change review's four
findings and their tests are in `doc/design_review.rst`.

It was built as a functional ECO on release 1.0's routed database, the way a block owner would
after a freeze (`doc/plan.rst`, Release 1.1 change). The RTL and bench changes are `eco/rtl.patch`
and `eco/tb.patch`, which make applies to copies under `build/eco/`. At commit baaf349, where
`rtl/` is release 1.0's, `make` rebuilds release 1.0 bit for bit and `make eco-build` then runs,
from `build/flow/7_final.odb`: the patched synthesis, the
functional patch (`eco/cones.py`: 2 of 371 restructured endpoints changed in function, proved by
z3; 48 cells of which 9 flops, 15 released cells swept), `e1_netlist`, `e2_place`, `e3_route`, three
repair rounds in fast, mon and shift on the one database (10 hold buffers), and the final
database, GDS, netlist and views under `build/eco/`. The base has no spare cells, so the change
touches the base layers. The hand-off views of release 1.1 are those under `build/eco/`
(`doc/integration.rst`). Since the RTL now carries the capture change, which release 1.0's
database lacks, the ECO stages are no longer part of the build: they stay in `eco/stages.mk` and
run with the make files of commit baaf349. The patches stay in the build, since release 2.0 is laid
out from the patched RTL.

What is signed off for release 1.1, by `signoff run signoff/gusli_cal_eco.toml` (the same locked
limits, a [frozen] table on release 1.0's database, goals on the frozen figures) and by the own
checks with `CHECK_BUILD=build/eco`: everything that release 1.0's sign-off covers, on the ECO
database and the patched RTL, and that ports, pins, pin order, outline, every released cell's
place and the clock tree are kept, except the 15 swept cells and the 9 new flops. The release run
on the ECO database gave, at commit 7281870 (`runs/r8_release.txt`) and again at b825997 with the
bench of commit 0968094 (`runs/r10_release_1_1.txt`):

    PASS  faults       7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS gusli_cal_eco: 31 passed; not applicable: antenna, rebuilt, levels

Its [[fault]] entries plant the same seven damages as release 1.0's, in copies of the ECO's
build (the reset fault through the patched RTL, the floorplan fault in `e2_place.odb`), so each
own check is seen to fail on the release 1.1 database. The main bench alone covers 99.3% of lines
and 98.5% of branches of the patched RTL and catches 96.7% and 95.0% of the mutants, and
`clock_switch` passed on the patched RTL and on both netlists.

A loss reported in the cycle of a clear wins over the clear, but the ports cannot show it, since
the set term holds for the whole loss. `eco/loss_flags` (`make check-loss-flags`) proves this
rule and the other set, hold, clear, arming and reset rules of both bits on the patched register
file, 23 one-step proofs from any state, and `make check-loss-flags-selftest` sees it fail on
three damaged copies. CI and `make signoff` run it.

Open for release 1.1:

- R10's databases (`.odb`) are not byte for byte R9's from detailed routing on: up to 638 bytes
  of each differ, in tables of object indices. The DEF, netlists, GDS (but for its dates) and
  views written from them, and every figure, are R9's (run record R10).
- Review case CR-2 is covered by the reset_min step that starts clk_fast late. Gate-level runs from
  random start states catch its damage only in some draws.
- Other draws of mutants than the sign-off command's default leave survivors. With the bench of
  commit 0968094, draws `--seed` 2, 3 and 4 catch 27 of 30 and 19, 19 and 20 of 20
  (`runs/r9_mutant_draws.txt`), but by the main bench alone seed 3 catches 24 of 30 (80.0%), under
  the 85% bar that binds at a release. Three of its six misses by the main bench hold a clock open
  (the FFT lane 3 gate, the sequencer datapath gate and lane 3's capture read side), which changes
  only power; the probe bench catches them, and a release does not count it. Of the 24 survivors of
  these draws before that commit, 13 are now caught at the ports. Three act only in scan mode (the
  scan clock muxes), which no bench run reaches, since `scan_clk` has no period in the design
  description and the gate-level runs hold `test_mode` low. The other eight change nothing that the
  interface note fixes: `power[31]`, which block floating point keeps at 0, the analysis band step,
  a stray FFT stage valid from reset that the next pass overwrites, the first 20 ns of SAFE_LOST
  after the clk_fast domain leaves reset, the order of two bus accesses in the results arbiter, an
  extra results read whose answer is dropped, and extra microprogram RAM reads (two mutants, power
  only).
- The goals on the frozen figures were set from the first patch (40 cells, 95 nets) before the
  limit of two patch loads on a released net took it to 48 cells and 101 nets.
- Mon setup falls from +422.2 to +314.3 ps on the max-delay bound into release 1.0's synchronizer
  of the loss flags, which shares its source net with the new synchronizer's hold buffers.

## Release 2.0

Release 2.0 is the compact derivative for a slot with less room: the function of release 1.1 (the
RTL with the release 1.1 patch, and its bench) with the capture change, the same ports on the same
edges, the same modes, clocks, constraints and limits, laid out from synthesis in a 1.3:1 outline at
60% starting utilization, 186.840 x 144.180 um (26,939 um2, 11.4% less than release 1.0). It is a
new base, so it carries 63 groups of spare cells for later metal-only changes (`doc/plan.rst`,
Release 2.0: compact derivative). Its configuration is `signoff/gusli_cal_compact.toml`, with the
locked `gusli_cal_compact.limits.toml` (release 1.0's limits with the die at most 27,000 um2), and
its views are under `build/compact/` (`doc/integration.rst`). `make signoff` builds it from a
clean checkout and signs it off.

**Status: release 2.0 with the capture change passes its release run on C4's build, at commit
b8bb3f0.** C4 built release 2.0 with the capture change in this checkout, from
the build inputs of commit 33d3aef, at 8 threads. The sign-off run without `--record` passed 28
checks and failed only the record, since the design had changed (1,462 excepted endpoints against
1,442, and 68.5 mW against 63.5 mW with the estimates of two SRAMs added). Every own check passed,
the drop check with every SRAM at its estimate among them. Release 2.0's figures were then
recorded on purpose (`make signoff-record`: SIGNOFF PASS, 28 checks). The first release run
caught 7 of 8 planted faults: the weak clock leaf, a BUFx2 in place of a lane leaf, raised the
core skew to 74.2 ps only, since C4's core skew is 62.5 ps. The fault now puts a hold buffer
there (156.7 ps), and the release run
`signoff run signoff/gusli_cal_compact.toml --release` then gave SIGNOFF PASS with 30 checks,
8 of 8 faults and the record 21 of 21, in 50 minutes (`runs/c4_release.txt`, record
`runs/c4_capture_change.rst`). In it `capture_fault` and `clock_switch` passed on the RTL and on
the synthesized and final netlists. The main bench alone covers 99.3% of lines and 98.5% of
branches and catches 96.7% and 95.0% of the mutants. C4 is not a clean-checkout run: leakage recovery stopped
twice on a path that held none of a round's swaps, and the build was resumed at that stage after
the fix (run record C4).

How it was laid out, in four runs:

- C1, the trial to global route: the fill of the area left for cells is 50.4% at global
  placement, global route has no overflow (21.4% usage against 19.3%), and placed slack in fast is
  +16.5 ps (release 1.0 +8.6) and -5.4 ps with scan flops (release 1.0 -15.7)
  (`runs/c1_compact_trial.rst`).
- C2, the first full run on release 1.0's power grid: 27 of 28 sign-off checks passed, and the
  static drop on VDD was 2.62%. Of three grids tried on C2's database with the sign-off command's
  solver, M8 at half pitch gave 1.30% (`runs/c2_compact_full.rst`). The derivative's grid script is
  release 1.0's with M8 at 10.8 um.
- C3, one `make signoff-compact` from a fresh clone of commit 01bef0b, before the capture change:
  SIGNOFF PASS (29 checks, record 21 of 21) and every own check, in 2 h 20 min at a peak of
  24.0 GB (`runs/c3_clean_checkout.rst`). Its release run caught 5 of 8 planted faults
  (`runs/c3_release.txt`), after which the SLVT fault learned to skip dont_touch cells and the
  weak-leaf fault to take a lane leaf of the core tree.
- C4, the capture change, above.

The floorplan keeps release 1.0's structure and recovers area around the SRAMs: the pairs of a
lane stand back to back, 1.08 um apart, and sides without pins keep a 1 um halo, which leaves
16,031 um2 for cells. Spare groups stand on a 9 by 7 grid, every point of the standard-cell area
within 15 um of one (worst 14.29 um); a group holds two INVx2 and one each of BUFx2, NAND2x1,
NOR2x1, AOI22x1, OAI22x1, XOR2x1, AO22x1 (the multiplexer) and SDFHx1, with a tie cell: 693 cells,
0.98% of the placed cells, RVT, FIRM, gates dont_touch, outputs open. The spare flops are on no
chain and in no tree, and the scan checks leave out the prefix `spare_`. The derivative has its
own floorplan, power grid, placement and spare-cell scripts and make include (`flow/compact/`), and
runs release 1.0's scripts for every other stage.

Open for release 2.0:

- The release run rests on C4, which is not a clean-checkout run (above), and no clean checkout
  has built the capture change yet.
- Leakage recovery takes a fast round back whole where a path under the margin holds none of the
  round's swaps. In C4 that cost one round of 1,817 swaps, and the finer cause, a mid-level clock
  net that drives registers, is not traced by the script.
- `signoff/pending` lists the limits RAM in the IR analysis with a `tool:` reason: `power.macro_mw`
  adds to every instance of a master, and the limits RAM shares its master with the 18 FFT
  macros, so the sign-off analysis takes it at 0.26 mW against its 1.5 mW estimate. The own check
  `scripts/ir_estimate.tcl` (`make check-ir-estimate`, run by `make signoff` after the sign-off
  run) repeats the analysis from the sign-off run's instance power with every SRAM at no less than
  its estimate, and gives 1.54% on VDD and 1.31% on VSS on C4's database. Its figure with the
  power as reported lies 0.05 points above the sign-off command's. Tried again with signoff 1.6d
  on 2026-12-27: a `power.macro_mw` key that names the limits RAM's instance
  (`sequencer_unit.limits_ram.macro`) is refused as not a macro of the layout, so the row stays.
- The bench's open items of release 1.1 (Release 1.1, above) stand for release 2.0 too. The other
  draws of mutants were not repeated with this commit's bench. The `capture_fault` run now ends at
  363 us of simulated time on the patched bench, against its 400 us watchdog.
- The smallest margins are the die (26,939 of 27,000 um2), hold at FF (+10.3 ps), setup in fast
  (+12.1 ps) and idle power at SS (13.77% of 14%).
- How a spare flop joins a chain and a gated leaf clock is specified, but no metal change has
  used the spares yet.
- The reference model covers one lost frame start per capture. A second loss at the restart's
  frame start is not modelled, and no bench case makes one.
- The bench checks every strobe against 15 ns and stops no clock under a strobe, so the interface
  note's 45 ns bound for that case is derived from the RTL, not tested.

## Closed and open

Closed: the specification, reference model and review tables (`doc/`), the full RTL, the bench
with every review test in, the constraints of the three modes, the flow from synthesis through
scan, clock tree, routing, ECO, leakage recovery, GDS and views, CI, and the project's own checks;
for release 1.1, the patches, the functional ECO stages and the ECO's configuration; for release
2.0, the compact flow, the spare cells and the capture change.

Noticed and left alone:

- The clock trunk is routed on M4 to M7 and not forced onto M6 and M7, since M4 to M7 meets the
  skew and insertion targets (specification, Clock tree as laid out).
- The scan shift simulation has no delays, so it proves connections, lengths, inversions and
  output gating but not shift timing, which the shift mode's timing run covers.
- A strobe that straddles a clock switch is wider than one core cycle, at most 15 ns, or up to
  45 ns after the last edge of a clock that stops under it, and the RF control must take it by its
  edge (interface, Ports).
- Two mutants are caught only by the white-box probe bench, which counts the root gates' edges in
  the idle window. A release counts the main bench alone, which catches 96.7% and 95.0%.

The project's own checks run from `make signoff-checks` (and from `make signoff`): the scan
shift simulation (`scripts/scan_sim`), the four-state reset simulation (`scripts/reset_sim`),
idle power (`scripts/idle_power`), skew, insertion delay and clock slew in every mode
(`scripts/clock_report.tcl`), the SLVT share and utilization (`scripts/vt_share.tcl`), the
floorplan and scan targets (`scripts/check_floorplan.tcl`), the read-back of every hand-off
view (`scripts/read_views.tcl`), and for release 2.0 the spare cells (`scripts/check_spares.tcl`)
and the static drop with every SRAM at no less than its estimate (`scripts/ir_estimate.tcl`).
`scripts/selftest.sh` (`make check-selftest`) shows each of them failing on a damaged input, and
the release run's [[fault]] entries plant one damage for each of them but the scan chain list and
the drop check (`tests/faults/`).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`),
Python 3 with NumPy, GNU make, patch, rsync, z3 (the ECO's proofs), and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | Model self-checks, the bench with coverage and mutants under `signoff`, the flow through global placement with its checks, the early sign-off run and the floorplan and reset checks, for release 2.0 its flow through global placement, floorplan check, lock, design and coverage checks and early run |
| `make` | Release 1.0's flow on the current RTL, which carries the capture change but not the loss flags, from synthesis to `7_final.odb`, its GDS, netlist and views, under `build/flow/`; CI runs it through global placement. It is no release: at commit baaf349 it builds release 1.0 |
| `make eco-sources`, `make eco-synth` | The RTL and bench with the release 1.1 patches under `build/eco/`, and their synthesis, from which release 2.0 is laid out. At commit baaf349, `make eco-build` then runs release 1.1's ECO stages on release 1.0's database |
| `make signoff` | Release 2.0 from a clean checkout: its build, `signoff run signoff/gusli_cal_compact.toml` without `--record` beside its own checks, then the drop check with the SRAM estimates. At commit baaf349 it builds and signs off releases 1.0 and 1.1 |
| `make signoff-record` | One `signoff run` that records its figures in `runs/signoff.csv` (`RECORD_CONFIG`, release 2.0's by default) |
| `make compact` | Release 2.0: the patched RTL's synthesis laid out in the compact outline, to its GDS, netlist, views and picture, under `build/compact/` (`make VARIANT=compact TARGET` builds one stage) |
| `make compact-trial` | Release 2.0 through placement, the clock tree and global route, with the placed reports and picture |
| `make signoff-compact` | The same as `make signoff` |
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
| `flow/compact/` | Release 2.0: floorplan, power grid, placement and spare-cell scripts and its make include |
| `eco/` | Release 1.1: RTL and bench patches, the loss-flag proofs, and the functional patch and ECO stages, which run at commit baaf349 (`eco/stages.mk`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of releases 1.0, 1.1 and 2.0, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Runs table, run records and layout pictures |
