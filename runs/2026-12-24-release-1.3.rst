Release 1.3: five port faults mended, every layer laid out again (trial t16)
============================================================================

Release 1.2 (9c0fe7a) had five faults at the trace, register and refill
ports, each against a rule of the PTD interface specification or the
requirements. The mends change four units (the input stage, the register
port, the clock switch and the refill engine), so release 1.3 is a new
layout on every layer from ``rtl/``. No metal-only version on the spare
cells was tried. Excerpts are in ``runs/release-1.3/``.

The faults and their tests
--------------------------

Each test came from the fault's case and fails on release 1.2's RTL. The
bad inputs below are patches that put release 1.2's logic back into the
mended RTL, and each check must fail on its patch and pass without it.

.. list-table::
   :header-rows: 1

   * - Fault (review row)
     - Mend (12ee549)
     - Test, and what it gives on release 1.2's logic
   * - A word waiting in the input stage crosses a stream disable and
       enable (C19)
     - ``trace_in`` clears the byte count of a word taken for a disabled
       stream and of a waiting word whose stream is disabled
     - top-level bench run ``enable_epoch``: ``expected 00050000, seen
       00082474`` (case A), ``seen 00080000`` (case B), and requests for
       lines that no walker needs
   * - A register write at the end of ``rst_core_n`` is acknowledged and
       lost (K4)
     - the register port's handshake and access follow ``rst_port_n``,
       the ``hclk`` release of ``rst_core_n`` and ``rst_host_n`` together
     - run ``registers``: ``reg_ack is high during rst_core_n`` and ``CTRL
       reads 00000001 after the acknowledged write`` for writes raised 4
       to 0 cycles before the release
   * - A CTRL write during ``rst_host_n`` takes effect (C20)
     - the same ``rst_port_n`` qualifies the access that writes CTRL
     - run ``registers``: ``CTRL reads 000000f1 after the release, it held
       00000001`` in all 54 CTRL trials
   * - A short core reset can glitch the live leg synchronizer's input
       (K3)
     - the first hold stage and the first delay stage join the live
       request's AND
     - clock switch unit bench with modelled clock-to-output delays: 8 of
       8 seeds fail (``first stage of the live leg synchronizer took a
       live request during a core reset``, and ``clk_live`` edges in CCLK
       during the hand-over)
   * - ``rst_core_n`` drops ``refill_req_valid`` under a capture buffer
       that keeps running (C21)
     - ``refill_req_valid`` is cleared by ``rst_mem_n`` only, and a
       request that the run stop finds at the port turns stale
     - refill engine unit bench with a 4 ns input path at the capture
       buffer: the buffer took 178 requests and the PTD accepted 164, and
       64 beats of another line reached a walker

``make test-bench-bad`` runs the three top-level patches
(``bench_bad.txt``), and ``make test-bad-inputs`` the clock switch's and
the refill engine's. ``make ci`` passed at 189db98 (``ci_189db98.txt``):
16 passed, with ``bench`` 18 of 18, coverage 98.8% of lines and 98.1% of
branches, and mutants 28 of 30 and 20 of 20 in control. Survivors 5 and 30
are those of release 1.2's draw.

Two checks of the top-level bench follow the new rules: a read or write after a core reset is now
acknowledged on the third ``hclk`` edge after the release, and a refill
request at the port when ``rst_core_n`` asserts, or raised in its first
two ``clk_mem`` cycles, stays until the capture buffer takes it.

The layout
----------

The build no longer rebuilds release 1.1's base layers: synthesis reads
``rtl/``, and the base and metal stages and the ``frozen`` table are gone.
Synthesis gives 32,629 logic cells, 5,939 flip-flops.

Trial t16 ran the stages at ``THREADS=8`` in a clean clone. Its first
attempt (12ee549) stopped at global route with -2.148 ns of setup. Hold
repair had cost that: cache 0's tag SRAM missed hold by 0.909 ns at its
inputs, because its clock pin read 2.994 ns on the global routes against
2.488 ns on the placement estimate. The tree drove that SRAM from the
south arm's branch buffer, 525 um from its clock pin, and the tree stage's
pads stood at that buffer, so an ``sg13g2_buf_2`` drove the whole wire.

