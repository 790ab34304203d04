Third full pass: the CCLK tree balanced by leaf
===============================================

This pass (pass-3) is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
``git clone`` at c0336a2, with ``build/`` a link to an empty cache folder
and ``THREADS=10``. It ran from synthesis through the clock trees, routing
and the first two ECO sessions in one go (01:10 to 02:59 UTC). The second
ECO session ended with a Tcl error after it had written its database,
because ``flow/eco.tcl`` of that checkout was edited while the session was
still reading it. The last two ECO sessions were then run by hand with the
ECO rule's commands, with the edited script, committed as 89014d9 on top of
c0336a2, and the ECO stage's input stamp renewed; ``make signoff`` was
started again in the same checkout and went on from fill and GDS. Every
other stage ran under make. ``runs/signoff.csv`` is this run's record.

A first attempt at c0336a2's parent, 0e3941b, was stopped during
detailed routing, because global route showed walker 3's leaves at
3.015 ns (see Cause and fix).

What changed since pass-2
-------------------------

The clock report
  Insertion is judged at the latest sink of CCLK, registers and SRAM clock
  pins, from each source port, and the mean register arrival is printed
  beside it. Skew covers every sink of a domain, SRAM clock pins included.
  On pass-2's figures this reads insertion 3.175 ns and skew 0.944 ns,
  where the old report read 2.736 ns and 0.661 ns.

The tree stage
  Each CCLK tap is padded by its latest register, and then each leaf
  buffer to within half a pad of the latest register of any tap, in two
  rounds, the first short of the target. Every SRAM clock pin is a tap of
  its own and is padded to 0.3 ns ahead of that target. Inner buffers of
  the leaf trees are ``sg13g2_buf_16``, and one more than 100 um from the
  middle of its loads is moved there.

Route and ECO
  The route stage prints the CCLK arrivals at global route. The live slow
  ECO sessions pad the leaves and SRAM clock pins again on the extracted
  routes, and the last one first takes off a pad of the first session that
  made a leaf late.

Cause and fix
-------------

In pass-2 the spread was built in the tree stage. The stage padded each
tap to the latest tap's mean, so the spread inside each tap stayed (CCLK
2.426 to 3.039 ns on placement estimates), and the SRAM clock pins stayed
0.3 to 0.5 ns ahead of the earliest register.

Walker 3 was the latest. Two of its second-level tree buffers stood 250 um
south of their loads, behind the tag SRAM, where legalization had put
them, and their nets crossed the SRAM strip twice. Routed, they carried
0.230 and 0.244 pF where placement estimated 0.117 and 0.093 pF, and the
``sg13g2_buf_8`` among them took 0.374 ns:

.. code-block:: text

     4    0.230    0.088    0.180    2.187 ^ clkbuf_0_u_stream[3].u_walker.clk/X (sg13g2_buf_16)
     2    0.244    0.188    0.374    2.562 ^ clkbuf_2_3_0_u_stream[3].u_walker.clk/X (sg13g2_buf_8)
     5    0.149    0.085    0.379    2.940 ^ clkbuf_3_7__f_u_stream[3].u_walker.clk/X (sg13g2_buf_16)
     6    0.077    0.079    0.226    3.167 ^ clkbuf_leaf_30_u_stream[3].u_walker.clk/X (sg13g2_buf_8)

The first attempt of this pass balanced the leaves but kept those buffers
where they were; global route then read walker 3's leaves at 3.015 ns,
0.07 ns after any other. With 57 inner buffers moved to their loads (11
more in a second pass over them), walker 3's latest register before any
padding came at 2.656 ns, where pass-2's tree stage gave 2.824 ns.

The hub's east tap then set the target. The tree builder gives the
registers of a tap that also holds an SRAM clock pin a level of their own
below the SRAM's, and the record FIFO's SRAM so cost that tap 0.15 ns; its
rise and fall were evened out by a ``sg13g2_buf_4`` tap buffer, which cost
another 0.15 ns. With each SRAM clock pin on a tap of its own, the target
fell from 2.900 to 2.832 ns.

The first ECO session found the extracted CCLK sinks at 2.187 to 2.841 ns
(nominal RC) and padded them with 784 buffers. It padded one refill engine
leaf, whose registers spread over 900 um and whose routed net carries
antenna diodes, as if the leaf also drove the tree: a ``sg13g2_buf_2`` took
over its registers and brought them to 3.320 ns, 0.36 ns after every other
leaf. 89014d9 takes off such a pad and counts no antenna diode as a clock
load; the fourth session took off that pad, padded the rest with 706
buffers to 2.956 ns, and left slow hold at -0.110 ns at three SRAM tag
inputs under SRAM clock pins that it had padded. 168a665 adds two fast
sessions and a last slow one that pads nothing, and these ended at slow
hold +0.106 ns.

Results of the pass
-------------------

