Sixth pass: the CCLK phase at the typical corner
================================================

This pass (pass-6) is pass-5's layout with one more stage, the phase stage
of ecdd363, between the drive stage and fill. The clock report judged the
CCLK phase at the slow and fast corners only; run at the typical corner on
pass-5's final database it failed at 302 byte queue registers. Every stage
up to the drive stage is pass-5's: ``run9``'s build folder was copied to a
new one (``run12``), and ``make phase finish views THREADS=8`` in a clean
clone of ecdd363 found every earlier stage up to date by its input stamps
and ran the phase stage, fill, GDS and the views. A rebuild from an empty
build folder (``run11``, below) shows that those stages come out the same
from the committed files.

The typical corner
------------------

Half of 8.474 ns leaves 37 ps above the 4.2 ns minimum for the difference
between the rising and falling latencies of a CCLK sink. The tree stage and
the ECO choose pads that even them at the slow corner, and the clock report
measured the slow and fast corners. Run at the typical corner (1.20 V,
25 C, nominal RC) on pass-5's final database, the report read 4.198 ns at
the registers: the byte queue's 536 registers had their falls 39 ps after
their rises, where the difference is 20 ps at the slow and 17 ps at the
fast corner. Of the 39 ps, 27 ps come from the clock switch (the cells
ahead of its ``sg13g2_or2_2`` output delay the rise 29 ps more than the
fall, and the ``sg13g2_or2_2`` delays the fall 56 ps more than the rise),
and 12 ps from the tap's tree, whose three ``sg13g2_buf_2`` pads and leaf
buffers delay the fall a little more than the rise at this corner
(``pass-6/phase_trace.txt``).

Trials on pass-5's final database with ``scripts/phase_trial.sh`` (the
clock report's session with pads changed in place after the database is
read, timed with the routed parasitics at the three corners; live mode,
the byte queue's lowest phase and mean latency):

.. list-table::
   :header-rows: 1

   * - Change
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - none
     - 4.217, 2.681
     - 4.198, 1.679
     - 4.220, 1.128
   * - pad 1 to ``sg13g2_buf_4``
     - 4.202, 2.708
     - 4.214, 1.696
     - 4.231, 1.139
   * - pad 1 to ``sg13g2_buf_8``
     - 4.214, 2.691
     - 4.196, 1.687
     - 4.219, 1.133
   * - pad 1 to ``sg13g2_buf_1``
     - 4.223, 2.684
     - 4.204, 1.681
     - 4.223, 1.128
   * - pads 1 and 2 to ``sg13g2_buf_1``
     - 4.218, 2.678
     - 4.207, 1.678
     - 4.224, 1.125
   * - pads 1 to 3 to ``sg13g2_buf_1``
     - 4.215, 2.671
     - 4.210, 1.673
     - 4.226, 1.121

An ``sg13g2_buf_4`` pad overshoots (35 ps between rise and fall at the
slow corner) and makes the tap 27 ps later; an ``sg13g2_buf_1`` moves
the falls about 3.6 ps earlier against the rises at the typical corner
and keeps the latency within 3 ps. ``flow/phase.tcl`` makes that change by
rule: in one session at the typical corner on the extracted routed design,
for each CCLK tap (``clock_cclk_tap_*``) whose lowest phase over its sinks
is under 4.202 ns and whose falls come late, it changes the tap's
``sg13g2_buf_2`` pads to ``sg13g2_buf_1`` from the tap outward, one at a
time, until the tap reaches 4.206 ns, takes back a change that lowers the
phase, and routes the changed pads' nets again. A ``sg13g2_buf_1`` stands
in the site of the ``sg13g2_buf_2`` it replaces, so no cell moves.

Results of the flow
-------------------

``run12`` on 8 threads: the phase stage 521 s, fill and GDS 27 s, the views
196 s (620 s of sessions). The phase stage read the 13 CCLK taps
(``pass-6/phase.txt``) and changed two pads of the byte queue's tap: 4.198
to 4.207 ns at the typical corner before routing, 4.207 ns after, with 3
nets routed again, 0 router violations and 0 antenna nets; setup and hold
at the typical corner unchanged (no negative slack, hold +0.116 ns). The
views' timing (``pass-6/views_timing.txt``) equals pass-5's: setup met in
every mode and corner (worst CCLK flip-flop path +0.12 ns, live, slow,
maximum RC), hold +0.111 ns slow and +0.072 ns fast.

