Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and a second set of cases was later worked through the plan. A third
set came from a reading of the second full pass's runs, reports, scripts
and pictures, without new runs. Each
finding below gives the failing case, its severity, the fix now in the
specification (or the reason for none), and the bench run, test or flow run
that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stream that pauses after a packet whose last one to three bytes sit
       in the pack register leaves its parser waiting, so the walker stalls
       without a record.
     - high
     - A parser whose byte queue is empty takes the bytes of its pack
       register directly. The deformatter's clock gate stays on while any
       pack register holds bytes.
     - ``tails``
   * - R2
     - In replay, a miss waits behind a trace burst that the full byte
       queues refuse, in a capture buffer that serves both ports in order.
     - high
     - The refill contract requires every accepted request to complete
       whatever ``replay_ready`` does, in request order.
     - ``replay_miss``
   * - R3
     - Computing the next fetch address in decode loses a cycle at every
       64-bit word, so straight code runs at 0.67 instructions per cycle.
     - medium
     - Word N+1 is read when the window loads word N and is held, the window
       keeps the upper half-word, and the next line's tag is looked up early.
     - ``ipc`` (32-bit, 16-bit and straddling code, each at least 0.99)
   * - R4
     - Two-word records of two walkers interleave word by word, so the host
       cannot pair them.
     - medium
     - The record builder holds its grant until the last word of a record.
     - ``multiword``
   * - R5
     - A reset of one side of a dual-clock FIFO jumps its Gray pointer and
       repeats or corrupts entries, and refill responses carry no stream.
     - high
     - Each dual-clock FIFO is reset as a whole, the refill side keeps each
       request's stream in order with a stale mark, and the core side
       reissues waiting misses after ``rst_mem_n``.
     - ``resets``
   * - R6
     - ``rst_live_n`` or ``rst_mem_n`` clears a leg enable and cuts CCLK
       under a running core.
     - high
     - The switch controller and both leg enables are reset only by
       ``rst_core_n``.
     - ``resets`` and ``clock_switch`` (CCLK keeps running), and the clock
       switch unit bench (every CCLK phase under ``rst_live_n``)
   * - R7
     - Four synchronizers in series make a switch take 8.3 to 9.3
       ``clk_mem`` cycles.
     - high
     - At most two synchronizer delays in series, a falling-edge
       ``clk_mem`` enable, and a bounded wait after which the live leg is
       shut without a handshake.
     - ``clock_switch``, ``stopped_live``, and the clock switch unit bench
   * - R8
     - Rise and fall asymmetry of the switch cells takes the CCLK low phase
       below 4.2 ns.
     - medium
     - No test mux at the CCLK root, and switch and tree cells chosen for
       balanced edges. The phase is reported at the switch output and at
       the registers.
     - ``scripts/clock_report.sh`` on the routed, extracted design at both
       corners (``make clock-report``). In pass-2 the registers keep
       4.216 ns and the switch output 4.210 ns (live, slow); pass-1's
       4.169 ns at the deformatter's registers came from a clock buffer
       split on its gate's output, which the tree stage now avoids
   * - R9
     - The root test mux and the trunk to the far arm leave no margin to
       the 3.0 ns insertion limit.
     - high
     - The test clock enters CCLK through the live leg's test mux, and the
       insertion target is derived stage by stage.
     - ``scripts/clock_report.sh`` on the routed, extracted design: in
       pass-2 CCLK insertion is 2.736 ns live and 2.702 ns replay, legs
       0.034 ns apart (slow corner)
   * - R10
     - In shift mode ``sclk`` reaches CCLK registers 0.8 ns before the other
       trees.
     - medium
     - Every tree takes ``sclk`` one mux from its functional source, with
       matched branches.
     - ``scripts/clock_report.sh`` on the routed, extracted design: in
       pass-2 ``sclk`` skew over every tree is 0.661 ns slow, over the
       0.6 ns limit (walker 3's leaves, see ``signoff/pending``), and
       0.449 ns fast
   * - R11
     - The utilization and the walker tile pair height of the first plan did
       not add up.
     - medium
     - The core is the die inset by 20 um, and a tile pair is 731 um.
     - floorplan check script
   * - R12
     - The size limit allows 96,000 synthesized cells.
     - medium
     - No change to the limit. The size target stays near 32,000 logic
       cells, reached with ``WAYPOINT_DEPTH``.
     - cell count of each synthesis in the runs table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A mode switch shuts the old leg while the old port's ready is still
       high, so words that the sender counts as taken are lost.
     - high
     - The old port's ready falls on the old clock at least one cycle before
       the old leg shuts, and the new port's ready rises only on the new
       clock.
     - ``clock_switch``, ``stopped_live``
   * - S2
     - A register access while ``clk_live`` has stopped waits for a CCLK
       handshake that never returns, so the host cannot change the mode.
     - high
     - Every access is acknowledged from HCLK registers. Configuration and
       status move in the background, with CONFIG_PENDING.
     - ``registers``
   * - S3
     - After ``rst_mem_n`` the rest of an abandoned line is taken as the
       answer to the reissued request.
     - high
     - The refill contract makes ``rst_mem_n`` reset the capture buffer's
       refill interface as well.
     - ``resets``
   * - S4
     - A stream disable or ``rst_host_n`` cuts a two-word record, which
       hangs the merge or misaligns the host.
     - medium
     - A started record is always completed, and after a record FIFO reset
       the builder drops words until the next record starts.
     - ``resets`` (``rst_host_n`` with a full FIFO), ``backpressure``
       (disables inside records with the FIFO full)
   * - S5
     - ``rst_host_n`` resets the mode bit, which switches or stops CCLK under
       a running core.
     - high
     - CTRL is reset only by ``rst_core_n``, and MODE resets to replay.
     - ``resets``
   * - S6
     - ``clk_live`` restarting during the forced release gives a 1 ns CCLK
       pulse.
     - high
     - The release disables the latch-based live gate first and forces the
       leg low on the next falling ``clk_mem`` edge, 5 ns later, so that a
       restarting ``clk_live`` gives a pulse of at least 5 ns or none.
       The force-off gate follows the live leg synchronizer, so a return
       to live while ``clk_live`` is stopped high passes no stale level.
     - clock switch unit bench (``make test-clock-switch``),
       ``stopped_live``

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clock report judged CCLK insertion on the mean register arrival
       (2.736 ns in pass-2), while the latest register arrived at 3.175 ns.
     - high
     - Insertion is judged at the latest sink, register or SRAM clock pin,
       from each source port at each corner with the late derate. The mean
       is printed beside it as the port budgets' reference.
     - ``make clock-report`` on pass-3
   * - C2
     - SRAM clock pins were left out of skew. CCLK's SRAM pins arrived at
       2.20 to 2.50 ns in pass-2, so skew over every sink was 0.944 ns.
     - high
     - Skew covers every sink of a domain, SRAM clock pins included: CCLK,
       clk_mem, hclk with the record FIFO's read port, CCLK with clk_mem in
       replay, and every tree in shift. The tree stage and the ECO put each
       SRAM clock pin 0.3 ns ahead of the latest register.
     - ``make clock-report`` on pass-3
   * - C3
     - The CCLK spread was built in the tree stage (2.43 to 3.04 ns on
       placement estimates), and walker 3's gated tree was the latest.
     - high
     - Each tap is padded by its latest register and each leaf to within
       half a pad of the target. Every SRAM clock pin is a tap of its own,
       inner tree buffers far from their loads move to them, and inner
       buffers are the strongest. The route stage reports the arrivals on
       the global routes, and the first and last live slow ECO sessions
       pad the leaves again on the extracted routes.
     - pass-3 tree stage, global route and ECO logs, ``make clock-report``
   * - C4
     - The ECO that buffers heavy SRAM outputs had not run in a whole pass,
       so two SRAM outputs stood at 67.3 and 66.0 fF (limit 64 fF).
     - medium
     - pass-3 runs it from a clean checkout.
     - sign-off ``electrical`` on pass-3
   * - C5
     - The bad-input runs of the clock report and the scan shift had last
       run on pass-1.
     - medium
     - Every project check and its bad input runs on the final database of
       pass-3.
     - ``make test-clock-report``, ``make test-scan-shift-bad`` on pass-3
   * - C6
     - Standard-cell area grew 46% from synthesis to the routed layout, with
       no breakdown.
     - low
     - ``scripts/cell_area.tcl`` gives the area by role on any database,
       and the pass-3 record lists it from the scan database to the final
       one.
     - pass-3 record
   * - C7
     - The README's routed picture showed only the wires from Metal3 up.
     - low
     - ``make final-image`` draws the final database like the placed
       picture: macros, cells by unit, the L, the notch and the pins, with
       the routing faint.
     - ``runs/ptd_final.png`` from pass-3
   * - C8
     - The fast corner reads the SRAM views at -55 C beside cells at -40 C,
       and the plan did not say so.
     - low
     - The plan's Timing corners section states it and its consequence for
       hold.
     - PTD specification, Timing corners
   * - C9
     - The ECO padded every CCLK leaf up to the latest register on the
       extracted routes (1,489 pads in pass-3), which took the latest sink
       from 2.841 ns (nominal RC) before the ECO to 3.160 ns at the maximum
       RC, over the 3.0 ns insertion limit.
     - high
     - The ECO's balancing session pads only the leaves whose earliest
       register comes more than 0.30 ns ahead of the later of the latest
       CCLK sink and the latest ``clk_mem`` register, and the SRAM clock
       pins more than 0.40 ns ahead of it, never past the latest CCLK
       sink. A closure stage then delays the clock pins of the few CCLK
       registers whose setup, read at the maximum RC, stays under 0.10 ns,
       and a drive stage buffers the weak drivers of what is left.
     - ``make clock-report`` and sign-off on pass-4
   * - C10
     - The SRAM clock pins' pad chains of ``sg13g2_buf_2`` made the fall
       91 ps later than the rise, a CCLK phase of 4.146 ns (limit 4.2 ns).
     - high
     - Each ECO pad is an ``sg13g2_buf_2`` or an ``sg13g2_buf_4``, chosen by
       the sink's fall less rise latency (about +5 and -20 ps a pad at the
       slow corner), and the pads of a sink's own chain are changed between
       the two until the difference is within 15 ps.
     - ``make clock-report`` on pass-4
   * - C11
     - The ``sclk`` branches were balanced to CCLK's mean in the tree stage
       and not again after the ECO moved CCLK: ``sclk`` skew over every
       tree 0.998 ns.
     - high
     - A shift slow ECO session measures the earliest and latest ``sclk``
       register of each tree on the extracted routes and adds or removes
       branch pads for the smallest span.
     - ``make clock-report`` on pass-4
   * - C12
     - A forced release off a ``clk_live`` stopped high leaves a CCLK low
       phase of 1.361 ns on the netlist (slow): step 2 reaches the switch
       output about 4.4 ns after its falling ``clk_mem`` edge, through a
       register on the balanced ``clk_mem`` tree and the clear of the live
       leg synchronizer, and the ``clk_mem`` leg rises 5.9 ns after it.
     - high
     - Step 1 moves to the falling edge 2.5 cycles after the live
       selection drops and step 2 to the rising edge after it, a whole
       ``clk_mem`` cycle before the ``clk_mem`` leg opens (2cbb5e5). A first
       try of this change (55defdd, reverted in 6358746) broke the
       top-level bench's rule that a trace port's ready changes on a rising
       edge. Off a stopped ``clk_live`` the old source gives no CCLK edge,
       so the interface now lets ``live_ready`` fall at step 1 on the
       falling ``clk_mem`` edge, and the bench allows exactly that. A later
       ready drop would let a restarting ``clk_live`` send a word that CCLK
       does not take, and one more ``clk_mem`` cycle would break the
       8-cycle switch limit. The switch test on RTL checks that the
       ``clk_mem`` leg rises a whole cycle after the live leg falls.
     - ``make test-switch-netlist`` on pass-5, ``make test-switch-rtl-bad``
   * - C13
     - On pass-5's first final database the ECO's last pad in front of
       stream 3's data SRAM, an ``sg13g2_buf_2`` placed beside the leaf
       driver it follows, drives 0.15 pF of wire to the SRAM's ``A_CLK``:
       0.686 ns of slew at the slow corner against the macro's 0.595 ns.
       The ECO's and the closure stage's sessions do not read slew on
       clock pins.
     - high
     - The drive stage steps up the buffer that drives a register or SRAM
       clock pin over its slew limit (``sg13g2_buf_2`` to ``_4``, ``_8``,
       ``_16``) until the pin meets it, and routes its nets again
       (2842d09). Here it chose ``sg13g2_buf_4``; the pin's CCLK phase
       stays at 4.226 ns.
     - sign-off ``electrical`` on pass-5 (28 of 28), ``make clock-report``
       on pass-5
   * - C14
     - The clock report judged the CCLK phase at the slow and fast corners
       only. Run at the typical corner on pass-5's final database (live,
       nominal RC), it read 4.198 ns at 302 registers of the byte queue,
       against the 4.2 ns minimum: their falls came 39 ps after their rises,
       27 ps of that from the clock switch cells and 12 ps from the tap's
       tree. The tree stage and the ECO even rises and falls at the slow
       corner alone, where the same registers read 4.217 ns.
     - high
     - The clock report runs every mode at the typical corner too, with
       the nominal RC parasitics. A phase stage after the drive stage
       (``flow/phase.tcl``, ecdd363) times live mode at the typical corner
       and changes the ``sg13g2_buf_2`` pads of a CCLK tap under 4.202 ns
       whose falls come late to ``sg13g2_buf_1``, one at a time from the
       tap, until the tap reaches 4.206 ns, and routes their nets again. On
       pass-6 it changed two byte queue pads (4.207 ns at the typical
       corner after routing).
     - ``make clock-report`` on pass-6 (slow, typical, fast)
   * - C15
     - The top-level bench lets ``live_ready`` fall on a falling
       ``clk_mem`` edge at step 1 of a forced release off a stopped
       ``clk_live`` (5ebb0a6). That relaxation of the rule that a trace
       port's ready changes only on a rising edge was not seen to fail on a
       bad input.
     - medium
     - ``scripts/bench_bad.sh`` builds the bench with Verilator on a copy
       of the RTL whose step 1 comes at the first falling ``clk_mem`` edge
       of a switch to replay while ``clk_live`` still runs, and requires
       BENCH FAIL with the error for a ready change away from a rising
       edge; the same run on the unchanged RTL must pass.
     - ``make test-bench-bad`` (in ``make ci``)
   * - C16
     - The specification did not say what a switch to live mode does
       before ``clk_live`` has clocked the live leg's reset synchronizer
       since ``rst_core_n`` (``clk_live`` stopped or not yet started, and
       starting after the write), and no test drove it. The host sequence
       of the interface switches to live only while LIVE_CLOCK is 1.
     - low
     - None needed in the RTL. The clock switch unit bench drives the case
       72 times a seed: ``clk_live`` stopped high or low, in replay, in
       live mode (left by the forced release) or within one cycle of the
       release, then starting 0 to 250 ns after the write, at 118 and
       105 MHz. On the RTL of 8f7272b every seed passes, with a shortest
       CCLK phase of 4.237 ns and no glitch. The switch takes at most
       6.78 ``clk_mem`` cycles from the later of the write and the first
       ``clk_live`` edge, and 3.33 cycles from that edge when ``clk_live``
       starts after the ``clk_mem`` leg has shut. "Mode switch" in the PTD
       interface specification states the behaviour. A planted fault that
       opens the live force gate while the leg's synchronizer is clear
       fails the case. A second synchronizer stage stuck at 1 opens the leg
       one or two ``clk_live`` cycles earlier, which no check of the bench
       sees.
     - ``make test-clock-switch``, ``make test-bad-inputs`` (both in
       ``make ci``)
   * - C17
     - The PTD interface specification, Resets, does not say what CCLK does
       while ``rst_core_n`` is asserted. A probe bench on the RTL of
       8f7272b (not committed) asserted ``rst_core_n`` 100 times a seed
       while CCLK ran from ``clk_live``: the reset drops the live leg and
       opens the ``clk_mem`` leg at the same moment, and CCLK gave high
       phases down to 0.039 ns and low phases down to 0.055 ns.
     - medium
     - Fixed in release 1.2: a core reset runs the forced release's steps
       (PTD specification, Clock switch, and the core reset review below).
       The core-reset case of the clock switch unit bench fails on release
       1.1's RTL (all 8 seeds, phases down to 0.017 ns) and passes on
       1.2's.
     - ``make test-clock-switch``; the switch case ``core_reset`` on the
       RTL and on the final netlist with SDF
   * - C18
     - Found by the sign-off command's ``gatesim`` check in the release run
       rel14 (commit edded4c), not by a reviewer: in the top-level bench's
       resets run from start state 2, a refill request of stream 1 reached
       the port after the 2 ns ``rst_core_n`` pulse, for a miss taken on
       the last CCLK edge before it, and MISSES1 read 0. A pulse with no
       ``clk_mem`` edge inside releases the request register's reset on
       the second edge after it, while the run state leaves its running
       state only on the third, so a request that reached the ``clk_mem``
       side of the request FIFO on the second edge was loaded on the third.
       The fault is in release 1.1 as well; the RTL bench's one start state
       never met the timing.
     - medium
     - Fixed in release 1.2: the request load also needs the synchronized
       acknowledge (PTD specification, Refill engine). The refill engine's
       unit bench fails 6 of 48 trials on release 1.1's RTL (each 2 ns
       pulse on the ``clk_mem`` edge after the miss was taken) and passes
       48 of 48 on 1.2's. The top-level bench fails any request between a
       core reset and the next write that enables a stream, except one
       that the reset finds at the port or that is loaded on its first two
       ``clk_mem`` edges (C21), and has a third short pulse with requests
       queued behind one held at the port.
     - ``make test-refill-reset``, ``make test-bad-inputs`` (both in
       ``make ci``); the sign-off command's ``bench`` and ``gatesim``
   * - C19
     - Found on release 1.2's RTL, not by a reviewer. A taken word that
       waits in the input stage (head or spare slot) was judged by the
       STREAM_EN in force when it left the head, not when the port took it.
       In replay mode with streams 0 and 3 enabled, stream 3 stalled on a
       miss stops the port with a stream 0 word of bytes 08 75 24 waiting.
       The host disables stream 0 and enables it again, and stream 0 then
       sends a sync to 0x00050000: the first record is SYNC 0x00082474,
       made of the old bytes and the new, and wrong records and refill
       requests follow. Bytes taken while the stream was disabled reach it
       after its enable in the same way.
     - medium
     - Fixed in release 1.3: ``trace_in`` clears the byte count of a word
       taken for a disabled stream and of a waiting word in every cycle in
       which its stream is disabled, so every word follows the STREAM_EN
       that the core holds when the port takes it (PTD interface
       specification, Formatter words; PTD specification, Trace input and
       deformatter).
     - top-level bench run ``enable_epoch``: a stream disabled and enabled again, and a stream
       enabled, while a word of it waits in the stalled input stage
   * - C20
     - Found on release 1.2's RTL, not by a reviewer. A CTRL write of
       0x000000F1 driven for 1 to 6 ``hclk`` cycles during ``rst_host_n``,
       and dropped before the release, gets no ``reg_ack`` but takes
       effect: CTRL reads 0x000000F1 instead of 0x00000001, so every stream
       is enabled, and a write of MODE 0 would switch the clock. The CTRL
       write followed the access, which the host reset did not qualify,
       while a SCRATCH write in the same case was ignored.
     - medium
     - Fixed in release 1.3 with K4: the register port's reset
       ``rst_port_n`` (``rst_core_n`` and ``rst_host_n``) also qualifies
       the access, so no write reaches CTRL or SCRATCH during either reset
       (PTD specification, Register port).
     - top-level bench run ``registers`` (CTRL and SCRATCH writes of 1 to 6 cycles, raised 1
       to 3 cycles after ``rst_host_n`` asserts and dropped 1 to 3 cycles
       before its release)
   * - C21
     - Found on release 1.2's RTL, not by a reviewer; a simulation without
       delays cannot show it. ``rst_core_n`` cleared ``refill_req_valid``
       at once while the capture buffer and the count of accepted requests
       ran on. When the reset falls in the last nanoseconds before the
       ``clk_mem`` edge at which the buffer takes the request, the buffer,
       which has up to 5.0 ns of the cycle for its input path, can still
       take a request that the PTD does not count, or the opposite. Taken
       and not counted, its response can fill the line of the next epoch's
       first request with the other line's code, and the walker writes
       wrong records with no error. Counted and not taken, the count stays
       one too high until ``rst_mem_n`` and blocks that stream.
     - medium
     - Fixed in release 1.3: ``refill_req_valid`` is cleared by
       ``rst_mem_n`` only: a request at the port stays there, valid and
       with its data stable, through ``rst_core_n`` until the buffer takes
       it, and a request that the run stop finds at the port is marked
       stale, so its response is taken and dropped (PTD interface
       specification, Refill port and Resets; PTD specification, Refill
       engine).
     - refill engine unit bench with the buffer's input path delay
       modelled (``make test-refill-reset``), which must fail on release
       1.2's refill engine, a bad input of ``make test-bad-inputs`` (both
       in ``make ci``)
   * - C22
     - Found on release 1.3's first RTL, not by a reviewer; a simulation
       without delays cannot show it. The access was qualified by
       ``rst_port_n`` alone, from the synchronizer ``u_rst_port``, while
       CTRL and SCRATCH were held by ``rst_config_n`` from another,
       ``u_rst_config``. The two sample the release of ``rst_core_n``
       independently, and nothing bounds the difference of their reset or
       clock arrival. Where ``rst_core_n`` reaches ``u_rst_config`` 150 ps
       later than ``u_rst_port``, a release 200 to 75 ps before an
       ``hclk`` edge lets ``rst_port_n`` rise one edge before
       ``rst_config_n``, and a CTRL write waiting over the release is
       acknowledged at the edge where CTRL is still in reset, and lost.
     - medium
     - Fixed in release 1.3: ``rst_config_n`` also qualifies the access,
       so the port waits for the reset that holds the registers it writes
       (PTD specification, Register port).
     - register port unit bench with modelled reset arrival and
       clock-to-output delays (``make test-register-port``: CTRL and
       SCRATCH writes released at 33 offsets within 400 ps of an ``hclk``
       edge, with each synchronizer 150 ps later in turn), which must fail
       on the register port that qualified the access by ``rst_port_n``
       alone, a bad input of ``make test-bad-inputs`` (both in ``make ci``)

