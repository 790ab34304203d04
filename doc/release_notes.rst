Release notes
=============

The PTD is released as one flat block in IHP SG13G2 with its hand-off
views: GDS, LEF, the Liberty model of each mode at each corner, the final
netlist, parasitics and the SDC of each mode. Each release below gives its
commit, the run that signed it off and what changed. Runs are named as in
the runs table, and every figure names its run and commit.

Release 1.3
-----------

Release 1.3 mends five faults at the trace, register and refill ports of
release 1.2, each of which broke a rule of the PTD interface specification
or the requirements, and lays the block out again on every layer. Its RTL
is that of commit 14b4123, signed off by the release run rel19 (sign-off
run at f672834).

- Words across a stream disable and enable (design review C19). In release
  1.2 the deformatter judged a word by the STREAM_EN in force when the word
  left the input stage's head, so a word that waited there across a
  disable and an enable joined its bytes to those of the next enable, and
  bytes taken while the stream was disabled could reach it after its
  enable. In release 1.3 every word follows the STREAM_EN that the core
  holds when the port takes it (PTD interface specification, Formatter
  words).
- Register accesses at the end of ``rst_core_n`` (K4). In release 1.2 the
  register port acknowledged a write of CTRL or SCRATCH in the last
  ``hclk`` cycles of a core reset, while both registers were still held in
  reset, and the write was lost. In release 1.3 the port takes no access
  until they are out of reset, and a request made before then waits for
  ``reg_ack`` (PTD interface specification, Record port and register port).
  The access waits for the reset synchronizer of CTRL and SCRATCH itself,
  since it and the port's own can release on different ``hclk`` edges
  (C22).
- CTRL writes during ``rst_host_n`` (C20). In release 1.2 a CTRL write
  driven during a host reset got no acknowledge but took effect. In
  release 1.3 no write reaches CTRL or SCRATCH during either reset.
- The live request at a short core reset (K3). In release 1.2, after a
  ``rst_core_n`` pulse with no ``clk_mem`` edge inside it, the terms at the
  live leg synchronizer's input handed over on single ``clk_mem`` edges, so
  their AND could pulse high and reopen the live gate during the hand-over.
  In release 1.3 the request and all four delay stages are ANDed, and each
  hand-over overlaps by a whole ``clk_mem`` cycle (PTD specification, Clock
  switch).
- ``refill_req_valid`` at ``rst_core_n`` (C21). In release 1.2
  ``rst_core_n`` cleared the refill request at once, while the capture
  buffer, which is not reset with the core, could still take it late in
  the cycle, so the PTD and the buffer could disagree about one request.
  In release 1.3 a request stays at the port until the buffer takes it,
  and its response is dropped (PTD interface specification, Refill port
  and Resets).

Synthesis reads ``rtl/`` directly, and the build has no base or metal
stage, no base-layer comparison and no ``frozen`` table in the sign-off
configuration. The spare stage places its groups as before, and no spare
cell is in use. Release 1.2's change files in ``eco/``,
``flow/eco_metal.tcl``, ``flow/eco_trial.mk``,
``scripts/compare_base_layers.py`` and ``scripts/eco_paths.tcl`` stay in
the tree, outside the build and CI, and run at commit 9c0fe7a.

Sign-off
^^^^^^^^

Release run rel19 began in an empty build folder at 14b4123 and ran
``make views THREADS=8`` to GDS and views. Its views were committed, a
sign-off run with ``--record`` renewed ``runs/signoff.csv``, and the
sign-off run with ``--release`` at f672834 ended SIGNOFF PASS (32 passed;
``frozen`` and ``levels`` not applicable). Every own check of ``make
signoff``'s list passed on its layout. The README's table gives its
figures, and the run record of 2026-12-24 the run. The design review
names the test of each fault in rows C19 to C22, K3 and K4.

