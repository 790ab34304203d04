Fourth full pass: an ECO that pads only the early CCLK sinks
============================================================

This pass (pass-4) closes the clock targets that pass-3 missed: CCLK
insertion at the latest sink, CCLK phase at the SRAM clock pins and
``sclk`` skew over every tree. It reuses pass-3's routed database: the
input stamps of every stage from synthesis to routing (content hashes of
the RTL, the scripts, the constraints and the tool versions) are the same
at this pass's commits as at c0336a2, where pass-3 built them, so those
stages were copied from pass-3's build folder and not run again. The ECO,
the new closure stage, fill and GDS and the views ran under make in a
clean ``git clone`` with ``build/`` a link to that folder and
``THREADS=12``: the ECO at 6358746 and the closure stage, fill, GDS and
views at 44557c0 (the ECO's inputs are the same at both). The whole
sign-off run is ``make signoff`` in a clean clone of the landing commit
with ``SIGNOFF_ARGS=--record`` on that build folder, where make found
every stage up to date; ``runs/signoff.csv`` is its record. The project's
own checks ran on the same final database in a side folder from a clean
clone.

A change of the clock switch RTL was tried first and withdrawn (see The
clock switch), so the RTL is pass-3's.

What changed since pass-3
-------------------------

The ECO's clock balance (f7ee96f, b212e94)
  The live slow balancing session measures every CCLK sink on the
  extracted routes and pads only the leaves whose earliest register comes
  more than 0.30 ns ahead of the later of the latest CCLK sink and the
  latest ``clk_mem`` register, up to that floor, and the SRAM clock pins
  more than 0.40 ns ahead of it. No leaf is padded past the latest CCLK
  sink. Each pad is an ``sg13g2_buf_2`` (fall about 5 ps later than the
  rise at the slow corner) or an ``sg13g2_buf_4`` (about 20 ps earlier),
  chosen by the sink's fall less rise latency, and the pads of a sink's own
  chain are changed between the two until the difference is within 15 ps.
  pass-3 padded every leaf up to the latest register in two sessions.

The ``sclk`` balance (f7ee96f, b212e94)
  A new shift slow ECO session measures the earliest and latest ``sclk``
  register, latch and SRAM clock pin of the CCLK, ``clk_mem`` and ``hclk``
  trees, and adds or removes pads on the ``clk_mem`` and ``hclk`` branches
  for the smallest span over the three. The ECO now has five sessions:
  live slow (CCLK balance and repair), live fast, shift slow (``sclk``
  balance and repair), shift fast, live slow.

The closure and drive stages (22a39be to 89d2d89)
  Two new scripted stages on the routed database, between the ECO and
  fill. ``flow/closure.tcl`` times the extraction with its capacitance
  scaled by 1.12, as sign-off's maximum RC, and puts one or two pads in
  front of the clock pin of each CCLK register under 0.10 ns of setup,
  where its clock with the pads stays at or ahead of the latest CCLK sink,
  its hold at the slow corner exceeds 0.30 ns and the paths from it keep
  0.30 ns; it then repairs setup to 0.05 ns on the same parasitics and
  routes what changed. Two such sessions are followed by live and shift
  fast hold sessions. ``flow/drive.tcl`` then puts an ``sg13g2_buf_8``
  after each logic cell that drives 40 fF or more on a path under 0.05 ns
  at the maximum RC.

Cause and fix
-------------

Before the ECO, pass-3's routed database has its CCLK sinks at 2.187 to
2.841 ns and its latest ``clk_mem`` register (a lockup latch) at 2.942 ns,
at nominal RC. The first ECO session took the floor from 2.942 ns: 162 pads
on 140 leaves and 11 SRAM clock pins, and 31 pads changed for the phase.
pass-3 had put 1,489 pads there. A first trial of the session on the same
database left out the ``clk_mem`` register (padding 11 pads, none on a
leaf), and its clock report read 0.639 ns of CCLK and ``clk_mem`` skew in
replay; the floor counts it since b212e94.

The ``sclk`` balance found CCLK at 3.138 to 3.526 ns, ``clk_mem`` at
3.307 to 3.649 ns and ``hclk`` at 2.821 to 3.220 ns in shift (slow,
nominal RC), a span of 0.828 ns, and took one pad off the ``clk_mem``
branch and put three on the ``hclk`` branch (expected span 0.408 ns).

The narrower padding cost setup on paths from a late leaf to an early one.
After the ECO, the views read -0.060 ns (live, slow, maximum RC) from walker
0's ``pc[1]``, clocked at 2.843 ns, to cache 0's ``miss_line[14]``, clocked
at 2.491 ns (early arrivals), and three more ``miss_line`` registers within
0.06 ns. At the nominal RC that the ECO reads, these paths kept more than
0.15 ns, so its setup repair, aiming at 0.5 ns, had ended on them. The
closure stage's first run, at nominal RC, therefore found nothing to pad;
it now reads the scaled SPEF. Its first skew session padded the four
registers and left -0.006 ns: one pad gave ``miss_line[14]`` about
0.11 ns of clock, but its data path moved 0.075 ns later where the pads'
nets were routed, and its clock then had no room for a second pad under
the latest sink. The second session's repair swapped one gate's pins and
left -0.022 ns after routing. The path's largest stage is an
``sg13g2_a21oi_2`` in walker 0 driving 0.068 pF to the cache in 0.489 ns;
the drive stage buffered it and three more drivers of 0.059 to 0.085 pF on
that path, which left no setup miss at the maximum RC.

The clock switch
----------------

The netlist switch test of pass-3 fails a forced release off a ``clk_live``
stopped high (CCLK low phase 1.361 ns, slow). Step 2 of the release runs
from a falling-edge register on the balanced ``clk_mem`` tree through the
clear of the live leg synchronizer and reaches the switch output about
4.4 ns after its edge, while the ``clk_mem`` leg rises 5.9 ns after it.
55defdd moved step 1 to the falling ``clk_mem`` edge 2.5 cycles after the
live selection drops and step 2, with the ``clk_mem`` gate enable, to the
rising edge after it, so that the ``clk_mem`` leg opens a whole cycle after
step 2. It passed the clock switch unit bench (8 seeds, with a new check
that the ``clk_mem`` leg rises a whole cycle after the live leg falls, and
its new deliberate bug caught on 8 of 8 seeds) and the six switch cases on
RTL. ``make ci`` at that commit then failed: the top-level bench's
``clock_switch`` case saw ``live_ready`` fall at a falling ``clk_mem`` edge
after ``clk_live`` had stopped (2 errors), against the interface's rule
that a port changes on a rising edge, and ``coverage`` and ``mutants``
failed with it, since their clean run is that bench. The ready drop has to
come with step 1: later, a ``clk_live`` that restarts between the two
sees ready while CCLK no longer takes its edges; at the rising edge before,
it can clear a ready register that a running ``clk_live`` is about to
sample. One more ``clk_mem`` cycle in the release instead breaks the switch
limit: the top-level bench already measures 7.62 cycles from live to
replay. The change was reverted (6358746) before any layout of it was
finished, and the layout of this pass has pass-3's switch RTL. The two ways
left are a revision of the interface's rule for the stop case (ready falls
at step 1, on a falling ``clk_mem`` edge, while ``clk_live`` is stopped),
or a step 2 register clocked at the ``clk_mem`` root with the force taken
from it directly (about 0.3 ns of margin on the estimate at the slow
corner). Neither is tried here.

