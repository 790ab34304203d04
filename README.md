# Disteghil PTD

The program-trace decompressor (PTD) turns the compressed instruction trace of
up to four target cores into 32-bit execution records for a USB 3 host. It
takes formatter words from the trace capture front end (live, `clk_live`,
118 MHz) or from the capture buffer (replay, `clk_mem`, 100 MHz), walks each
core's RV32IC code through its own image cache, and writes the records into a
FIFO that the host drains on `hclk` (125 MHz). It is one flat block in IHP
SG13G2, shaped as an L around the front end, with ten SRAM macros and about
33,000 logic cells. One layout serves the live, replay and scan shift modes.

![Final layout of release 1.1 (run rel11, commit 0130d47; the same picture, byte for byte, as run spare-2 gave): SRAM macros in grey, cells coloured by unit, the L around the front end's notch, pins in black, routing faint](runs/ptd_final.png)

The picture's colours (`flow/snapshot.py`, which `make final-image` runs):

| Unit | Instances | Colour |
|---|---|---|
| Opcode walkers | `u_stream[0..3].u_walker` | red `#d62728` |
| Image cache logic | `u_stream[0..3].u_cache` | orange `#ff7f0e` |
| Packet parsers | `u_stream[0..3].u_parser` | green `#2ca02c` |
| Waypoint queues | `u_stream[0..3].u_waypoints` | light green `#98df8a` |
| Trace input and deformatter | `u_trace_in`, `u_deformatter` | blue `#1f77b4` |
| Byte queue | `u_byte_queue` | light blue `#aec7e8` |
| Refill engine | `u_refill_engine` | purple `#9467bd` |
| Record builder | `u_record_builder` | brown `#8c564b` |
| Record FIFO | `u_record_fifo` | light brown `#c49c94` |
| Register port | `u_register_port` | pink `#e377c2` |
| Clock switch | `u_clock_switch` | cyan `#17becf` (a small patch at the notch's inner corner) |
| SRAM macros (10) | `*.u_ram.u_macro`, `*.u_cache.u_data.u_macro`, `*.u_cache.u_tag.u_macro` | grey `#bebebe` |
| Other cells | clock tree buffers and pads, buffers added by the flow, antenna diodes, scan lockup latches, the top level's reset synchronizers and clock muxes, the spare cells | dark grey `#6e6e6e` |
| Signal routing | | very light grey `#e8e8e8` |
| Supply stripes | TopMetal1 | ochre `#c89628` at 35% |
| Outline and signal pins | | black |

## Release 1.1

Release 1.1 is commit 0130d47. It adds 55 groups of spare cells to the
base layers, so that a small functional fix after tape-out needs only the
metal and via masks, and a scripted metal-only change stage
(specification, Floorplan, Spare cells and Metal-only changes). The RTL is
release 1.0's.

In a clean clone of 0130d47 with `build/` a link to an empty folder,
`make signoff THREADS=8 SIGNOFF_ARGS=--release` (run rel11) ran every
stage at THREADS=8 and then `signoff run signoff/ptd.toml -j 8
--release`, which ended SIGNOFF PASS with `signoff/pending` empty: 32
checks passed, `frozen` and `levels` not applicable, `rebuilt` 14 of 14
and `record` 20 of 20 (`runs/release-1.1/signoff.txt`). The whole
command took 3 h 50 min, and every own check that it runs passed. Every
stage's database and the final netlist came out identical, byte for byte,
to run spare-2's, from which `views/` and `runs/signoff.csv` were
committed, and the GDS equal in content. The record is
`runs/2026-12-23-release-1.1.rst`.

What changed from release 1.0 (figures of rel11 against release 1.0.1's,
which has 1.0's layout):

| Item | 1.0 / 1.0.1 | 1.1 |
|---|---|---|
| Spare cells | none | 935 in 55 groups: 550 spare logic cells (1.68% of the 32,805 logic cells; 110 of them flip-flops with their clock pins tied), 330 tie cells, 55 buffers; every logic cell within 181.1 um of a group that may serve it (plan 200 um) |
| Standard-cell area (sign-off) | 0.788 mm2 (787,678 um2) | 0.802 mm2 (801,760 um2), of which 0.0146 mm2 are the spare cells and their ties |
| Utilization over the L | 58.2% | 58.7% |
| Setup | met, 60 of 60 items | met, 60 of 60 items |
| Hold (fast corner) | +0.072 ns | +0.076 ns |
| Clock slew | met | met, 107.7 ps at worst against 150 ps |
| CCLK insertion, slow corner, live | 2.849 ns | 2.831 ns |
| CCLK phase at the registers (slow, typical, fast) | 4.202, 4.203, 4.223 ns | 4.201, 4.204, 4.224 ns |
| IR drop, VDD | 0.27% | 0.27% |
| Power | 65.65 mW | 65.63 mW |
| Timed endpoints, excepted endpoints | 50,717, 11,948 | 50,719, 11,952 |
| Wire length | 2.876 m | 2.891 m |
| DRC, LVS, antennas, routing | pass | pass |

The metal-only change stage was tried once on rel11's final database with a
change that is not released (STATUS bit 2 inverted through a spare
inverter): the base layers are unchanged and the changed layout passes the
sign-off command's layout checks (Targets and results, below).

## Release 1.0.1

Release 1.0.1 is commit 0064aa1. It has release 1.0's layout: the final
database's SHA-256 is 6f06e16a3415fa6e89e2adce94e080a752943c85d42fdaf094a055dff8c18b0a,
as in 1.0, and the netlist and GDS layers are 1.0's. It fixes the order in
which the views generator writes Liberty timing groups, which had made a
rebuild of 1.0 fail sign-off's `rebuilt` check, and gives the hand-off
views that every build now repeats to the byte.

In a clean clone of 0064aa1 with `build/` a link to an empty folder,
`make signoff THREADS=8 SIGNOFF_ARGS=--release` ran every stage at
THREADS=8 and then `signoff run signoff/ptd.toml -j 8 --release`, which
ended SIGNOFF PASS with `signoff/pending` empty: 32 checks passed,
`frozen` and `levels` not applicable, `rebuilt` 14 of 14 and `record` 20
of 20 (`runs/release-1.0.1/signoff.txt`). The whole command took 4 h 18 min, of
which 2 h 48 min were the stages, 48 min the sign-off run and 43 min the
own checks. Every stage's database came out identical
to 1.0's builds. `runs/signoff.csv` was renewed from the same build folder
by `signoff run --record --only` the eight checks that give the figures,
since the command refuses `--record` with `--release`; it came out
identical to 1.0's. The record is `runs/2026-12-22-release-1.0.1.rst`.

Release 1.0 (aa78fe4) was signed off on a build folder copied from other
clones and stages built at other commits and thread counts
(`runs/2026-12-21-sixth-pass.rst`).

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit of its inputs.
They are those of release 1.1: run rel11, `make signoff THREADS=8
SIGNOFF_ARGS=--release` in a clean clone of 0130d47 from an empty build
folder, which ended SIGNOFF PASS (`runs/2026-12-23-release-1.1.rst`).
"Sign-off" below is that run's; "own checks" are the project's scripts
that the same `make signoff` ran on the same final database. Every stage's
database of rel11 is identical to that of run spare-2 (a clean clone of
de0161c, the same design), so spare-2's figures are the same. Release
1.0.1's figures are in `runs/2026-12-22-release-1.0.1.rst` and at commit 0064aa1 of this file.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | 0 or better, with the specification's periods, uncertainties and 5% OCV | met in live, replay and shift at the slow, typical and fast corners (60 of 60 items); setup WNS 0.000 ns in every mode at the slow and fast corners in the views' timing (0 ns at a borrowing lockup latch) | rel11, 0130d47 (sign-off `slack`, views) |
| Hold, every mode and corner | 0 or better, 0.05 ns uncertainty | met in every mode and corner: +0.076 ns at the fast corner (replay, a Gray pointer into its synchronizer), +0.144 ns typical, +0.188 ns slow | rel11, 0130d47 (sign-off) |
| Design rules (slew, load, fanout) | Liberty's and the SDC's limits | met (28 of 28 items); the worst slew 0.420 ns against 0.595 ns at an SRAM data input (slow), the worst SRAM output load 49.7 fF against 64 fF, fanout at most 8; clock slew at most 107.7 ps against 150 ps (typical) | rel11, 0130d47 (sign-off `electrical`, `clocks`) |
| CCLK insertion | 3.0 ns or less from `clk_live` and from `clk_mem` at the latest sink, legs within 0.3 ns | met: 2.831 ns live and 2.759 ns replay at the latest register (slow, maximum RC), 1.796 ns typical, 1.222 ns fast; mean 2.702 ns live (slow); legs 0.072 ns apart (slow) | rel11, 0130d47 (own checks: clock report) |
| Skew over every sink, SRAM clock pins included | 0.6 ns or less in every domain | met: CCLK 0.354 ns (slow), 0.253 ns (typical) and 0.200 ns (fast), CCLK with `clk_mem` in replay 0.460 ns (slow); `clk_mem` 0.218 ns, `hclk` 0.418 ns, `clk_live` 0.107 ns; `sclk` over every tree in shift 0.418 ns (slow) | rel11, 0130d47 (own checks: clock report) |
| CCLK phase | 4.2 ns or more | met at every corner: at the registers 4.201 ns (slow), 4.204 ns (typical) and 4.224 ns (fast); at the SRAM clock pins 4.215, 4.209 and 4.227 ns; at the switch output 4.216, 4.211 and 4.227 ns (live) | rel11, 0130d47 (own checks: clock report) |
| Clock switch | within 8 `clk_mem` cycles, no CCLK phase under 4.2 ns | met on the final netlist with SDF at the slow and fast corners: all six cases pass, the slowest switch 7.23 `clk_mem` cycles (slow), the shortest CCLK phase 4.215 ns (slow) and 4.222 ns (fast); both planted switch faults caught by sign-off's `faults`; at the typical corner (nominal RC) all six pass too, slowest 7.19 cycles, shortest CCLK phase 4.206 ns | rel11, 0130d47 (own checks: `make test-switch-netlist`; `make test-switch-netlist-typical` of 2f6379a on rel11's final database; sign-off `faults`) |
| Sequential IPC | 0.99 or more | 0.996 (32-bit 0.998, 16-bit 0.9987, mixed 0.9986) | rel11, 0130d47 (sign-off `bench`, `goals`) |
| Input words per cycle | 0.99 or more | 1.0 | rel11, 0130d47 (sign-off `bench`, `goals`) |
| Size | about 32,000 logic cells | 32,800 logic cells (32,844 cells) at `WAYPOINT_DEPTH` 4 in synthesis; in the final layout 0.802 mm2 of standard cells, of which 0.0146 mm2 are the 935 spare cells (550 spare logic cells, 1.68% of the 32,805 logic cells, 110 of them flip-flops; 330 tie cells; 55 buffers) | rel11, 0130d47 (sign-off `size`, `placement`; `scripts/cell_area.tcl`; spare stage report) |
| Outline | 3:2 L less a notch of about a sixth, 53% starting utilization | 2479.68 x 1653.12 um less 886.56 x 769.44 um (16.6%), 53.0% at the floorplan, 58.7% over the L in the final layout, spare cells included (58.2% in release 1.0.1); die area 4,099,209 um2 against the goal of 4,100,000 | rel11, 0130d47 (own checks: floorplan check; sign-off `goals`) |
| Static IR drop | 3% or less per rail | 0.27% on VDD (3.24 mV), 0.20% on VSS (2.36 mV), at 65.6 mW | rel11, 0130d47 (sign-off `ir`, `power`) |
| Coverage | 90% of lines and branches | 98.5% lines, 98.3% branches | rel11, 0130d47 (sign-off `coverage`) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (2 more proved equivalent by the check; survivors below) | rel11, 0130d47 (sign-off `mutants`) |
| Routing, DRC, LVS, antennas | none allowed | DRC (the kit's main rules in the release run, all 862 rules in a DRC run of its own on the same build, `runs/release-1.1/drc_whole.txt`), LVS, routing and antenna checks pass; 0 router violations and 0 antenna nets after every ECO, closure, drive and phase session | rel11, 0130d47 (sign-off) |
| Scan | every chain shifts | 8 chains of 742 or 743 flip-flops, 5 lockup latches, all shift on the final netlist; the 110 spare flip-flops are off the chains | rel11, 0130d47 (own checks: `make test-scan-shift`) |
| Hand-off views | Liberty of each mode at each corner equal to the flat block | every model within 5 ps of the flat block's setup, hold and clock-to-output (9 of 9; largest difference 1.2 ps on setup, hold and late clock-to-output, and the early clock-to-output up to 1.9 ps later in the model, live mode at the slow corner); pin order and LEF agree; the committed views (7cbda23, from run spare-2) equal rel11's build, 14 of 14 | rel11, 0130d47 (own checks: `make check-liberty`, `make check-pin-order`; sign-off `rebuilt`) |
| Spare cells | a group within 200 um of every logic cell (specification, Floorplan, Spare cells), 1 to 2% of the logic | 55 groups, largest distance 181.1 um (stage and final database); 550 spare logic cells, 1.68%; the spare check passes 15 of 15 items and fails as it should on its two bad inputs | rel11, 0130d47 (spare stage; own checks: `make check-spares`, `make test-check-spares-bad`) |
| Metal-only change | a change on spare cells leaves every layer below Metal1 as it was, and its netlist equals the changed RTL | trial (STATUS bit 2 inverted through a spare inverter, not released): 3 nets routed again, 0 router violations, 0 antenna nets, no cell changed, 876 s at 4 threads; equal to the final GDS on the 10 layers below Metal1 that it holds; `equiv` 6 of 6 and `rtl` 6 of 6 against the changed RTL; the changed layout passes the sign-off command's parasitics, corners, slack (hold +0.076 ns), electrical, clocks, routing, antenna, DRC and LVS checks (9 of 9); the comparison fails on a cell moved by one site, and `equiv` against the unchanged design fails on `reg_rdata[2]` | rel11's final database, trial of e05b765 (`make eco-trial`, `check-base-layers`, `eco-trial-equiv`, `eco-trial-signoff` and the bad inputs; `runs/release-1.1/eco_trial.txt`) |

## Status

Release 1.1, spare cells in the base layers for metal-only changes, is
signed off: commit 0130d47, run rel11, `make signoff THREADS=8
SIGNOFF_ARGS=--release` in a clean clone from an empty build folder,
SIGNOFF PASS with nothing pending (32 checks passed, `rebuilt` 14 of 14,
`record` 20 of 20), and every own check of `make signoff` passed on the
same final database (`runs/2026-12-23-release-1.1.rst`). Its layout is
run spare-2's to the byte. The metal-only change trial ran on its final
database: the base layers are unchanged, the changed netlist equals the
changed RTL, and the changed layout passes the sign-off command's
parasitics, corners, slack, electrical, clocks, routing, antenna, DRC and
LVS checks.

Done for 1.1: the spare-cell plan and the metal-only change procedure
(specification, Floorplan, Spare cells and Metal-only changes); the stage
that inserts 55 groups before the clock tree (935 spare cells: 550 spare
logic cells, 1.68% of the 32,805 logic cells, 330 tie cells, 55 buffers;
largest distance to a group 181.1 um against 200 um); the spare flip-flops'
clock pins tied, after two attempts to hang them on the trees failed
(first pass: own leaves, clock slew and CCLK insertion missed; second:
no leaf with room under the fanout limit); the spare check with its two
bad inputs, and the same check on every stage's database from the clock
tree on (`make check-spares-stages`, after the release); the ECO stage
`flow/eco_metal.tcl` with its trial, the base-layer comparison and the
trial's equivalence, each with a bad input, and the trial's layout checks
(`make eco-trial-signoff`, after the release). After the release, the
metal-only stage was made to accept clock nets, which a used spare
flip-flop needs, and a trial put two spare flip-flops on the `clk_live`
leaves with no change to the CCLK phase (review S9); `make slack-by-unit`
gives the setup room by unit (review S4).

Open for 1.1: review findings S1, S3, S5, S6, S7, S8, S10 and S11 of the
spare-cell plan are open or partly fixed (`doc/design_review.rst`): a
group's spread in the dense walker tiles is not bounded (S1), the hold of
a change that uses a spare flip-flop is not bounded and the leaves are
full (S3), the count is not held to a band (S10), and the spare
flip-flops are not marked dont-touch (S11). The CCLK phase at the
registers is 4.201 ns at the slow corner, 1 ps over the limit.

RTL freeze is declared: the RTL is frozen from commit dbdf578 (see "RTL
freeze" in `doc/plan.rst`). Since then the RTL changed once more, in the
clock switch (2cbb5e5), for the failing switch test on pass-4's netlist.

Signed off: release 1.1, 0130d47, and release 1.0.1, 0064aa1, with
release 1.0's layout (each SIGNOFF PASS with `--release` by `make signoff`
from an empty build folder, nothing pending). Release 1.0, aa78fe4, was
signed off on a copied build folder.

Release 1.0.1's other items are closed: the views generator writes every
model in one fixed order, and two fresh builds at THREADS 4 and 8 give
every hand-off file to the byte (`make views-twice`); the integration
guide gives the duty cycle that the clock ports need and the timing
exceptions with their endpoints in each mode (`make exception-breakdown`,
seen to fail on three planted faults by `make
test-exception-breakdown-bad`); the picture has a legend; the clock switch
unit bench drives a switch to live mode before `clk_live` has run since
`rst_core_n` (review C16).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`), the design review table with the closure findings, and
the integration guide; the full RTL of every unit; the reference model,
the generated cases and the self-checking bench; coverage and mutants; the
reset X check, the clock switch unit bench and the switch cases on the RTL
and on the final netlist with SDF at the slow and fast corners; the whole
flow from synthesis to GDS, with the ECO, closure, drive and phase stages
on the routed database, and the hand-off views with their manifest; every
item of the clock report at the slow, typical and fast corners (CCLK
insertion at the latest sink, skew over every sink in every domain, `sclk`
over every tree, the legs, and the CCLK phase at the registers, the SRAM
clock pins and the switch output); the top-level bench's rule for a
`live_ready` fall at step 1 of a forced release, seen to fail on a design
that drops it while `clk_live` runs (`make test-bench-bad`); scan shift on
the final netlist; the floorplan and scan targets (63 of 63 on the final
database); the Liberty models against the flat block and the pin order
against the LEF; each own check seen to fail on its bad input on release
1.1's databases (run rel11, `runs/release-1.1/bad_inputs.txt`). `make ci` passed
from a clean clone of 3788dd6 with an empty HOME (`.ci/run`, "ci: 15
passed, 0 failed", 6 threads, 17 min, beside a DRC run); the commits
after 3788dd6 change only documents and records.

Open, and not in `signoff/pending` since sign-off passes them:

- The CCLK phase at the registers is 4.201 ns at the slow corner and
  4.204 ns at the typical corner in release 1.1 (run rel11; 4.202 and
  4.203 ns in release 1.0.1), 1 and 4 ps over the specification's 4.2 ns. Both pass,
  with little margin. The phase stage evens taps at the
  typical corner only; nothing evens the slow corner's lowest tap (walker
  3's registers) after the ECO.
- The release run does not run the kit's extra DRC rules for a block of
  over 10,000 cells (590 rules, "the kit's extra rules were not run"). On
  release 1.1's build folder, `signoff run --only drc` without `--release`
  ran all 862 rules and passed, 0 violations
  (`runs/release-1.1/drc_whole.txt`). Density was not checked in either
  run.
- In the release run, `faults` noted that the project folder is over
  3 GB, so its copies of the project lacked 71 built files of over 1 MB;
  both planted faults were still caught.
- Two mutants survive (28 of 30 caught, 2 more proved equivalent by the
  check). Survivor 31, new with the switch RTL of 2cbb5e5 since the draw
  follows the RTL, holds bit 0 of the parser state at 1 in the `HEADER`
  compare that loads `exception`. It adds loads only in `UNSYNCED`, whose
  only way out is a sync packet, and `exception` is read only in
  `ADDRESS`, which is entered only through a `HEADER` byte that loads it
  again. `make test-parser-proof` proves it equivalent by k-induction
  (SymbiYosys, depth 30) on a miter of the parser against the mutant, in
  both readings of the stuck bit (on the load of `exception` alone, and on
  the compare it shares with `count_low`); `make test-parser-proof-bad`
  plants a stuck bit that a port shows, and the proof fails on it. The
  mutants check still counts the survivor, since its own equivalence
  proof leaves it open. Survivor 13 holds the second stage of the live
  leg's reset synchronizer at 1. While `rst_core_n` is asserted,
  `live_pass` is low and clears the leg anyway, and the test mode bypasses
  the synchronizer, so within the host sequence of the interface (a switch
  to live mode only while LIVE_CLOCK is 1) no port shows it. Out of that
  sequence, a switch to live mode made before a stopped `clk_live` has
  clocked the synchronizer could open the leg one or two `clk_live` cycles
  early. The clock switch unit bench now drives that case (72 switches a
  seed, `clk_live` stopped high or low and starting 0 to 250 ns after the
  write): every seed passes on the RTL, with no CCLK phase under 4.237 ns,
  no glitch and at most 6.78 `clk_mem` cycles from the later of the write
  and the first `clk_live` edge (review C16). A probe of the same bench
  with the synchronizer's second stage forced to 1 (not committed) also
  passed every seed: the leg opened on the second or third `clk_live`
  edge instead of the third or fourth. The specification sets no edge
  count for that case, so survivor 13 breaks no stated rule that a test
  could hold it to.
- A probe on the RTL (not committed) asserted `rst_core_n` while CCLK ran
  from `clk_live`. The reset drops the live leg and opens the `clk_mem`
  leg at once, and CCLK gave pulses down to 0.039 ns. The interface
  specification does not say what CCLK does during a core reset, and no
  test drives it (review C17, open).
- The CCLK phase in live mode holds only for an ideal `clk_live`. The
  timing assumes exactly 50% duty at the ports, and the block loses up to
  35 ps of phase in live mode (pass-6, clock report), so CCLK keeps
  4.2 ns only if `clk_live` is within 49.976% to 50.024%, which no clock
  source guarantees (a 45% to 55% source gives 3.813 ns before any loss).
  `clk_mem` needs 43.05% to 56.95%. The cells need at most 0.40 ns
  (Liberty minimum pulse width). The PTD specification, Phase budget,
  lists it as open, with what would recover the block's own loss.
- The switch test on the netlist runs in Icarus, which evaluates none of
  the SDF timing checks and none of the models' own timing checks, and
  leaves out the wire delays of data nets (the test's summary lists what
  it left out). Timing of those paths rests on sign-off's static timing.
  `make test-switch-netlist` runs the slow and fast corners, and `make
  test-switch-netlist-typical` the typical one; `make signoff` runs the
  first only.

## Building and testing

The test command is `make ci`. It runs, in order: the model's unit tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, the
project's reset and clock switch checks with their bad-input variants, the
switch cases on the RTL with their bad inputs, the proof that mutant
survivor 31 is equivalent with its bad input, synthesis through global
placement with the flow check, the early sign-off check on the placed
database, the floorplan check, and the top-level bench on a deliberate
design bug, which it must fail.

| Command | What it does |
|---|---|
| `make ci` | the checks above, 18 to 22 minutes on 6 threads ("ci: 15 passed, 0 failed" in 17 min from a clean clone of 3788dd6 with an empty HOME) |
| `make place` | synthesis, floorplan, grid and placement, with timing in every mode |
| `make views` | every stage to the clock trees (`cts`), routing (`route`), the timing ECO on the extracted design (`eco`), the useful-skew closure (`closure`), drive (`drive`) and typical-corner phase (`phase`) stages, fill and GDS (`finish`), then the hand-off in `build/ptd/handoff` (below) |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off, then the whole sign-off run and the project's own checks: reset X, clock switch unit bench, scan shift on the final netlist, clock report on the extracted design at the slow, typical and fast corners, floorplan, scan chains and utilization over the L on the final database, the Liberty and pin order checks, and the switch cases on the final netlist with SDF delays (run it as `make signoff THREADS=8 SIGNOFF_ARGS=--release`: every stage and the sign-off run then use 8 threads, and the layout repeats exactly only at a fixed thread count; 3 h 50 min from an empty build folder for release 1.1 (run rel11: 2 h 27 min of stages, 46 min of sign-off run, 37 min of own checks); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` holds the release bars; the command takes the two only in separate runs) |
| `make test-scan-shift-bad`, `make test-clock-report`, `make test-check-floorplan`, `make test-bad-inputs`, `make test-switch-rtl-bad`, `make test-switch-netlist-bad`, `make test-check-liberty-bad`, `make test-check-pin-order-bad`, `make test-parser-proof-bad`, `make test-bench-bad` | each own check on a planted fault, which it must fail |
| `make spare`, `make check-spares`, `make check-spares-stages` | the spare-cell stage between scan and the clock tree (its report is `build/ptd/spare/spare.rpt`), and the check of the final database's spare cells against `flow/spare_plan.txt`, or of every stage's database from the clock tree to the phase stage; `make test-check-spares-bad` shows the check failing on a plan without the clock switch region and on a stage report that gives a tile-2 group an `hclk` flip-flop |
| `make eco-trial`, `make check-base-layers`, `make eco-trial-equiv` | the metal-only change procedure tried on the final database (`flow/eco_metal.tcl` with `flow/eco_trial.txt`, outputs in `build/ptd/eco_trial`, never part of the hand-off), the comparison of its GDS with the final GDS on every layer below Metal1, and the sign-off command's `equiv` and `rtl` checks of its netlist against the changed RTL; `make test-check-base-layers-bad` and `make test-eco-trial-equiv-bad` show the comparison failing on a cell moved by one site and `equiv` failing against the unchanged design; `make eco-trial-clock-report` extracts the trial and runs the clock report on it, for a change on a clock net (`ECO_FILE=flow/eco_trial_live_clock.txt` puts two spare flip-flops on the `clk_live` leaves); `make eco-trial-signoff` runs the sign-off command's parasitics, corners, slack, electrical, clocks, routing, antenna, DRC and LVS checks on the trial's database and GDS |
| `make slack-by-unit` | the worst setup slack at each unit's registers in live and replay mode at the slow corner, from the timing tables of the sign-off run in `build/signoff/ptd` (`scripts/slack_by_unit.py`): the setup room that a metal-only change has where it ends |
| `make test-switch-netlist-typical` | the switch cases on the final netlist with SDF at the typical corner (nominal RC), which `make signoff` leaves out |
| `make views-twice` | builds the hand-off twice more from the final database, at THREADS 4 and 8 in different environments, and compares every file byte for byte |
| `make exception-breakdown`, `make test-exception-breakdown-bad` | every timing exception of each mode with the endpoints that it covers, on the final database, and the same on three planted faults, which it must fail |
| `scripts/phase_trial.sh`, `scripts/clock_path_trace.tcl` | trials, not checks: the CCLK phase by unit with some cells' masters changed in place, and the rising and falling latency along one register's clock path |
| `make final-image` | the picture of the final database, `runs/ptd_final.png` |
| `make handoff-commit` | copies the text views of the hand-off into `views/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The hand-off in `build/ptd/handoff`, with `manifest.txt` giving each file's
checksum and the commit it was built from:

| File | Contents |
|---|---|
| `ptd.gds` | the filled layout, top cell `ptd` |
| `ptd.lef` | the abstract: the L outline, pins, obstructions on Metal1 to Metal5, the TopMetal1 grid as supply pins, nothing on TopMetal2 |
| `ptd_{live,replay,shift}_{slow,typical,fast}.lib` | Liberty of each mode at each corner, each written with one corner loaded |
| `ptd.v` | the final netlist |
| `ptd_rcmax.spef`, `ptd_rcnom.spef`, `ptd_rcmin.spef` | parasitics at the maximum, nominal and minimum RC corners |
| `ptd_{live,replay,shift}.sdc`, `ptd_*_source.sdc` | the SDC of each mode as timed after the tree, and the source SDCs |
| `ptd_live_pins.txt` | the live pin order agreed with the front end |

`views/` holds the text views of release 1.1, as run spare-2 built them
(clean clone of de0161c, THREADS=8) and the release run rel11 built them
again to the byte (release 1.0.1's views are those of commit 0064aa1),
generated files that `[[rebuilt]]` in
`signoff/ptd.toml` compares with each new build. `doc/integration.rst` is
the guide for the chip integrator.

Build outputs go to `build/`, which may be a link to a cache folder.

The project needs these tools on the path: `signoff` (the sign-off command of
this machine, which judges the design; only its SIGNOFF PASS counts as signed
off), Yosys 0.69 with `read_slang`, SymbiYosys with Yices 2, OpenROAD with OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11
and GNU make, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD
flow's platform files under `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ptd` |
| `tb/` | the self-checking top-level bench |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/` | generated cases and the project's own unit benches |
| `constraints/` | one SDC per mode (live, replay, shift) |
| `flow/` | the Tcl flow library and its make rules |
| `scripts/` | the project's own checks (floorplan, reset X, clock switch on the RTL and the netlist, scan shift, clocks, Liberty views, pin order, spare cells, base layers of a metal-only change) and the reports of area by role and setup slack by unit |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, interface, unit interfaces, design review, integration guide |
| `runs/` | the runs table, run records, report excerpts and pictures |
| `views/` | the text views of the last hand-off, generated by `make handoff-commit` |
