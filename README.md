# Disteghil PTD

The program-trace decompressor (PTD) turns the compressed instruction trace of
up to four target cores into 32-bit execution records for a USB 3 host. It
reads formatter words from the trace capture front end (live, `clk_live`,
118 MHz) or the capture buffer (replay, `clk_mem`, 100 MHz), walks each core's
RV32IC code through its own image cache, and writes records into a FIFO that
the host drains on `hclk` (125 MHz). It is one flat block in IHP SG13G2, an L
around the front end with ten SRAM macros and about 33,000 logic cells. One
layout serves the live, replay and scan shift modes.

![Final layout of release 1.1 (run rel11, commit 0130d47)](runs/ptd_final.png)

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

## Targets and results

The figures are release 1.1's, from the sign-off command and the own checks
of its release run rel11 (`runs/2026-12-23-release-1.1.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | 0 or better, with 5% OCV | met, 60 of 60 items | rel11, 0130d47 |
| Hold, every mode and corner | 0 or better, 0.05 ns uncertainty | +0.076 ns (fast corner) | rel11, 0130d47 |
| Design rules (slew, load, fanout) | Liberty's and the SDC's limits | met, 28 of 28 items, clock slew 107.7 ps (150 ps) | rel11, 0130d47 |
| CCLK insertion | 3.0 ns or less from either source, legs within 0.3 ns | 2.831 ns live, 2.759 ns replay (slow); legs 0.072 ns apart | rel11, 0130d47 |
| Skew over every sink | 0.6 ns or less in every domain | 0.460 ns at worst (CCLK with `clk_mem`, replay, slow) | rel11, 0130d47 |
| CCLK phase | 4.2 ns or more | 4.201, 4.204, 4.224 ns at the registers (slow, typical, fast) | rel11, 0130d47 |
| Clock switch | within 8 `clk_mem` cycles, no CCLK phase under 4.2 ns | all 6 cases pass on the netlist with SDF (slow, fast), at most 7.23 cycles, phase 4.215 ns or more | rel11, 0130d47 |
| Sequential IPC | 0.99 or more | 0.996 | rel11, 0130d47 |
| Input words per cycle | 0.99 or more | 1.0 | rel11, 0130d47 |
| Size | about 32,000 logic cells | 32,800 logic cells in synthesis; 0.802 mm2 of cells in the layout | rel11, 0130d47 |
| Outline | 3:2 L less a notch of about a sixth, 53% starting utilization | 2479.68 x 1653.12 um less 886.56 x 769.44 um (16.6%), 53.0% at the floorplan, 58.7% final | rel11, 0130d47 |
| Static IR drop | 3% or less per rail | 0.27% VDD, 0.20% VSS | rel11, 0130d47 |
| Coverage | 90% of lines and branches | 98.5% lines, 98.3% branches | rel11, 0130d47 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | rel11, 0130d47 |
| Routing, DRC, LVS, antennas | none allowed | pass; 0 router violations, 0 antenna nets | rel11, 0130d47 |
| Scan | every chain shifts | 8 of 8 chains (742 or 743 flip-flops) | rel11, 0130d47 |
| Hand-off views | Liberty equal to the flat block | 9 of 9 within 5 ps; views rebuilt 14 of 14 | rel11, 0130d47 |
| Spare cells | a group within 200 um of each logic cell, 1 to 2% | 181.1 um at most; 1.68% | rel11, 0130d47 |
| Metal-only change | base layers unchanged, netlist equal to the changed RTL | trial: both hold; 9 of 9 layout checks pass | rel11 database, e05b765 |

## Status

Release 1.1 is signed off at commit 0130d47. Its run rel11, `make signoff
THREADS=8 SIGNOFF_ARGS=--release` from an empty build folder, ended SIGNOFF
PASS with nothing pending, and every own check passed. Releases 1.0.1 (0064aa1)
and 1.0 (aa78fe4) came before it. The history is in `doc/release_notes.rst`
and `runs/`.

Closed:

- The documents in `doc/`, the RTL (frozen from dbdf578, changed since only
  in the clock switch, 2cbb5e5), the reference model and the bench.
- The flow to GDS, and hand-off views that rebuild to the byte (1.0.1).
- Every own check, each seen to fail on its planted fault on rel11's
  databases.
- The spare cells and the metal-only change stage with its trial (1.1,
  0130d47), and after it the fixes of review S4 and S9.
- `make ci` passed on a clean clone of 3788dd6 ("ci: 15 passed, 0 failed").
  Later commits change only documents and records.

Open (none is in `signoff/pending`; see Open items in `doc/release_notes.rst`):

- Release 1.2 (the CCLK hand-over at a core reset, review C17) is in progress.
- CCLK gives pulses down to 0.039 ns during a core reset in an uncommitted
  RTL probe, unspecified and untested (review C17).
- The CCLK phase at the registers is 4.201 ns (slow) and 4.204 ns (typical),
  1 and 4 ps over 4.2 ns.
- In live mode CCLK keeps 4.2 ns only if `clk_live` has 49.976% to 50.024%
  duty cycle.
- Spare-cell plan review S1 and S10 are open, and S3, S5, S6, S7, S8 and S11
  partly fixed.
- Mutant survivors 31 (proved equivalent by `make test-parser-proof`) and 13
  (no stated rule that a test could hold it to).
- The release run leaves out the kit's extra DRC rules (all 862 passed in a
  run of their own), and density was not checked.
- The `faults` check's copies lacked 71 built files over 1 MB, but caught
  both planted faults.
- The netlist switch test runs in Icarus, without SDF timing checks or data
  net wire delays.

## Building and testing

`make ci` is the CI test. It runs the model's unit tests, the sign-off checks
`lock`, `design`, `bench`, `coverage` and `mutants`, the own RTL checks with
their bad inputs, and synthesis through global placement with the flow, early
sign-off and floorplan checks.

| Command | What it does |
|---|---|
| `make ci` | the checks above (18 to 22 min on 6 threads) |
| `make place` | synthesis, floorplan, grid and placement, timed in every mode |
| `make views` | every stage (`cts`, `route`, `eco`, `closure`, `drive`, `phase`, `finish`) to GDS, then the hand-off |
| `make signoff` | every stage, the whole sign-off run and the own checks (3 h 50 min for rel11) |
| `make test-scan-shift-bad`, `make test-clock-report`, `make test-check-floorplan`, `make test-bad-inputs`, `make test-switch-rtl-bad`, `make test-switch-netlist-bad`, `make test-check-liberty-bad`, `make test-check-pin-order-bad`, `make test-parser-proof-bad`, `make test-bench-bad` | each own check on a planted fault, which it must fail |
| `make spare`, `make check-spares`, `make check-spares-stages`, `make test-check-spares-bad` | the spare-cell stage, and the spare check on the final or every stage's database and on two bad inputs |
| `make eco-trial`, `make check-base-layers`, `make eco-trial-equiv`, `make test-check-base-layers-bad`, `make test-eco-trial-equiv-bad`, `make eco-trial-clock-report`, `make eco-trial-signoff` | the metal-only change trial (`ECO_FILE` names the change) and its checks, with bad inputs |
| `make slack-by-unit` | the worst setup slack at each unit's registers |
| `make test-switch-netlist-typical` | the netlist switch cases at the typical corner |
| `make views-twice` | two more hand-off builds, compared byte for byte |
| `make exception-breakdown`, `make test-exception-breakdown-bad` | each mode's timing exceptions and their endpoints, and three planted faults |
| `scripts/phase_trial.sh`, `scripts/clock_path_trace.tcl` | trials of the CCLK phase by unit and of one register's clock path |
| `make final-image` | draws `runs/ptd_final.png` |
| `make handoff-commit` | copies the hand-off's text views into `views/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

Run a release as `make signoff THREADS=8 SIGNOFF_ARGS=--release`, since the
layout repeats only at a fixed thread count. `SIGNOFF_ARGS=--record`, in a run
of its own, renews `runs/signoff.csv`.

The hand-off is in `build/ptd/handoff`, with checksums in `manifest.txt`:

| File | Contents |
|---|---|
| `ptd.gds`, `ptd.lef` | the filled layout and its abstract (top cell `ptd`) |
| `ptd_{live,replay,shift}_{slow,typical,fast}.lib` | Liberty of each mode at each corner |
| `ptd.v`, `ptd_rc{max,nom,min}.spef` | the final netlist, and its parasitics at three RC corners |
| `ptd_{live,replay,shift}.sdc`, `ptd_*_source.sdc` | each mode's SDC as timed, and the source SDCs |
| `ptd_live_pins.txt` | the live pin order agreed with the front end |

`views/` holds release 1.1's text views, which sign-off's `rebuilt` check
compares with each build, and `doc/integration.rst` is the integrator's guide.
`build/` may be a link to a cache folder.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
whose SIGNOFF PASS alone counts as signed off), Yosys 0.69 with `read_slang`, SymbiYosys with Yices 2, OpenROAD with
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout with its Python module
(`$PYTHON_EXE`), Python 3.11 and GNU make, and the IHP SG13G2 kit under
`$PDK_ROOT` with the OpenROAD flow's platform files under `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ptd` |
| `tb/` | the self-checking top-level bench |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/` | generated cases and the project's own unit benches |
| `constraints/` | one SDC per mode (live, replay, shift) |
| `flow/` | the Tcl flow library and its make rules |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, interface, unit interfaces, design review, integration guide, release notes |
| `runs/` | the runs table, run records, report excerpts and pictures |
| `views/` | the text views of the last hand-off |