Changes from release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2
     - 1.3
   * - A word waiting in the input stage across a disable and enable
     - joins the stream's next enable
     - follows the STREAM_EN at its take
   * - A register access raised near the end of ``rst_core_n``
     - acknowledged, a write of CTRL or SCRATCH lost
     - waits for ``reg_ack`` until CTRL and SCRATCH are out of reset
   * - A CTRL write during ``rst_host_n``
     - takes effect without ``reg_ack``
     - ignored
   * - Live request after a core reset with no ``clk_mem`` edge inside
     - terms hand over on one edge
     - each hand-over overlaps a whole ``clk_mem`` cycle
   * - ``refill_req_valid`` at ``rst_core_n``
     - cleared at once
     - held until taken, the response dropped
   * - Layers changed
     - Metal1 to Metal5 and Via1 to Via4
     - every layer
   * - Spare cells in use
     - 10 (8 of group 7, 2 of group 45)
     - none
   * - Timing, clocks, size, power and physical checks
     - see release 1.2's table below
     - rel19: setup met, hold +0.086 ns; CCLK insertion 2.826 ns and
       phase 4.209 ns (slow); power 65.42 mW; 32,917 logic cells

Open items
^^^^^^^^^^

K1 and K8 of the core reset review stay open, and the README lists what
else is open in release 1.3.

Release 1.2
-----------

Release 1.2 is commit baee1de, a metal-only change of release 1.1 with two
fixes, signed off by the release run rel15.

- CCLK's hand-over at a core reset (design review C17). In release 1.1 a
  core reset in live mode cut the live leg at once and opened the
  ``clk_mem`` leg at the same moment, and CCLK gave pulses far under
  4.2 ns. In release 1.2 a core reset runs the steps of a forced release:
  the live selection drops at the live leg synchronizer, step 1 follows
  after three delay stages and step 2 after four, and CCLK runs from
  ``clk_mem`` by the fifth rising ``clk_mem`` edge (PTD specification,
  Clock switch).
- No refill request after a short core reset (design review C18). In
  release 1.1 a core reset with no ``clk_mem`` edge inside it could let a
  request that the core had queued just before it reach the refill port
  on the third edge after it, for a stream that the reset had disabled. In
  release 1.2 the refill engine loads a request only while its
  synchronized acknowledge is high (PTD specification, Refill engine).
  The sign-off command's ``gatesim`` check found the fault in the first
  release run of 1.2 (rel14).

The change is made of spare group 7, the two flip-flops of the live leg's
old reset synchronizer and two cells of spare group 45, and changes only
the metal and via masks (see the change on the spare cells below). At commit
9c0fe7a ``rtl/`` holds release 1.2's RTL, and the layout stages from
``synth`` to ``base`` rebuild release 1.1's base layers from it less
``eco/clock_switch_reset.patch`` and ``eco/refill_request_reset.patch``,
stopping unless each file so written has the SHA-256 of release 1.1's. The
``metal`` stage applies ``eco/clock_switch_reset.txt`` and
``eco/refill_request_reset.txt`` in that order with ``flow/eco_metal.tcl``
to the base's final database, ``make synth-release`` synthesizes ``rtl/``
for the ``equiv`` check, and the sign-off configuration's ``frozen`` table
holds the released layout to the base layers' database.

The change on the spare cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock switch's change uses spare group 7, in the clock switch region
and 25 to 49 um from the switch's cells, and the two flip-flops of the live
leg's old reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Cells
     - Use
   * - ``spare_g07_dff_0``, ``spare_g07_dff_1``
     - the first two delay registers, on the ``clk_mem`` leaves
       ``clknet_2_0__leaf_clock_clk_mem_tap_switch_net`` and
       ``clknet_2_2__leaf_clock_clk_mem_tap_switch_net``
   * - ``u_clock_switch.u_rst_leg.first``, ``u_clock_switch.u_rst_leg.second``
     - the last two delay registers, moved from the ``clk_live`` leaf to the
       ``clk_mem`` leaves ``clknet_2_3__leaf_clock_clk_mem_tap_switch_net``
       and ``clknet_2_1__leaf_clock_clk_mem_tap_switch_net``, which had
       seven sinks each, one below the fanout limit of eight. These two
       keep their places in their scan chain
   * - ``spare_g07_mux2_0``
     - the scan bypass of the delay, which drives the root of the
       controller's reset tree
   * - ``spare_g07_nand2_0``, ``spare_g07_aoi21_0``, ``spare_g07_nor2_0``
     - the AND of ``select_live``, the request, the second delay stage and
       the delayed reset, at the live leg synchronizer's input
   * - ``spare_g07_oai21_0``, ``spare_g07_inv_0``
     - the AND of ``live_allow_request`` and the third delay stage, at the
       live gate enable's register (step 1)

