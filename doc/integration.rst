PTD integration guide
=====================

The program-trace decompressor (PTD) goes into the probe chip as one hard
block, ``ptd``, laid out in IHP SG13G2 as an L that wraps around the trace
capture front end. The front end feeds it live trace words, the capture
buffer feeds it replay words and code lines, and the USB 3 host link drains
its records and reaches its registers. The behaviour at the ports is in the
PTD interface specification, and the design of the block in the PTD
specification.

Figures here come from pass-6, the layout of release 1.0, with the clock
report of ecdd363 and the views built by ``make views`` of ecdd363 on
pass-6's final database (record in ``runs/2026-12-21-sixth-pass.rst``),
except where a table names an earlier pass: the abstract, supply and pin
tables were read on pass-3's views, and pass-6's LEF abstract is the same
file (the ``rebuilt`` check of
sign-off compares it with the committed one). Release 1.3 is laid out
anew on every layer, so its outline, pins and clock figures can differ
from the ones here, and its hand-off views will give its own. The README says what is signed off and what is open.

Placing the block
-----------------

.. figure:: ../runs/ptd_final.png
   :width: 100%

   The final database of pass-6, drawn by ``make final-image``.
   Routing is drawn faintly, TopMetal1 supply stripes as tan lines and the
   signal pins in black.

.. list-table:: Colours of the picture
   :header-rows: 1

   * - Colour
     - Cells
   * - red, orange
     - opcode walkers, image cache control
   * - green, light green
     - packet parsers, waypoint queues
   * - blue, light blue
     - trace input and deformatter, byte queue
   * - purple
     - refill engine
   * - brown, pale brown
     - record builder, record FIFO control
   * - pink
     - register port
   * - cyan
     - clock switch
   * - light grey boxes
     - SRAM macros
   * - dark grey
     - clock tree, buffers, reset synchronizers and the test clock muxes

.. list-table:: Abstract of the block (``ptd.lef``, pass-3)
   :header-rows: 1

   * - Item
     - Value
   * - Macro
     - ``ptd``, class BLOCK, origin at the south-west corner, no symmetry
   * - Bounding box
     - 2479.68 x 1653.12 um
   * - Notch
     - x 0 to 886.56 um, y 883.68 to 1653.12 um, in the north-west corner
   * - Outline (OVERLAP layer)
     - 0 0 2479.68 883.68 and 886.56 883.68 2479.68 1653.12
   * - Obstructions
     - the L on Metal1 to Metal5
   * - Signal pins
     - 0.2 x 1.0 um at the edge, Metal2 on edges that run east to west,
       Metal3 on edges that run north to south
   * - Supply pins
     - ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) on TopMetal1 (see
       Supplies); TopMetal1 has no obstruction, and TopMetal2 nothing

Place the block in R0 only. The abstract declares no symmetry, and the
notch position, the pin order agreed with the front end and the timing
views all assume R0. A mirrored block would move the notch to another
corner and reverse the live pin order.

The front end sits in the notch and abuts both of its edges. Because the
OVERLAP layer is the L and not the bounding box, your placer accepts the
front end inside the bounding box. The live port and ``clk_live`` are on
the two notch edges next to the inner corner, so the front end's matching
pins face them across the abutment (see Pin order with the front end). The
derivation of the outline is in the PTD specification, Floorplan.

The block needs no halo for its own sake. Its standard cells and macros
stay at least 18 um inside every edge, and only the signal pins reach the
edge. The one exception is TopMetal1 under the notch, where the stripes of
the south arm end 1.64 um below the notch's south edge, which is the
layer's minimum spacing. Keep your own cells and wires out of the
obstructions of the abstract, and leave room in front of each pin group for
the wires that reach it. TopMetal2 is yours over the whole block.

Supplies
--------

The block has one supply domain, ``VDD`` and ``VSS``, at 1.2 V typical
(1.08 V slow, 1.32 V fast). The SRAM array supply is joined to ``VDD``
inside the block. The block's pins are its TopMetal1 stripes, which run
north to south across the whole height of each arm. The grid inside the
block is described in the PTD specification, Power grid.

.. list-table:: Supply pins (``ptd.lef``, pass-3)
   :header-rows: 1

   * - Net
     - Layer
     - Stripes
     - Width
     - Pitch
     - Stripe centres
   * - ``VDD``
     - TopMetal1
     - 16
     - 2.2 um
     - 151.2 um
     - x = 133.56 + 151.2 k um, k = 0 to 15
   * - ``VSS``
     - TopMetal1
     - 16
     - 2.2 um
     - 151.2 um
     - x = 57.96 + 151.2 k um, k = 0 to 15

