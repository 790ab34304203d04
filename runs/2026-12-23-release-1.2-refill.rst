Release 1.2: no refill request after a short core reset (trial t15, run rel15)
=============================================================================

The first release run of 1.2, rel14 (edded4c), ended SIGNOFF FAIL on
``gatesim`` alone (``2026-12-23-release-1.2.rst``). This record gives the
cause, the fix (design review C18), its trial on rel14's base database
(t15) and the second release run (rel15). Excerpts are in
``runs/release-1.2/``.

The fault
---------

``gatesim`` failed the top-level bench's resets run from start state 2 on
both netlists, right after the 2 ns ``rst_core_n`` pulse that release 1.2
added: MISSES1 read 0 while the refill port had seen one request of stream
1 since the pulse. The RTL bench runs one start state and passed.

The same synthesized netlist was compiled again with the sign-off
command's options and a monitor of the refill engine's registers, and run
with the failing arguments (``gatesim_refill_request.txt``). A CCLK edge
1.5 ns before the pulse wrote a request of stream 1 into the request FIFO.
The pulse holds no ``clk_mem`` edge. On the second edge after it, three
things change together: the request register's reset
(``u_rst_core_memory``, ``rst_core_n`` through two ``clk_mem`` stages) is
released, the acknowledge synchronizer falls, and the FIFO's write pointer
reaches the ``clk_mem`` side. The run state leaves its running state only
on the third edge, and on that edge the request load still saw it
running, so the request of a stream that the reset had disabled reached
the port. Its response was taken and dropped as stale, so no cache saw
wrong data, but the request broke the PTD interface specification, Resets
(``rst_core_n`` resets the refill FIFOs). Release 1.1's refill engine is
the same, so 1.1 has the fault too; its benches never pulsed
``rst_core_n`` for less than a ``clk_mem`` cycle.

The failing test first
----------------------

37956c4 added, before any RTL change:

- ``tests/refill_reset/refill_reset_tb.sv``, a unit bench of the refill
  engine: 48 trials of a 2 ns or 12 ns pulse 0 to 3 ``clk_mem`` edges after
  the edge that took a miss of stream 1, at 1.5, 5 and 8 ns into the cycle,
  half of them with ``refill_req_ready`` held low and a request of stream 0
  waiting at the port. After each release it fails any request for 40
  cycles, and it then checks that a new miss still reaches the port.
- A check in the top-level bench that no request reaches the port between
  a core reset and the next CTRL write that enables a stream, and a third
  short pulse with requests queued behind one held at the port.

On the RTL of 37956c4 the unit bench fails 6 of 48 trials, every 2 ns
pulse on the edge after the miss was taken (``refill_reset_unit.txt``)::

  ERROR refill request of stream 1 line 0000011 after rst_core_n, with no stream enabled since (trial 1: ...)
  FAIL refill_reset: 6 errors

The top-level bench's new pulse passes on that RTL: in its one start state
the queued request was taken from the FIFO while the request register was
still in reset, so the stale request was lost rather than sent, which the
check allows. Only the unit bench, with the pulse placed against the
miss, shows the fault on the RTL.

The fix
-------

``rtl/refill_engine.sv`` loads a request only while the synchronized
acknowledge is high as well as the run state (fcb5160; the whole change is
``eco/refill_request_reset.patch``). In the running state the acknowledge
is low only in the cycle after a core reset made it fall, so nothing else
changes. On the changed RTL the unit bench passes 48 of 48 trials, the
top-level bench's 11 runs pass (17 of 17 items in the sign-off command's
``bench``), and ``scripts/refill_reset.sh --bad`` fails release 1.1's
refill engine with the expected error. ``make test-refill-reset`` and the
bad input run in ``make ci``.

The change on the spare cells
-----------------------------