The tie cell that held the old reset synchronizer's input high ties the
four delay registers' resets high and the synchronizer's multiplexer input,
which then gives ``rst_core_n`` in test mode and 1 otherwise. The two
spare flip-flops are off the scan chains, like every spare flip-flop, so
scan test loses the stuck-at faults of their pins and of the multiplexer's
``A0`` input.

The refill engine's change puts the synchronized acknowledge into
``_31813_`` (from ``u_refill_engine._23107_``), the one term of the
synthesized request load that enters every use of the load and nothing
else: the inverted load that drives the request register and the request
FIFO's read side, and the 28 gates that select the FIFO's head into
``refill_req_line`` and ``refill_req_stream``. Two cells of spare group 45,
in the ``refill_host`` region, make it ahead of the term's three buffers.

.. list-table::
   :header-rows: 1

   * - Cells
     - Use
   * - ``spare_g45_nand2_0``
     - 60 um from ``u_refill_engine._23107_``: the NAND of ``_31813_`` and
       ``u_refill_engine.core_acknowledge_sync``
   * - ``spare_g45_inv_1``
     - 58 um from it: the NAND inverted, which drives the buffers
       ``fanout24030``, ``fanout24031`` and ``fanout24032``

Sign-off
^^^^^^^^

The first release run, rel14 (edded4c, C17 only), rebuilt release 1.1's
base layers to the byte and passed every sign-off check but ``gatesim``,
which failed the top-level bench's resets run from start state 2 on both
netlists after the new 2 ns ``rst_core_n`` pulse (MISSES1 read 0 while the
refill port saw one request). A register monitor on that netlist showed
the cause (``runs/release-1.2/gatesim_refill_request.txt``), which became
C18. Trial t15 applied both changes to rel14's base database; the record is
``runs/2026-12-23-release-1.2-refill.rst``, with rel14's in
``runs/2026-12-23-release-1.2.rst``.

The second release run, rel15, was ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a clean clone with ``build/`` linked to an
empty folder. It started at fcb5160 and was fast-forwarded to d621801
during routing and to baee1de during the closure stage; no file that a
stage before the metal stage reads changed. Every base stage's database,
netlist and the base's final database equal rel14's (and so rel11's) by
SHA-256, and the final database and netlist equal trial t15's. The
sign-off run at baee1de ended "SIGNOFF PASS ptd: 33 passed; not
applicable: levels" after 2,947 s, with ``signoff/pending`` empty:
``rebuilt`` 14 of 14, ``equiv`` and ``rtl`` 6 of 6, ``gatesim`` 22 of 22,
``frozen`` 10 of 10, ``slack`` 60 of 60, DRC, LVS, ``faults`` 2 of 2 and
``record`` 20 of 20 among them (``runs/release-1.2/signoff_rel15.txt``).
Every own check that ``make signoff`` runs then passed on the same
databases (``runs/release-1.2/own_checks_rel15.txt``).
The mutant draw follows the RTL and has a new survivor, 5
(``u_refill_engine.memory_state`` never reset), which the top-level bench
lets through (Open items).

Changes from release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 (rel11, 0130d47)
     - 1.2 (rel15, baee1de; clock figures from rel14, edded4c)
   * - CCLK at a core reset in live mode
     - phases down to 0.019 ns (unit bench), 0.440 ns (netlist, fast)
     - no phase under 4.2 ns; ``clk_mem`` by the fifth edge
   * - Refill request after a core reset
     - possible after a pulse with no ``clk_mem`` edge (unit bench: 6 of
       48 trials)
     - none (48 of 48)
   * - Worst hold slack
     - +0.076 ns (replay, fast)
     - +0.061 ns (shift, fast)
   * - CCLK phase at the registers (slow, typical, fast)
     - 4.201, 4.204, 4.224 ns
     - 4.201, 4.204, 4.224 ns
   * - CCLK insertion, live, slow
     - 2.831 ns
     - 2.832 ns
   * - Spare cells in use
     - none
     - 8 of group 7, 2 of group 45
   * - Synthesized cells of the released RTL
     - 32,844
     - 32,857
   * - Power
     - 65.63 mW
     - 65.64 mW
   * - Wire length
     - 2.891 m
     - 2.892 m
   * - Mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 5 and 30)

Open items
^^^^^^^^^^

