# Disteghil PTD

The program-trace decompressor (PTD) turns the compressed instruction trace of
up to four target cores into 32-bit execution records for a USB 3 host. It
reads formatter words from the trace capture front end (live, `clk_live`,
118 MHz) or the capture buffer (replay, `clk_mem`, 100 MHz), walks each core's
RV32IC code through its own image cache, and writes records into a FIFO that
the host drains on `hclk` (125 MHz). It is one flat block in IHP SG13G2, an L
around the front end with ten SRAM macros and about 33,000 logic cells. One
layout serves the live, replay and scan shift modes.

![Final layout of release 1.2 (run rel15, commit baee1de)](runs/ptd_final.png)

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

The layout figures are release 1.2's, from the sign-off command and the own
checks of its release run rel15 at baee1de
(`runs/2026-12-23-release-1.2-refill.rst`), which ended SIGNOFF PASS with
every own check passing. `rtl/` now holds release 1.3's RTL, whose layout
is not closed yet (see Status), so those figures are not of the current
RTL. The rows on the port rules give the current RTL's tests.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | 0 or better, with 5% OCV | met, 60 of 60 items | rel15, baee1de |
| Hold, every mode and corner | 0 or better, 0.05 ns uncertainty | +0.061 ns (shift mode, fast corner) | rel15, baee1de |
| Design rules (slew, load, fanout) | Liberty's and the SDC's limits | met, 28 of 28 items; clocks 27 of 27 | rel15, baee1de |
| CCLK insertion | 3.0 ns or less from either source, legs within 0.3 ns | 2.832 ns live, 2.760 ns replay (slow); legs 0.071 ns apart | rel15, baee1de |
| Skew over every sink | 0.6 ns or less in every domain | 0.464 ns at worst (CCLK with `clk_mem`, replay, slow) | rel15, baee1de |
| CCLK phase | 4.2 ns or more | 4.201, 4.204, 4.224 ns at the registers (slow, typical, fast) | rel15, baee1de |
| Clock switch | within 8 `clk_mem` cycles, no CCLK phase under 4.2 ns | all 8 cases pass on the netlist with SDF (slow, fast; typical in t13), at most 7.28 cycles | rel15, baee1de |
| Core reset | CCLK from `clk_mem` by the fifth `clk_mem` edge, no phase under 4.2 ns (specification, Clock switch) | unit bench 8 of 8 seeds; `core_reset` on the netlist: hand-over at 5.01 cycles at worst, shortest phase 4.214 ns (slow) | rel14, edded4c; `core_reset` passes in rel15 (slow, fast) |
| Sequential IPC | 0.99 or more | 0.996 | rel15, baee1de |
| Input words per cycle | 0.99 or more | 1.0 | rel15, baee1de |
| Size | about 32,000 logic cells | 32,800 logic cells in the base's synthesis (32,857 cells in the released RTL's); 0.802 mm2 of cells in the layout | rel15, baee1de |
| Outline | 3:2 L less a notch of about a sixth, 53% starting utilization | 2479.68 x 1653.12 um less 886.56 x 769.44 um (16.6%), 53.0% at the floorplan, 58.7% final | rel15, baee1de (base layers equal to rel14's and rel11's) |
| Static IR drop | 3% or less per rail | pass (`ir`, 2 of 2), 0.27% | rel15, baee1de |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.9% of branches | rel15, baee1de |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (survivors 5 and 30, see Open) | rel15, baee1de |
| Routing, DRC, LVS, antennas | none allowed | pass; 0 router violations, 0 antenna nets in the metal stage | rel15, baee1de |
| Scan | every chain shifts | 8 of 8 chains (742 or 743 flip-flops) | rel15, baee1de |
| Refill port at a core reset | a request at the port stays until taken, no other request from before `rst_core_n` after it (interface specification, Refill port) | refill unit bench: 233 requests, buffer and PTD agree; 48 `rst_core_n` and 8 input-path-delay trials pass; release 1.2's logic fails (buffer took 178, PTD accepted 164) | `make ci` at 189db98 |
| Stream enable at the input stage | a word follows the STREAM_EN at its take (interface specification, Formatter words) | bench run `enable_epoch` passes; release 1.2's input stage fails (SYNC 00082474 for 00050000) | `make ci` at 189db98; `bench_bad` at 9f98697 |
| Register access at a reset | no access taken while CTRL and SCRATCH are in reset, no CTRL write during `rst_host_n` (interface specification, Record port and register port) | bench run `registers` passes; release 1.2's register port fails both cases | `make ci` at 189db98; `bench_bad` at 9f98697 |
| Live request at a short core reset | no hazard at the live leg synchronizer (review K3) | clock switch unit bench with modelled clock-to-output delays, 8 of 8 seeds; release 1.2's live request fails 8 of 8 | `make ci` at 189db98 |
| Hand-off views | Liberty equal to the flat block | views rebuilt 14 of 14 | rel15, baee1de |
| Spare cells | a group within 200 um of each logic cell, 1 to 2% | 181.1 um at most; 1.68%; 10 cells in use (8 of group 7, 2 of group 45) | rel15, baee1de |
| Metal-only change (release 1.2 only) | base layers unchanged, netlist equal to the changed RTL | base databases equal to rel11's by SHA-256; `frozen` 10 of 10, `equiv` 6 of 6, `rtl` 6 of 6, `gatesim` 22 of 22 | rel15, baee1de |