The first description file gated the inverted load ``_31847_``, the
output of the load's last gate, with spare group 45's NOR and an
inverter. On trial t15 (fcb5160's description files applied to a copy of
rel14's base database) ``gatesim`` passed 22 of 22 and the pending row was
removed, but ``equiv`` and ``rtl`` found 28 registers whose next state
differs from the RTL's: ``refill_req_line`` and ``refill_req_stream``.
Synthesis selects the FIFO's head into them through a second, positive
copy of the load that the first description left alone. No port showed
it, since those registers load only while ``refill_req_valid`` is low, but
the netlist was not the RTL.

The second description (d718542, ``eco/refill_request_reset.txt``, 8
commands) gates ``_31813_`` instead, the term from
``u_refill_engine._23107_`` that enters every use of the load and nothing
else (29 gates: the inverted load and the 28 select gates). Spare group
45's NAND (``spare_g45_nand2_0``, 60 um from ``_23107_``) and one inverter
(``spare_g45_inv_1``, 58 um) drive its three buffers. The metal stage with
both description files, on the copy of rel14's base database::

  eco description: eco/clock_switch_reset.txt, eco/refill_request_reset.txt, 53 commands
  nets routed again: 31
  clock nets among them: 5
  router violations: 0
  antenna nets: 0
  cells added, removed, moved or resized: 0
  run time: 596 s (THREADS=6)

Trial t15
---------

The sign-off command's checks on t15 with the second description
(``signoff_t15.txt``, ``--only`` the checks that the change can move):
``equiv`` 6 of 6, ``rtl`` 6 of 6, ``gatesim`` 22 of 22, ``frozen`` 10 of
10, ``slack`` 60 of 60, ``electrical`` 28 of 28, ``clocks`` 27 of 27,
``routing`` 6 of 6, ``antenna`` 1 of 1, LVS 12 of 12 and DRC 3 of 3
passed (SIGNOFF PARTIAL, 16 passed, 2,829 s). ``make ci`` passed in a
clean clone of d621801 with an empty HOME ("ci: 16 passed, 0 failed", 22
min at ``CI_THREADS=4`` beside the release run, ``ci_d621801.txt``).

The worst hold slack of the block is +0.061 ns (shift mode, fast corner),
against +0.062 ns in rel14 and 0.061568 ns in ``runs/signoff.csv``, inside
the record check's 2%. At the registers that the request load feeds, the
worst setup slack is 0.839 ns (slow corner, from ``refill_req_ready`` to
the request FIFO's read Gray pointer), against 0.844 ns in rel14; the
first description had cost 0.34 ns there (0.501 ns). Their hold slack is
unchanged (``refill_paths_t15.txt``).

The spare check passes 15 of 15 with both files' 10 cells in use. The
hand-off views were built on t15 and committed (d621801): the refill
change moves the Liberty arcs of the refill port and the SDC's reference
pins.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` started at 12:51 UTC in a
clean clone of fcb5160 whose ``build/`` was a link to an empty folder
(``/var/cache/rel15``). It was fast-forwarded twice: to d621801 while the
routing stage ran (the refill description file, read by the metal stage;
the spare check's message; the pending list; ``views/``; excerpts), and to
baee1de while the closure stage ran (documents, excerpts and the frozen
table's reason text in ``signoff/ptd.toml``). No stage before the metal
stage reads any of these files. Trials, a ``make ci`` run and the trial's
sign-off run shared the machine during the early stages.

.. list-table:: Stage times, THREADS=8 (rel14's in brackets)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis of the base layers' RTL
     - 44 (49)
   * - global placement, placement
     - 284, 224 (375, 236)
   * - scan, spare cells
     - 83 (117)
   * - clock trees
     - 450 (531)
   * - routing
     - 1,871 (1,870)
   * - timing ECO
     - 3,955 (4,458)
   * - closure, drive, phase
     - 2,773 (2,917)
   * - fill and GDS of the base layers
     - 19 (18)
   * - metal-only change (both description files)
     - 542 (491)
   * - fill and GDS of the released layout
     - 21 (21)
   * - synthesis of the released RTL
     - 43 (46)
   * - views
     - 208 (199)

The base layers came out as release 1.1's: the synthesized netlist, the
phase stage's database and the base's final database and netlist equal
rel14's by SHA-256 (``bc28b099...``, ``b43f972b...``), which equal
rel11's. The metal stage's database, the final database (``2b09382a...``)
and netlist (``1a28601d...``) and the synthesis of the released RTL equal
trial t15's, and ``rebuilt`` found the committed views equal to the
rebuilt ones.

Sign-off
^^^^^^^^

The sign-off run (``signoff run signoff/ptd.toml -j 8 --release`` at
baee1de, from 15:47 UTC) ended::

  SIGNOFF PASS ptd: 33 passed; not applicable: levels
  signoff run done in 2947 s (-j 8)

with ``signoff/pending`` empty (``release-1.2/signoff_rel15.txt``). Its
figures: setup slack 0 at every mode and corner (the 5% OCV and
uncertainty already taken), worst hold +0.061 ns (shift, fast), 32,857
cells in the synthesis of the released RTL, 0.802 mm2 of cells, wire
length 2.892 m, 65.64 mW, IR drop 0.27%, coverage 98.5% of lines and
97.9% of branches. ``record`` compared 20 of 20 figures with
``runs/signoff.csv`` within 2%.

The mutant draw follows the RTL, and the refill change moved it: 28 of 30
are caught or equivalent, 20 of 20 in control. The survivors are 30 (the
packet parser's state bit, survivor 31 of earlier draws, proved
equivalent by ``make test-parser-proof``) and the new 5,
``u_refill_engine.memory_state`` never reset. The same mutation made in
the RTL passes the top-level bench's resets run (47 ``rst_mem_n``
pulses). A register monitor showed why: during ``rst_mem_n`` the mutant's
run state stays running, so the request load empties the FIFO's
``clk_mem`` side towards the reset write pointer; a reset too short to
empty it leaves entries that the load sends to the port after the
release. The top-level bench accepts such a request from a stream that
waits for no line. The refill engine's unit bench got 24 ``rst_mem_n``
trials (1 to 8 lines completed, the reset held 1 to 3 cycles, no request
allowed for 40 cycles after it): the mutation fails trial 10 (4 lines,
1 cycle), release 1.2's RTL passes all 24, and the mutation is the
bench's second bad input (``refill_reset_unit.txt``). The sign-off
command's ``mutants`` check runs the top-level bench only, so 5 stays a
survivor there.

Own checks
^^^^^^^^^^

``make signoff`` then ran every own check on the same databases, and each
passed (``release-1.2/own_checks_rel15.txt``); it ended at 17:14:29 UTC,
4 h 23 min after it started:

- the reset X check, the clock switch unit bench (8 seeds) and scan shift
  (8 of 8 chains, 742 or 743 flip-flops);
- the clock report at three corners: CCLK phase at the registers 4.201,
  4.204 and 4.224 ns, insertion 2.832 ns (live, slow), the legs 0.071 ns
  apart, worst skew 0.464 ns (CCLK with ``clk_mem``, replay, slow);
- the floorplan check, the base layers equal to release 1.1's GDS on every
  layer below Metal1, the spare check 15 of 15 with the 10 cells in use
  and its three bad inputs failing as they must;
- the Liberty models against the flat block and the live pin order;
- the switch cases on the final netlist with SDF at the slow and fast
  corners, all 8 with ``core_reset`` and ``other_resets``, the slowest
  switch 7.28 ``clk_mem`` cycles.

The typical corner of the switch cases was not run on rel15; it passed on
t13, whose clock switch and clock nets rel15 keeps.