Mutant survivor 5 of rel15's draw (``u_refill_engine.memory_state``
never reset) passes the top-level bench, which the sign-off command's
``mutants`` check runs. Made in the RTL, it passes the resets run, with 47
``rst_mem_n`` pulses, and fails the refill engine's unit bench, whose 24
``rst_mem_n`` trials (added after rel15's sign-off run) see a stale
request reach the port; it is that bench's second bad input. The top-level bench on the RTL with Verilator's
random start state (``+verilator+rand+reset+2``) fails the multiword run
within 1 us, on release 1.1's RTL as well, while the netlists pass
``gatesim`` from three random start states; the cause was not found.

The core reset review's K4 (a CTRL write during or right after
``rst_core_n`` is acknowledged and lost, in the register port) and K8
(``refill_rsp_ready`` during ``rst_core_n`` is not stated) are open. A
``clk_live`` that restarts within the live gate latch's setup window at
step 1 of a forced release or a core reset can still give a runt pulse
(K1). After a reset pulse shorter than four ``clk_mem`` cycles in replay
mode the replay port can open on the third edge after the release and
close again until the eighth, as the PTD interface specification, Resets,
states. The items of release 1.1 below stand, except the CCLK pulses at a
core reset and mutant survivor 13, whose synchronizer release 1.2 removed.

Release 1.1
-----------

Release 1.1 is commit 0130d47. It adds 55 groups of spare cells to the
base layers, so that a small functional fix after tape-out needs only the
metal and via masks, and a scripted metal-only change stage that applies
such a fix (PTD specification, Floorplan, Spare cells and Metal-only
changes). The RTL is release 1.0's.

Sign-off
^^^^^^^^

The release run rel11 was ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
in a clean clone of 0130d47 whose ``build/`` was a link to an empty folder.
Every stage ran at THREADS=8, and then ``signoff run signoff/ptd.toml -j 8
--release`` ended SIGNOFF PASS with ``signoff/pending`` empty. The run
passed 32 checks, with ``frozen`` and ``levels`` not applicable.
``rebuilt`` found the committed views equal to the rebuilt ones (14 of 14),
and ``record`` compared 20 of 20 figures with ``runs/signoff.csv``. Every
own check that ``make signoff`` runs passed on the same final database. The
whole command took 3 h 50 min, of which 2 h 27 min were the stages, 46 min
the sign-off run and 37 min the own checks.

Every stage's database and the final netlist came out identical, byte for
byte, to those of run spare-2 (a clean clone of de0161c, the same design),
from which ``views/`` and ``runs/signoff.csv`` had been committed. The GDS
differs from spare-2's only in its date stamps. ``make final-image`` on
rel11's final database drew a picture identical to ``runs/ptd_final.png``.

``make signoff`` ran the spare check on its two bad inputs. After it, a
checkout of 2f6379a ran every other own check on its planted fault on
rel11's databases, and each failed as it should. The
switch cases on the final netlist at the typical corner passed all six,
with the slowest switch at 7.19 ``clk_mem`` cycles and the shortest CCLK
phase at 4.206 ns. ``make ci`` passed from a clean clone of 3788dd6 with an
empty HOME ("ci: 15 passed, 0 failed", 6 threads, 17 min), and the commits
after 3788dd6 change only documents and records. The run record "Release
1.1: spare cells in the base layers (run rel11)" gives the stage times, the
own checks and the report excerpts.

Changes from release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^

The table compares run rel11 (0130d47) with run rel101 (0064aa1), the
release 1.0.1 run, whose layout is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 and 1.0.1
     - 1.1
   * - Spare cells
     - none
     - 935 in 55 groups: 550 spare logic cells (1.68% of the 32,805 logic
       cells, 110 of them flip-flops with their clock pins tied), 330 tie
       cells and 55 buffers. Every logic cell is within 181.1 um of a group
       that may serve it (200 um planned).
   * - Standard-cell area (sign-off)
     - 0.788 mm2 (787,678 um2)
     - 0.802 mm2 (801,760 um2), of which 0.0146 mm2 are the spare cells and
       their ties
   * - Utilization over the L
     - 58.2%
     - 58.7%
   * - Setup
     - met, 60 of 60 items
     - met, 60 of 60 items
   * - Hold (fast corner)
     - +0.072 ns
     - +0.076 ns
   * - Clock slew
     - met
     - met, 107.7 ps at worst against 150 ps
   * - CCLK insertion, slow corner, live
     - 2.849 ns
     - 2.831 ns
   * - CCLK phase at the registers (slow, typical, fast)
     - 4.202, 4.203, 4.223 ns
     - 4.201, 4.204, 4.224 ns
   * - IR drop, VDD
     - 0.27%
     - 0.27%
   * - Power
     - 65.65 mW
     - 65.63 mW
   * - Timed endpoints, excepted endpoints
     - 50,717, 11,948
     - 50,719, 11,952
   * - Wire length
     - 2.876 m
     - 2.891 m
   * - DRC, LVS, antennas, routing
     - pass
     - pass

