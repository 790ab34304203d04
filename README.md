# Disteghil PTD

The program-trace decompressor (PTD) turns the compressed instruction trace of
up to four target cores into 32-bit execution records for a USB 3 host. It
takes formatter words from the trace capture front end (live, `clk_live`,
118 MHz) or from the capture buffer (replay, `clk_mem`, 100 MHz), walks each
core's RV32IC code through its own image cache, and writes the records into a
FIFO that the host drains on `hclk` (125 MHz). It is one flat block in IHP
SG13G2, shaped as an L around the front end, with ten SRAM macros and about
33,000 logic cells. One layout serves the live, replay and scan shift modes.

![Final layout of pass-4: SRAM macros in grey, cells coloured by unit, the L around the front end's notch, pins in black, routing faint](runs/ptd_final.png)

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit of its inputs.
pass-4 is the latest layout. Its stages from synthesis to routing are
pass-3's, reused from pass-3's build folder because their input stamps
(content hashes of the RTL, scripts, constraints and tool versions) are
unchanged since c0336a2. The ECO (6358746), the closure and drive stages,
fill, GDS and the views (89d2d89) ran under make in a clean clone, and the
whole sign-off run is `make signoff SIGNOFF_ARGS=--record` in a clean
clone of dcd8b21 on that build folder, where make found every stage up to
date. The project's own checks ran on the same final database in a side
folder from a clean clone of 6358746 (the same scripts). Its record is
`runs/2026-12-21-fourth-pass.rst`.

The whole sign-off run of pass-4 ended SIGNOFF OPEN: 30 checks passed
(setup and hold in every mode at the slow, typical and fast corners,
electrical, DRC with the kit's main and extra rules, LVS, routing,
antennas, grid, IR, power, gatesim, equivalence, crossings, clocks,
constraints, bench, coverage, mutants, rebuilt views and goals among them),
and `faults` is open: of its two planted switch faults, one is caught, and
the other (`switch_force_on_step_one`) stands in `signoff/pending`, since
its clean run is the netlist switch case that fails (`runs/pass-4/signoff.txt`).
The project's clock report passes every item on the same final database.
The design is not signed off, because the switch test on the netlist fails
(Open, below).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | 0 or better, with the specification's periods, uncertainties and 5% OCV | met in every mode and corner; worst flip-flop path +0.12 ns (CCLK, live, slow, maximum RC, in the views' timing of the same database); 0 ns at a borrowing lockup latch | pass-4 (sign-off `slack`, views), 89d2d89 |
| Hold, every mode and corner | 0 or better, 0.05 ns uncertainty | met in every mode and corner, worst +0.087 ns (shift, fast), +0.201 ns in live and replay at the fast corner | pass-4 (sign-off), 89d2d89 |
| Design rules (slew, load, fanout) | Liberty's and the SDC's limits | met: slews, loads and fanout, SRAM output loads included (28 of 28 items) | pass-4 (sign-off), 89d2d89 |
| CCLK insertion | 3.0 ns or less from `clk_live` and from `clk_mem` at the latest sink, legs within 0.3 ns | met: 2.896 ns live and 2.861 ns replay at the latest register (slow, maximum RC), 1.244 ns fast; mean 2.753 ns live; legs 0.036 ns apart | pass-4 (clock report), 6358746 scripts on the final database of 89d2d89 |
| Skew over every sink, SRAM clock pins included | 0.6 ns or less in every domain | met: CCLK 0.394 ns (slow) and 0.215 ns (fast) in live and replay, CCLK with `clk_mem` in replay 0.510 ns; `clk_mem` 0.365 ns, `hclk` 0.413 ns, `clk_live` 0.124 ns; `sclk` over every tree in shift 0.429 ns (slow) | pass-4 (clock report) |
| CCLK phase | 4.2 ns or more | met: 4.209 ns at the registers, 4.215 ns at the SRAM clock pins and 4.211 ns at the switch output (live, slow); 4.222, 4.226 and 4.226 ns fast | pass-4 (clock report) |
| Clock switch | within 8 `clk_mem` cycles, no CCLK phase under 4.2 ns | RTL: all six cases pass, 6.82 cycles worst; final netlist with SDF: four cases pass, 7.11 cycles worst (slow), but a release off a stopped-high `clk_live` leaves a CCLK low phase of 1.382 ns (slow) and 3.538 ns (fast), and 2.676 ns when `clk_live` restarts inside it (missed, open) | `make test-switch-rtl`, `make test-switch-netlist` on pass-4 |
| Sequential IPC | 0.99 or more | 0.996 (32-bit 0.998, 16-bit 0.9987, mixed 0.9986) | pass-2 (sign-off bench), e00d5f6; bench passed again in pass-3 and pass-4 |
| Input words per cycle | 0.99 or more | 1.0 | pass-2 (sign-off bench), e00d5f6; bench passed again in pass-3 and pass-4 |
| Size | about 32,000 logic cells | 32,796 logic cells at `WAYPOINT_DEPTH` 4, 0.531 mm2 synthesized; 0.788 mm2 of standard cells in pass-4's final layout (0.798 mm2 in pass-3, breakdown in the pass-3 record) | pass-3 (synthesis, `scripts/cell_area.tcl`), c0336a2; pass-4 (floorplan check on the final database) |
| Outline | 3:2 L less a notch of about a sixth, 53% starting utilization | 2479.68 x 1653.12 um less 886.56 x 769.44 um (16.6%), 53.0% at the floorplan; die area 4,099,210 um2 against the goal of 4,100,000 | pass-3 (floorplan), c0336a2 |
| Static IR drop | 3% or less per rail | 0.19% on VDD (2.23 mV), 0.24% on VSS (2.94 mV), at 66.3 mW | pass-4 (sign-off), 89d2d89 |
| Coverage | 90% of lines and branches | 98.5% lines, 98.1% branches | signoff coverage, f6eb90f; passed again in pass-3 and pass-4 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | signoff mutants, f6eb90f; passed again in pass-3 and pass-4 |
| Routing, DRC, LVS, antennas | none allowed | sign-off DRC (the kit's main and extra rules), LVS, routing and antenna checks pass; 0 router violations and 0 antenna nets after every ECO, closure and drive session | pass-4 (sign-off), 89d2d89 |
| Scan | every chain shifts | 8 chains of 742 or 743 flip-flops, 5 lockup latches, all shift on the final netlist | pass-4 (`make test-scan-shift`), 6358746 scripts |
| Hand-off views | Liberty of each mode at each corner equal to the flat block | every model within 5 ps of the flat block's setup, hold and clock-to-output; pin order and LEF agree | pass-4 (`make check-liberty`, `make check-pin-order`), 6358746 scripts on the views of 89d2d89 |

## Status

RTL freeze is declared: the RTL is frozen from commit dbdf578 (see "RTL
freeze" in `doc/plan.rst`). A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

Nothing is signed off, and release 1.0 is not made: the switch test on the
netlist still fails, and with it the sign-off's `faults` check stays open
(below).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`), the design review table with the closure findings, and
the integration guide; the full RTL of every unit; the reference model,
the generated cases and the self-checking bench; coverage and mutants; the
reset X check, the clock switch unit bench and the switch cases on the RTL;
the whole flow from synthesis to GDS, with the ECO, closure and drive
stages on the routed database, and the hand-off views with their manifest;
in pass-4, the whole sign-off run (SIGNOFF OPEN: 30 checks passed, `faults` open on the switch alone); every item of the clock
report: CCLK insertion at the latest sink, skew over every sink in every
domain, `sclk` over every tree, the legs, and the CCLK phase at the
registers, the SRAM clock pins and the switch output; scan shift on the final netlist; the floorplan and scan targets (63 of 63 on the final database, 58.2% over the L); the Liberty models against the flat block (9 of 9 within 5 ps), and the pin order against the LEF. `make ci`
passed from a clean clone at 6358746 ("ci: 12 passed, 0 failed"); the
flow scripts of later commits are not run by `make ci`.

Open (both stand in `signoff/pending` under keys of their own):

- The clock switch on the netlist with SDF: a forced release off a
  stopped-high `clk_live` leaves a CCLK low phase of 1.382 ns (pass-4,
  slow; 1.361 ns on pass-3's netlist). Step 2 of
  the release runs from a falling-edge register on the balanced `clk_mem`
  tree through the clear of the live leg synchronizer, and reaches the
  switch output about 4.4 ns after its edge, while the `clk_mem` leg's next
  rising edge arrives 5.9 ns after it. An RTL change that gave the
  `clk_mem` leg a whole cycle after step 2 (55defdd) passed the unit bench
  and the RTL switch cases, but made `live_ready` fall on a falling
  `clk_mem` edge after a stop, which the top-level bench refuses under the
  interface's rule that ports change on rising edges; it was reverted
  (6358746). The ways left, neither tried yet, are in the pass-4 record.
  The netlist fault `switch_force_on_step_one` of `signoff/ptd.toml`
  cannot pass its clean run until then. Release 1.0 is not made.
- Two mutants survive (28 of 30 caught, 2 more proved equivalent by the
  check; `signoff run --only mutants` at 5ebb0a6). Survivor 13 holds a
  reset synchronizer stage of the live leg at 1; the forced release also
  clears that leg in operation and the test mode bypasses it, so no port
  shows it. Survivor 31, new with the switch RTL of 2cbb5e5 since the draw
  follows the RTL, holds bit 0 of the parser state at 1 in the `HEADER`
  compare that loads `exception`. It adds loads only in `UNSYNCED`, whose
  only way out is a sync packet, and `exception` is read only in
  `ADDRESS`, which is entered only through a `HEADER` byte that loads it
  again, so no input sequence shows the mutant. `make test-parser-proof`
  proves this by k-induction (SymbiYosys, depth 30) on a miter of the
  parser against the mutant, in both readings of the stuck bit (on the
  load of `exception` alone, and on the compare it shares with
  `count_low`); `make test-parser-proof-bad` plants a stuck bit that a
  port shows, and the proof fails on it. The mutants check itself still
  counts the survivor, since its own equivalence proof leaves it open.

## Building and testing

The test command is `make ci`. It runs, in order: the model's unit tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, the
project's reset and clock switch checks with their bad-input variants, the
switch cases on the RTL with their bad inputs, the proof that mutant
survivor 31 is equivalent with its bad input, synthesis through global
placement with the flow check, the early sign-off check on the placed
database, and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 20 minutes ("ci: 12 passed, 0 failed" from a clean clone at 6358746, on 3 threads beside a layout run) |
| `make place` | synthesis, floorplan, grid and placement, with timing in every mode |
| `make views` | every stage to the clock trees (`cts`), routing (`route`), the timing ECO on the extracted design (`eco`), the useful-skew closure (`closure`) and drive (`drive`) stages, fill and GDS (`finish`), then the hand-off in `build/ptd/handoff` (below) |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off, then the whole sign-off run and the project's own checks: reset X, clock switch unit bench, scan shift on the final netlist, clock report on the extracted design, floorplan, scan chains and utilization over the L on the final database, the Liberty and pin order checks, and the switch cases on the final netlist with SDF delays (about 4 hours; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make test-scan-shift-bad`, `make test-clock-report`, `make test-check-floorplan`, `make test-bad-inputs`, `make test-switch-rtl-bad`, `make test-switch-netlist-bad`, `make test-check-liberty-bad`, `make test-check-pin-order-bad`, `make test-parser-proof-bad` | each own check on a planted fault, which it must fail |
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

`views/` holds the text views of pass-4 (built by `make views` of 89d2d89 on
pass-4's final database), generated files that `[[rebuilt]]` in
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
| `scripts/` | the project's own checks (floorplan, reset X, clock switch on the RTL and the netlist, scan shift, clocks, Liberty views, pin order) and the area by role |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, interface, unit interfaces, design review, integration guide |
| `runs/` | the runs table, run records, report excerpts and pictures |
| `views/` | the text views of the last hand-off, generated by `make handoff-commit` |
