Runs
====

Each row is one flow run that reached the stage named. Timing is setup slack
at the slow corner (1.08 V, 125 C) with 5% derate and the specification's
uncertainties. Before the clock tree, clocks are ideal and the parasitics
are placement estimates; hold is shown before any hold repair. The record
of each run that decided something is listed below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the inputs
     - Stage reached
     - WNS live cclk (ns)
     - TNS live (ns)
     - Worst other clock (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - synth-d8
     - 11bc4ac
     - synthesis
     -
     -
     -
     -
     -
     -
     - 36,010 logic cells, 0.587 mm2
   * - synth-d4
     - 11bc4ac
     - synthesis
     -
     -
     -
     -
     -
     -
     - 32,863 logic cells, 0.532 mm2
   * - synth-d16
     - 11bc4ac
     - synthesis
     -
     -
     -
     -
     -
     -
     - 42,263 logic cells, 0.698 mm2
   * - place-1
     - 5d71b2a
     - detailed placement
     - -0.413
     - -3.00
     - hclk -0.035
     - -0.50
     - not measured
     -
     - 0.678 mm2, 54.9% over the L
   * - place-2
     - ecd5b1f
     - detailed placement
     - -0.140
     - -0.14
     - hclk +0.013
     - -0.48
     - 0 (global route estimate)
     -
     - 0.705 mm2, 55.7% over the L
   * - place-3
     - f6eb90f
     - scan stitching (CI run from a clean clone)
     - +0.017
     - 0.00
     - hclk +0.055
     - -0.49
     - 0 (global route estimate)
     -
     - 32,796 logic cells, 0.704 mm2, 55.7% over the L
   * - route-trial
     - scripts of the working tree after c64c505, RTL before f6eb90f
     - GDS and views, extracted timing
     - -0.689 (extracted)
     - -52.2
     - replay and shift met
     - -0.118 (fast)
     - 0
     - 0 router violations, 0 antenna nets
     - not recorded

   * - ptd-n
     - e9c4b9b, with the ECO stage left out (ECO_RUNS empty)
     - GDS and views without ECO; whole sign-off run
     - -0.677 (sign-off)
     - -21.7
     - replay and shift setup met
     - -0.096 slow, -0.057 fast (sign-off)
     - 0
     - DRC and LVS pass; 0 router violations, 0 antenna nets
     - 0.773 mm2 of cells
   * - pass-1
     - 3e7b62d
     - GDS, views, ECO; whole sign-off run (``make signoff``)
     - -0.168 (sign-off, register port)
     - -0.42
     - replay -0.168 (same paths), shift met
     - +0.024 (sign-off, every mode and corner)
     - 0
     - DRC and LVS pass; electrical fails (SRAM input slews, 5 loads)
     - 0.776 mm2 of cells, 57.9% over the L
   * - pass-2
     - e00d5f6, a fresh clone, ``THREADS=12``
     - GDS, views, ECO; whole sign-off run and own checks (``make signoff``
       in one go)
     - +0.120 (sign-off, worst flip-flop path)
     - 0.00
     - replay and shift met; hclk +0.373
     - +0.078 (sign-off, every mode and corner)
     - 0
     - DRC and LVS pass; electrical fails (2 SRAM output loads)
     - 0.777 mm2 of cells, 57.9% over the L
   * - pass-3, first attempt
     - 0e3941b, a fresh clone, ``THREADS=10``
     - detailed route, stopped: walker 3's leaves at 3.015 ns at global route
     - -0.575 at global route before repair, 0.000 after
     -
     -
     - +0.107 (global route)
     - 0
     -
     -
   * - pass-3
     - c0336a2, a fresh clone, ``THREADS=10`` then 12; ECO sessions 3 to 7
       by hand at 89014d9 and 168a665
     - GDS, views, ECO; whole sign-off run and own checks
     - +0.032 (sign-off, worst flip-flop path)
     - 0.00
     - replay +0.310; shift met
     - +0.092 (sign-off, every mode and corner)
     - 0
     - SIGNOFF PASS (29 checks); the clock report and the netlist switch test fail
     - 0.798 mm2 of cells
   * - pass-4
     - pass-3's stages to routing (same input stamps); ECO at 6358746,
       closure and drive stages, GDS and views at 89d2d89, ``THREADS=12``;
       sign-off in a clean clone of dcd8b21
     - GDS, views, ECO; whole sign-off run and own checks
     - +0.12 (views, worst flip-flop path); met at sign-off
     - 0.00
     - replay and shift met
     - +0.087 (sign-off, every mode and corner)
     - 0
     - SIGNOFF OPEN (30 checks pass, faults open on the switch); clock report passes; the netlist switch test fails
     - 0.788 mm2 of cells
   * - pass-5
     - every stage from synthesis under make in a clean clone of 2cbb5e5
       (``run8``, ``THREADS=12``); drive stage, GDS and views again at
       2842d09 (``run9``, ``THREADS=8``); release sign-off in a clean
       clone of 9122125
     - GDS, views; record run, release sign-off run and own checks
     - +0.12 (views, worst flip-flop path); met at sign-off
     - 0.00
     - replay and shift met
     - +0.072 (sign-off, every mode and corner)
     - 0
     - SIGNOFF PASS with ``--release`` (release 1.0); clock report, switch test on the netlist and every own check pass
     - 0.788 mm2 of cells
   * - pass-6
     - pass-5's build folder up to the drive stage (copied, ``run12``);
       phase stage, GDS and views under make in a clean clone of ecdd363
       (``THREADS=8``); release sign-off in a clean clone of aa78fe4
     - GDS, views; record run, release sign-off run and own checks
     - +0.12 (views, worst flip-flop path); met at sign-off
     - 0.00
     - replay and shift met
     - +0.072 (sign-off, every mode and corner)
     - 0
     - SIGNOFF PASS with ``--release`` (release 1.0); clock report at three corners, switch test on the netlist and every own check pass
     - 0.788 mm2 of cells
   * - run11
     - every stage from an empty build folder under make in a clean clone
       of 4358063 (``THREADS=12`` to the closure stage, 8 after it)
     - fill and GDS (stopped in the views stage)
     - as pass-5
     -
     -
     -
     -
     - every database equal to pass-5's byte for byte; the GDS equal in content (date stamps aside)
     -
   * - rel101
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from an empty
       build folder in a clean clone of 0064aa1, every stage at
       ``THREADS=8``
     - GDS, views; release sign-off run and own checks
     - +0.12 (views, worst flip-flop path); met at sign-off
     - 0.00
     - replay and shift met
     - +0.072 (sign-off, every mode and corner)
     - 0
     - SIGNOFF PASS with ``--release`` (release 1.0.1); every database equal to pass-6's byte for byte, the GDS equal in content
     - 0.788 mm2 of cells
   * - spare-1
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from an empty
       build folder in a clean clone of 2747c01 (spare cells)
     - GDS, views; sign-off run and own checks
     - met at sign-off
     - 0.00
     - replay and shift met
     - +0.084 (sign-off, every mode and corner)
     - 0
     - SIGNOFF FAIL: clocks (spare clock slew), electrical, rebuilt, record; clock report fails CCLK insertion and phase
     - 0.813 mm2 of cells
   * - spare-2
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone
       of de0161c (spare clock pins tied), synthesis to scan kept from
       e3922ca in the same build folder
     - GDS, views; sign-off run, own checks, metal-only ECO trial
     - met at sign-off
     - 0.00
     - replay and shift met
     - +0.076 (sign-off, every mode and corner)
     - 0
     - SIGNOFF FAIL on rebuilt and record only (views and figures of 1.0.1 committed then); 30 checks passed
     - 0.802 mm2 of cells, 0.015 mm2 of them spare cells and their ties
   * - rel11
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from an empty
       build folder in a clean clone of 0130d47, every stage at
       ``THREADS=8``
     - GDS, views; release sign-off run, own checks, metal-only ECO trial
       with its layout checks
     - met at sign-off
     - 0.00
     - replay and shift met
     - +0.076 (sign-off, every mode and corner)
     - 0
     - SIGNOFF PASS with ``--release`` (release 1.1); every database equal to spare-2's byte for byte, the GDS equal in content
     - 0.802 mm2 of cells, 0.015 mm2 of them spare cells and their ties
   * - t12
     - first version of the release 1.2 change, applied by the metal stage
       to a copy of rel11's final database (``THREADS=4``)
     - GDS, views; sign-off run without ``--release``
     - met at sign-off
     - 0.00
     - replay and shift met
     - +0.076 (views' timing)
     - 0
     - not released: the core reset review (K1) and the unit bench found
       faults in the design
     - as rel11, no cell added
   * - t13
     - the released change (edded4c's inputs) applied to a copy of rel11's
       final database (``THREADS=6``; at ``THREADS=8`` in t14 the same
       database to the byte)
     - GDS, views; sign-off checks without ``--release``, own checks,
       ``--record``
     - met at sign-off
     - 0.00
     - replay and shift met
     - +0.062 (sign-off, shift, fast)
     - 0
     - the checks that ran passed after two configuration entries; DRC
       stopped before it ended
     - as rel11, no cell added
   * - rel14
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from an empty
       build folder in a clean clone, started at 46c69a8 and fast-forwarded
       to edded4c during routing (the two commits differ in no file that a
       stage reads)
     - GDS, views; release sign-off run, own checks (side by side on a
       copy of its databases)
     - met at sign-off
     - 0.00
     - replay and shift met
     - +0.062 (sign-off, shift, fast)
     - 0
     - SIGNOFF FAIL with ``--release`` on ``gatesim`` alone (release 1.2
       not signed off); base layers equal to rel11's byte for byte
     - as rel11, no cell added
   * - t15
     - both release 1.2 changes (d718542's description files) applied to a
       copy of rel14's base database (``THREADS=6``); views built
     - GDS, views; sign-off checks without ``--release``
     - met at sign-off
     - 0.00
     - replay and shift met
     - +0.061 (sign-off, shift, fast)
     - 0
     - the checks that ran passed (``equiv``, ``rtl``, ``gatesim``,
       ``frozen``, timing, routing, antennas, LVS); a first description
       had failed ``equiv`` and ``rtl``
     - as rel11, no cell added
   * - rel15
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from an empty
       build folder in a clean clone, started at fcb5160 and fast-forwarded
       to d621801 during routing and to baee1de during closure
     - GDS, views; release sign-off run, own checks
     - met at sign-off
     - 0.00
     - replay and shift met
     - +0.061 (sign-off, shift, fast)
     - 0
     - SIGNOFF PASS with ``--release`` (release 1.2); base layers equal to
       rel11's byte for byte, final database equal to t15's
     - as rel11, no cell added
   * - t16
     - release 1.3's RTL, every layer (``THREADS=8``); flow at 12ee549,
       b332255, 0d7cf2a and, from the timing ECO, e794792 and 5ddf793
     - closure stage, stopped (``DRT-0352``)
     - 0.000 at global route after repair; -0.181 after the timing ECO;
       -3.112 at maximum RC after the closure's first skew session
     - -697 (closure, maximum RC)
     - not measured
     - -0.066 after the route stage's repair; met after the ECO
     - 0
     - 0 router violations and 0 antenna nets after routing
     - 32,629 logic cells in synthesis
   * - x1
     - t16's synthesis, routability-driven global placement
       (``THREADS=8``)
     - global route, stopped
     - -0.678 at global route, 0.000 after one repair round
     - not measured
     - not measured
     - -0.062 after the route stage's repair
     - 0
     - not routed in detail
     - as t16
   * - x2
     - t16's synthesis, each tile's mouth fence 200 um (the layout inputs
       of f22c23e, ``THREADS=8``)
     - GDS, views
     - -0.634 at global route; met after the timing ECO and, at the
       maximum RC, after the drive stage
     - 0.00
     - met in the views' timing
     - +0.067 (views, replay, fast)
     - 0
     - 0 router violations, 0 antenna nets
     - as t16
   * - rel17
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from an empty
       build folder at 18d5a76
     - GDS, views; release sign-off run, own checks
     - met after the drive stage (maximum RC)
     - 0.00
     - met in the views' timing
     - met at sign-off
     - 0
     - 0 router violations, 0 antenna nets; SIGNOFF FAIL (``crossings``,
       ``rtl``, ``rebuilt``, ``record``); own checks: ``clock-report``
       failed (CCLK insertion 3.028 ns, live, slow), the spare check's bad
       input could not be made
     - 32,917 logic cells in synthesis
   * - rel18
     - an empty build folder at 078994f (``THREADS=8``), resumed at a57fa4e
       (spare stage on) and decdb58 (closure on)
     - GDS, views; sign-off run with ``--record`` at 3da115e
     - met after the drive stage (maximum RC)
     - 0.00
     - met in the views' timing
     - +0.0805 (sign-off)
     - 0
     - 0 router violations, 0 antenna nets; SIGNOFF FAIL (``rtl`` only),
       30 checks passed
     - 32,917 logic cells in synthesis
   * - rel19
     - an empty build folder in a clean clone at 14b4123, ``make views
       THREADS=8``; sign-off runs at 60d980a (``--record``) and f672834
       (``--release``)
     - GDS, views; release sign-off run, own checks
     - met at sign-off
     - 0.00
     - met at sign-off
     - +0.086 (sign-off, live and replay, fast)
     - 0
     - 0 router violations, 0 antenna nets; SIGNOFF PASS with
       ``--release`` (release 1.3), every own check passed
     - 32,917 logic cells in synthesis; 0.800 mm2 of cells

``WAYPOINT_DEPTH`` 4 is used from place-1 on. Figures of place-1 and place-2
come from ``build/ptd/place/timing_<mode>.rpt`` of those runs; the synthesis
counts are in ``synthesis_depth.csv``. place-3 is the ``make ci`` run of a
clean clone at f6eb90f, timed afterwards with ``make
build/ptd/place/timing.txt``; its excerpts are in ``place-3/``.

Records
-------

- ``2026-12-20-bench-fixes.rst``: three faults that the bench and the
  function checks found in the first full RTL.
- ``2026-12-20-placement.rst``: the first placements of the full design.
- ``2026-12-20-cts-trial.rst``: a trial of the back-end scripts through
  routing, GDS and extraction, with the clock report's figures.
- ``signoff.csv``: the main figures of release 1.2's final layout (trial
  t14, the same database as the metal stage gives at ``THREADS=8``),
  written by the sign-off command itself in a run of its own (``signoff run
  signoff/ptd.toml --record --only`` the eight checks that give them); its
  ``record`` check compares later runs with it.
- ``2026-12-20-first-pass.rst``: the first full pass of the frozen RTL
  through the clock trees, routing, ECO, GDS, views and the whole sign-off
  run, with what each attempt found. Report excerpts are in ``pass-1/``.
- ``2026-12-20-second-pass.rst``: ``make signoff`` from a clean checkout in
  one go (pass-2), the trials on pass-1's layout that led to its ECO, and
  a trial of the ECO of e3547c8. Report excerpts are in ``pass-2/``.
- ``2026-12-21-third-pass.rst``: the CCLK tree balanced by leaf, with SRAM
  clock pins of their own and the leaves balanced again in the ECO; the
  clock report judged at the latest sink and over every sink; the
  area breakdown. Report excerpts are in ``pass-3/``.
- ``2026-12-21-fourth-pass.rst``: an ECO that pads only the CCLK sinks
  ahead of a clock window with pads that even rise and fall, the ``sclk``
  balance after it, the closure and drive stages for the setup that the
  window cost, and the clock switch change that was tried and withdrawn.
  Report excerpts are in ``pass-4/``.
- ``2026-12-21-fifth-pass.rst``: the forced release of the clock switch
  with its second step a whole cycle ahead of the ``clk_mem`` leg, every
  stage again from synthesis, the clock pin slew that the first sign-off
  run found and the drive stage's step-up for it, and the release 1.0
  sign-off run of pass-5. Report excerpts are in ``pass-5/``.
- ``2026-12-21-sixth-pass.rst``: the CCLK phase miss at the typical corner
  and the phase stage that evens it, the clock report at three corners,
  the release 1.0 sign-off run of pass-6, and a rebuild of the stages
  before it from an empty build folder. Report excerpts are in
  ``pass-6/``; ``signoff.csv`` holds pass-6's figures.
- ``2026-12-22-release-1.0.1.rst``: the order of the Liberty timing
  groups and its fix, the two-build comparison of the hand-off, and the
  release 1.0.1 run from an empty build folder with each stage's time.
  Report excerpts are in ``release-1.0.1/``.
- ``2026-12-22-spare-cells.rst``: the first full pass with the spare
  cells (spare-1) and what its sign-off run found. Report excerpts are in
  ``spare-1/``.
- ``2026-12-22-spare-cells-2.rst``: the two failed attempts to put the
  spare flip-flops on the clock trees, the pass with their clock pins
  tied (spare-2), and the metal-only ECO trial on its final database.
  Report excerpts are in ``spare-2/``.
- ``2026-12-23-release-1.1.rst``: the release 1.1 run from an empty build
  folder (rel11) with each stage's time, its own checks, the metal-only
  ECO trial on its final database with the trial's layout checks, and the
  setup room by unit. Report excerpts are in ``release-1.1/``. The
  clock-load trial of review S9 and the spare check on every stage ran on
  spare-2's databases, which equal rel11's (``spare-2/``).
- ``2026-12-23-release-1.2.rst``: the core-reset cases that fail on release
  1.1, the two versions of the fix and the review between them, the
  metal-only change on spare group 7, its trial on rel11's build (t12,
  t13), and the release 1.2 run (rel14). Report excerpts are in
  ``release-1.2/``.
- ``2026-12-23-release-1.2-refill.rst``: the refill request after a short
  core reset that rel14's ``gatesim`` found (review C18), its unit bench,
  the fix on spare group 45, trial t15 on rel14's base database, and the
  second release 1.2 run (rel15). Report excerpts are in ``release-1.2/``.
- ``2026-12-24-release-1.3.rst``: the five port faults of release 1.2,
  their tests and bad inputs, and trial t16 of release 1.3's layout on
  every layer, which routed clean but did not close timing in tile 0's
  channel, the wider mouth (x1, x2), the two RTL changes before the
  release run, release runs rel17 and rel18, the ``rtl`` check's failure
  in both and its cause, and release run rel19, which signed release 1.3
  off. Report excerpts are in ``release-1.3/``.