The spare flip-flops have their clock pins tied. Two attempts to put them
on the clock trees failed. In the first they got leaves of their own, and
clock slew and CCLK insertion missed. In the second no leaf had room for
them under the fanout limit. A change that uses a spare flip-flop therefore
moves its clock pin onto a leaf net.

Metal-only change trial
^^^^^^^^^^^^^^^^^^^^^^^

The metal-only change stage was tried on rel11's final database from a
checkout of e05b765, with a change that is not released (STATUS bit 2
inverted through the spare inverter ``spare_g21_inv_0``). The stage routed 3
nets again with 0 router violations and 0 antenna nets, and changed no
cell, in 876 s at 4 threads. The changed GDS equals the release GDS on the
10 layers below Metal1 that it holds. The sign-off command's ``equiv`` and
``rtl`` checks passed 6 of 6 each against the changed RTL, and its
parasitics, corners, slack, electrical, clocks, routing, antenna, DRC and
LVS checks passed on the changed database and GDS (9 of 9, hold
+0.076 ns). The base-layer comparison fails, as it should, on a cell moved
by one site, and ``equiv`` against the unchanged design fails on
``reg_rdata[2]``.

After the release, the metal-only stage was made to accept clock nets,
which a used spare flip-flop needs. A trial on run spare-2's final
database, whose layout is rel11's, put the two spare flip-flops of group 7
on the ``clk_live`` leaves, and the CCLK phase did not change at any corner
(design review S9). ``make slack-by-unit`` gives the setup room that a
change has at each unit's registers (design review S4). In live mode at the
slow corner the walkers, caches and waypoint queues have 56 to 362 ps at
their worst endpoints, and every other unit 0.647 ns or more (timing
tables of run rel11). ``make check-spares-stages`` runs the spare check on
every stage's database from the clock tree on, and passed at all six stages
on run spare-2's databases (design review S11).

Open items
^^^^^^^^^^

Sign-off passes every item below, so none of them stands in
``signoff/pending``.

CCLK phase margin
~~~~~~~~~~~~~~~~~

The CCLK phase at the registers is 4.201 ns at the slow corner and
4.204 ns at the typical corner (run rel11, 0130d47), 1 and 4 ps over the
specification's 4.2 ns. Release 1.0.1 had 4.202 and 4.203 ns (run rel101,
0064aa1). Both pass, with the thinnest margin of the design. The phase
stage evens the taps at the typical corner only, and nothing evens the
slow corner's lowest tap (walker 3's registers) after the ECO.

CCLK during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

A probe bench on the RTL of 8f7272b (not committed) asserted ``rst_core_n``
100 times a seed while CCLK ran from ``clk_live``. The reset drops the live
leg and opens the ``clk_mem`` leg at the same moment, and CCLK gave high
phases down to 0.039 ns and low phases down to 0.055 ns. Every CCLK
register with a reset is held in reset while the pulses come, but the
registers without a reset and the SRAM clock pins see them, and whether any
of that state must survive a core reset has not been checked. In release
1.1 the PTD interface specification, Resets, does not say what CCLK does
while ``rst_core_n`` is asserted, and no committed test drives a reset
while CCLK runs (design review C17). Release 1.2, in progress, changes the
clock switch's core reset for it.

Duty cycle of clk_live
~~~~~~~~~~~~~~~~~~~~~~

