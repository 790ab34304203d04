# Disteghil PTD

The program-trace decompressor (PTD) turns the compressed instruction trace of
up to four target cores into 32-bit execution records for a USB 3 host. It
reads formatter words from the trace capture front end (live, `clk_live`,
118 MHz) or the capture buffer (replay, `clk_mem`, 100 MHz), walks each core's
RV32IC code through its own image cache, and writes records into a FIFO that
the host drains on `hclk` (125 MHz). It is one flat block in IHP SG13G2, an L
around the front end with ten SRAM macros and about 33,000 logic cells. One
layout serves the live, replay and scan shift modes.

![Final layout of release 1.3 (release run rel19, commit 14b4123)](runs/ptd_final.png)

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

The layout figures are release 1.3's, from its release run rel19: a clean
clone at 14b4123 whose empty build folder ran `make views THREADS=8`, then
the sign-off command with `--release` at f672834 (SIGNOFF PASS, 32 passed)
and the own checks of `make signoff`'s list at 60d980a (all passed). Those
two later commits change only documents, `views/` and `runs/`, so no stage
ran again (`runs/2026-12-24-release-1.3.rst`, excerpts in
`runs/release-1.3/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | 0 or better, with 5% OCV | met, 60 of 60 items | rel19, 14b4123 |
| Hold, every mode and corner | 0 or better, 0.05 ns uncertainty | +0.086 ns (live and replay, fast corner) | rel19, 14b4123 |
| Design rules (slew, load, fanout) | Liberty's and the SDC's limits | met, 28 of 28 items; clocks 27 of 27 | rel19, 14b4123 |
| CCLK insertion | 3.0 ns or less from either source, legs within 0.3 ns | 2.826 ns live, 2.778 ns replay (slow); legs 0.047 ns apart | rel19, 14b4123 (`clock-report`) |
| Skew over every sink | 0.6 ns or less in every domain | 0.436 ns at worst (`sclk`, shift, slow) | rel19, 14b4123 (`clock-report`) |
| CCLK phase | 4.2 ns or more | 4.209, 4.206, 4.224 ns at the registers (slow, typical, fast) | rel19, 14b4123 (`clock-report`) |
| Clock switch | within 8 `clk_mem` cycles, no CCLK phase under 4.2 ns | 8 of 8 cases on the netlist with SDF at the slow and fast corners, at most 7.28 cycles; shortest phase 4.205 ns (slow) | rel19, 14b4123 (`test-switch-netlist`) |
| Core reset | CCLK from `clk_mem` by the fifth `clk_mem` edge, no phase under 4.2 ns (specification, Clock switch) | unit bench 8 of 8 seeds; `core_reset` on the netlist passes at the slow and fast corners, first `clk_mem` CCLK edge at the fifth edge at the latest in 60 resets | rel19, 14b4123 |
| Sequential IPC | 0.99 or more | 0.996 | rel19, 14b4123 |
| Input words per cycle | 0.99 or more | 1.0 | rel19, 14b4123 |
| Size | about 32,000 logic cells | 32,917 logic cells in synthesis (32,914 in sign-off's count); 0.800 mm2 of cells in the layout | rel19, 14b4123 |
| Outline | 3:2 L less a notch of about a sixth, 53% starting utilization | 2479.68 x 1653.12 um less 886.56 x 769.44 um (16.6%), 53.0% at the floorplan, 58.6% final (cells and macros over the L core) | rel19, 14b4123 |
| Static IR drop | 3% or less per rail | pass (`ir`, 2 of 2), 0.28% | rel19, 14b4123 |
| Power | recorded, within 2% of the committed figures | 65.42 mW (live, typical, workload run); `record` 20 of 20 | rel19, 14b4123 |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.1% of branches | rel19, 14b4123 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (survivors 5 and 30, see Open) | rel19, 14b4123 |
| Routing, DRC, LVS, antennas | none allowed | pass; 0 router violations, 0 antenna nets | rel19, 14b4123 |
| Netlist against the RTL | `equiv`, `rtl`, `gatesim` | 6 of 6, 6 of 6, 24 of 24 | rel19, 14b4123 |
| Scan | every chain shifts | 8 of 8 chains (742 or 743 flip-flops) | rel19, 14b4123 (`test-scan-shift`) |
| Refill port at a core reset | a request at the port stays until taken, no other request from before `rst_core_n` after it (interface specification, Refill port) | refill unit bench: 48 `rst_core_n` and 8 input-path-delay trials pass; release 1.2's logic fails | `make ci` at 14b4123 |
| Stream enable at the input stage | a word follows the STREAM_EN at its take (interface specification, Formatter words) | bench run `enable_epoch` passes; release 1.2's input stage fails (SYNC 00082474 for 00050000) | `make ci` at 14b4123 |
| Register access at a reset | no access taken while CTRL and SCRATCH are in reset, no CTRL write during `rst_host_n` (interface specification, Record port and register port) | bench run `registers` and the register port unit bench (132 writes) pass; release 1.2's and f214ec4's register ports fail | `make ci` at 14b4123 |
| Live request at a short core reset | no hazard at the live leg synchronizer (review K3) | clock switch unit bench with modelled clock-to-output delays, 8 of 8 seeds; release 1.2's live request fails | `make ci` at 14b4123; rel19 |
| Hand-off views | Liberty equal to the flat block | views rebuilt 14 of 14; `check-liberty` 9 models within 0.005 ns | rel19, 14b4123 |
| Spare cells | a group within 200 um of each logic cell, 1 to 2% | 180.4 um at most; 1.61% (53 groups); none in use | rel19, 14b4123 (`check-spares`) |

## Status

Release 1.3 is signed off: SIGNOFF PASS with `--release` on release run
rel19 (RTL 14b4123, sign-off run at f672834), and every own check passed
on its layout. Its RTL mends five faults of release 1.2 at the trace,
register and refill ports (review C19, K4, C20, K3 and C21) and two more
points found on its first RTL: the register port's access waits for the
reset of CTRL and SCRATCH as well (C22, `make test-register-port`), and
the clock switch's hold stages are the `sync_bit` `u_rst_hold` again, with
its reset tied off and the default reset value, which the sign-off `rtl`
check needs to pair its registers (the run record gives the failure of
rel17 and rel18). `make ci` passed at 14b4123 (17 passed). `views/` and
`runs/signoff.csv` are rel19's. Release 1.2 (9c0fe7a, signed off by rel15
at baee1de), 1.1 (0130d47), 1.0.1 (0064aa1) and 1.0 (aa78fe4) came before
it; the history is in `doc/release_notes.rst` and `runs/`.

Closed:

- Release 1.3's release run (rel19), with the record renewed.
- The five port faults and the two later points, each in its test: the
  top-level bench's `enable_epoch` and `registers` runs, the register port
  unit bench, the clock switch unit bench with modelled clock-to-output
  delays, and the refill engine unit bench with the capture buffer's
  input path delay. The older logic of each is a bad input that the test
  must fail (`make test-bench-bad`, `make test-bad-inputs`).
- Review rows K3 and K4.
- Every own check on the RTL and on rel19's layout, each seen to fail on
  its planted fault.

Open (see Open items in `doc/release_notes.rst`):

- Mutant survivor 5 (`u_refill_engine.memory_state` never reset): the
  top-level bench, which the `mutants` check runs, still lets it through;
  the refill unit bench's `rst_mem_n` trials fail it (`make
  test-bad-inputs`).
- Core reset review K8 (`refill_rsp_ready` during `rst_core_n` unstated) and
  K1 (a `clk_live` that restarts within the live gate latch's window at
  step 1 of a forced release or a core reset can still give a runt pulse).
- A register access whose request meets the assertion of `rst_host_n` or
  `rst_core_n` at an `hclk` edge may or may not take place, as the
  interface specification states. A CTRL write caught so at the assertion
  of `rst_host_n` alone can leave CTRL metastable for that cycle, since the
  asynchronous reset changes the write enable; this is not stated, and no
  test covers it.
- The clock switch unit bench models one clock-to-output delay a group of
  registers and the refill unit bench one input path delay (4.0 ns) and one
  direction of it; the K3 hand-over at the fourth delay stage is masked in
  the unit bench, since CTRL's reset drops the live selection first.
- In live mode CCLK keeps 4.2 ns only if `clk_live` has 49.976% to 50.024%
  duty cycle (rel19: 4.209 ns at the registers, slow).
- The top-level bench on the RTL with Verilator's random start state
  (`+verilator+rand+reset+2`) fails the multiword run within 1 us on
  release 1.1's, 1.2's and 1.3's RTL (a RANGE record's address 00200de0
  for 002002fc; rerun at 14b4123 on the bench build of `make
  test-bench-bad`); the cause was not found.
- Spare-cell plan review S1 and S10 are open, and S3, S5, S6, S7, S8 and S11
  partly fixed.
- Mutant survivor 30 (proved equivalent by `make test-parser-proof`).
- The release run leaves out the kit's extra DRC rules, and density was not
  checked.
- The netlist switch test runs in Icarus, without SDF timing checks or data
  net wire delays.
- rel19 ran `make views`, the sign-off command and the own checks as three
  commands rather than as one `make signoff`, so that its views and
  record could be committed between them.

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
| `make signoff` | every stage, the whole sign-off run and the own checks |
| `make test-refill-reset` | the refill engine's reset unit bench (48 `rst_core_n` trials, 8 trials with the capture buffer's input path delay, 24 `rst_mem_n` trials); its bad inputs, release 1.2's and release 1.1's request logic and a run state kept through `rst_mem_n`, run in `make test-bad-inputs` |
| `make test-register-port` | the register port's reset order unit bench (132 CTRL and SCRATCH writes waiting over a `rst_core_n` release at 33 offsets within 400 ps of an `hclk` edge, with modelled reset arrival and clock-to-output delays); its bad input, an access qualified by `rst_port_n` alone, runs in `make test-bad-inputs` |
| `make test-scan-shift-bad`, `make test-clock-report`, `make test-check-floorplan`, `make test-bad-inputs`, `make test-switch-rtl-bad`, `make test-switch-netlist-bad`, `make test-check-liberty-bad`, `make test-check-pin-order-bad`, `make test-parser-proof-bad`, `make test-bench-bad` | each own check on a planted fault, which it must fail |
| `make spare`, `make check-spares`, `make check-spares-stages`, `make test-check-spares-bad` | the spare-cell stage, and the spare check on the final or every stage's database and on two bad inputs |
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

Release 1.2's metal-only change is not part of the build: `eco/` (its
patches and change descriptions), `flow/eco_metal.tcl`, `flow/eco_trial.mk`,
`scripts/compare_base_layers.py` and `scripts/eco_paths.tcl` stay in the
tree for a later metal-only change, and run as they stand at commit
9c0fe7a, where the Makefile still includes them.

The hand-off is in `build/ptd/handoff`, with checksums in `manifest.txt`:

| File | Contents |
|---|---|
| `ptd.gds`, `ptd.lef` | the filled layout and its abstract (top cell `ptd`) |
| `ptd_{live,replay,shift}_{slow,typical,fast}.lib` | Liberty of each mode at each corner |
| `ptd.v`, `ptd_rc{max,nom,min}.spef` | the final netlist, and its parasitics at three RC corners |
| `ptd_{live,replay,shift}.sdc`, `ptd_*_source.sdc` | each mode's SDC as timed, and the source SDCs |
| `ptd_live_pins.txt` | the live pin order agreed with the front end |

`views/` holds the text views of release run rel19's layout of release 1.3, which
sign-off's `rebuilt` check compares with each build, and `doc/integration.rst` is the integrator's guide.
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