The second attempt (b332255) put such pads at the SRAM's pin instead. The
pads then stood in the channel between cache 0's SRAMs, and global route
read -3.417 ns on walker 0's paths through that channel, where nets of
300 to 500 um of half-perimeter routed 1.9 to 2.8 mm. Three repair rounds
did not bring it above -1.0 ns, and the attempt was stopped.

The third attempt (0d7cf2a) keeps the pads at the leaf buffer and makes
only the pad that drives a wire of over 100 um an ``sg13g2_buf_8``. Global
route read -1.519 ns, one repair round met setup and hold repair left
-0.066 ns for the timing ECO, and detailed routing ended with no
violation and no antenna net::

  step global_route              31 s  setup WNS -1.519 ns  hold WNS -0.635 ns
  CCLK at global route: 657 leaves 2.588 to 2.843 ns, SRAM clock pins 2.325 to 2.802 ns
  step repair_setup 1           202 s  setup WNS 0.000 ns  hold WNS -0.843 ns
  step repair_hold              314 s  setup WNS -0.000 ns  hold WNS -0.066 ns
  route done in 1199 s (THREADS=8)
  drc_violations 0
  antenna_nets 0

The timing ECO's first four sessions left -0.181 ns of setup (live, slow,
nominal extraction) and met hold. Its last live slow session could only
resize, since its buffering stopped on ``RSZ-0074`` at a clock switch net,
and after it routed its 179 changed nets again, setup read -2.054 ns
(TNS -443 ns) on walker 0's paths from ``pc`` to cache 0's ``miss_line``:
nets of the path that had carried 0.02 to 0.05 pF now carried 0.11 to
0.24 pF. The closure stage then failed to legalize four pads among its
locked cells. ``flow/eco.tcl`` now drops a session that makes setup
worse and passes its input on (e794792), and ``flow/closure.tcl`` retries
legalization with every cell free (5ddf793). Rerun from the ECO, the last
session was dropped as intended::

  before 5_live_slow setup WNS -0.181 TNS -0.215  hold WNS 0.124 TNS 0.000 ns
  after 5_live_slow setup WNS -2.054 TNS -443.045  hold WNS 0.124 TNS 0.000 ns
  eco 5_live_slow: setup is worse than before the session, which is dropped; its input database is passed on