## Status

Release 1.3 is not signed off. Its RTL (through 078994f) mends five faults
of release 1.2 at the trace, register and refill ports (review C19, K4,
C20, K3 and C21) and two more points found on its first RTL: the register
port's access now waits for the reset of CTRL and SCRATCH as well (C22,
`make test-register-port`), and the clock switch's hold stages are the
`sync_bit` `u_rst_hold` again. `make ci` passed at ff41aed (17 passed).

Release run rel18 (`THREADS=8`, one build folder begun empty at 078994f
and resumed at a57fa4e and decdb58 after flow fixes, see
`runs/2026-12-24-release-1.3.rst`) reached GDS and views: 0 router
violations, 0 antenna nets, setup met and hold +0.081 ns in the views'
timing, CCLK phase 4.2020 ns at the typical corner. `views/` holds its
views. Its sign-off run with `--record` at 3da115e (which renewed
`runs/signoff.csv` in that build, not yet committed) passed 30 checks,
`slack`, `clocks`, `electrical`, `crossings`, `gatesim`, `equiv`, `drc`,
`lvs`, `faults`, `mutants` and `rebuilt` among them (setup slack 0, hold
+0.0805 ns), and failed `rtl`: 215 registers of `u_clock_switch` and those
behind it, and two inputs of the record FIFO's SRAM, differ from the RTL
in that check; the cause was not found. The same failure came in rel17.
No `--release` run has passed, and the own checks on rel18's layout had
not finished when this was written. Release 1.2 (9c0fe7a, signed off
by rel15 at baee1de) is the last signed-off release; 1.1 (0130d47), 1.0.1
(0064aa1) and 1.0 (aa78fe4) came before it. The history is in
`doc/release_notes.rst` and `runs/`.

Closed:

- The five port faults, each in its test: the top-level bench's
  `enable_epoch` and `registers` runs, the clock switch unit bench with
  modelled clock-to-output delays, and the refill engine unit bench with
  the capture buffer's input path delay. Release 1.2's logic of each is a
  bad input that the test must fail (`make test-bench-bad`, `make
  test-bad-inputs`).
- Review rows K3 and K4.
- The documents in `doc/`, the RTL, the reference model and the benches,
  for release 1.3.
- Every own check on the RTL, each seen to fail on its planted fault.

Open (see Open items in `doc/release_notes.rst`):

- Release 1.3's release run: the `rtl` check fails on rel18 (see
  Status); `runs/signoff.csv` is still release 1.2's, and rel17 failed
  `record` against it (power 67.2 mW against 65.6); no own check has
  finished on rel18's layout. rel17's `clock-report` read 3.028 ns of CCLK
  insertion (live, slow) against 3.0 ns, which the closure's new cap
  (2a00e1f, decdb58) addresses, not yet measured on rel18.
- `flow/cts.tcl`, `flow/eco.tcl`, `flow/closure.tcl` and
  `flow/floorplan.tcl` changed for release 1.3's layout (a strong pad for a
  long SRAM clock wire, a timing ECO session that makes setup worse is
  dropped, legalization with every cell free as a fallback, the 200 um
  mouth) and have run only in the trials t16 and x2.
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
  duty cycle (release 1.2's layout: 4.201 ns at the registers, slow).
- The top-level bench on the RTL with Verilator's random start state
  (`+verilator+rand+reset+2`) failed the multiword run within 1 us on
  release 1.1's, 1.2's and 1.3's RTL (a RANGE record's address 00200de0
  for 002002fc; rerun at 14b4123 on the bench build of `make test-bench-bad`);
  the cause was not found.
- Spare-cell plan review S1 and S10 are open, and S3, S5, S6, S7, S8 and S11
  partly fixed.
- Mutant survivor 30 (proved equivalent by `make test-parser-proof`).
- The release run leaves out the kit's extra DRC rules, and density was not
  checked.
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
