Release 1.2: CCLK hand-over at a core reset, metal-only (run rel14)
===================================================================

Release 1.2 fixes review finding C17. In release 1.1, ``rst_core_n``
asserted while CCLK ran from ``clk_live`` cut the live leg at once and
opened the ``clk_mem`` leg at the same moment, so CCLK gave pulses far
under the specification's 4.2 ns, and they reached the SRAM clock pins and
the registers without a reset. The fix changes only the metal and via
masks of release 1.1: it is made of spare cells of the base layers (PTD
specification, Clock switch and Release 1.2). Excerpts are in
``runs/release-1.2/``.

The failing test first
----------------------

The clock switch unit bench got a core-reset case (144 resets a seed, in
replay and live mode, ``clk_live`` at 118 and 105 MHz, running, stopped
high and stopped low, during a switch in each direction, pulses of 2 to
30 ns and 40 to 200 ns), and the switch cases got ``core_reset`` and
``other_resets``. On release 1.1's RTL (0130d47) every seed of the unit
case fails, with CCLK phases down to 0.019 ns
(``release-1.2/unit_reset_case_rel11.txt``), and ``core_reset`` fails on
the RTL (``switch_reset_rel11_rtl.txt``) and on release 1.1's final
netlist with SDF at the slow and fast corners
(``switch_reset_rel11_netlist.txt``)::

  ERROR 194217.647 ns: CCLK high phase of 0.378 ns
  [netlist fast] shortest phases 0.440 / 0.441 ns at all five monitored pins

``other_resets`` passes on 1.1: ``rst_live_n``, ``rst_mem_n`` and
``rst_host_n`` never reached CCLK.

Two versions of the fix
-----------------------

The first version cleared the live gate enable at once and gave the
controller the reset two ``clk_mem`` edges later. It passed the unit case
on the RTL except for one kind, and its metal-only change passed
``equiv``, ``rtl``, ``slack``, ``crossings`` and LVS on release 1.1's build
(trial t12). The review of the changed specification (design review, core
reset review) found that its immediate clear meets a running ``clk_live``
at the gate's latch at any moment, so a reset within the latch's setup
window gives a runt pulse (K1), and the unit bench found
``live_port_enable`` rising after the gate had closed in a reset during a
switch to live.

The released version runs a core reset as a forced release: the reset
request drops the live selection at the live leg synchronizer's input,
step 1 comes on the falling ``clk_mem`` edge after the third of four delay
stages, and step 2 and the ``clk_mem`` gate enable on the fourth. CCLK runs
from ``clk_mem`` by the fifth rising ``clk_mem`` edge. The live leg's
``clk_live`` reset synchronizer, which cut the leg the moment
``rst_core_n`` fell, is taken out of the leg clear, and its two flip-flops
become the last two delay stages.

On the changed RTL the unit bench passes 8 of 8 seeds (the core-reset
case's shortest phase 4.237 ns, hand-over on the fifth edge at the latest,
``unit_reset_case.txt``), the switch cases pass 8 of 8
(``switch_reset_rtl.txt``), and the reset X check, the top-level bench (17
of 17), coverage and mutants pass. The draw followed the RTL: survivor 13
(the removed synchronizer) left, and the new survivor 14
(``u_rst_cclk.first`` never reset) is caught by the top-level bench's new
check that ``replay_ready`` rises no earlier than the specification allows
after a short pulse. Only survivor 31 remains (29 of 30, 20 of 20).

The change on the spare cells
-----------------------------

``eco/clock_switch_reset.txt`` (43 commands) uses spare group 7, 25 to
49 um from the switch's cells: both flip-flops, the multiplexer, the NAND,
the AND-OR-invert, the NOR, the OR-AND-invert and one inverter. Its buffer,
XOR, second inverter and tie-high cell stay spare. The two flip-flops of
the old reset synchronizer are moved to the ``clk_mem`` tree. The four
delay registers take one sink each on the four ``clk_mem`` leaves of the
clock switch, which had seven each against the fanout limit of eight. The
metal stage on release 1.1's final database::

  nets routed again: 26
  clock nets among them: 5
  router violations: 0
  antenna nets: 0
  cells added, removed, moved or resized: 0
  run time: 630 s (THREADS=8)

