Fifth full pass: the forced release with step 2 a whole cycle ahead of the clk_mem leg
=======================================================================================

This pass (pass-5) closes the clock switch on the netlist, the last item
that pass-4 left open. The clock switch RTL changed, so every stage ran
again from synthesis, under make in a clean ``git clone`` of 2cbb5e5 with
``build/`` a link to a new folder and ``THREADS=12`` (run ``run8``). The
commits after it up to 7ab692e change the top-level bench, the switch
test's RTL runs, a proof script and the documents, none of which is an
input of a flow stage. A first whole sign-off run on that layout failed
one item, a clock pin's slew (see The slew miss), and 2842d09 added a
step to the drive stage. ``run8``'s build folder was copied to a new one and
``make views THREADS=8`` in a clean clone of 2842d09 (run ``run9``) ran
the drive stage, fill, GDS and the views again; every earlier stage was
found up to date by its input stamps. The sign-off runs and the project's
own checks below ran on that final database.

Cause and fix
-------------

On pass-4's netlist a forced release off a ``clk_live`` stopped high left
a CCLK low phase of 1.382 ns at the slow corner and 3.538 ns at the fast
one, and 2.676 ns where ``clk_live`` restarted inside the release. Step 2
of the release ran from a falling-edge register on the balanced ``clk_mem``
tree, about 2.9 ns from the ``clk_mem`` pin, and reached the switch output
through the clear of the live leg synchronizer about 4.4 ns after its
edge. The ``clk_mem`` leg, which leaves the tree at its root, rose 5.9 ns
after that same edge.

2cbb5e5 moves step 1 (the live gate enable) to the falling ``clk_mem``
edge 2.5 cycles after the live selection drops, and step 2 (the force and
the leg clear), with the ``clk_mem`` gate enable, to the rising edge after
it. The ``clk_mem`` leg then opens one whole cycle after step 2, so the
delay of step 2 falls inside a 10 ns low phase. Both steps stay on the
balanced tree, so a ``clk_live`` that restarts just before step 1 still
gives a high pulse of about 5 ns. The switch takes no more cycles than
before. The same change had been tried once (55defdd) and reverted,
because the top-level bench refused ``live_ready`` falling on a falling
``clk_mem`` edge. Off a stopped ``clk_live`` the old source gives no CCLK
edge at all, and ``live_ready`` must fall with step 1, so the interface
specification (Mode switch) now states that case, and the bench allows a
``live_ready`` fall on a falling ``clk_mem`` edge only while ``clk_live``
is stopped (5ebb0a6). The switch test's RTL runs check that the ``clk_mem``
leg rises a whole ``clk_mem`` cycle after the live leg falls, so that they
catch the old timing at zero delay too.

A check before the ECO
----------------------

