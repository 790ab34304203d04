Release 1.1: spare cells in the base layers (run rel11)
======================================================

Release 1.1 is commit 0130d47: the design of release 1.0 with 55 groups
of spare cells inserted before the clock tree, their clock pins tied, and
a scripted metal-only change stage (PTD specification, Floorplan, Spare
cells and Metal-only changes). Its layout was first built in run spare-2
(``runs/2026-12-22-spare-cells-2.rst``), whose build folder was not empty
and whose views were not yet committed. This record is the release run.
Excerpts are in ``runs/release-1.1/``.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a clean clone of
0130d47 whose ``build/`` was a link to an empty folder
(``/var/cache/rel13``). It started at 23:37:26 UTC on 2026-12-22. No
build folder was copied, and every stage ran at THREADS=8. ``make
signoff`` passes ``-j`` with the same count to the sign-off run.

.. list-table:: Stage times, THREADS=8 (``release-1.1/make_signoff.txt``)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 33
   * - floorplan
     - 2
   * - power grid
     - 2
   * - global placement
     - 235
   * - placement
     - 172
   * - scan
     - 30
   * - spare cells
     - 46
   * - clock trees
     - 442
   * - routing
     - 1,550
   * - timing ECO (five sessions)
     - 3,554
   * - closure
     - 1,621
   * - drive
     - 418
   * - phase
     - 488
   * - fill and GDS
     - 18
   * - views (four sessions of two threads at a time)
     - 185
   * - sign-off run (``-j 8``)
     - 2,766

The stages ended at 02:04 UTC with the views, 2 h 27 min after the start,
and the sign-off run at 02:50 UTC. The own checks ran after it (below).

Every stage's database from synthesis to the phase stage, the final
database (SHA-256 bc28b099…) and the final netlist are identical, byte for
byte, to run spare-2's. The GDS differs from spare-2's only in its date
stamps: KLayout's ``strmcmp`` found no difference. Every file of
``views/`` equals its counterpart in the hand-off that the run built, but
the manifest, which names the commit and the checksums of the GDS and the
SPEFs, whose date stamps follow the build.

``signoff run signoff/ptd.toml -j 8 --release`` ended SIGNOFF PASS
(``release-1.1/signoff.txt``): 32 checks passed, ``frozen`` and
``levels`` not applicable, ``signoff/pending`` empty. ``lock`` passed 2 of
2, ``rebuilt`` found the committed views equal to the ones the run built
(14 of 14), and ``record`` compared 20 of 20 figures with
``runs/signoff.csv`` as renewed from spare-2, so that file needed no
renewal. Its figures equal spare-2's: setup met in 60 of 60 items, hold
+0.076 ns at the fast corner, the worst clock slew 107.7 ps against
150 ps, electrical 28 of 28, IR drop 0.27% on VDD and 0.20% on VSS,
power 65.63 mW, cell area 801,760 um2, wire length 2.891 m, 50,719 timed
endpoints and 11,952 excepted, mutants 28 of 30 and 20 of 20 in control
logic, coverage 98.5% of lines and 98.3% of branches, both planted switch
faults caught.

Own checks
----------

The own checks that ``make signoff`` runs after the sign-off run, on the
same final database (``release-1.1/own_checks.txt``):

- reset X check and the clock switch unit bench of 0130d47 (8 seeds): pass;
- scan shift on the final netlist: 8 of 8 chains (743, 743, 743, 743, 742,
  742, 742, 742 flip-flops, 5 lockup latches), the 110 spare flip-flops
  off the chains;
- the clock report on the extracted design at the slow, typical and fast
  corners: 0 failed, every line equal to spare-2's. CCLK insertion at the
  latest register 2.831 ns live and 2.759 ns replay (slow), 1.796 ns
  (typical), 1.222 ns (fast); CCLK phase at the registers 4.201, 4.204
  and 4.224 ns; worst skew 0.460 ns (CCLK with ``clk_mem``, replay, slow);
- the floorplan and scan targets on the final database: 63 of 63, 58.7%
  over the L;
- the spare check: 15 of 15, largest distance 181.1 um; its two bad
  inputs (no clock switch region, an ``hclk`` flip-flop given to tile 2's
  group 27) each failed as they should;
- the Liberty models against the flat block: 9 of 9 within 5 ps (largest
  difference 1.2 ps on setup, hold and late clock-to-output; the early
  clock-to-output up to 1.9 ps later in the model);