The stripes west of x = 886.56 um end at y = 882.04 um, below the notch.
The others run from about y = 22 um to about y = 1633 um.

Connect the chip grid on TopMetal2, which runs east to west, with TopVia2
wherever a strap crosses a stripe of its own net. Cross the block with
straps of both nets every 151.2 um or closer. At that spacing a stripe
adds about 0.2 mV between two straps, and the drop grows with the square
of the spacing (an estimate from the derivation in the PTD specification,
Power grid). Never leave a stripe without a strap, because the block's
own figure below assumes every stripe at the supply.

The static drop allowed from the chip's supply to any cell of the block is
3% of 1.2 V on each rail, and the block's own drop counts in it. The
block's figure comes from the sign-off run, which feeds each net over its
whole TopMetal1 pins, so the chip's share runs from its supply to the
block's stripes, the drop along the stripes between your straps included.

.. list-table:: Static drop per rail (pass-6, release 1.0 sign-off run)
   :header-rows: 1

   * - Rail
     - Allowed in all
     - Block's own drop
     - Left to the chip
   * - ``VDD``
     - 36 mV (3%)
     - 3.24 mV (0.270%)
     - 32.76 mV (2.73%)
   * - ``VSS``
     - 36 mV (3%)
     - 2.49 mV (0.208%)
     - 33.51 mV (2.79%)

The drop was computed at the block power of the sign-off workload,
65.7 mW (live mode, typical corner), which is a mean current of about
55 mA on each rail.

Clocks
------

The four clock ports are asynchronous to each other. Declare them so in
the chip's constraints, and do not balance one against another. Every
crossing between them is inside the block (PTD specification, Crossings).

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source in the chip
     - Pin
     - Condition
   * - ``clk_live``
     - 118 MHz (8.474 ns)
     - the front end, derived from the target's trace clock
     - notch east edge, y = 893.76 um
     - may stop high or low at any time
   * - ``clk_mem``
     - 100 MHz (10.0 ns)
     - the capture buffer's DDR controller
     - south edge, x = 1081.92 um
     - must run whenever the block is used, because the clock switch
       controller runs on it
   * - ``hclk``
     - 125 MHz (8.0 ns)
     - the USB 3 host link's PIPE interface
     - east edge, y = 383.88 um
     - must run for register access and for the record port
   * - ``sclk``
     - 25 MHz (40.0 ns)
     - a test pad
     - north edge, x = 1750.08 um
     - used only while ``test_mode`` is 1

The core clock CCLK is made inside the block by the clock switch, from
``clk_live`` in live mode and from ``clk_mem`` in replay mode (PTD
specification, Clock switch). Ports on CCLK are therefore timed to
``clk_live`` in live mode and to ``clk_mem`` in replay mode.

Insertion delay
^^^^^^^^^^^^^^^

Each port budget counts from the mean clock arrival over the registers of
its clock, and the SDC as timed after the tree names a register at that
arrival as its reference pin. Use the mean insertion of a port's clock in
the table below as the insertion delay of that clock pin when you balance
the chip's clock trees (for example as the pin's clock latency in clock
tree synthesis), and the earliest and latest arrivals as its spread. The figures are late
arrivals with the 5% derate, from the source port to the register clock
pins, on the extracted layout, with the maximum RC parasitics at the slow
corner, the nominal ones at the typical corner and the minimum ones at the
fast corner.