To learn early whether the fix holds on a layout, the routed database of
this pass (before the ECO) was written out as a stand-in final database
(DEF, netlist and nominal-RC extraction by a one-off OpenROAD script
outside the repository) and the switch test ran on it from a clean clone
of f6b0292: ``scripts/switch_netlist.sh netlist`` with the cases
``stopped_high``, ``restart`` and ``live_to_replay`` at the slow and the
fast corner, then ``scripts/switch_netlist.sh bad`` with all six cases.
Every case passed at both corners: the shortest CCLK phase was 4.214 ns
(low, at the switch output and the south arm's SRAM clock pin, slow), and
the slowest switch took 7.23 ``clk_mem`` cycles (restart, slow), against
1.361 ns and 2.676 ns on pass-3's netlist. Both planted faults were caught:
``force_on_step_one`` with a high phase of 2.482 ns in the restart case,
and ``memory_gate_early`` with both legs high together in five cases. The
runs on the final database are below.

Results of the flow
-------------------

Stage times of ``run8`` on 12 threads: synthesis 55 s (32,800 logic
cells, 5,940 flip-flops), floorplan 4 s, grid 3 s, global placement 342 s,
placement 257 s, scan 46 s, clock trees 628 s, routing 1,743 s, the ECO
4,292 s in five sessions, the closure stage 1,502 s in four, the drive
stage 410 s, fill and GDS 35 s and the views 232 s (713 s of sessions).
``run9`` on 8 threads: the drive stage 708 s, fill and GDS 23 s, the views
209 s (687 s of sessions). From synthesis to the views, about 2 hours
40 minutes.

Flow figures (excerpts in ``pass-5/``):

- Routing: 0 router violations, 0 antenna nets, no overflow, setup met
  at global route.
- ECO (``pass-5/eco.txt``): before it, setup -0.156 ns and hold
  -0.164 ns (live, slow, nominal RC); after the first session setup had no
  negative slack and hold +0.055 ns, and after the last +0.106 ns; 0 router
  violations and 0 antenna nets after each session. The CCLK balance found
  the sinks at 2.164 to 2.782 ns and the latest ``clk_mem`` register at
  2.831 ns, and put 18 pads on 4 leaves and 9 SRAM clock pins (pass-4:
  162 pads on 140 leaves and 11 SRAM clock pins), with 57 pads changed for
  the phase. The ``sclk`` balance took the span over the three trees from
  0.703 ns to an expected 0.462 ns (one pad off the ``clk_mem`` branch, two
  on the ``hclk`` branch).
- Closure and drive (``pass-5/closure.txt``): setup at the maximum RC had
  no negative slack before the closure stage. Its first skew session padded
  four of walker 0's ``pc`` registers under 0.10 ns; the second found
  nothing to pad. The drive stage found no driver to buffer, and stepped up
  one clock driver (below).
- Views (``pass-5/views_timing.txt``): setup met in every mode and corner,
  the worst CCLK flip-flop path +0.12 ns (walker 0's ``pc[27]``, live,
  slow, maximum RC); hold +0.111 ns slow and +0.072 ns fast (an SRAM data
  input of cache 1).

The clock report on the final database (``pass-5/clock_report.txt``),
against pass-4 (slow corner, maximum RC):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - pass-4
     - pass-5
   * - CCLK insertion at the latest sink, live / replay
     - 3.0 ns or less
     - 2.896 / 2.861 ns
     - 2.849 / 2.793 ns
   * - CCLK mean register arrival, live
     - (reference)
     - 2.753 ns
     - 2.688 ns
   * - CCLK skew over every sink
     - 0.6 ns or less
     - 0.394 ns
     - 0.484 ns
   * - CCLK with ``clk_mem`` in replay
     - 0.6 ns or less
     - 0.510 ns
     - 0.556 ns
   * - CCLK phase, registers / SRAM clock pins / switch output
     - 4.2 ns or more
     - 4.209 / 4.215 / 4.211 ns
     - 4.202 / 4.213 / 4.214 ns
   * - CCLK phase, registers, fast
     - 4.2 ns or more
     - 4.222 ns
     - 4.220 ns
   * - ``sclk`` over every tree
     - 0.6 ns or less
     - 0.429 ns
     - 0.484 ns
   * - ``hclk`` skew over every sink
     - 0.6 ns or less
     - 0.413 ns
     - 0.423 ns
   * - Legs
     - 0.3 ns or less
     - 0.036 ns
     - 0.056 ns

The narrower ECO padding left more CCLK skew than pass-4 (0.475 ns before
the drive stage's step-up, 0.484 ns after it, against 0.394 ns), within
the limit; the stepped-up SRAM clock pin is now the earliest CCLK sink
(2.365 ns). The figures above are those of the final database, after the
step-up. The CCLK phase at the registers is 4.202 ns,
2 ps over the limit; the sign-off ``clocks`` check and the switch test
read it apart.

The slew miss
-------------

A first whole sign-off run with ``--release`` on ``run8``'s final database
(a clean clone of 7ab692e) ended with one failing check: ``electrical``,
25 of 28 items, with stream 3's data SRAM ``A_CLK`` at 0.686 ns of slew at
the slow corner against the macro's limit of 0.595 ns, in each mode. Every
other check of that run had passed when it was stopped during ``faults``
(DRC in 1,338 s, LVS, IR, power, gatesim and the rest). The ECO's last pad
in front of that pin, an ``sg13g2_buf_2``, stands 109 um above the
SRAM's edge and 416 um to the side of its clock pin, and drives 0.15 pF of
wire. The ECO places a pad beside the leaf driver it follows, and the
ECO's and closure's timing sessions do not read slew on clock pins.

A trial on that database in one OpenROAD session (slow, maximum RC,
live) gave, for that pad as ``sg13g2_buf_4``, ``_8`` and ``_16``: no slew
miss with any of them; the pin's CCLK phase 4.226, 4.203 and 4.205 ns
(4.228 ns with ``_2``); the SRAM's input setup 0.68 ns (1.09 ns), the
setup of paths from its outputs 0.74 ns (0.50 ns) and its input hold
0.40 ns (0.16 ns). 2842d09 makes the drive stage step up the buffer that
drives any register or SRAM clock pin over its slew limit along that
ladder until the pin meets its limit; here it chose ``sg13g2_buf_4``,
legalized it and routed the two nets again (0 router violations,
0 antenna nets).

The sign-off runs
-----------------

All on ``run9``'s build folder, each in a clean clone and with its own
``--out``:

1. ``make signoff SIGNOFF_ARGS="--release -j 8" SIGNOFF_CHECKS=`` in a
   clean clone of 5d07657, 17:11 to 18:04 UTC: make found every stage up
   to date, and the run ended SIGNOFF FAIL with 31 checks passed and one
   failed: ``record``, 19 of 20 items, since ``excepted_endpoints`` read
   11,948 against pass-4's recorded 11,924 (counts must match). Every
   other check passed: setup and hold in live, replay and shift at the
   slow, typical and fast corners (60 of 60), electrical 28 of 28, DRC
   with the kit's main rules, LVS, routing, antennas, grid, IR, power,
   gatesim, equivalence, crossings, clocks, constraints, bench, coverage,
   mutants, rebuilt views (14 of 14), goals and ``faults`` (both planted
   switch faults caught, 1,663 s). The command refuses ``--record`` with
   ``--release`` ("write it in a run of your own").
2. ``signoff run signoff/ptd.toml --record --only
   bench,size,placement,routing,power,slack,constrained,exceptions -j 8``
   in a clean clone of 5d07657: the eight checks that give the recorded
   figures, so that ``runs/signoff.csv`` holds pass-5's figures only
   (commit 9122125).
3. ``make signoff SIGNOFF_ARGS="--release -j 10" SIGNOFF_CHECKS=`` in a
   clean clone of 9122125, 18:13 to 19:03 UTC: make found every stage up
   to date, and the run ended SIGNOFF PASS, 32 checks passed and
   ``frozen`` and ``levels`` not applicable, with ``signoff/pending``
   empty; ``record`` compared 20 of 20 figures with the record of run 2
   (``pass-5/signoff.txt``). This is release 1.0.

A whole ``--record`` run at ``-j 4`` also started on the same build at
17:12, beside the others, in a clean clone of 5d07657: it ended
SIGNOFF PASS (31 checks passed; ``record`` not applicable, since it
writes the record) at 19:03. Unlike the release runs it ran the kit's
extra DRC rules (3,931 s at ``-j 4``), which passed. Its figures equal
those of run 2.

Timing of the release run by mode and corner (sign-off ``slack``; setup
slack reads 0 where a lockup latch borrows, and no path has negative
slack):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow / typical / fast (ns)
     - Hold, slow / typical / fast (ns)
   * - live
     - 0 / 0 / 0
     - +0.111 / +0.116 / +0.072
   * - replay
     - 0 / 0 / 0
     - +0.111 / +0.116 / +0.072
   * - shift
     - 0 / 0 / 0
     - +0.111 / +0.116 / +0.072

Figures of the release run (``pass-5/signoff.txt``): setup met in every
mode and corner (0 ns at a borrowing lockup latch; the worst flip-flop
path +0.12 ns, live, slow, maximum RC, in the views' timing), hold
+0.072 ns (fast), +0.116 ns (typical) and +0.111 ns (slow); the worst
clock pin slew 0.521 ns against 0.595 ns; static IR drop 0.27% on VDD
(3.24 mV) and 0.21% on VSS (2.49 mV); power 65.7 mW on the workload at the
typical corner (pass-4: 66.3 mW), 25.7 mW of it in the clock network;
0.788 mm2 of standard cells (0.788 mm2); 2.876 m of wire (2.884 m);
coverage 98.5% of lines and 98.3% of branches; mutants 28 of 30 and 20 of
20 in control logic.

Own checks
----------

Run from a clean clone of 5d07657 in a side folder with a copy of the
final folder and links to the views, scan, floorplan and hand-off folders
of ``run9``, in two lanes side by side, 17:12 to 18:02 UTC
(``pass-5/own_checks.txt``):

- switch test on the final netlist with SDF (``pass-5/switch_netlist.txt``):
  all six cases pass at the slow and the fast corner; the slowest switch
  7.23 ``clk_mem`` cycles (restart, slow), the shortest CCLK phase
  4.215 ns (slow) and 4.223 ns (fast) over the switch output, the far
  register and SRAM clock pins of both arms; both planted faults caught
  (``force_on_step_one`` with a high phase, ``memory_gate_early`` with
  both legs high);
- clock report: every item passes (above); its bad input (a 10 ps skew
  limit) fails on skew as it must;
- scan shift: all 8 chains (743, 743, 743, 743, 742, 742, 742, 742, with 5
  lockups) shift on the final netlist, and the broken netlist fails;
- floorplan and scan targets on the final database: 63 of 63; 58.2% over
  the L (cells 0.7877 mm2, macros 1.1037 mm2);
- reset X, the clock switch unit bench (8 seeds) and its three deliberate
  bugs, the RTL switch cases and their three deliberate bugs: pass, every
  bug caught;
- the proof of mutant survivor 31 in both readings, and its failure on
  the planted visible mutation: pass;
- Liberty models against the flat block: 9 of 9 within 5 ps, and the
  models of the wrong corner and mode fail it;
- pin order against the LEF: pass, and the swapped and misplaced pins
  fail it.

``make ci`` from a clean clone of 5d07657 with an empty HOME (the
environment of the CI, ``CI_THREADS=3``) beside the sign-off runs:
"ci: 14 passed, 0 failed", 17:13 to 17:54 UTC.

What failed or went unchecked
-----------------------------

- The first whole sign-off run (``--release``, on ``run8``'s database)
  failed ``electrical`` on one clock pin's slew; it was stopped during
  ``faults`` once the cause was known. The second (``--release``, on
  ``run9``'s) failed ``record`` alone, since the record was pass-4's.
- The release run does not run the kit's extra DRC rules for a block of
  over 10,000 cells ("the kit's extra rules were not run"); the whole
  ``--record`` run above ran them on the same final database, and they
  passed.
- The CCLK phase at the registers is 4.202 ns (slow), 2 ps over the
  limit, and CCLK with ``clk_mem`` skew in replay 0.556 ns against 0.6 ns:
  both pass with little margin. No stage balances the phase at the
  registers; the ECO chooses pads for the rise and fall of the sinks it
  pads only.
- The closure and drive stages judge live mode at the slow corner only;
  replay and shift, and the other corners, were read at sign-off. The
  drive stage's slew step reads clock pins only; data pins are left to
  repair_design and sign-off.
- The switch test on the netlist runs in Icarus, which evaluates no SDF
  timing check and none of the models' own timing checks; data-net wire
  delays and COND paths are left out, and the SRAM models give no timing
  beyond clock to output. The typical corner was not simulated, and the
  clock report does not measure it.
- The bench rule changed in 5ebb0a6 (``live_ready`` may fall on a falling
  ``clk_mem`` edge while ``clk_live`` is stopped) was not seen to fail on
  a bad input: no bench run drives a ready that falls on a falling edge
  while ``clk_live`` runs.
- Mutant survivor 13 (the live leg's reset synchronizer) is argued, not
  proved or tested, and the argument holds only within the host sequence
  of the interface; survivor 31 is proved equivalent by the project's
  own proof, which the mutants check does not read.
- flow/closure.tcl and flow/drive.tcl still repeat the ECO script's
  extraction, legalization and routing code.
- The early check of the routed database used a one-off OpenROAD script
  outside the repository; its figures stand only as a preview, and the
  runs on the final database above are the record.
