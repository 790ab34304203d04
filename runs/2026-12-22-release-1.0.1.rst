Release 1.0.1: hand-off views that rebuild to the same bytes
============================================================

Release 1.0.1 is release 1.0's layout with hand-off views that come out
the same from every build. A rebuild of 1.0 by its own command, from an
empty build folder in a clean clone of 8f7272b at THREADS=8, ended
SIGNOFF FAIL with ``rebuilt`` at 11 of 14 (that run's folder is not on
this machine; the probe below reproduces its finding): the three shift-mode Liberty models gave the two
setup groups of ``rst_core_n`` in the opposite order from ``views/``,
although the final database was 1.0's to the byte. This release fixes the
views generator, regenerates ``views/``, and signs off from an empty build
folder in one ``make signoff`` run.

Timing group order
------------------

OpenSTA's ``write_timing_model`` keeps an input's setup and hold margins,
and an output's clocked delays, in a ``std::map`` keyed by the address of
the clock edge object (``ClockEdgeDelays`` in its ``MakeTimingModel``),
and writes a pin's timing groups in the order of that map. The order
therefore follows the session's heap, which depends on more than the
database and the thread count. The environment, which the session copies
into its heap at start-up, is enough to move it.

Run alone on 1.0's final database with THREADS=2 and N extra environment
variables, the shift slow model's part of ``flow/views.tcl`` of 8f7272b
gave (``release-1.0.1/order_probe.txt``):

.. list-table::
   :header-rows: 1

   * - Extra variables
     - Order of ``rst_core_n``'s groups
   * - 0, 1, 8, 20, 50
     - ``setup_falling``, ``setup_rising``
   * - 3
     - ``setup_rising``, ``setup_falling``

Six more sessions at THREADS=1 and 4 without extra variables all gave the
first order, and ``views/`` of 1.0, built under make, held the second.
The thread count is not the cause. Under make in two build folders, the
live and replay models also swapped their ``clk_live`` and ``clk_mem``
groups (below).

Fix (cfdf099): ``flow/views.tcl`` sorts each run of adjacent ``timing()``
groups of the written model on related pin, timing type and then the
whole group text, and checks that the number of groups is unchanged. A
clock's tree path groups have no related pin and sort by type.
``write_spef`` stamps the session's time in the SPEF's ``*DATE`` line, so
the views stage now writes the commit date of the checkout there.

``scripts/views_twice.sh`` (``make views-twice``) builds the hand-off
twice from one final database, in fresh make and OpenROAD sessions, at
THREADS=4 and at THREADS=8 with a longer folder name and three more
environment variables, and compares every file of the two hand-off folders
byte for byte:

.. list-table::
   :header-rows: 1

   * - Generator
     - Files equal
     - Files that differ
   * - cfdf099 (fixed)
     - 23 of 23
     - none, manifest included
   * - 8f7272b (1.0's)
     - 13 of 23
     - the six live and replay models (``clk_live`` and ``clk_mem``
       groups swapped), the three SPEFs (date line), the manifest

Both ran on 1.0's final database (SHA-256 6f06e16a…) in clean clones
(``release-1.0.1/views_twice.txt`` and ``views_twice_before.txt``).
``views/`` was then copied from the first build of the fixed generator
(0064aa1); its manifest names cfdf099 with no local changes.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a clean clone of
0064aa1 whose ``build/`` was a link to an empty folder
(``/var/cache/ptd-rel101``), from 02:18:24 UTC. No build folder was copied,
and every stage ran at THREADS=8. ``make signoff`` passes ``-j`` with the
same count to the sign-off run.

.. list-table:: Stage times, THREADS=8 (``release-1.0.1/make_signoff.txt``)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 48
   * - floorplan
     - 4
   * - power grid
     - 2
   * - global placement
     - 274
   * - placement
     - 196
   * - scan
     - 34
   * - clock trees
     - 497
   * - routing
     - 1,974
   * - timing ECO (five sessions)
     - 4,070
   * - closure
     - 1,630
   * - drive
     - 570
   * - phase
     - 464
   * - fill and GDS
     - 30
   * - views (four sessions of two threads at a time)
     - 233
   * - sign-off run (``-j 8``)
     - 2,852
   * - own checks (eight, one after another)
     - 2,598

The stages, with the placement's timing report, ended at 05:06 UTC,
2 h 48 min after the start, and the sign-off run at 05:53 UTC.
The own checks ended at 06:36:48 UTC and ``make signoff`` exited 0: the
whole command took 4 h 18 min from an empty build folder.

Every stage's database and the netlist are identical, byte for byte
(SHA-256), to the builds of 1.0: synthesis through the ECO to ``run8``'s
(12 threads), closure and drive to ``run9``'s, the phase stage, the final
database (6f06e16a…) and the final netlist to ``run12``'s. The GDS differs
from ``run12``'s only in its date stamps (KLayout's ``strmcmp`` finds no
difference). The layout of 1.0.1 is 1.0's.