.. list-table:: Clock insertion delay in ns, earliest / mean / latest (pass-6, clock report of ecdd363)
   :header-rows: 1

   * - Clock at the registers
     - Source port
     - Registers
     - Slow corner
     - Typical corner
     - Fast corner
   * - CCLK, live mode
     - ``clk_live``
     - 4,528
     - 2.562 / 2.688 / 2.849
     - 1.612 / 1.693 / 1.811
     - 1.086 / 1.140 / 1.225
   * - CCLK, replay mode
     - ``clk_mem``
     - 4,528
     - 2.506 / 2.632 / 2.793
     - 1.591 / 1.671 / 1.790
     - 1.074 / 1.128 / 1.213
   * - ``clk_live``
     - ``clk_live``
     - 10
     - 2.696 / 2.729 / 2.806
     - 1.679 / 1.711 / 1.784
     - 1.138 / 1.152 / 1.186
   * - ``clk_mem``
     - ``clk_mem``
     - 720
     - 2.647 / 2.706 / 2.865
     - 1.658 / 1.712 / 1.824
     - 1.120 / 1.164 / 1.215
   * - ``hclk``
     - ``hclk``
     - 687
     - 2.073 / 2.460 / 2.496
     - 1.332 / 1.582 / 1.607
     - 0.920 / 1.091 / 1.109
   * - ``sclk``, shift mode, every tree
     - ``sclk``
     - 5,945
     - 3.101 / 3.434 / 3.585
     - 1.957 / 2.176 / 2.288
     - 1.326 / 1.478 / 1.556