but the closure stage's first skew session did the same: 32 registers
padded and 155 nets routed again took setup at the maximum RC from -0.592
to -3.112 ns (TNS -697 ns), and its second session stopped in detailed
routing on congested route guides (``DRT-0352``). Routes in that channel
detour. On the clock tree stage's database of the second attempt, a global
route put 24 nets centred between x 400 and 800 um and y 200 and 400 um
(the channel between cache 0's SRAMs) on 1.1 to 2.8 mm of wire for 0.26
to 0.69 mm of half-perimeter. On the placed database the channels of all
four tiles hold the same share of logic (39% to 42% of their area in
cells, walker and cache about equal). Release 1.2's layouts had the same
floorplan and fences and closed; what makes tile 0's channel
fail on this netlist was not found.

A release run from an empty build folder (rel16, 5ddf793) was started
beside t16 and stopped when t16's closure stage failed, since it builds
the same layout.

The wider mouth
---------------

Each tile's walker and cache are fenced into the channel between its
SRAMs and a mouth area where the channel opens toward the hub, 150 um wide
until now. Two trials from t16's synthesis, each judged at global route on
its clock tree stage's database (``THREADS=8``), tried to take walker 0's
logic out of the crowded channel:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at global route (ns)
     - After the route stage's repair (ns)
     - Detoured wire in tile 0's 400 um bin (mm)
     - Global route wire (m)
   * - t16
     - none (mouth 150 um)
     - -1.519
     - setup -0.000, hold -0.066
     - 30.5 (25 nets)
     - 2.75
   * - x1
     - routability-driven global placement
     - -0.678
     - setup 0.000, hold -0.062
     - 12.8 (15 nets)
     - 2.70
   * - x2
     - mouth 200 um
     - -0.634
     - setup 0.000, hold +0.102
     - 5.4 (7 nets)
     - 2.64

A net counts as detoured where its global route is over 300 um and more
than twice its half-perimeter plus 100 um. The mouth of 200 um went into
the floorplan (f22c23e), and x2 went on to GDS and views
(``x2_stages.txt``):

- routing: 0 violations, 0 antenna nets;
- timing ECO: setup met and hold +0.156 ns after its last session (live,
  slow, nominal extraction), no session dropped;
- closure: at the maximum RC one SRAM address pin,
  ``u_stream[1].u_cache.u_data.u_macro/A_ADDR[0]``, read -0.136 ns, which
  the skew sessions cannot pad; the drive stage's six ``sg13g2_buf_8``
  buffers met it;
- phase: the byte queue's tap read 4.1939 ns at the typical corner, and
  three of its pads changed to ``sg13g2_buf_1`` gave 4.2068 ns;
- views, timed one corner a session on the nominal extraction: setup met
  in every mode and corner, hold +0.067 ns at worst (replay, fast).

``x2_final.png`` is x2's final layout, drawn as the README's picture.
``views/`` now holds x2's text views. A release run from an empty build
folder at ``THREADS=8`` should build the same layout, since x2's flow
inputs differ from f22c23e's only by a comment in ``flow/floorplan.tcl``;
no run has shown it yet. rel16, started at f22c23e beside
x2, was stopped in its routing stage to leave the machine to x2.

The sign-off command's timing checks alone on x2's build
(``x2_signoff_timing.txt``, ``--only slack,electrical,clocks``) passed:
``slack`` 60 of 60, ``electrical`` 28 of 28 and ``clocks`` 27 of 27, with
setup slack 0 and hold +0.067 ns at worst. A second run of the command
with 16 more checks passed all 16 (``x2_signoff_layout.txt``): among
them ``structure``, ``crossings`` (with the reset crossing's new register
names), ``routing``, ``antenna``, ``power``, ``ir`` and ``rebuilt``
against the committed views. Its figures lie within the record's 2% of
release 1.2's: 32,671 cells in synthesis (32,890 recorded), 0.803 mm2 of
cells, 2.837 m of wire (2.892), 66.66 mW (65.64). ``gatesim``, ``equiv``,
``rtl``, DRC, LVS, ``faults`` and ``record`` did not run on x2, and no own
check ran on it.

Two more RTL changes before the release run
-------------------------------------------

Two points of the mends above needed another RTL change before the
release run (18d5a76), so x2's layout is not the one released:

- The register port's access was qualified by ``rst_port_n`` alone, while
  CTRL and SCRATCH are held by ``rst_config_n`` from a second reset
  synchronizer. The two sample the release of ``rst_core_n``
  independently, and nothing bounds the difference of their reset or
  clock arrival, so ``rst_port_n`` could rise one ``hclk`` edge before
  ``rst_config_n`` and a waiting CTRL write be acknowledged and lost
  (review C22). ``rst_config_n`` now also qualifies the access. The
  register port unit bench (``make test-register-port``) models 100 ps of
  clock to output on the reset synchronizers and a 150 ps later arrival of
  ``rst_core_n`` at either of them, and sweeps the release over 33 offsets
  within 400 ps of an ``hclk`` edge with a CTRL and a SCRATCH write each:
  132 trials pass on 18d5a76. On f214ec4's register port, its bad input,
  6 CTRL writes released 200 to 75 ps before the edge, with
  ``u_rst_config`` later, read 00000001 after their acknowledge; the
  SCRATCH writes, made one edge later, survive.
- The clock switch's two hold stages were bare registers after 12ee549.
  They are the ``sync_bit`` ``u_rst_hold`` again, which now also gives its
  first stage (``q_first``), so the live request's AND is unchanged. The
  reset crossing names ``u_rst_hold.first`` and ``u_rst_hold.q``. The clock
  switch unit bench passes 8 of 8 seeds and catches its 6 bad inputs, and
  ``make test-bench-bad`` fails all 4 of its patches with their expected
  errors, on the new RTL.

Synthesis of 18d5a76 gives 32,917 logic cells (32,629 at f214ec4) and the
same 5,939 flip-flops; the cell area is 0.08% larger. ABC maps the whole
netlist again after so small a change, so the count moves by more than
the change itself.

Release runs rel17 and rel18
----------------------------

rel17 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from an empty
build folder at 18d5a76. Its layout closed (route 0 violations and 0
antenna nets, setup met after the drive stage, phase 4.2073 ns at the
typical corner), and the sign-off command passed 28 checks and failed
four:

- ``crossings`` and ``rtl``: with the new output ``q_first`` of
  ``sync_bit``, Yosys named 58 of the 59 first synchronizer stages
  ``*.q_first``. The reset crossing named ``u_rst_hold.first``, which the
  netlist did not hold. ``rtl`` found 215 registers whose next states
  differed from the RTL; this was first put down to the names too, but
  rel18 failed it in the same way with the names kept (see The rtl check
  below). ``flow/scan.tcl``, which finds a first stage by the name
  ``*.first``, no longer kept each first stage followed by its own second
  stage. 078994f makes the register ``first`` the output port itself,
  which keeps the names.
- ``rebuilt``: ``views/`` held x2's views.
- ``record``: 67.228 mW of power against 65.639 recorded, and 11,942
  excepted endpoints against 11,952.

Of the own checks, ``clock-report`` failed CCLK insertion at the latest
sink, 3.028 ns (live, slow) against 3.0 ns: the closure's first skew
session put two pads in front of cache 0's ``miss_line[10]``, clocked at
2.687 ns, with room counted at 0.105 ns a pad, and the pads gave 0.17 ns
each at the maximum RC. ``test-check-spares-bad`` could not make its bad
input, since it changed group ``spare_g27`` of tile 2 by name and rel17
numbered the groups otherwise. Every other own check passed.

rel18 started from an empty build folder at 078994f and stopped in the
spare stage: in the channel between cache 0's SRAMs, with every other
cell locked, the legalizer spread two groups over 182.6 and 140.6 um, and
a logic cell lay 186.2 um from its nearest group (limit 185 um). The spare
stage now legalizes the groups again with every cell free when that
happens (a57fa4e): 52 groups, a logic cell at most 178.1 um from its
nearest group. The closure stage now counts 0.17 ns a pad and holds padded
clocks to 2.95 ns (2a00e1f, decdb58), and the spare check's bad input
takes tile 2's first group. The same build folder was resumed at each of
these commits, each stage rebuilt where its inputs' content changed:
synthesis to scan at 078994f, spare to the timing ECO at a57fa4e, the
closure onward at decdb58. The closure's first skew session padded 71
registers and left -0.044 ns, its second -0.128 ns on one endpoint, and
the drive stage's seven ``sg13g2_buf_8`` met setup at the maximum RC. The
phase stage read 4.2020 ns at the typical corner. The views' timing met
setup in every mode and corner, with hold +0.081 ns at worst.

The rtl check
-------------

rel18's sign-off run with ``--record`` at 3da115e passed 30 checks and
failed ``rtl``: 215 of 5,898 registers' next states and 21 registers'
resets differed from the RTL, all in ``u_clock_switch`` or behind its
delayed core reset and its ``clk_mem`` gate enable (``u_refill_engine``,
``u_record_fifo``, whose SRAM's ``B_MEN`` and ``B_REN`` were unpaired).
The check's ``points.txt`` listed ``u_rst_hold.first`` among the
differing registers and ``u_rst_hold.q`` not. In the synthesized netlist
both hold stages were ``sg13g2_dfrbpq_1`` with an inverter at ``D`` and
at ``Q`` (``$_DFF_PN1_``): ``sync_bit`` with ``RESET_VALUE`` 1 is one
module for ``u_rst_hold`` and the synchronizers that have a reset, so
synthesis maps a set value as a reset flip-flop between inverters, and
each hold stage stored the complement of its RTL register. In the RTL the
tied-off reset leaves the hold stages with no reset, so the check had no
reset value to pair the complements by. Release 1.2 built these two stages
from spare flip-flops in its metal-only change, so its ``rtl`` pass did
not meet this.

14b4123 leaves ``u_rst_hold`` at ``sync_bit``'s reset value of 0, which
the tied-off reset never loads, so the hold stages map to plain reset
flip-flops with no inverter. Two scratch runs of ``signoff run --only rtl``
on a copy of the configuration that reads the floorplan's database (the
synthesized netlist with scan flip-flops) gave: at c632253 FAIL, with the
same 215 registers and two SRAM inputs as rel18; at 14b4123 PASS, 6 of 6
items, in 50 s. ``make ci`` passed at 14b4123 (17 passed, 0 failed;
``release-1.3/ci_14b4123.txt``).

Release run rel19
-----------------

rel19 is a clean clone at 14b4123 with an empty build folder. It ran
``make views THREADS=8`` (synthesis to the hand-off views) in 1 h 32 min:

- synthesis 32,917 logic cells and 5,939 flip-flops; 53.0% utilization at
  the floorplan;
- spare stage 53 groups, 530 spare logic cells (1.61%), a logic cell at
  most 180.3 um from its nearest group;
- route 0 overflow, 0 router violations, 0 antenna nets; the timing ECO
  met setup and hold in every mode and corner;
- closure: the first skew session took -0.054 ns (live, slow, maximum RC)
  to 0 with no register padded and 4 nets routed again, the second ended
  at -0.056 ns after routing 6 nets again, and the fast-corner sessions
  kept hold at +0.100 ns; the drive stage buffered six drivers and met
  setup;
- phase stage: no pad changed at the typical corner;
- views' timing: setup met in every mode and corner, hold +0.086 ns at
  worst (fast corner).

``make handoff-commit`` copied its views into ``views/`` (60d980a). The
clone was then moved to 60d980a, whose changes are documents and views
only, so no stage ran again. ``signoff run signoff/ptd.toml --record -j
8`` there ended SIGNOFF PASS (31 passed; ``frozen``, ``levels`` and
``record`` not applicable) and wrote ``runs/signoff.csv``: power 65.421
mW, cell area 7.9955e5 um2, hold +0.0859 ns, 11,908 excepted endpoints
(``release-1.3/signoff_rel19_record.txt``). Side by side with it, every
own check of ``make signoff``'s list ran on the final database and passed
(``release-1.3/own_checks_rel19.txt``):

- ``clock-report``: CCLK insertion 2.826 ns live and 2.778 ns replay at
  the slow corner, legs 0.047 ns apart; skew 0.436 ns at worst (``sclk``,
  shift, slow); CCLK phase at the registers 4.209, 4.206 and 4.224 ns
  (slow, typical, fast);
- ``test-switch-netlist``: 8 of 8 cases at the slow and fast corners, at
  most 7.28 ``clk_mem`` cycles a switch;
- ``test-scan-shift``: 8 of 8 chains of 742 or 743 flip-flops;
- ``check-liberty``: 9 models agree with the flat block within 0.005 ns;
- ``check-floorplan-final``, ``check-spares`` (largest distance 180.4 um),
  ``test-check-spares-bad`` (both bad inputs fail), ``check-pin-order``,
  ``test-reset-xcheck`` and ``test-clock-switch`` (8 of 8 seeds).

With ``runs/signoff.csv`` committed (f672834), ``signoff run
signoff/ptd.toml --release -j 8`` on the same build folder ended SIGNOFF
PASS: 32 passed, ``frozen`` and ``levels`` not applicable, ``record`` 20
of 20 within 2% of the committed figures, in 1,412 s
(``release-1.3/signoff_rel19.txt``).

Open
----

- The flow changes of these trials (``flow/cts.tcl``, ``flow/eco.tcl``,
  ``flow/closure.tcl``, ``flow/floorplan.tcl``) ran in rel19 from an
  empty folder, and only on release 1.3's RTL.