The clock report on the final database (``pass-6/clock_report.txt``),
now at three corners (live mode; replay and shift in the excerpt):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - CCLK insertion at the latest sink, live / replay
     - 3.0 ns or less
     - 2.849 / 2.793 ns
     - 1.811 / 1.790 ns
     - 1.225 / 1.213 ns
   * - CCLK skew over every sink
     - 0.6 ns or less
     - 0.484 ns
     - 0.331 ns
     - 0.230 ns
   * - CCLK with ``clk_mem`` in replay
     - 0.6 ns or less
     - 0.556 ns
     - 0.365 ns
     - 0.232 ns
   * - CCLK phase at the registers, pass-5
     - 4.2 ns or more
     - 4.202 ns
     - 4.198 ns (fails)
     - 4.220 ns
   * - CCLK phase at the registers, pass-6
     - 4.2 ns or more
     - 4.202 ns
     - 4.203 ns
     - 4.223 ns
   * - CCLK phase, SRAM clock pins / switch output, pass-6
     - 4.2 ns or more
     - 4.213 / 4.214 ns
     - 4.204 / 4.210 ns
     - 4.225 / 4.226 ns
   * - ``sclk`` over every tree
     - 0.6 ns or less
     - 0.484 ns
     - 0.331 ns
     - 0.230 ns
   * - ``hclk`` skew over every sink
     - 0.6 ns or less
     - 0.423 ns
     - 0.274 ns
     - 0.189 ns
   * - Legs
     - 0.3 ns or less
     - 0.056 ns
     - 0.021 ns
     - 0.012 ns