Core reset review
-----------------

The clock switch's reset architecture for release 1.2 was reviewed from the
requirements and the changed specification alone (PTD specification, Clock
switch and Resets, and the PTD interface specification, Mode switch and
Resets), as written for a first version of the fix in which the reset
cleared the live gate enable at once and the controller took the reset two
``clk_mem`` edges later. K1, K3, K6 and K7 led to release 1.2's version, in
which the reset drops the live selection at the live leg synchronizer and
runs step 1 and step 2 after four delay stages.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Live mode, ``clk_live`` running at 118 MHz: ``rst_core_n`` falls
       about 1 ns before a rising ``clk_live`` edge, so the asynchronous
       clear of the live gate enable reaches the gate's latch within its
       setup window, and the gate passes a runt pulse into CCLK. The
       forced release avoids this because its step 1 meets a gate that the
       live leg synchronizer has already closed.
     - high
     - The reset drops the live selection at the synchronizer's input, so
       a running ``clk_live`` closes the gate on its own falling edges, and
       step 1 comes on the falling ``clk_mem`` edge after the third delay
       stage, at least 25 ns later, as in a forced release. A ``clk_live``
       that restarts within the latch window of step 1 keeps the forced
       release's own race.
     - core-reset case of the clock switch unit bench (zero delay, which
       cannot show a latch race); switch case ``core_reset`` on the final
       netlist with SDF at the slow, typical and fast corners
   * - K2
     - ``rst_core_n`` falls 20 ps before a ``clk_mem`` edge: the first
       delay register samples the request in its setup window, resolves to
       1, and every later step comes one edge late, so the stated edge
       counts are one short.
     - medium
     - The first two delay stages are the two-register synchronizer
       ``u_rst_hold`` (``sync_bit``), which resolves the sampled request,
       and the specification states that every edge count of a core reset
       can be one higher.
     - PTD interface specification, Resets; not simulated (Icarus runs
       none of the SDF timing checks)
   * - K3
     - A 2 ns pulse: the request releases and the delayed reset asserts on
       the same ``clk_mem`` edge, so the clear of the live gate enable,
       their AND, can glitch high for the leaves' skew. Release 1.2 took
       the AND away from the live gate enable's register, but its live
       request ANDed only the request, the second delay stage and the
       delayed reset. For a pulse with no ``clk_mem`` edge inside it, one
       of them rose on the edge at which another fell, so the AND at the
       live leg synchronizer's input could pulse high for the difference of
       two clock-to-output delays, reopen the live gate while step 1 was
       still to come, and let step 1 close it under a running ``clk_live``.
     - low
     - Fixed in release 1.3: the live request ANDs the request and all four
       delay stages. Each stage rises only on the edge at which the next
       one falls, so every hand-over overlaps by a whole ``clk_mem`` cycle
       and the live selection stays dropped, free of hazards, until the
       controller is out of reset (PTD specification, Clock switch).
     - short core-reset trials of the clock switch unit bench with
       modelled clock-to-output delays (``make test-clock-switch``), which
       must fail on release 1.2's live request, a bad input of ``make
       test-bad-inputs`` (both in ``make ci``); core-reset case of the unit
       bench and switch case ``core_reset``, with pulses of 2 to 30 ns
   * - K4
     - A CTRL write that the register port sees while ``rst_core_n`` is
       asserted, or in the first ``hclk`` cycle after, is acknowledged and
       lost, since CTRL is held in reset: a port takes a transfer while the
       logic behind it is in reset.
     - medium
     - Fixed in release 1.3: the access handshake, the SCRATCH write and
       the read data are reset by ``rst_port_n``, the ``hclk`` release of
       ``rst_core_n`` and ``rst_host_n`` together. The access is qualified
       by ``rst_port_n`` and by ``rst_config_n``, the reset of CTRL and
       SCRATCH, since the two synchronizers can release on different
       edges (C22). The port takes no access until CTRL and SCRATCH are out
       of reset, and a request raised before then waits for ``reg_ack``
       (PTD interface specification, Record port and register port; PTD
       specification, Register port).
     - top-level bench run ``registers`` (writes and reads of CTRL and SCRATCH raised from 4
       ``hclk`` cycles before the release of a 200 ns ``rst_core_n`` to the
       cycle after it, with ``reg_ack`` on the third edge after the
       release); register port unit bench with modelled reset arrival
       delays (``make test-register-port``, C22)
   * - K5
     - Step 2 of a core reset now runs from the fourth delay register
       through the controller's reset tree, a path with no stated budget,
       and the reset-to-output arcs that carry it are not timed by the
       static timing checks.
     - medium
     - The recovery and removal checks of the reset tree are timed by
       sign-off's ``slack``. The CCLK low phase after step 2 is measured
       on the final netlist with SDF.
     - switch case ``core_reset`` on the final netlist at the slow,
       typical and fast corners; sign-off ``slack``
   * - K6
     - A reset during a switch to live can leave two ``clk_mem`` edges
       missing, not one as the text said.
     - low
     - The specification now says that the ``clk_mem`` edges before the
       fifth can be missing.
     - core-reset case of the unit bench, resets during switches
   * - K7
     - Whether the reset's logic takes the delay registers' raw outputs in
       test mode, and whether the spare flip-flops are on a scan chain, is
       not stated.
     - low
     - Every reset input of the controller takes the bypassed reset. In
       release 1.2 two of the delay registers were spare flip-flops off
       the scan chains (release notes, Release 1.2). Release 1.3 builds all
       four from the RTL with the rest of the logic and uses no spare
       cell.
     - ``make test-scan-shift`` on the final netlist; PTD specification,
       Clock switch
   * - K8
     - ``refill_rsp_ready`` during ``rst_core_n`` is not given in the PTD
       interface specification, Resets.
     - low
     - Open.
     - none