- the pin order against the LEF: 36 pins on their notch edges, in order;
- the switch cases on the final netlist with SDF: all six pass at the slow
  and fast corners, the slowest switch 7.23 ``clk_mem`` cycles (slow), the
  shortest CCLK phase 4.215 ns (slow) and 4.222 ns (fast).

``make signoff`` ended at 03:27:49 UTC and exited 0: the whole command
took 3 h 50 min from an empty build folder, of which 2 h 27 min were the
stages, 46 min the sign-off run and 37 min the own checks.

``scripts/cell_area.tcl`` on the final database
(``release-1.1/cell_area.txt``) gave spare-2's table: 801,756 um2 of
standard cells, of which 14,570 um2 are the 935 spare cells and their
ties. ``make final-image`` on it drew a picture identical, byte for byte,
to ``runs/ptd_final.png``.

Bad inputs and the typical switch cases
---------------------------------------

``make signoff`` runs only the spare check's bad inputs. After it, from a
checkout of 2f6379a with ``BUILD`` set to the release build folder, the
other own checks ran on their planted faults on rel11's databases, and
each failed as it should (``release-1.1/bad_inputs.txt``): scan shift on a
chain with two scan inputs swapped (1 of 8 chains failed), the clock
report at a skew limit of 10 ps, the floorplan check on its broken
database (every planted fault), the Liberty check on swapped models (841
and 356 differences), the pin order check on a swapped and a misplaced
pin, and the switch test on both planted switch faults. The switch cases
on the final netlist at the typical corner (``make
test-switch-netlist-typical``) passed all six: slowest switch 7.19
``clk_mem`` cycles, shortest CCLK phase 4.206 ns.

Setup room by unit
------------------

``make slack-by-unit`` (a commit after the release, reading the release
run's timing tables) gave the same table as on spare-2
(``release-1.1/slack_by_unit.txt``): in live mode at the slow corner the
walkers, caches and waypoint queues have 56 to 362 ps at their worst
endpoints, every other unit 0.647 ns or more.

Metal-only change trial
-----------------------

From a checkout of e05b765 (after the release; its metal-only stage also
accepts clock nets, which this change does not touch), on the release
run's final database, at THREADS=4, 02:19 to 03:22 UTC beside the sign-off
run and the own checks (``release-1.1/eco_trial.txt``). The change is
``flow/eco_trial.txt``: STATUS bit 2 through the spare inverter
``spare_g21_inv_0``. It is not released.

- ``make eco-trial``: 3 nets routed again, 0 router violations, 0 antenna
  nets, no cell added, removed, moved or resized; 876 s to change and
  route, 24 s for the netlist and GDS.
- ``make check-base-layers``: equal to the release GDS on the 10 layers
  below Metal1 that it holds (193 cells, 147,339 placements).
  ``test-check-base-layers-bad`` moved one ``sg13g2_a21o_1`` by one site,
  and the comparison failed and named it.
- ``make eco-trial-equiv``: ``equiv`` 6 of 6 and ``rtl`` 6 of 6 against the
  RTL with the change. ``test-eco-trial-equiv-bad``: ``equiv`` against the
  unchanged design failed on ``u_register_port.reg_rdata[2]`` alone.
- ``make eco-trial-signoff``: the sign-off command's parasitics, corners,
  slack (60 of 60, hold +0.076 ns), electrical (28 of 28), clocks,
  routing, antenna, DRC and LVS checks passed on the changed database and
  GDS, 9 of 9.

These figures equal the trial on spare-2's database.

What failed or went unchecked
-----------------------------

- The release run does not run the kit's extra DRC rules for a block of
  over 10,000 cells ("the kit's extra rules were not run"), and the
  density rules were not checked. After it, ``signoff run signoff/ptd.toml
  --only drc -j 6`` without ``--release``, in the same clone on the same
  build folder with an output folder of its own, ran all 862 rules and
  passed with 0 violations, 03:37 to 04:13 UTC
  (``release-1.1/drc_whole.txt``). Density was not checked there either.
- ``faults`` noted that the project folder is over 3 GB, so its copies of
  the project lacked 71 built files of over 1 MB; both planted faults were
  still caught.
- The CCLK phase at the registers at the slow corner is 4.201 ns, 1 ps
  over the specification's 4.2 ns. It passes, with the thinnest margin of
  the design.
- Review findings of the spare-cell plan S1, S3, S5, S6, S7, S8, S10 and S11 are
  open or partly fixed (``doc/design_review.rst``).
- ``make ci`` passed from a clean clone of 3788dd6 with an empty HOME
  (``release-1.1/ci.txt``); the commits after 3788dd6 change only
  documents and records.