Results of the pass
-------------------

Stage times: synthesis to routing as pass-3 (reused); the ECO 3,591 s in
five sessions, the closure stage 1,784 s in four, the drive stage 506 s,
fill and GDS 26 s and views 219 s (700 s of sessions), all on 12 threads.

Flow figures (excerpts in ``pass-4/``):

- ECO (``pass-4/eco.txt``): after the first session setup had no negative
  slack and hold +0.100 ns at nominal RC; 0 router violations and 0
  antenna nets after each session.
- Closure and drive (``pass-4/closure.txt``): setup at the maximum RC
  -0.060, -0.006, -0.022 and then no negative slack; hold +0.100 ns at the
  fast corner after the fast sessions.
- Views of 89d2d89 on the final database (``pass-4/views_timing.txt``):
  setup met in every mode and corner, the worst CCLK flip-flop path
  +0.12 ns (live, slow, maximum RC; 0.000 ns at the borrowing lockup
  latch), hold +0.219 ns slow and +0.086 ns fast.

The clock report on the final database (``pass-4/clock_report.txt``),
against pass-3 (slow corner, maximum RC):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - pass-3
     - pass-4
   * - CCLK insertion at the latest sink, live / replay
     - 3.0 ns or less
     - 3.160 / 3.124 ns
     - 2.896 / 2.861 ns
   * - CCLK mean register arrival, live
     - (reference)
     - 2.969 ns
     - 2.753 ns
   * - CCLK skew over every sink
     - 0.6 ns or less
     - 0.545 ns
     - 0.394 ns
   * - CCLK with ``clk_mem`` in replay
     - 0.6 ns or less
     - 0.545 ns
     - 0.510 ns
   * - CCLK phase, registers / SRAM clock pins
     - 4.2 ns or more
     - 4.201 / 4.146 ns
     - 4.209 / 4.215 ns
   * - CCLK phase at the SRAM clock pins, fast
     - 4.2 ns or more
     - 4.195 ns
     - 4.226 ns
   * - ``sclk`` over every tree
     - 0.6 ns or less
     - 0.998 ns
     - 0.429 ns
   * - Legs
     - 0.3 ns or less
     - 0.036 ns
     - 0.036 ns