The CCLK phase in live mode holds only for an ideal ``clk_live``. The
timing assumes exactly 50% duty cycle at the clock ports, and the block
loses up to 35 ps of phase in live mode (run pass-6, clock report of
ecdd363). CCLK therefore keeps 4.2 ns only if ``clk_live`` is within
49.976% to 50.024%, which no clock source guarantees. A 45% to 55% source
gives 3.813 ns before any loss. ``clk_mem`` needs 43.05% to 56.95%, and the
cells themselves need at most 0.40 ns (the Liberty minimum pulse width).
The PTD specification, Phase budget, lists the item as open, with what
would recover the block's own loss, and the PTD integration guide, Duty
cycle, gives the phase that each clock port needs.

Spare-cell plan review
~~~~~~~~~~~~~~~~~~~~~~

Eight findings of the design review, Spare-cell plan review, are open or
partly fixed.

.. list-table::
   :header-rows: 1

   * - Finding
     - State
     - What is still open
   * - S1
     - open
     - A group's spread in the dense walker tiles is not bounded
       (``spare_g27`` has a cell 111.7 um from its centre), and ``make
       check-spares`` does not check it.
   * - S3
     - partly fixed
     - A change that uses a spare flip-flop must give it a leaf with room
       and time its hold. The leaves are full to the fanout limit of 8, and
       the plan does not bound that hold margin.
   * - S5
     - partly fixed
     - No change has measured the scan test loss of a used spare flip-flop
       left off the chains.
   * - S6
     - partly fixed
     - No trial has built a synchronizer from one group's two flip-flops
       and timed it.
   * - S7
     - partly fixed
     - The fixes that the clock switch region's groups serve are not
       stated.
   * - S8
     - partly fixed
     - Regions other than the walker tiles and the clock switch measure
       the distance to a group in a line, which counts a group behind an
       SRAM as near.
   * - S10
     - open
     - The count is not held to a band, so another placement can take it
       over 2%.
   * - S11
     - partly fixed
     - The spare flip-flops are not marked dont-touch, and ``make signoff``
       runs the spare check on the final database only.

Mutant survivors
~~~~~~~~~~~~~~~~

Two mutants survive in run rel11 (0130d47). The mutants check catches 28 of
30 and proves 2 more equivalent.

Survivor 31 came with the clock switch RTL of 2cbb5e5, because the draw of
mutants follows the RTL. It holds bit 0 of the parser state at 1 in the
``HEADER`` compare that loads ``exception``. The extra loads come only in
``UNSYNCED``, which a sync packet alone leaves, and ``exception`` is read
only in ``ADDRESS``, which is entered only through a ``HEADER`` byte that
loads it again. ``make test-parser-proof`` proves the mutant equivalent by
k-induction (SymbiYosys, depth 30) on a miter of the parser against it. It
does so in both readings of the stuck bit, on the load of ``exception``
alone and on the compare that it shares with ``count_low``. ``make
test-parser-proof-bad`` plants a stuck bit that a port shows, and the proof
fails on it. The mutants check still counts survivor 31, because its own
equivalence proof leaves it open and it does not read the project's proof.

Survivor 13 holds the second stage of the live leg's reset synchronizer at
1. While ``rst_core_n`` is asserted, ``live_pass`` is low and clears the
leg anyway, and test mode bypasses the synchronizer. Within the host
sequence of the interface, which switches to live mode only while
LIVE_CLOCK is 1, no port shows the mutant. Outside that sequence, a switch
to live mode made before a stopped ``clk_live`` has clocked the
synchronizer could open the leg one or two ``clk_live`` cycles early. The
clock switch unit bench drives that case with 72 switches a seed, with
``clk_live`` stopped high or low and starting 0 to 250 ns after the write
(design review C16). On the RTL of 8f7272b every seed passes, with no CCLK
phase under 4.237 ns, no glitch and at most 6.78 ``clk_mem`` cycles from
the later of the write and the first ``clk_live`` edge. A probe of the same
bench with the synchronizer's second stage forced to 1 (not committed) also
passed every seed, and the leg opened on the second or third ``clk_live``
edge instead of the third or fourth. The specification sets no edge count
for that case, so survivor 13 breaks no stated rule that a test could hold
it to.

Design rule checks
~~~~~~~~~~~~~~~~~~

The release run does not run the kit's extra DRC rules for a block of over
10,000 cells. It ran 590 rules and reported "the kit's extra rules were not
run". After it, ``signoff run signoff/ptd.toml --only drc -j 6`` without
``--release``, in the same clone of 0130d47 on rel11's build folder with an
output folder of its own, ran all 862 rules and passed with 0 violations
(``runs/release-1.1/drc_whole.txt``). Density was checked in neither run.

