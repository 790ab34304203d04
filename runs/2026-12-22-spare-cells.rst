Spare cells, first full pass
============================

Run ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit 2747c01, from an empty build folder, started 14:17 UTC. The flow
took 1 h 16 min to the views, the sign-off run 1245 s, and the own checks
ended at 16:23 UTC. Excerpts are in ``runs/spare-1/``. This is a candidate
for release 1.1, and it is not signed off.

Spare stage
-----------

The stage placed 55 groups on the placement of release 1.0.1: 880 spare
cells, 550 of them logic cells (1.68% of 32,805), 275 tie cells and 110
flip-flops (86 ``cclk``, 14 ``clk_mem``, 10 ``hclk``). The largest distance
from a logic cell to a group that may serve it is 180.7 um at the stage and
on the final database, against 200 um in the plan. The stage took 24 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1
     - This run
   * - Setup WNS, every mode and corner (views)
     - 0.000 ns
     - 0.000 ns
   * - Hold WNS, fast corner (views)
     - 0.072 ns
     - 0.084 ns
   * - Cell area
     - 787,680 um2
     - 812,630 um2
   * - Wire length
     - 2.876 m
     - 2.936 m
   * - Power
     - 65.65 mW
     - 70.25 mW
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL: clocks, electrical, rebuilt, record

What failed:

- ``clocks``: the clock slew at the typical corner is 437.2 ps on
  ``spare_g19_dff_0/CLK``, and 10 of 6055 clock pins exceed 150 ps. The
  clock report fails CCLK insertion at the latest sink (3.187 ns live,
  3.110 ns replay, slow, limit 3.000) and the CCLK phase at the registers
  (4.153 ns slow, 4.196 ns typical, limit 4.200). The spare flip-flops'
  clock pins are the likely cause: hung on the domains' root nets, some of
  them end up on poorly driven leaves. A read of the final database
  shows it: ``spare_g19_dff_0`` hangs on ``clock_leaf_pad_166`` (a
  ``sg13g2_buf_2`` with 3 sinks), and ``spare_g19_dff_1`` and
  ``spare_g27_dff_0``, 270 um apart, share a leaf buffer with no other
  sink. The tree builder clustered the spare flip-flops into leaves of
  their own. Which sinks set the insertion and phase figures has not been
  read yet.
- ``electrical``: four data pins exceed the slow-corner slew limit
  (``u_refill_engine._22841_/B`` 2.536 ns, limit 2.507 ns), in all three
  modes. The cause has not been read.
- ``rebuilt``: the committed views were those of release 1.0.1, as
  expected for a changed layout.
- ``record``: cell area, wire length, power and excepted endpoints differ
  from ``runs/signoff.csv``, which still holds release 1.0.1's figures.

Every other check passed: lock, design, size, structure (no new listing for
the spare cells), antenna, placement, bench, grid, equiv, parasitics,
crossings, corners, slack, coverage, gatesim, constrained, sdc, exceptions,
macros, routing, power, rtl, ir, lvs, mutants, drc, goals and faults. The
own checks passed but the clock report: reset X check, clock switch, scan
shift through the 8 chains, floorplan and scan check (110 spare flip-flops
counted apart), the spare check of commit 2747c01 (14 items), the Liberty
check, the pin order and the switch test on the netlist.

Not done
--------

The clock fault needs a fix in the spare or tree stage and a pass from the
tree stage onward. Two fixes are open: buffer the spare flip-flops' clock
pins from the tree's leaves at the tree stage, or tie their clock pins and
state that a change that uses one moves its clock pin onto a leaf net. The
metal-only change procedure, its trial and the base-layer comparison were
not written or run. A second run from an empty build folder (commit
acf393c) was stopped at the closure stage, since it would have shown the
same faults.