The slow figures equal pass-5's. The lowest phase at the typical corner is
now that of cache 0 (tile 0's tap, 4.203 ns), which the stage leaves alone
since it is over 4.202 ns.

The sign-off runs
-----------------

Both on ``run12``'s build folder, each in a clean clone and with its own
``--out``:

1. ``signoff run signoff/ptd.toml --record --only
   bench,size,placement,routing,power,slack,constrained,exceptions -j 4``
   in a clean clone of ecdd363, 20:59 to 21:13 UTC: the eight checks that
   give the recorded figures passed, and ``runs/signoff.csv`` took pass-6's
   figures (commit aa78fe4, with the views): power 65.653 mW (pass-5
   65.655 mW) and 787,678 um2 of cells (787,682 um2); every other figure
   as in pass-5.
2. ``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 8"
   SIGNOFF_CHECKS=`` in a clean clone of aa78fe4, 21:13 to 22:00 UTC
   (``pass-6/signoff.txt``): make found every stage up to date, and
   ``signoff run signoff/ptd.toml --release`` ended SIGNOFF PASS, 32 checks
   passed and ``frozen`` and ``levels`` not applicable, with
   ``signoff/pending`` empty; ``record`` compared 20 of 20 figures with the
   record of run 1, and ``rebuilt`` found the committed views equal to the
   rebuilt ones (14 of 14). This is release 1.0.

A whole ``--record`` run at ``-j 4`` ran on the same build from 21:40 to
23:01 UTC, beside the others, in a clean clone of aa78fe4 (``--out`` of
its own, ``pass-6/signoff_whole.txt``). It ended SIGNOFF PASS (31 checks
passed; ``record`` not applicable, since it writes the record). Unlike the
release run it ran the kit's extra DRC rules (862 KLayout rules against
the release run's 590, 3,295 s at ``-j 4``), which passed, and the
``runs/signoff.csv`` it wrote equals the committed one.

Figures of the release run: setup met in live, replay and shift at the
slow, typical and fast corners (60 of 60 items; 0 ns at a borrowing
lockup latch, no negative slack); hold +0.111 ns slow, +0.116 ns typical
and +0.072 ns fast in live and replay (+0.111, +0.116 and +0.072 ns in
shift), as in pass-5; electrical 28 of 28, the worst clock pin slew
0.521 ns against 0.595 ns (an SRAM clock pin), the worst SRAM output load
53.2 fF against 64 fF; static IR drop 0.27% on VDD (3.24 mV) and 0.21% on
VSS (2.49 mV); power 65.65 mW on the workload at the typical corner;
coverage 98.5% of lines and 98.3% of branches; mutants 28 of 30 and 20 of
20 in control logic; ``faults`` caught both planted switch faults
(1,490 s).

Own checks
----------

Run from a clean clone of ecdd363 in a side folder with a copy of the
final folder and links to the views, scan, floorplan and hand-off folders
of ``run12``, in two lanes side by side on 4 threads each, 20:59 to 21:53
UTC (``pass-6/own_checks.txt``), every check and its bad input:

- switch test on the final netlist with SDF (``pass-6/switch_netlist.txt``):
  all six cases pass at the slow and the fast corner; the slowest switch
  7.23 ``clk_mem`` cycles (restart, slow), the shortest CCLK phase
  4.215 ns (slow) and 4.223 ns (fast) over the switch output, the far
  register and SRAM clock pins of both arms, as in pass-5; both planted
  faults caught (``force_on_step_one`` with a high phase,
  ``memory_gate_early`` with both legs high);
- the same switch test at the typical corner (nominal RC, late delays),
  which the scripts could not run at ecdd363: ``make
  test-switch-netlist-typical`` of e70cb00, on
  the same side folder, 22:37 to 22:50 UTC
  (``pass-6/switch_netlist_typical.txt``): all six cases pass, the slowest
  switch 7.19 ``clk_mem`` cycles, the shortest CCLK phase 4.204 ns (a low
  phase at the south arm's register, cache 0, whose tap the clock report
  reads at 4.203 ns);
- clock report at the slow, typical and fast corners: every item passes
  (above); its bad input (a 10 ps skew limit) fails on skew as it must;
- scan shift: all 8 chains (743, 743, 743, 743, 742, 742, 742, 742, with 5
  lockups) shift on the final netlist, and the broken netlist fails;
- floorplan and scan targets on the final database: 63 of 63; 58.2% over
  the L (cells 0.7877 mm2, macros 1.1037 mm2);
- reset X, the clock switch unit bench (8 seeds) and its three deliberate
  bugs, the RTL switch cases and their three deliberate bugs: pass, every
  bug caught;
- the proof of mutant survivor 31 in both readings, and its failure on
  the planted visible mutation: pass;
- the top-level bench on its deliberate bug (``make test-bench-bad``):
  the unchanged RTL passes the ``clock_switch`` run and the bug fails it
  with a ready change away from a rising edge;
- Liberty models against the flat block: 9 of 9 within 5 ps, and the
  models of the wrong corner and mode fail it;
- pin order against the LEF: pass, and the swapped and misplaced pins
  fail it.

``make ci`` from a clean clone of d761554 with an empty HOME (the
environment of the CI, ``THREADS=6 CI_THREADS=6``): "ci: 15 passed,
0 failed", 22:01 to 22:22 UTC (1,265 s), with ``make test-bench-bad`` in
it; and again from a clean clone of a3d2b63, after the switch test's
typical corner, 22:59 to 23:22 UTC (1,392 s): "ci: 15 passed, 0 failed".

Rebuild from an empty build folder
----------------------------------

``run11``: ``make synth floorplan pdn global_place place scan cts route eco
closure THREADS=12`` in a clean clone of 4358063 (the inputs of every
stage up to the drive stage are those of pass-5 and pass-6), with
``build/`` a link to an empty folder, started at 19:43 UTC and lowered in
priority (nice 19) once the runs above began; the same script then ran
``make signoff THREADS=8`` of 4358063, which ran the drive stage and fill
on 8 threads, as ``run9`` had, and was stopped in the views stage, since
its sign-off would have judged the layout without the phase stage. Stage
times: synthesis 47 s, floorplan 6 s, grid 2 s, global placement 390 s,
placement 331 s, scan 62 s, clock trees 624 s, routing 1,694 s, the ECO
4,595 s and the closure stage 1,599 s (these two at nice 19 beside the
other runs), the drive stage 541 s, fill and GDS 20 s.

Every database came out identical, byte for byte (SHA-256), to pass-5's:
the synthesized netlist and the databases of the floorplan, grid, global
placement, placement, scan, clock tree, routing, ECO and closure stages
against ``run8``, and the drive stage's database, the final database and
the final netlist against ``run9``. The GDS differs from ``run9``'s only in
the date stamps of its records: KLayout's ``strmcmp`` finds no difference
between the two (and does find one in a copy with four bytes changed).
The stages under pass-6 before its phase stage therefore rebuild from the
committed files at these thread counts.

What failed or went unchecked
-----------------------------

- pass-5's release (9122125) was signed off while the CCLK phase at the
  typical corner was 4.198 ns: the clock report, the project's own check,
  measured the slow and fast corners only, and sign-off has no phase
  check. The report now measures all three.
- The CCLK phase at the registers is 4.202 ns (slow) and 4.203 ns
  (typical), 2 and 3 ps over the limit, and CCLK with ``clk_mem`` skew in
  replay 0.556 ns against 0.6 ns: all pass with little margin. The phase
  stage evens taps at the typical corner only, and only the 13 taps named
  ``clock_cclk_tap_*`` (2,911 sinks as it counts them through buffers and
  unit clock gates); the other CCLK sinks are read by the clock report
  alone. Its rule (``sg13g2_buf_1`` pads for late falls) has no step for
  late rises.
- The release run does not run the kit's extra DRC rules for a block of
  over 10,000 cells; see the whole run above. Its ``faults`` check noted
  that the project folder is over 3 GB, so its copies lacked 69 built
  files of over 1 MB; both faults were still caught and its clean run
  passed.
- The switch test on the netlist runs in Icarus, which evaluates no SDF
  timing check and none of the models' own timing checks; data-net wire
  delays and COND paths are left out, and the SRAM models give no timing
  beyond clock to output. The typical corner was simulated apart from
  ``make test-switch-netlist`` (above), and ``make signoff`` does not run
  it.
- The phase trials and the path trace timed pads changed in place with the
  routed parasitics of the old cells' nets; the routed result of the
  stage is what the clock report judged.
- The closure, drive and phase stages judge live mode at one corner each
  (slow, slow and typical); replay and shift and the other corners were
  read at sign-off and by the clock report. ``flow/phase.tcl`` repeats the
  extraction and routing code of ``flow/drive.tcl`` and ``flow/eco.tcl``;
  a shared file would change the stamps of the ECO, closure and drive
  stages, which were left as built.
- Mutant survivor 13 (the live leg's reset synchronizer) is argued, not
  proved or tested, and the argument holds only within the host sequence
  of the interface; survivor 31 is proved equivalent by the project's own
  proof, which the mutants check does not read.