Planted faults on a large project folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the release run the ``faults`` check noted that the project folder is
over 3 GB, so its copies of the project lacked 71 built files of over
1 MB. Both planted switch faults were still caught.

Switch test in Icarus
~~~~~~~~~~~~~~~~~~~~~

The switch test on the netlist runs in Icarus Verilog, which evaluates none
of the SDF timing checks and none of the cell models' own timing checks,
and leaves out the wire delays of data nets. The test's summary lists what
it left out. The timing of those paths rests on the sign-off command's
static timing. ``make test-switch-netlist`` runs the slow and fast corners
and ``make test-switch-netlist-typical`` the typical one, and ``make
signoff`` runs only the first.

Release 1.0.1
-------------

Release 1.0.1 is commit 0064aa1, with release 1.0's layout. Its final
database has the SHA-256 of 1.0's
(6f06e16a3415fa6e89e2adce94e080a752943c85d42fdaf094a055dff8c18b0a), and its
netlist and GDS layers are 1.0's. A rebuild of 1.0 from an empty build
folder in a clean clone of 8f7272b had ended SIGNOFF FAIL with ``rebuilt``
at 11 of 14, because the views generator wrote some Liberty timing groups
in an order that followed the memory addresses of OpenSTA's clock edge
objects. ``flow/views.tcl`` now sorts the
written groups, so that every build gives the same hand-off views to the
byte. ``make views-twice`` builds the hand-off twice from one final
database at THREADS 4 and 8 in different environments. On 1.0's final
database with the fixed generator of cfdf099 it found 23 of 23 files
equal.

The release run rel101 was ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a clean clone of 0064aa1 whose ``build/`` was
a link to an empty folder. Every stage ran at THREADS=8, and ``signoff run
signoff/ptd.toml -j 8 --release`` ended SIGNOFF PASS with
``signoff/pending`` empty. The run passed 32 checks, with ``frozen`` and
``levels`` not applicable, ``rebuilt`` 14 of 14 and ``record`` 20 of 20.
The whole command took 4 h 18 min, of which 2 h 48 min were the stages,
48 min the sign-off run and 43 min the own checks, and every own check
passed. Every stage's database came out identical to 1.0's builds. Because
the command refuses ``--record`` with ``--release``, ``runs/signoff.csv``
was renewed from the same build folder by ``signoff run --record --only``
the eight checks that give the figures, and it came out identical to
1.0's. The run record is "Release 1.0.1: hand-off views that rebuild to
the same bytes".

The release run does not run the kit's extra DRC rules. They ran and
passed in pass-6's whole ``--record`` run, whose GDS equals rel101's by
KLayout's ``strmcmp``, and no whole run was made on rel101's build.

Release 1.0.1 also closed these items. The PTD integration guide gives the
duty cycle that the clock ports need and the timing exceptions with their
endpoints in each mode. ``make exception-breakdown`` lists them, and ``make
test-exception-breakdown-bad`` shows it failing on three planted faults.
The layout picture has a legend. The clock switch unit bench drives a
switch to live mode before ``clk_live`` has run since ``rst_core_n``
(design review C16).

Release 1.0
-----------

Release 1.0 is commit aa78fe4, the layout of run pass-6. It holds the full
RTL, frozen from commit dbdf578 and changed once since, in the clock switch
(2cbb5e5), and the flow from synthesis to GDS with the ECO, closure, drive
and phase stages and the hand-off views.

``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 8" SIGNOFF_CHECKS=`` in
a clean clone of aa78fe4 ended SIGNOFF PASS with ``signoff/pending`` empty.
It passed 32 checks, with ``rebuilt`` 14 of 14 and ``record`` 20 of 20. It was
made on a build folder copied from pass-5's up to the drive stage, whose
phase stage, GDS and views were built in a clean clone of ecdd363, so the
stages ran at other commits and thread counts. A whole ``--record`` run on
the same build ran the kit's extra DRC rules (862 against the release
run's 590), which passed. An earlier sign-off of pass-5 at 9122125 was made
while the CCLK phase at the typical corner was 4.198 ns, which the clock
report did not then measure. Pass-6 added the phase stage that evens it.
The run record is "Sixth pass: the CCLK phase at the typical corner".