Stage times: synthesis 52 s, floorplan 4 s, grid 3 s, global placement
446 s, placement 248 s, scan 71 s, clock trees 749 s, route 2489 s (two
antenna rounds) on 10 threads; the ECO about 106 minutes in seven sessions
(the first four on 10 threads, the last three on 12); fill and GDS 18 s,
views 588 s and the sign-off run on 12 threads.

Flow figures (excerpts in ``pass-3/``):

- Tree stage (placement estimates, live, slow): 57 inner buffers moved to
  their loads, then 11; target 2.832 ns; leaves 2.732 to 2.919 ns after two
  rounds of leaf padding (57 and 280 pads, 56 SRAM pads); SRAM clock pins
  2.50 to 2.61 ns.
- Global route: leaves 2.696 to 2.943 ns, SRAM clock pins 2.379 to
  2.518 ns; setup -0.555 ns before repair and 0.000 ns after one round, hold
  +0.108 ns; 0 router violations and 0 antenna nets after two antenna
  rounds.
- ECO: see above and ``pass-3/eco.txt``; 0 router violations and 0 antenna
  nets after each session.
- Views of a82c219 on the final database (maximum RC at the slow corner,
  minimum at the fast one): setup met in every mode and corner (0.000 ns at
  the borrowing lockup latch), hold +0.102 ns slow and +0.092 ns fast in
  every mode.

The clock report of 71d156a on the final database, the first to judge
insertion at the latest sink and skew over every sink with the maximum RC
SPEF at the slow corner (``pass-3/clock_report.txt``):

.. code-block:: text

   FAIL live slow CCLK insertion at the latest sink     3.160 ns  limit <= 3.000
   INFO live slow CCLK mean register arrival            2.969 ns  over 4528 registers
   PASS live slow CCLK skew over every sink             0.545 ns  limit <= 0.600
   PASS live slow CCLK phase at the registers           4.201 ns  limit >= 4.200
   FAIL live slow CCLK phase at the SRAM clock pins     4.146 ns  limit >= 4.200
   PASS replay slow CCLK and clk_mem skew               0.545 ns  limit <= 0.600
   PASS CCLK leg difference at the slow corner          0.036 ns  limit <= 0.300
   FAIL shift slow sclk skew over every sink            0.998 ns  limit <= 0.600
   FAIL live fast CCLK phase at the SRAM clock pins     4.195 ns  limit >= 4.200

.. list-table:: Clock figures against pass-2 (slow corner)
   :header-rows: 1

   * - Figure
     - pass-2, as judged then
     - pass-2, judged now
     - pass-3
   * - CCLK insertion
     - 2.736 ns (mean)
     - 3.175 ns (latest)
     - 3.160 ns (latest, maximum RC)
   * - CCLK skew
     - 0.661 ns (registers)
     - 0.944 ns (every sink)
     - 0.545 ns (every sink)
   * - CCLK phase, registers / SRAM pins
     - 4.216 ns / not judged
     - 4.216 / 4.226 ns
     - 4.201 / 4.146 ns
   * - ``sclk`` over every tree
     - 0.661 ns
     - 0.944 ns
     - 0.998 ns
   * - Legs
     - 0.034 ns
     - 0.034 ns
     - 0.036 ns

Before the ECO balanced the leaves, the latest extracted sink was 2.841 ns
(nominal RC). The ECO padded every leaf up to the latest one, which skew
did not need: only the sinks more than the window ahead of the latest
needed pads. So the fix of skew cost the insertion target, and the next
attempt pads only the early sinks. The SRAM clock pins took chains of up to
six ``sg13g2_buf_2`` pads, whose unmatched rise and fall cost 0.09 ns of
phase at the byte queue's SRAM. The ``sclk`` branches were balanced to CCLK
in the tree stage and not again after the ECO moved CCLK.

Standard-cell area by role (``scripts/cell_area.tcl``, ``pass-3/area.txt``),
from 0.531 mm2 at synthesis:

.. list-table::
   :header-rows: 1

   * - Role
     - Area (um2)
     - Where it comes from
   * - scan flip-flops
     - 377,542
     - 86,200 more than the plain flip-flops of synthesis
   * - logic of the RTL
     - 241,756
     - 1,300 more than the scan database, from resizing
   * - design rule repair
     - 74,987
     - fanout limit of 8 and slews, 52,752 of it at placement
   * - clock tree below the taps, trunks, tap and leaf pads
     - 42,149
     - tree stage
   * - tie cells
     - 28,399
     - one for each flip-flop without a reset, from the floorplan stage
   * - clock leaf pads of the ECO
     - 13,508
     - 1,489 pads of the first and fourth ECO sessions
   * - hold delay cells
     - 10,905
     - tree stage repairs, route, ECO
   * - port, scan port, setup repair, SRAM pin and drive buffers, lockups, antennas
     - 8,687
     -
   * - standard cells
     - 797,933
     -

