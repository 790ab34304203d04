Clock tree, routing and extraction trial
========================================

This trial took the placed database of place-2's flow (the RTL before
f6eb90f, so ``live_ready`` was still gated by the live gate enable), with
the chains stitched by ``flow/scan.tcl``, through the clock tree stage
(``flow/cts.tcl``) and routing (``flow/route.tcl``). It ran from the
working tree of the back-end scripts, which were committed afterwards, not
from one commit, so its figures are estimates of what those scripts give.
No sign-off run is recorded from it.

The trunk of each clock runs from its pin through the test mux at the inner
corner of the notch to one branch per region and one tap per walker tile,
unit clock gate and large hub unit. Leaves below the taps come from
``clock_tree_synthesis`` with a fanout of 8. The taps are padded to the
latest CCLK tap in live mode, the ``clk_mem`` taps to the CCLK mean in
replay mode, and the ``sclk`` branches of the ``clk_mem`` and ``hclk`` muxes
to the CCLK registers in shift mode. Each tap's buffer and pads are chosen
among buf_2, buf_4 and buf_8 to keep its rise and fall delays within 20 ps,
which the 37 ps margin of the 4.2 ns phase needs.

``scripts/clock_report.sh`` on the tree, with placement parasitics::

  slow: CCLK mean insertion 2.856 ns live, 2.924 ns replay, leg difference 0.068 ns
        shortest CCLK phase 4.216 ns at the registers, 4.219 ns at the switch output
        sclk skew over every tree 0.560 ns
  fast: CCLK mean insertion 1.338 ns live, 1.416 ns replay, shortest phase 4.228 ns,
        shift skew 0.400 ns

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - After the tree
     - After global route and repair
   * - Live setup WNS (ns)
     - -0.050
     - -0.109
   * - Other modes and corners, setup
     - 0 or better
     - not recorded
   * - Hold WNS (ns)
     - +0.050
     - +0.051
   * - Global route overflow
     -
     - 0
   * - Router violations, antenna nets
     -
     - 0 and 0 after one more repair round

An earlier attempt on a database without chains missed live setup by 0.275
ns on ``live_ready``: the live leg's falling-edge registers are port
registers, so they are padded to the common insertion, and the half-cycle
path to the port stayed short. Commit f6eb90f removes that path. Another
finding of the trial: trunk nets named like their buffers made ``read_spef``
take SPEF nodes for pins, so the trunk nets are now named ``<buffer>_net``.

Routing took 33 minutes on 8 threads: global route 40 s with no overflow,
repairs on the global routes 3.7 minutes (setup -0.71 to -0.11 ns, hold
-0.06 to +0.05 ns, slow), antenna repair 0.5 minutes, and detailed route
18.5 minutes with 0 violations. ``check_antennas`` then found 10 nets, and
one round of antenna repair and detailed route (10 minutes) left 0 antenna
nets and 0 router violations.

The finish stage then added fill and streamed the GDS with KLayout (20 s),
and the views stage wrote the LEF with the L outline, SPEF from the kit's
extraction rules, Liberty per corner each in its own session, an SDC per
mode and the netlist, and timed every mode at both corners on the
extracted design (9.5 minutes)::

  live slow   setup WNS -0.689 ns, TNS -52.2 ns; hold WNS -0.016 ns
  live fast   hold WNS -0.118 ns, TNS -1.81 ns (scan data pins in walker 3)
  replay and shift: setup met, hold as in live

``scripts/clock_report.sh`` on the extracted design passed every item::

  slow: CCLK mean insertion 2.731 ns live, 2.699 ns replay (latest register 3.063 ns)
        CCLK skew 0.564 ns, leg difference 0.033 ns
        shortest phase 4.212 ns at the registers, 4.216 ns at the switch output
        sclk skew over every tree 0.564 ns
  fast: insertion 1.203 ns and 1.207 ns, skew 0.353 ns, phase 4.227 ns, shift skew 0.388 ns

Setup lost 0.58 ns between global route and extraction, mostly because the
routed trunk is faster than its estimate, which moves the balance the tree
was built for. The next run balances the tree on the global routes, repairs
with 0.5 ns of setup and 0.1 ns of hold margin at global route, and keeps
0.1 ns of hold margin at the fast corner after the tree.

Not done: the whole sign-off run, on this trial or on a committed state. The
figures above come from the flow's own timing and the project's clock
report, not from sign-off.