The earliest and mean figures of CCLK are those of the registers; the
earliest of ``clk_live``, ``clk_mem``, ``hclk`` and ``sclk`` count every
sink, SRAM clock pins included (the earliest ``hclk`` sink is the record
FIFO's read clock pin). The two CCLK legs agree within 0.056 ns at the
slow corner, so one set of port budgets holds in both modes. CCLK skew over
every sink, SRAM clock pins included, is 0.484 ns at the slow corner and
0.230 ns at the fast one, and the ``sclk`` skew over every tree in shift
mode 0.484 ns, within the specification's 0.6 ns. The latest CCLK
register, 2.849 ns at the slow corner, is within the specification's
3.0 ns.

Duty cycle
^^^^^^^^^^

The block's timing and its CCLK phase figures assume that ``clk_live`` and
``clk_mem`` reach their ports with exactly 50% duty cycle and no jitter
(PTD specification, Phase budget). For CCLK to keep the specification's
4.2 ns phase at every sink at every corner, the port that CCLK takes in a
mode must deliver a high and a low phase of at least 4.2 ns plus the
block's worst phase loss in that mode.

.. list-table:: Narrowest phase needed at the ports (pass-6, clock report of ecdd363)
   :header-rows: 1

   * - Port
     - Period
     - Narrowest high or low phase
     - Duty cycle
     - Met by a 45% to 55% source
   * - ``clk_live`` (CCLK in live mode)
     - 8.474 ns
     - 4.235 ns
     - 49.976% to 50.024%
     - no
   * - ``clk_mem`` (CCLK in replay mode)
     - 10.0 ns
     - 4.305 ns
     - 43.05% to 56.95%
     - yes

The ``clk_mem`` requirement leaves ample room for an ordinary source. The
``clk_live`` requirement, each phase within 2 ps of half the period, is
not one that a clock source can meet, so with a real front end the block
does not keep 4.2 ns in live mode. The PTD specification, Phase budget,
lists this as open and gives the far smaller pulse widths that the cells
themselves need.

Modes
-----

The host selects the mode with MODE in the CTRL register, and the clock
switch moves CCLK without a glitch (PTD interface specification, Mode
switch). A switch needs no action from the front end or the capture
buffer, because the ready of the old port falls before the switch and the
ready of the new port rises after it. The host uses this sequence:

1. For a switch to live mode, read STATUS and check that LIVE_CLOCK is 1.
   The switch assumes that ``clk_live`` runs at 105 MHz or more.
2. Read CTRL, and write it back with the new MODE (0 live, 1 replay) and
   STREAM_EN unchanged.
3. Read STATUS until SWITCH_BUSY is 0. MODE_ACTIVE then equals MODE.

MODE_ACTIVE, SWITCH_BUSY and LIVE_CLOCK reach STATUS through
synchronizers on ``hclk``, so you can poll them while CCLK is stopped. The
switch itself ends within 8 ``clk_mem`` cycles of the write. If
``clk_live`` stops in live mode, CCLK stops with it, the record port still
drains on ``hclk``, and a switch to replay mode releases the stopped leg.

A switch to replay mode off a stopped ``clk_live`` shuts the live leg by
force in two steps, on a falling and then a rising ``clk_mem`` edge, and
the first ``clk_mem`` edge reaches CCLK one whole cycle after the second
step (PTD interface specification, Mode switch). ``live_ready`` then falls
at the first step, on the falling ``clk_mem`` edge, since the stopped clock
gives no edge of its own. With the delays of pass-6's final netlist
(``make test-switch-netlist`` and ``make test-switch-netlist-typical``),
every switch case passes at the slow, typical and fast corners, ``clk_live`` stopped high or low and restarting inside
the release included; see the README for the shortest CCLK phase and the
slowest switch.

Resets
------

The four resets are active low and asserted asynchronously. Each is
released through a two-register synchronizer in each domain that it
reaches, so its release takes effect on the second edge of that domain's
clock. What each reset does alone is in the PTD interface specification,
Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released on
   * - ``rst_core_n``
     - ``clk_mem`` and ``hclk``
   * - ``rst_mem_n``
     - ``clk_mem``
   * - ``rst_host_n``
     - ``hclk``
   * - ``rst_live_n``
     - ``clk_live``

The release order is free, because the block holds every interface closed
until the logic behind it is out of reset. At power-up, use this order:

1. Hold all four resets low while the supplies and clocks come up.
2. Start ``clk_mem`` and ``hclk``.
3. Release ``rst_core_n``, ``rst_mem_n`` and ``rst_host_n``, at least four
   ``clk_mem`` cycles after ``clk_mem`` has started, so that the clock
   switch's reset delay is loaded and CCLK is defined. CCLK then runs
   from ``clk_mem`` in replay mode, with every stream disabled. The live
   leg of the clock switch stays cleared until the first switch to live
   mode, and needs no ``clk_live`` edge to leave reset.
4. Release ``rst_live_n`` whenever the front end is ready. Its release
   completes on ``clk_live`` edges, and LIVE_CLOCK reads 0 until then.
5. Write STREAM_EN in CTRL, wait until CONFIG_PENDING in STATUS is 0, and
   switch to live mode if you need it.

The register port takes no access while ``rst_core_n`` or ``rst_host_n``
is asserted, nor in the first ``hclk`` cycles after the later release. A
request made then waits for ``reg_ack``, so the host needs no delay of its
own after the release (PTD interface specification, Record port and
register port).

The capture buffer must also reset its refill interface with ``rst_mem_n``
(PTD interface specification, Refill port). ``rst_core_n`` does not
withdraw a request from the refill port: the request stays there until the
capture buffer takes it, and the PTD discards its response. In test mode
every reset synchronizer passes its port straight through, so hold all
four resets high during scan shift.

Port timing
-----------

The port budgets below are the block's constraints. Each counts from the
mean clock arrival over the registers of its clock (see Insertion delay).
An input delay is the time from that clock edge to a valid
input at the pin, so it covers your launch register and your wire. An
output delay is the time that your side needs after the pin, so the block
delivers each output by the period less that delay. The minimum delays
are 0, so your side must hold each input until that clock edge, and the
block changes no output before it.

.. list-table:: Port budgets (``constraints/ptd_*.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input delay, max / min
     - Output delay, max / min
   * - ``live_data``, ``live_valid``, ``live_ready``
     - CCLK from ``clk_live``
     - live
     - 3.0 / 0 ns
     - 3.0 / 0 ns
   * - ``replay_data``, ``replay_valid``, ``replay_ready``
     - CCLK from ``clk_mem``
     - replay
     - 5.0 / 0 ns
     - 5.0 / 0 ns
   * - ``refill_*``
     - ``clk_mem``
     - live, replay
     - 5.0 / 0 ns
     - 5.0 / 0 ns
   * - ``rec_*``, ``reg_*``
     - ``hclk``
     - live, replay
     - 3.6 / 0 ns
     - 3.2 / 0 ns
   * - ``scan_in``, ``scan_out``
     - ``sclk``
     - shift
     - 10.0 / 0 ns
     - 10.0 / 0 ns

The port of the other functional mode, the resets, and the scan ports in
the functional modes are bounded at 8.0 ns as asynchronous paths, with no
hold check. In the shift mode every functional port is bounded the same
way. The budgets assume a ``sg13g2_buf_2`` driving each input and 10 fF
on each output. The Liberty views give the real pin capacitances and
output tables, so use them for your own drivers and loads. In pass-6 every
setup and hold check passed in every mode at the slow, typical and fast
corners (the release 1.0 sign-off run).

Choose the views by the kind of analysis:

.. list-table::
   :header-rows: 1

   * - Analysis
     - Views
   * - Chip timing with the block as a cell
     - the Liberty view of the mode and corner, with the chip's constraints
       of that mode
   * - Flat chip timing
     - the netlist, the SPEF of the corner's RC, and the block's SDC of
       the mode as timed after the tree, applied to the block's instance
   * - Reading the reasons of the exceptions
     - the source SDCs, whose comments give the reason of each exception

Take the SDCs as timed after the tree for timing. The source SDCs compute
the port budgets with a helper of the sign-off tool when they are read, so
they need that tool. The corners, and the views of the SRAM macros at each
corner, are described in the PTD specification, Timing corners.

Timing exceptions
-----------------

The SDC of each mode holds two kinds of exception. Case analysis fixes the
clock switch and the test controls for the mode. Every other exception is
one of a pair on one group of paths: a ``set_max_delay`` of 8.0 ns with
``-ignore_clock_latency``, which bounds paths that have no clock relation
to be timed against, and a ``set_false_path -hold``, which removes their
hold check. No path is cut for setup, so every excepted endpoint is still
timed against the 8.0 ns bound. The pairs cover the crossings between
asynchronous clocks, each of which goes through a synchronizer, a
handshake with held data or a Gray-coded FIFO pointer, and the ports that
have no budget in the mode.

Sign-off reports 62 exceptions and 11,948 excepted endpoints of 50,717
timed endpoints. Each figure adds up the three modes at the slow corner.
The 62 exceptions count every exception command, case analysis included.
The 11,948 add up the endpoints of each exception, so an endpoint under a
bound is counted again under its hold cut, and again under any further
exception that reaches it. Counted once in each mode, 5,972 endpoints
(11.8%) are excepted. In the functional modes that is 3.6% (live) and 2.9%
(replay) of the endpoints. Most excepted endpoints are in the shift mode,
where every reset synchronizer passes its reset port straight through, so
the four resets reach the reset pins of 4,371 registers.

The table gives each exception or pair with the endpoints that it covers
in each mode, each endpoint counted once. An endpoint is what OpenSTA
takes as one: a register data or reset pin, an SRAM input, an output
port, or a pin where a bounded path stops without a check (an antenna
diode on a reset net, or a gate input whose output a mode constant holds).
No exception reaches an SRAM pin. Case analysis covers no endpoint in this
count. Lines are those of ``constraints/ptd_live.sdc``, ``ptd_replay.sdc``
and ``ptd_shift.sdc``.

.. list-table:: Exceptions and the endpoints that they cover (pass-6)
   :header-rows: 1

   * - Exception (lines)
     - Paths
     - Live
     - Replay
     - Shift
     - Reason
   * - Clock switch legs (live and replay 26, 28, 30)
     - case analysis on the three switch gates
     - set
     - set
     - not set
     - Opens the leg of the mode's source clock and shuts the other, so
       that CCLK is timed from ``clk_live`` in live mode and from
       ``clk_mem`` in replay mode.
   * - Test controls (live and replay 34, 36, shift 24, 26)
     - case analysis on ``test_mode`` and ``scan_en``
     - 0
     - 0
     - 1
     - At 0 the functional clocks reach the trees and every scan register
       takes its functional input. At 1 ``sclk`` reaches every tree and
       every scan register takes its scan input.
   * - Port of the other mode and the resets (live and replay 75, 77)
     - from 37 input ports
     - 106
     - 95
     -
     - The replay port is ignored in live mode and the live port in replay
       mode. The resets are asserted asynchronously and released through
       a reset synchronizer in each domain.
   * - Unused ready (live and replay 79, 81)
     - to ``replay_ready`` (live), ``live_ready`` (replay)
     - 1
     - 1
     -
     - The ready output of the other mode's port is held low.
   * - Scan inputs in operation (live and replay 90, 92)
     - from ``scan_in``
     - 9
     - 9
     -
     - With ``scan_en`` at 0 a scan input reaches only the scan data pin
       of the first register of its chain, which the register does not
       select.
   * - Scan outputs in operation (live and replay 94, 96)
     - to ``scan_out``
     - 8
     - 8
     -
     - A scan output only follows the last register of its chain.
   * - CCLK to ``clk_mem`` (live 106, 108)
     - from ``cclk`` to ``clk_mem``
     - 43
     -
     -
     - Refill FIFOs and switch enables. A FIFO word written on CCLK is
       read on ``clk_mem`` only after its Gray-coded write pointer has
       passed a synchronizer, so it is stable when read. In replay mode
       CCLK comes from ``clk_mem`` and these paths are timed as
       synchronous.
   * - ``clk_mem`` to CCLK (live 110, 112)
     - from ``clk_mem`` to ``cclk``
     - 77
     -
     -
     - Refill FIFOs and switch enables, as in the other direction. They
       include the 64-bit line words of the refill responses. Timed as
       synchronous in replay mode.
   * - CCLK to ``hclk`` (live 115, 117, replay 112, 114)
     - from ``cclk`` to ``hclk``
     - 341
     - 341
     -
     - Record FIFO write pointer (Gray-coded, through a synchronizer) and
       the status handshake, whose counter snapshot (320 of these
       endpoints) is held stable while ``hclk`` takes it.
   * - ``hclk`` to CCLK (live 119, 121, replay 116, 118)
     - from ``hclk`` to ``cclk``
     - 18
     - 18
     -
     - Configuration handshake, whose stream enables are held stable while
       CCLK takes them, and the record FIFO read pointer (Gray-coded).
   * - ``clk_live`` to CCLK (replay 107, 109)
     - from ``clk_live`` to ``cclk``
     -
     - 3
     -
     - Live port enable, from the live leg while CCLK runs from
       ``clk_mem``.
   * - ``clk_live`` to ``clk_mem`` (live 124, 126, replay 121, 123)
     - from ``clk_live`` to ``clk_mem``
     - 2
     - 2
     -
     - Activity toggle and live leg state, through two-register
       synchronizers.
   * - ``clk_mem`` to ``clk_live`` (live 128, 130, replay 125, 127)
     - from ``clk_mem`` to ``clk_live``
     - 5
     - 5
     -
     - Live leg select, which the switch controller sends to the live
       leg's falling-edge synchronizer.
   * - ``hclk`` to ``clk_mem`` (live 133, 135, replay 130, 132)
     - from ``hclk`` to ``clk_mem``
     - 1
     - 1
     -
     - Mode select, through a two-register synchronizer.
   * - ``clk_mem`` to ``hclk`` (live 137, 139, replay 134, 136)
     - from ``clk_mem`` to ``hclk``
     - 3
     - 3
     -
     - Status snapshot of MODE_ACTIVE, SWITCH_BUSY and LIVE_CLOCK, through
       synchronizers.
   * - Functional inputs in shift (shift 56, 58)
     - from 178 input ports
     -
     -
     - 4,776
     - No functional port has a budget in shift mode, and the functional
       registers change on every shift edge. The resets are held
       inactive, and they reach 4,371 register reset pins through the
       reset synchronizers.
   * - Functional outputs in shift (shift 60, 62)
     - to 98 output ports
     -
     -
     - 98
     - No functional port has a budget in shift mode.

.. list-table:: Totals (pass-6, slow corner)
   :header-rows: 1

   * - Figure
     - Live
     - Replay
     - Shift
     - All modes
   * - Exceptions, case analysis included (sign-off ``exceptions``)
     - 29
     - 27
     - 6
     - 62
   * - Endpoints summed over the exceptions (sign-off
       ``excepted_endpoints``)
     - 1,228
     - 972
     - 9,748
     - 11,948
   * - Excepted endpoints, each counted once in its mode
     - 613
     - 485
     - 4,874
     - 5,972
   * - Timed endpoints (sign-off ``timed_endpoints``)
     - 16,912
     - 16,901
     - 16,904
     - 50,717

The figures come from ``make exception-breakdown``
(``scripts/exception_breakdown.tcl``) on pass-6's final database, and its
output is ``runs/pass-6/exception_breakdown.txt``. The sign-off figures in
the totals are those of the release 1.0 sign-off run, and the script's sums
equal them.

Scan
----

Scan shift runs on ``sclk`` at 25 MHz with ``test_mode`` and ``scan_en``
at 1. In that mode test muxes put ``sclk`` on every clock tree of the
block (PTD specification, Clock switch). Each chain runs from
``scan_in[i]`` to ``scan_out[i]``, and a lockup latch sits where a chain
crosses from one tree or clock edge to another.

.. list-table:: Scan chains (pass-6, chains of the scan stage as stitched)
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
     - Clocks in operation
   * - 0 to 3
     - 743 each
     - 0
     - CCLK
   * - 4
     - 742
     - 4
     - ``clk_mem`` (both edges), ``clk_live`` (both edges), CCLK
   * - 5
     - 742
     - 1
     - ``hclk``, CCLK
   * - 6 and 7
     - 742 each
     - 0
     - CCLK

A full load takes 743 ``sclk`` cycles, 29.72 us. Every chain shifted
correctly in the simulation of the final netlist of pass-6
(``make test-scan-shift``, 436 s). The ``scan_in`` and ``scan_out``
budgets are in Port timing.

``test_mode`` and ``scan_en`` are held constant in every timing mode, so
no path from them is timed. Change them only while ``sclk`` is stopped,
and keep both at 0 in operation. Capture (``test_mode`` 1, ``scan_en`` 0)
is not a timed mode of this hand-off, and pass-6 checked shift only.

Pin order with the front end
----------------------------

The live port and its clock and reset are placed in the order of
``flow/live_pins.txt``, which the pin placement reads and which is handed
to the front end. A change to that file moves the pins at the next build,
so change it only together with the front end.

.. list-table:: Live pins (``ptd.lef``, pass-3)
   :header-rows: 1

   * - Edge
     - Layer
     - First pin centre
     - Step
     - Pins in order from the inner corner
   * - notch east, x = 886.56 um
     - Metal3
     - y = 893.76 um
     - 4.2 um northward
     - ``clk_live``, ``rst_live_n``, ``live_valid``, ``live_ready``,
       ``live_data[16]`` to ``live_data[31]``
   * - notch south, y = 883.68 um
     - Metal2
     - x = 876.48 um
     - 4.8 um westward
     - ``live_data[0]`` to ``live_data[15]``

The other pins are grouped by interface, lowest bit first along each edge.

.. list-table:: Other pins (``ptd.lef``, pass-3)
   :header-rows: 1

   * - Edge
     - Layer
     - Span of centres
     - Ports in order
   * - south, y = 0
     - Metal2
     - x = 851.04 to 1727.52 um
     - ``replay_data``, ``replay_valid``, ``replay_ready``,
       ``rst_core_n``, ``clk_mem``, ``rst_mem_n``, ``refill_req_line``,
       ``refill_req_ready``, ``refill_req_stream``, ``refill_req_valid``,
       ``refill_rsp_valid``, ``refill_rsp_ready``, ``refill_rsp_last``,
       ``refill_rsp_data``
   * - east, x = 2479.68 um
     - Metal3
     - y = 285.18 to 598.50 um
     - ``rec_data``, ``rec_valid``, ``rec_ready``, ``hclk``,
       ``rst_host_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
   * - north, y = 1653.12 um
     - Metal2
     - x = 1671.36 to 2380.32 um
     - ``test_mode``, ``scan_en``, ``sclk``, ``scan_in``, ``scan_out``

Hand-off files
--------------

``make views`` builds every hand-off file into one folder,
``build/ptd/handoff``, from the final database of the same checkout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ptd.gds``
     - the layout, with the kit's standard cells and SRAM macros merged in
   * - ``ptd.lef``
     - the abstract, with the L as its outline and obstructions
   * - ``ptd_MODE_CORNER.lib``
     - Liberty timing views of the live, replay and shift modes at the
       slow, typical and fast corners, nine files
   * - ``ptd.v``
     - the final netlist, without fill cells, antenna diodes and supplies
   * - ``ptd_rcmax.spef``, ``ptd_rcnom.spef``, ``ptd_rcmin.spef``
     - the extracted parasitics at the maximum, nominal and minimum RC
       corners, for the slow, typical and fast corners
   * - ``ptd_MODE.sdc``
     - the constraints of each mode as timed after the tree
   * - ``ptd_MODE_source.sdc``
     - the source constraints of each mode
   * - ``ptd_live_pins.txt``
     - the live pin order agreed with the front end
   * - ``manifest.txt``
     - the commit of the checkout and the checksum of every file above

Every file of the hand-off is the same to the byte however often it is
built from the same final database and checkout, at any thread count. Each
Liberty model lists a pin's timing groups sorted by related pin and timing
type, and each SPEF carries the commit date of the checkout as its date.
``make views-twice`` builds the hand-off twice more and compares every
file. The views of release 1.0.1 were built by ``make views`` of cfdf099 on
the final database of release 1.0, and ``views/`` in the repository holds
their text files with the manifest. ``make check-liberty`` held every Liberty model within
5 ps of the flat block's setup, hold and clock-to-output at its mode and
corner, and ``make check-pin-order`` the pin order file to the LEF.
