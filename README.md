# Disteghil PTD

The program-trace decompressor (PTD) turns the compressed instruction trace of
up to four target cores into 32-bit execution records for a USB 3 host. It
takes formatter words from the trace capture front end (live, `clk_live`,
118 MHz) or from the capture buffer (replay, `clk_mem`, 100 MHz), walks each
core's RV32IC code through its own image cache, and writes the records into a
FIFO that the host drains on `hclk` (125 MHz). It is one flat block in IHP
SG13G2, shaped as an L around the front end, with ten SRAM macros and about
33,000 logic cells. One layout serves the live, replay and scan shift modes.

![Placed layout](runs/ptd_placed.png)

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit of its inputs.
Timing before the clock tree uses ideal clocks and placement parasitics, so
it is an estimate, not a sign-off figure. Nothing here is signed off yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, live CCLK | 8.474 ns, 0.25 ns uncertainty, 5% OCV, slow corner | WNS +0.017 ns (placed, ideal clocks) | place-3, f6eb90f |
| Setup, replay CCLK | 10.0 ns, 0.30 ns uncertainty | WNS +1.493 ns (placed, ideal clocks) | place-3, f6eb90f |
| Setup, HCLK | 8.0 ns, 0.24 ns uncertainty | WNS +0.055 ns (placed, ideal clocks) | place-3, f6eb90f |
| Setup, shift | 40 ns | WNS +1.872 ns (placed, ideal clocks) | place-3, f6eb90f |
| Hold, slow and fast corners | 0.05 ns uncertainty | -0.016 ns slow, -0.118 ns fast (extracted) | route trial |
| CCLK insertion | 3.0 ns or less, legs within 0.3 ns | 2.731 ns live, 2.699 ns replay, legs 0.033 ns apart (extracted, slow) | route trial, see `runs/2026-12-20-cts-trial.rst` |
| Skew | 0.6 ns or less in every domain | CCLK 0.564 ns, sclk over every tree 0.564 ns (extracted, slow) | route trial |
| Clock switch | 8 `clk_mem` cycles or less, no CCLK phase under 4.2 ns | 7.24 cycles worst, shortest phase 4.237 ns (zero-delay unit bench) | `make test-clock-switch`, f6eb90f |
| Sequential IPC | 0.99 or more | 0.996 (32-bit 0.998, 16-bit 0.9987, mixed 0.9986) | bench, f6eb90f |
| Input words per cycle | 0.99 or more | 1.0 | bench, f6eb90f |
| Size | about 32,000 logic cells | 32,796 at `WAYPOINT_DEPTH` 4 | place-3, f6eb90f |
| Outline | 3:2 L less a notch of about a sixth, 53% starting utilization | 2479.68 x 1653.12 um less 886.56 x 769.44 um (16.6%), 53.0% at the floorplan, 55.7% placed | place-3, f6eb90f |
| Static IR drop | 3% or less per rail | 0.13% estimated from the grid derivation, not measured | |
| Coverage | 90% of lines and branches | 98.5% lines, 98.1% branches | signoff coverage, f6eb90f |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | signoff mutants, f6eb90f |
| Routing, DRC, LVS, antennas, power | none allowed | router 0 violations, 0 antenna nets on the trial; sign-off DRC, LVS and power not run | route trial |


## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`) and the design review table; the full RTL of every unit;
the reference model, the generated cases and the self-checking bench, whose
eleven runs all pass; coverage and mutants; the project's reset X check and
clock switch unit bench; the flow through synthesis, scan replacement, the
L-shaped floorplan, the power grid, placement and scan stitching (eight
chains); the mode constraints, which pass the early sign-off check; and the
floorplan check. `make ci` runs all of these.

Open:

- The clock trees, routing, GDS and hand-off views. Scripts exist in
  `flow/cts.tcl`, `flow/route.tcl`, `flow/finish.tcl` and `flow/views.tcl`.
  A trial on the RTL before f6eb90f took them through routing, GDS and
  extraction: 0 router violations and 0 antenna nets, but live setup -0.689
  ns and fast hold -0.118 ns on the extracted design. No committed run has
  gone through them, so there is no whole sign-off run and no
  `runs/signoff.csv` yet.
- `make signoff` and the clock report (`scripts/clock_report.tcl`) have not
  run on a routed design, and the scan shift simulation has run only on the
  stitched, placed netlist.
- Hold is not repaired before the clock tree, and every setup figure above
  comes from placement with ideal clocks.
- One mutant survives: a reset synchronizer stage of the live leg, which the
  forced release also clears in operation, so no port shows it; the
  synchronizer matters only in test mode.
- RTL freeze is not declared.


## Building and testing

The test command is `make ci`. It runs, in order: the model's unit tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, the
project's reset and clock switch checks with their bad-input variants,
synthesis through global placement with the flow check, the early sign-off
check on the placed database, and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 20 minutes |
| `make place` | synthesis, floorplan, grid and placement, with timing in every mode |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the whole sign-off and the project's own scripts (hours) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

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
| `scripts/` | the project's own checks (floorplan, reset X, clock switch, scan shift, clocks) |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, interface, unit interfaces, design review |
| `runs/` | the runs table, run records, report excerpts and pictures |