Spare-cell plan review
----------------------

The spare-cell plan was reviewed from the requirements and the floorplan
section of the specification alone, as written at commit acf393c. S2, S4
and S9 are fixed; S3, S5, S6, S7, S8 and S11 are partly fixed; S1 and S10
are open. The first full pass with the spare cells (commit 2747c01)
failed the clock checks; the second (run spare-2, commit de0161c, spare
clock pins tied) passed them, and release 1.1 (run rel11, commit 0130d47)
repeated its layout to the byte and signed off. The metal-only change
trial ran on both final databases. The metal-only stage and its trial
targets (``make eco-trial`` and the targets named with it below) are
outside the build and run at commit 9c0fe7a.

Release 1.2 was the first real use of the spare cells (release notes,
Release 1.2; trial t13 on rel11's build, ``runs/release-1.2/``). Release
1.3 is laid out on every layer and uses none. Release 1.2 bore on the open
rows as follows. S1: group 7, which served the fix, was spread
over 16.2 um, and its cells lay 25 to 49 um from the clock switch's cells;
no dense tile was involved. S3: each of the four ``clk_mem`` leaves of the
clock switch had exactly one free sink under the fanout limit, enough for
the four delay registers, so the group's buffer was not needed; the
change's worst hold slack was 0.167 ns (fast corner, live mode, from the
first spare flip-flop to the second), and the block's worst hold fell from
+0.076 to +0.062 ns, in shift mode, where the two re-clocked flip-flops of
the old reset synchronizer sat in their chain. S5: the two spare
flip-flops stayed off the chains, and the release notes list the faults
that scan test lost. S6: both flip-flops of group 7 took ``clk_mem``. S7:
the clock switch region's nearest group served a clock switch fix; its
other three groups lay 600 um or more away. S11: the spare check on
release 1.2's database read the change's list of cells in use.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Distance is measured to a group's centre, but the legalizer spreads
       a group in a dense walker tile: ``spare_g27`` has a cell 111.7 um
       from its centre, so a fix there can need some 290 um of wire in a
       line.
     - high
     - Open. Proposed: keep room at each site (a blockage the size of a
       group after global placement, or neighbours free to move), bound
       a cell's distance from its group centre, and measure the rule per
       spare kind.
     - none yet; ``make check-spares`` does not bound the spread
   * - S2
     - Nothing shows that a metal-only change leaves the base layers as
       they were; an antenna repair, a diode or a filler step in the change
       flow would add base-layer shapes.
     - high
     - Fixed. ``flow/eco_metal.tcl`` runs no placement, sizing, buffering,
       tie, filler or diode step and stops if a cell was added, removed,
       moved or resized or a net breaks the antenna rule; the finish
       stage's fill step placed no cell on the trial.
     - ``make check-base-layers`` (the trial on run spare-2's final
       database: equal on the 10 layers below Metal1 that the GDS holds);
       ``make test-check-base-layers-bad`` (fails on one cell moved by one
       site)
   * - S3
     - A spare flip-flop's clock arrival is bounded only by the domain skew,
       so a one-cycle-delay fix from a flop beside it can fail hold at the
       fast corner, and no group has a delay cell.
     - high
     - Partly fixed. The first pass showed a related fault: on the root
       nets the spare flip-flops got leaves of their own, 10 clock pins
       were over the 150 ps slew limit and CCLK insertion and phase
       missed. Moving them after the tree onto leaves with room failed:
       the leaves are full to the fanout limit of 8. The clock pins are now
       tied, so the trees are as without spares; a change that uses a
       spare flip-flop must give it a leaf (a net with room, or the
       group's ``sg13g2_buf_4`` as a new leaf) and time its hold. The hold
       margin of such a change is not bounded by the plan.
     - ``make check-spares`` (clock pins tied); ``signoff`` check
       ``clocks`` and ``make clock-report`` for the trees
   * - S4
     - No setup slack is kept for a fix in the walkers' one-cycle loop, and
       the 40 to 80 ps estimate leaves out the spare cells' own delay.
     - medium
     - Fixed. The specification (Floorplan, Spare cells, "Setup room for a
       change") gives the worst setup slack at each unit's registers at the
       slow corner: 56 to 362 ps in live mode in the walkers, caches and
       waypoint queues, 14 of their endpoints under 0.2 ns, 0.647 ns or
       more elsewhere and in replay mode. It keeps no budget per region: a
       change is released only if its layout passes the sign-off command's
       timing and physical checks, and a walker-loop fix at those
       endpoints needs the base layers.
     - ``make slack-by-unit`` (figures of run spare-2,
       ``runs/spare-2/slack_by_unit.txt``); the command of ``make
       eco-trial-signoff`` on the trial's layout on spare-2's final
       database, 9 checks passed (``runs/spare-2/eco_trial_signoff.txt``)
   * - S5
     - Spare flip-flops off the chains make a used one either cut a chain
       or add an unscanned register; with the reset tied low a stitched one
       would not shift.
     - medium
     - Partly fixed. The plan states the choice and its reason, and what a
       used one costs each way: a stitched one lengthens a chain and needs
       its reset joined first; an unscanned one loses to scan test its own
       faults and those of the logic that only it observes, which the
       change's record counts. No change has measured that loss.
     - ``make test-scan-shift`` (8 chains unchanged on commit 2747c01)
   * - S6
     - A group's two flip-flops may take two domains, so a two-flop
       synchronizer cannot be built from one group near a domain boundary.
     - medium
     - Partly fixed by the tied clock pins (commit de0161c): a spare
       flip-flop takes a domain only when a change moves its clock pin onto
       a leaf net, so both flip-flops of one group can take the same
       domain, as the two-flop ``clk_live`` trial of S9 did. The domain
       that the stage gives each flip-flop only places it. Each still needs
       a leaf with room near it (S3), and no trial has built a synchronizer
       and timed it.
     - the ``clk_live`` trial of S9 (both flip-flops of group 7 on one
       domain)
   * - S7
     - The clock switch's groups may sit among hand-placed cells, and the
       plan does not say which fixes they serve.
     - medium
     - Partly fixed: the stage releases every placement fence before
       legalizing with the other cells locked, so no placed cell moves.
       The fixes that the region's groups serve are not stated.
     - ``make check-spares`` (groups fixed in place, region has groups)
   * - S8
     - A line distance counts a group behind an SRAM as near, where the
       route goes round the macro and its halo.
     - medium
     - Partly fixed: walker tiles and the clock switch count only their own
       groups. Other regions still use the line measure.
     - ``make check-spares`` (own-region distance)
   * - S9
     - ``clk_live`` has no spare flip-flop, and the reason (phase margin)
       is not measured.
     - medium
     - Fixed: measured, and the reason did not hold. A trial moved the two
       spare flip-flops of the clock switch region's group 7 onto the two
       ``clk_live`` leaf nets by a metal-only change. The CCLK phase and
       insertion did not change at any corner (4.201, 4.204 and 4.224 ns at
       the registers), and the ``clk_live`` sinks came up to 5 ps later.
       The specification now says that a ``clk_live`` fix takes a group 7
       flip-flop onto those leaves. The metal-only stage used to refuse a
       clock net, and now accepts one and names it in its report.
     - ``make eco-trial eco-trial-clock-report
       ECO_FILE=flow/eco_trial_live_clock.txt`` on run spare-2's final
       database (``runs/spare-2/eco_trial_live_clock.txt``)
   * - S10
     - The count is not bounded: another placement can take it over 2%.
     - low
     - Open. Proposed: a band of groups for this mix, at which the stage
       stops. The 2.6% figure for 150 um came from an earlier mix of 13
       cells per group, buffers counted.
     - stage report ``spare_share_pct`` (1.68% on commit 2747c01)
   * - S11
     - Spare flip-flops are not marked dont-touch, and the check runs only
       on the final database.
     - low
     - Partly fixed. ``make check-spares-stages`` runs the spare check on
       the database of every stage from the clock tree to the phase stage,
       so that a stage that moves, sizes or uses a spare cell is found at
       that stage; on run spare-2 it passed at all six. The flip-flops are
       still not marked dont-touch, and ``make signoff`` runs the check on
       the final database only.
     - ``make check-spares``; ``make check-spares-stages``
       (``runs/spare-2/check_spares_stages.txt``)