``signoff run signoff/ptd.toml -j 8 --release`` ended SIGNOFF PASS at
05:53 UTC (``release-1.0.1/signoff.txt``): 32 checks passed, ``frozen``
and ``levels`` not applicable, ``signoff/pending`` empty. ``lock`` passed
2 of 2, ``rebuilt`` found the committed views equal to the ones the run
built (14 of 14), and ``record`` compared 20 of 20 figures with
``runs/signoff.csv``. Its figures equal pass-6's release run item for
item: hold +0.111 ns slow, +0.116 ns typical and +0.072 ns fast (live and
replay), setup met in 60 of 60 items, IR drop 0.27% (3.24 mV), power
65.65 mW, 98.5% of lines and 98.3% of branches, mutants 28 of 30 and 20 of
20 in control logic, both planted switch faults caught.

Record and own checks
---------------------

``runs/signoff.csv`` was renewed from the same build folder by
``signoff run signoff/ptd.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -j 4`` in
a second clean clone of 0064aa1 whose ``build/`` linked to the same
folder, with an ``--out`` of its own, 05:07 to 05:24 UTC beside the
release run (``release-1.0.1/record.txt``). The eight checks passed, and
the file it wrote is identical to the committed one.

The own checks that ``make signoff`` runs after the sign-off run all
passed on the final database (``release-1.0.1/own_checks.txt``): reset X,
the clock switch unit bench of 0064aa1 (8 seeds), scan shift on 8 chains
(743, 743, 743, 743, 742, 742, 742, 742 flip-flops), the clock report at
the slow, typical and fast corners with pass-6's figures (CCLK phase at
the registers 4.202, 4.203 and 4.223 ns; insertion 2.849 ns live and 2.793
ns replay at the slow corner; CCLK with ``clk_mem`` skew 0.556 ns), the
floorplan and scan targets (63 of 63, 58.2% over the L), the Liberty
models (9 of 9 within 5 ps of the flat block), the pin order, and the
switch cases on the netlist at the slow and fast corners (all six pass,
slowest switch 7.23 ``clk_mem`` cycles, shortest CCLK phase 4.215 and
4.223 ns).

Beside the run, on a copy of the final folder with links to the rest
(scripts of 0064aa1 unless named): ``make test-switch-netlist`` (slow and
fast, all six cases pass, slowest switch 7.23 ``clk_mem`` cycles,
shortest CCLK phase 4.215 and 4.223 ns) and ``make
test-switch-netlist-typical`` (all six pass, 7.19 cycles, 4.204 ns);
``make final-image`` of 1bc57f0, whose picture is identical to the byte
to ``runs/ptd_final.png``; ``make exception-breakdown`` of 1bc57f0, with
pass-6's figures (62 exceptions, 11,948 and 50,717 endpoints, 5,972
distinct). The bad-input runs of the own checks were not repeated on this
build; they ran on pass-6's database, which is the same to the byte
(``pass-6/own_checks.txt``), and ``make ci`` ran the RTL ones.

What failed or went unchecked
-----------------------------

- The cause of the order was read in a stored version of OpenSTA's public
  source, not in the build that OpenROAD 26Q2 carries, and was shown here
  by the environment probe above. The fix sorts the written groups, so it
  does not rest on the cause.
- The SPEF's date is the commit date of the checkout, so builds at two
  commits give SPEFs that differ in that line. The comparison holds for
  one checkout and one database.
- The release run does not run the kit's extra DRC rules for a block of
  over 10,000 cells ("the kit's extra rules were not run"). They ran and
  passed in pass-6's whole ``--record`` run (``pass-6/signoff_whole.txt``),
  whose GDS equals this one by ``strmcmp``; no whole run was made on this
  build.
- ``faults`` noted that the project is over 3 GB, so its copies of the
  project lacked 69 built files of over 1 MB; both planted faults were
  caught all the same.
- ``make ci`` passed from clean clones of be2e9ff and 1bc57f0 with an empty
  HOME (``release-1.0.1/ci.txt``); the commits after 1bc57f0 change only
  records and documents.
- Everything that pass-6's record lists as open stays open with the same
  layout: the CCLK phase margin of 2 and 3 ps at the slow and typical
  corners, the CCLK with ``clk_mem`` skew of 0.556 ns, the switch test's
  simulator limits and mutant survivor 13. The duty cycle that the
  ``clk_live`` port would need (PTD specification, Phase budget) and the
  CCLK pulses during a core reset (review C17) are new open items.