At THREADS 6 and 8 the stage gave the same database to the byte.

Trial on release 1.1's build (t13)
----------------------------------

The change was applied to a copy of rel11's final database (run t13), and
the sign-off command's checks ran on it without ``--release``. ``equiv``
passed 6 of 6 against the synthesis of the changed RTL and ``rtl`` 6 of 6.
``crossings`` found the three reset signals at the live leg synchronizer's
input unlisted, and ``frozen`` the two moved flip-flops as clock-tree
changes; both were listed in ``signoff/ptd.toml`` with their reasons and
passed on a second run (11 of 11, 10 of 10). ``slack`` passed 60 of 60,
``clocks`` 27 of 27, ``electrical`` 28 of 28, ``routing``, ``antenna``,
``power``, ``ir`` and LVS (12 of 12) passed. DRC was stopped before it
ended, to leave the cores to the release run. The worst hold is now
+0.062 ns in shift mode at the fast corner (release 1.1: +0.076 ns in
replay), more than 2% from ``runs/signoff.csv``, which was renewed from
the same database (below).

At the changed pins (``release-1.2/eco_paths.txt``, ``scripts/eco_paths.tcl``)
the worst setup slack is 3.449 ns and the worst hold slack 0.167 ns, from
the first spare flip-flop to the second at the fast corner in live mode.

Own checks on t13: the base layers equal release 1.1's GDS on every layer
below Metal1; the spare check passes 15 of 15 with the change's cells in
use and fails on its three bad inputs; the clock report passes at all three
corners with the CCLK phase at the registers 4.201, 4.204 and 4.224 ns
(release 1.1: 4.201, 4.204, 4.224), insertion 2.832 ns and the legs 71 ps
apart; scan shift passes on all 8 chains; the Liberty models are within
5 ps of the flat block at every mode and corner and the pin order agrees
(``release-1.2/own_checks_t13.txt``).

