# Disteghil PTD

The program-trace decompressor (PTD) turns the compressed instruction trace of
up to four target cores into 32-bit execution records for a USB 3 host. It
takes formatter words from the trace capture front end (live, `clk_live`,
118 MHz) or from the capture buffer (replay, `clk_mem`, 100 MHz), walks each
core's RV32IC code through its own image cache, and writes the records into a
FIFO that the host drains on `hclk` (125 MHz). It is one flat block in IHP
SG13G2, shaped as an L around the front end, with ten SRAM macros and about
33,000 logic cells. One layout serves the live, replay and scan shift modes.

![Final layout of pass-3: SRAM macros in grey, cells coloured by unit, the L around the front end's notch, pins in black, routing faint](runs/ptd_final.png)

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit of its inputs.
pass-3 is `make signoff SIGNOFF_ARGS=--record` in a fresh clone at c0336a2,
from synthesis through routing and two ECO sessions under make; the other
five ECO sessions ran by hand with the ECO rule's commands after two fixes
of the ECO script (89014d9, 168a665), and make then went on to GDS, the
views, the whole sign-off run and the own checks. Its record is
`runs/2026-12-21-third-pass.rst`. The project's own checks were also run
on pass-3's final database in a side folder: the clock report and the scan,
reset and switch checks at 71d156a, and the views with their checks at
a82c219, which reads the maximum RC at the slow corner and the minimum at
the fast one, as sign-off reads them.

The whole sign-off run of pass-3 ended SIGNOFF PASS: 29 checks passed
(setup and hold in every mode at the slow, typical and fast corners,
electrical, DRC with the kit's main and extra rules, LVS, routing,
antennas, grid, IR, power, gatesim, equivalence, crossings, clocks,
constraints, bench, coverage, mutants and goals among them), with
`signoff/pending` empty (`runs/pass-3/signoff.txt`). The design is still
not signed off, because the project's clock report and the switch test on
the netlist fail on that layout (Open, below).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | 0 or better, with the specification's periods, uncertainties and 5% OCV | met in every mode and corner; worst flip-flop path +0.032 ns (CCLK, live, slow), replay +0.310 ns; 0 ns at a borrowing lockup latch | pass-3 (sign-off), 168a665 |
| Hold, every mode and corner | 0 or better, 0.05 ns uncertainty | met in every mode and corner, worst +0.092 ns (fast, at an SRAM input) | pass-3 (sign-off), 168a665 |
| Design rules (slew, load, fanout) | Liberty's and the SDC's limits | met: slews, loads and fanout, SRAM output loads included (28 of 28 items) | pass-3 (sign-off), 168a665 |
| CCLK insertion | 3.0 ns or less from `clk_live` and from `clk_mem` at the latest sink, legs within 0.3 ns | missed: 3.160 ns live and 3.124 ns replay at the latest register (slow, maximum RC); mean 2.969 and 2.934 ns; legs 0.036 ns apart | pass-3 (clock report), 71d156a |
| Skew over every sink, SRAM clock pins included | 0.6 ns or less in every domain | CCLK 0.545 ns (slow) and 0.217 ns (fast) in live and replay, CCLK with `clk_mem` in replay 0.545 ns; `clk_mem` 0.365 ns, `hclk` 0.413 ns, `clk_live` 0.124 ns; missed: `sclk` over every tree in shift 0.998 ns (slow) | pass-3 (clock report), 71d156a |
| CCLK phase | 4.2 ns or more | 4.201 ns at the registers and 4.211 ns at the switch output (live, slow); missed at the SRAM clock pins: 4.146 ns slow, 4.195 ns fast | pass-3 (clock report), 71d156a |
| Clock switch | within 8 `clk_mem` cycles, no CCLK phase under 4.2 ns | RTL: all six cases pass, 6.82 cycles worst; final netlist with SDF: four cases pass, 7.11 cycles worst (slow), but a release off a stopped-high `clk_live` leaves a CCLK low phase of 1.361 ns (slow) and 3.531 ns (fast), and 2.676 ns when `clk_live` restarts inside it | `make test-switch-rtl`, `make test-switch-netlist` on pass-3, 71d156a |
| Sequential IPC | 0.99 or more | 0.996 (32-bit 0.998, 16-bit 0.9987, mixed 0.9986) | pass-2 (sign-off bench), e00d5f6; bench passed again in pass-3 |
| Input words per cycle | 0.99 or more | 1.0 | pass-2 (sign-off bench), e00d5f6; bench passed again in pass-3 |
| Size | about 32,000 logic cells | 32,796 logic cells at `WAYPOINT_DEPTH` 4, 0.531 mm2 synthesized; 0.798 mm2 of standard cells in the final layout (breakdown in the pass-3 record) | pass-3 (synthesis, `scripts/cell_area.tcl`), c0336a2 |
| Outline | 3:2 L less a notch of about a sixth, 53% starting utilization | 2479.68 x 1653.12 um less 886.56 x 769.44 um (16.6%), 53.0% at the floorplan; die area 4,099,210 um2 against the goal of 4,100,000 | pass-3 (floorplan), c0336a2 |
| Static IR drop | 3% or less per rail | 0.18% on VDD (2.17 mV), 0.25% on VSS (2.96 mV), at 70.1 mW | pass-3 (sign-off), 168a665 |
| Coverage | 90% of lines and branches | 98.5% lines, 98.1% branches | signoff coverage, f6eb90f; passed again in pass-3 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | signoff mutants, f6eb90f; passed again in pass-3 |
| Routing, DRC, LVS, antennas | none allowed | sign-off DRC (the kit's main and extra rules), LVS, routing and antenna checks pass; 0 router violations and 0 antenna nets | pass-3 (sign-off), 168a665 |
| Scan | every chain shifts | 8 chains of 742 or 743 flip-flops, 5 lockup latches, all shift on the final netlist | pass-3 (`make test-scan-shift`), 71d156a |
| Hand-off views | Liberty of each mode at each corner equal to the flat block | every model within 5 ps of the flat block's setup, hold and clock-to-output; pin order and LEF agree | pass-3 (`make check-liberty`, `make check-pin-order`), a82c219 |

## Status

RTL freeze is declared: the RTL is frozen from commit dbdf578 (see "RTL
freeze" in `doc/plan.rst`). A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

Nothing is signed off, and release 1.0 is not made: the project's clock
report and the switch test on the netlist still fail (below).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`), the design review table with the closure findings, and
the integration guide; the full RTL of every unit; the reference model,
the generated cases and the self-checking bench; coverage and mutants; the
reset X check, the clock switch unit bench and the switch cases on the RTL;
the whole flow from synthesis to GDS and the hand-off views with their
manifest; in pass-3, every check of the sign-off run (SIGNOFF PASS, 29 checks);
CCLK skew over every sink, the CCLK legs and the phase at the registers and
the switch output; scan shift on the final netlist; the floorplan and scan
targets (63 of 63 on the final database, 58.6% over the L); the Liberty
models against the flat block, and the pin order against the LEF. `make
ci` passed from a clean clone at da092d7 ("ci: 12 passed, 0 failed").

Open (the first four stand in `signoff/pending` under keys of their own,
with their best figures, and so does the netlist switch fault):

- CCLK insertion at the latest sink: 3.160 ns (limit 3.0 ns), slow,
  maximum RC, pass-3. Before the ECO padded the leaves on the extracted
  routes, the latest sink read 2.841 ns at nominal RC, and the ECO then
  padded every leaf up to the latest one, where only the sinks more than
  the skew window ahead of it needed pads. The next step is an ECO balance
  that pads only the early sinks and leaves the latest where it is.
- CCLK phase at two SRAM clock pins: 4.146 ns (slow) and 4.195 ns (fast),
  limit 4.2 ns. Their pads are chains of up to six `sg13g2_buf_2`, whose
  rise and fall do not match; the registers' pads alternate cells for that,
  the SRAM pins' do not yet.
- `sclk` skew over every tree in shift mode: 0.998 ns (slow). The tree
  stage balances the `sclk` branches of the `clk_mem` and `hclk` trees to
  CCLK, and the ECO's CCLK pads then moved CCLK 0.2 to 0.4 ns later; the
  shift balance has to follow the ECO.
- The clock switch on the netlist with SDF: a forced release off a
  stopped-high `clk_live` leaves a CCLK low phase of 1.361 ns (pass-3,
  slow; 1.420 ns on pass-2's netlist). The switch's own `clk_mem`
  registers are padded to the CCLK mean insertion in replay mode, so the
  release's second step reaches the OR about 4.4 ns after its falling
  `clk_mem` edge, while the `clk_mem` leg's next rising edge arrives 5.9 ns
  after it. Even without that padding the gates leave about 3.5 ns, so the
  `clk_mem` gate must open later after the second step, which is an RTL
  change; the netlist fault `switch_force_on_step_one` of
  `signoff/ptd.toml` cannot pass its clean run until then.
- One mutant survives: a reset synchronizer stage of the live leg, which the
  forced release also clears in operation and the test mode bypasses, so no
  port shows it.

## Building and testing

The test command is `make ci`. It runs, in order: the model's unit tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, the
project's reset and clock switch checks with their bad-input variants, the
switch cases on the RTL with their bad inputs, synthesis through global
placement with the flow check, the early sign-off check on the placed
database, and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 20 minutes ("ci: 12 passed, 0 failed" from a clean clone at da092d7, 18 minutes on 10 threads) |
| `make place` | synthesis, floorplan, grid and placement, with timing in every mode |
| `make views` | every stage to the clock trees (`cts`), routing (`route`), the timing ECO on the extracted design (`eco`), fill and GDS (`finish`), then the hand-off in `build/ptd/handoff` (below) |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off, then the whole sign-off run and the project's own checks: reset X, clock switch unit bench, scan shift on the final netlist, clock report on the extracted design, floorplan, scan chains and utilization over the L on the final database, the Liberty and pin order checks, and the switch cases on the final netlist with SDF delays (about 4 hours; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make test-scan-shift-bad`, `make test-clock-report`, `make test-check-floorplan`, `make test-bad-inputs`, `make test-switch-rtl-bad`, `make test-switch-netlist-bad`, `make test-check-liberty-bad`, `make test-check-pin-order-bad` | each own check on a planted fault, which it must fail |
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

`views/` holds the text views of pass-3 (built by `make views` of a82c219 on
pass-3's final database), generated files that `[[rebuilt]]` in
`signoff/ptd.toml` compares with each new build. `doc/integration.rst` is
the guide for the chip integrator.

Build outputs go to `build/`, which may be a link to a cache folder.

The project needs these tools on the path: `signoff` (the sign-off command of
this machine, which judges the design; only its SIGNOFF PASS counts as signed
off), Yosys 0.69 with `read_slang`, OpenROAD with OpenSTA, Verilator 5,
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