The ECO's clock pads are the part that timing did not need: most of them
lifted leaves that were already inside the skew window.

The clock switch cases on pass-3's final netlist with SDF delays
(``make test-switch-netlist`` of 71d156a, ``pass-3/switch_netlist.txt``)
pass in four cases, the slowest switch in 7.11 ``clk_mem`` cycles at the
slow corner. A forced release off a ``clk_live`` stopped high leaves a CCLK
low phase of 1.361 ns at the slow corner and 3.531 ns at the fast one, and
2.676 ns where ``clk_live`` restarts inside the release, against 4.2 ns.
The release's second step runs from a falling ``clk_mem`` edge through the
switch's own ``clk_mem`` registers, which the tree stage pads to the CCLK
mean in replay mode, and through five gates to the OR, about 4.4 ns in all;
the ``clk_mem`` leg's next rise reaches the OR 5.9 ns after that edge. Even
with those registers at the root the gates leave about 3.5 ns, so the
``clk_mem`` gate must open later after the second step, which is a change
of the frozen RTL that this failing test gives reason for. Icarus evaluates no timing check of the cell and SRAM models,
which the test prints; setup and hold at those pins rest on sign-off's
timing.

Sign-off
--------

The whole sign-off run of pass-3 ended SIGNOFF PASS, with
``signoff/pending`` empty (``pass-3/signoff.txt``):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 250 s
   PASS  slack        60 of 60 items passed, 259 s
   PASS  ir           2 of 2 items passed, 822 s
   PASS  lvs          12 of 12 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 3193 s
   SIGNOFF PASS ptd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off against pass-2
   :header-rows: 1

   * - Figure
     - pass-2
     - pass-3
   * - Verdict
     - FAIL (27 passed; stale pending rows, two SRAM output loads)
     - PASS (29 passed)
   * - Worst flip-flop setup, live slow
     - +0.120 ns
     - +0.032 ns
   * - Hold, every mode and corner
     - +0.078 ns
     - +0.092 ns
   * - SRAM output loads
     - 67.3 and 66.0 fF (limit 64)
     - within the limit
   * - IR drop, VDD / VSS
     - 0.187% / 0.193%
     - 0.18% / 0.25%
   * - Power
     - 63.78 mW
     - 70.12 mW
   * - Standard-cell area
     - 0.777 mm2
     - 0.798 mm2

Power rose with the CCLK tree's pads. The sign-off command judges none of
the clock report's figures, so SIGNOFF PASS does not sign the design off.

Checks on the final database
----------------------------

The project's own checks were run on pass-3's final database in a side
folder from the checkout at 71d156a and later (``pass-3/own_checks.txt``),
so that they read the views and SPEF of each RC corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - scan shift, final netlist
     - PASS, 8 chains of 743 or 742 flip-flops
     - fails on a swapped scan input (chain 3)
   * - floorplan and scan targets, final database
     - PASS, 63 of 63; 58.6% over the L
     - ``make test-check-floorplan`` in ``make ci``
   * - reset X, clock switch unit bench, switch cases on the RTL
     - PASS
     - each deliberate bug fails
   * - clock report
     - FAIL on insertion, SRAM phase and ``sclk`` skew (above)
     - fails a 10 ps skew limit on skew alone
   * - Liberty models against the flat block (a82c219)
     - PASS, 9 models within 5 ps (largest 1.1 ps)
     - fails on a fast model at the slow corner and a live model in
       replay mode
   * - pin order against the LEF
     - PASS, 36 live pins in order
     - fails on a swapped and on a misplaced pin
   * - switch cases on the final netlist with SDF
     - FAIL in two of six cases (above)
     - fails on both planted faults (live leg forced on the first step:
       the restart case; ``clk_mem`` gate opened early: five cases)

What failed or went unchecked
-----------------------------

- The run did not go in one go after the second ECO session, and the
  clock balancing of the ECO's first and fourth sessions cost the
  insertion target, as above.
- The first views of 71d156a gave a live typical model without a timing
  arc: two live model sessions of different corners ran side by side on one
  constraints file. a82c219 names that file by session, and the rebuilt
  views passed the Liberty check; the committed ``views/`` are those.
- The clock report that ``make signoff`` ran at 168a665 read nominal RC at
  both corners and failed the same five items (insertion 3.082 ns live and
  3.039 ns replay, SRAM phase 4.143 ns, ``sclk`` skew 0.946 ns; CCLK skew
  0.520 ns passed); the figures above come from the report of 71d156a,
  which reads the maximum and minimum RC SPEFs. The rest of that run's own
  checks passed: reset X, the clock switch unit bench, scan shift and the
  floorplan (63 of 63). ``make signoff`` so ended with exit status 2.
- Icarus evaluates no timing check in the switch test, and the typical
  corner's clock insertion was not measured.
- The ECO's pads (1,489 cells) were not removed where skew did not need
  them.