The switch cases on the final netlist with SDF pass 8 of 8 at the slow,
fast and typical corners (``release-1.2/switch_netlist_t13.txt``).
``core_reset`` hands over by 5.01 ``clk_mem`` cycles at worst, and its
shortest CCLK phase is 4.214 ns at the switch output (slow), 4.228 ns
(fast) and 4.206 ns at a register (typical). The fast corner first failed
one trial: a 5 ns reset 40 ns into a switch to live, where one ``clk_mem``
edge passed before the release and the next three were missing, as the
specification allows for a reset during a switch. The case had held such a
release to the one-cycle rule of a running ``clk_mem`` leg. The rule now
applies in replay mode and after the hand-over edge (edded4c), and the
fast and typical corners ran again with it; the slow corner passed with
the stricter rule.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a clean clone
whose ``build/`` was a link to an empty folder (``/var/cache/rel14``). It
started at 06:16:10 UTC at commit 46c69a8. The first start, at 03ea26f,
stopped at once: GNU patch refuses to write through ``build/``'s link, and
46c69a8 takes the patch's output from standard output instead. At 07:03
UTC, while the routing stage ran, the clone was fast-forwarded to edded4c,
which renews ``runs/signoff.csv`` (the trial's hold slack had moved by more
than the record check's 2%) and the ``core_reset`` release rule. The two
commits differ in those files and two report excerpts only, and no stage
reads any of them; the sign-off run and the own checks ran at edded4c.
Every stage ran at THREADS=8, beside trials and a ``make ci`` run on the
same machine, which made the early stages slower than in rel11.

.. list-table:: Stage times, THREADS=8 (rel11's in brackets)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis of the base layers' RTL
     - 49 (33)
   * - floorplan, power grid
     - 5 (4)
   * - global placement
     - 375 (235)
   * - placement
     - 236 (172)
   * - scan, spare cells
     - 117 (76)
   * - clock trees
     - 531 (442)
   * - routing
     - 1,870 (1,550)
   * - timing ECO
     - 4,458 (3,554)
   * - closure, drive, phase
     - 2,917 (2,527)
   * - fill and GDS of the base layers
     - 18 (18)
   * - metal-only change
     - 491
   * - fill and GDS of the released layout
     - 21
   * - synthesis of the released RTL
     - 46
   * - views
     - 199 (185)

The base layers came out as release 1.1's. The synthesized netlist and
the databases of every stage from the floorplan to the phase stage equal
rel11's by SHA-256, and so do the base's final database, netlist and DEF
(``bc28b099...``, ``b43f972b...``, ``c96ad292...``). The base's GDS differs
from rel11's only in its header: strmcmp finds no difference. The metal
stage's database, the final database and netlist, the synthesis of the
released RTL and every committed view equal trial t13's and t14's, so the
trial's figures above are this run's.

Sign-off
^^^^^^^^

The sign-off run (``signoff run signoff/ptd.toml -j 8 --release``, from
09:22 UTC) passed every check but one (``release-1.2/signoff.txt``):
``rebuilt`` 14 of 14 against the committed views, ``equiv`` and ``rtl`` 6
of 6 against the released RTL, ``frozen`` 10 of 10 against the base
layers' database, ``crossings`` 11 of 11, ``slack`` 60 of 60, ``clocks``
27 of 27, ``electrical`` 28 of 28, ``bench`` 17 of 17, coverage, mutants
(29 of 30, 20 of 20), DRC, LVS, routing, antennas, power, IR, goals, faults (2 of 2) and record (20 of 20). The verdict: "SIGNOFF FAIL ptd (not signed off): 32 passed; failed: gatesim; not applicable: levels", after 2,639 s. make signoff was stopped after the sign-off run, at 10:31 UTC, since its own checks had already run side by side (below).
``gatesim`` failed 2 of 22 items::

  fail synth/test=resets,cases=multiword,refill: fails from seed2: BENCH FAIL: 1 errors,
    after: [resets] 185526.100 ns: ERROR MISSES1 reads 0, the refill port saw 1 requests of stream 1
  fail final/test=resets,cases=multiword,refill: fails from seed2: (the same)

The error comes right after the 2 ns ``rst_core_n`` pulse in replay mode
that the top-level bench added in this release, in gate simulation from
one random start state, on the synthesized netlist of the released RTL and
on the final netlist alike; the RTL bench passes it. The cause was not
found before the session ended. The same gate simulation of release 1.1's
netlists with this bench fails on the new release-edge rule first, as it
must, and does not show the MISSES1 error, which settles nothing. The item
stands in ``signoff/pending``, and release 1.2 is not signed off.

Own checks
^^^^^^^^^^

``make signoff`` runs its own checks one after another once the sign-off
run ends. So that their results were in before the session ended, the same
targets also ran side by side on a copy of rel14's final, view, scan,
spare, floorplan and base folders, in a clean clone at edded4c
(``release-1.2/own_checks.txt``): the reset X check, the clock switch unit
bench, scan shift on all 8 chains, the clock report at three corners (CCLK
phase at the registers 4.201, 4.204 and 4.224 ns, insertion 2.832 ns, the
legs 71 ps apart, skew 0.465 ns at worst), the floorplan and scan check,
the base layers against release 1.1's GDS below Metal1, the spare check
with its three bad inputs, the Liberty check and the pin order passed. The
switch cases on the final netlist with SDF passed 8 of 8 at the slow and
fast corners: the slowest switch 7.28 ``clk_mem`` cycles, ``core_reset``
handing over by 5.01 cycles with a shortest CCLK phase of 4.214 ns at the
switch output (slow).

``make ci`` passed from a clean clone of edded4c with an empty HOME, at
four threads beside this run ("ci: 15 passed, 0 failed", 23 min,
``release-1.2/ci.txt``).

What failed or went unchecked
-----------------------------

- ``gatesim`` of the resets run (above): release 1.2 rests on it.
- DRC of the change with the kit's extra rules was started on trial t13
  and stopped to free the cores; the release run ran the main rules.
- The trial t13's hard-linked synthesis folder shared its files with
  rel11's build folder, and one trial's stamp rewrite went through the
  links: rel11's ``synth/synth.log`` was emptied. The committed excerpts of
  release 1.1 are not affected.
- The review's K4 and K8 are open, and the restart race of K1 remains for
  a ``clk_live`` restarting within the latch window at step 1.
