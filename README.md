# Disteghil PTD

The program-trace decompressor (PTD) turns the compressed instruction trace of
up to four target cores into 32-bit execution records for a USB 3 host. It
takes formatter words from the trace capture front end (live, `clk_live`,
118 MHz) or from the capture buffer (replay, `clk_mem`, 100 MHz), walks each
core's RV32IC code through its own image cache, and writes the records into a
FIFO that the host drains on `hclk` (125 MHz). It is one flat block in IHP
SG13G2, shaped as an L around the front end, with ten SRAM macros and about
33,000 logic cells. One layout serves the live, replay and scan shift modes.

![Routed layout, Metal3 to TopMetal1 (pass-1)](runs/ptd_routed.png)

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit of its inputs.
pass-1 is the first full pass of the frozen RTL: every stage to GDS and the
hand-off views, then `make signoff` (the whole sign-off run in the live,
replay and shift modes at the slow, typical and fast corners, and the
project's own checks). Its record is `runs/2026-12-20-first-pass.rst`.
Nothing is signed off. The whole sign-off run of pass-1 ended SIGNOFF FAIL:
27 checks passed (DRC, LVS, routing, antennas, grid, IR, power, gatesim,
equivalence, RTL match, crossings, clocks, constraints among them), and
`slack` and `electrical` failed. The rows of `signoff/pending` were written
while that run went, so it did not read them; a run of the two failing
checks with them (`--only slack,electrical`) reads both as OPEN.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | 0 or better, with the specification's periods, uncertainties and 5% OCV | -0.168 ns in live and replay at the slow corner on 3 endpoints (`reg_addr` to `reg_rdata` of the register port); met everywhere else | pass-1 (sign-off), 3e7b62d |
| Hold, every mode and corner | 0 or better, 0.05 ns uncertainty | met in every mode at every corner, worst +0.024 ns | pass-1 (sign-off), 3e7b62d |
| Design rules (slew, load, fanout) | Liberty's and the SDC's limits | 8 SRAM data inputs over the 0.595 ns slew limit (worst 0.847 ns), 5 register outputs over 300 fF (worst 335.5 fF), slow corner; fanout met | pass-1 (sign-off), 3e7b62d |
| CCLK insertion | 3.0 ns or less from `clk_live` and from `clk_mem`, legs within 0.3 ns | 2.753 ns live, 2.717 ns replay, legs 0.036 ns apart (slow, extracted) | pass-1 (clock report), 3e7b62d |
| Skew | 0.6 ns or less in every domain | CCLK 0.591 ns, `clk_mem` 0.284 ns, `hclk` 0.042 ns, `clk_live` 0.127 ns, `sclk` over every tree 0.591 ns (slow, extracted) | pass-1 (clock report), 3e7b62d |
| CCLK phase | 4.2 ns or more | 4.210 ns at the switch output; 4.169 ns at 139 deformatter registers (live, slow, extracted) | pass-1 (clock report), 3e7b62d |
| Clock switch | 8 `clk_mem` cycles or less | 7.24 cycles worst (zero-delay unit bench) | `make test-clock-switch`, f6eb90f |
| Sequential IPC | 0.99 or more | 0.996 (32-bit 0.998, 16-bit 0.9987, mixed 0.9986) | pass-1 (sign-off bench), 3e7b62d |
| Input words per cycle | 0.99 or more | 1.0 | pass-1 (sign-off bench), 3e7b62d |
| Size | about 32,000 logic cells | 32,796 logic cells at `WAYPOINT_DEPTH` 4, 0.531 mm2 synthesized | pass-1 (synthesis), 3e7b62d |
| Outline | 3:2 L less a notch of about a sixth, 53% starting utilization | 2479.68 x 1653.12 um less 886.56 x 769.44 um (16.6%), 53.0% at the floorplan, 55.7% placed | pass-1, 3e7b62d |
| Static IR drop | 3% or less per rail | 0.19% on VDD (2.34 mV) and on VSS (2.30 mV) | pass-1 (sign-off), 3e7b62d |
| Coverage | 90% of lines and branches | 98.5% lines, 98.1% branches | signoff coverage, f6eb90f; passed again in pass-1 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | signoff mutants, f6eb90f; passed again in pass-1 |
| Routing, DRC, LVS, antennas | none allowed | sign-off routing, antenna, DRC (the kit's main and extra rules) and LVS pass; 0 router violations, 0 antenna nets | pass-1 (sign-off), 3e7b62d |
| Scan | every chain shifts | 8 chains of 742 or 743 flip-flops, 5 lockup latches, all shift on the final netlist | pass-1 (`make test-scan-shift`), 3e7b62d |


## Status

RTL freeze is declared: the RTL is frozen from commit dbdf578 (see "RTL
freeze" in `doc/plan.rst`), at 32,796 logic cells, 0.531 mm2 of synthesized
standard cells, 1.104 mm2 of macros and the L outline above. A later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`) and the design review table; the full RTL of every unit;
the reference model, the generated cases and the self-checking bench, whose
eleven runs all pass; coverage and mutants; the project's reset X check and
clock switch unit bench; the whole flow through synthesis, scan, the
L-shaped floorplan, the power grid, placement, scan stitching (eight
chains), the clock trees, routing, the timing ECO, fill, GDS and the
hand-off views (LEF with the L outline, Liberty for each corner, netlist,
SPEF, an SDC for each mode); the crossing list; `make signoff` from the
checkout to the whole sign-off run and the project's own checks. `make ci`
runs the function checks, synthesis to global placement and the early
sign-off check; it passed from clean clones at e9c4b9b, 6e6ec0e and fa1316d ("ci: 10 passed, 0 failed").

Open (the first three stand in `signoff/pending`, under sign-off keys or, for the clock report, a key of its own):

- Setup at the slow corner: -0.168 ns on three register port paths
  (`reg_addr` to `reg_rdata`) in live and replay mode, after the fast-corner
  ECO put a 0.61 ns delay cell on `reg_addr[2]` for hold.
- Design rules: slews at eight SRAM data inputs of the walker 2 and 3 caches
  (worst 0.847 ns, limit 0.595 ns) and loads of five cache registers'
  outputs (worst 335.5 fF, limit 300 fF), which the ECO's design-rule
  repair left unbuffered.
- The project's clock report fails one item: the CCLK phase at the
  deformatter's 139 registers is 4.169 ns in live mode at the slow corner
  (limit 4.2 ns), since the ECO split the deformatter's 32-sink clock
  buffer on its clock gate's output; every other item passes.
- The floorplan check runs on the stitched database before the clock tree:
  on the routed one it stops where it walks the wires for the notch. Its
  utilization section gives 57.9% over the L core for the final database
  (run by hand). In pass-1, `make signoff` ran it on the placed database,
  where it failed its scan item (chains not yet stitched); the target now
  names the stitched database, on which it passes.
- One mutant survives: a reset synchronizer stage of the live leg, which the
  forced release also clears in operation, so no port shows it; the
  synchronizer matters only in test mode.
- The layout of pass-1 was built in a side build folder with the scripts of
  3e7b62d and moved into `build/ptd`; `make signoff` found every stage up to
  date. A from-scratch `make signoff` of that commit has not been run end
  to end in one go.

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
| `make views` | every stage to the clock trees (`cts`), routing (`route`), the timing ECO on the extracted design (`eco`), fill and GDS (`finish`) and the hand-off views in `build/ptd/views` (about 1.5 hours on 8 threads) |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the whole sign-off run and the project's own checks: reset X, clock switch, scan shift on the final netlist, clock report on the extracted design, floorplan and utilization over the L (about 3.5 hours; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make test-scan-shift-bad`, `make test-clock-report`, `make test-check-floorplan`, `make test-bad-inputs` | each own check on a planted fault, which it must fail |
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