The sign-off run
----------------

``make signoff SIGNOFF_ARGS="--record -j 12" SIGNOFF_CHECKS=`` in a clean
clone of dcd8b21, on the build folder of this pass (make found every stage
up to date), 10:19 to 11:42 UTC. It ended SIGNOFF OPEN: 30 checks passed, and
``faults`` is open with 1 of 2 items: ``switch_memory_gate_early`` is
caught, and ``switch_force_on_step_one`` cannot pass its clean run, whose
restart case fails on the clean netlist (CCLK low phase 2.676 ns), as the
row in ``signoff/pending`` says. Excerpt in
``pass-4/signoff.txt``; ``signoff.csv`` is its record. Figures from it and
its reports: setup met in every mode and corner (0 ns at a borrowing
lockup latch; the worst flip-flop path +0.12 ns, live, slow, maximum RC, in
the views' timing of the same database), hold +0.087 ns (shift, fast) and
+0.201 ns in live and replay at the fast corner, electrical 28 of 28,
DRC (main and extra rules), LVS, routing and antennas pass, static IR
drop 0.19% on VDD and 0.24% on VSS, power 66.3 mW (70.1 mW in pass-3), 0.788 mm2 of standard cells (0.798 mm2). The ``rebuilt`` check
compared the committed views of dcd8b21 with this build: 14 of 14.

Own checks
----------

Run from a clean clone of 6358746 (the same scripts as the landing
commit) in a side folder linked to this pass's final, views, scan and
floorplan folders (``pass-4/own_checks.txt``):

- clock report: every item passes (above); its bad input (a 10 ps skew
  limit) fails as it must;
- switch test on the netlist with SDF: fails, as on pass-3 (stopped high:
  CCLK low phase 1.382 ns slow and 3.538 ns fast; restart: 2.676 ns slow
  and 3.538 ns fast); the other four cases pass, the slowest switch
  7.11 ``clk_mem`` cycles; both planted faults are caught
  (``pass-4/switch_netlist.txt``);
- scan shift: all 8 chains (743, 743, 743, 743, 742, 742, 742, 742, with 5
  lockups) shift on the final netlist, and the broken netlist fails;
- floorplan and scan targets on the final database: 63 of 63; 58.2% over
  the L (cells 0.788 mm2, macros 1.104 mm2);
- reset X, clock switch unit bench, its bad inputs and the RTL switch
  cases: pass;
- pin order against the LEF: pass, and the swapped and misplaced pins
  fail it;
- Liberty models against the flat block: 9 of 9 within 5 ps, and the
  models of the wrong corner and mode fail it.
The first attempt at the four hand-off checks did not run: the side folder
had no link to the hand-off folder, and each stopped on the missing folder
(kept in the excerpt). They ran again after the link was made.

What failed or went unchecked
-----------------------------

- The switch test on the netlist fails (stopped high and restart), and
  the fault ``switch_force_on_step_one`` stays in ``signoff/pending``,
  since its clean run is that failing case.
- The second skew session of the closure stage made the worst path worse
  (-0.006 to -0.022 ns): its repair ran before the changed nets were
  routed. The drive stage then closed it. Both stages judge only live
  mode at the slow corner; replay and shift setup were read at sign-off.
- ``make ci`` last ran at 6358746. The commits after it add the closure
  and drive stages, the views and documents; ``make ci`` runs none of the
  back-end stages, and it was not run again.
- flow/closure.tcl and flow/drive.tcl repeat the ECO script's extraction,
  legalization and routing code (about 60 lines each), since a change to
  ``flow/eco.tcl`` would have made the ECO stage run again.
- The typical corner is not in the clock report; Icarus evaluates no
  timing checks in the netlist switch test, as before.
