PTD specification
=================

The program-trace decompressor (PTD) turns the compressed instruction trace
of up to four target cores into 32-bit execution records for the host. It
is one flat block, ``ptd``, in IHP SG13G2, shaped as an L around the trace
capture front end, with ten SRAM macros and about 32,000 standard cells.
What you see at its ports and registers is in the interface specification,
and the signals between units are in the unit interfaces. This page covers
the units and their pipelines, clocking, resets, crossings, floorplan, power
grid and verification.

Data flow
---------

Formatter words enter from the live port (``clk_live``) or the replay port
(``clk_mem``), selected by the mode. One deformatter splits them by stream
into four byte queues that share one two-port SRAM. Each stream then has a
packet parser, a waypoint queue, and an opcode walker with its own image
cache. A record builder merges the four record streams into the record FIFO,
which the host drains on ``hclk``. Cache misses go through one refill engine
to the capture buffer on ``clk_mem``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Clock
     - Job
   * - ``trace_in``
     - 1
     - CCLK
     - registers the word of the active port and drives its ready
   * - ``deformatter``
     - 1
     - CCLK
     - packs each stream's bytes into 32-bit words, one SRAM write a cycle
   * - ``byte_queue``
     - 1
     - CCLK
     - four queues of 128 words in one 2P 512x32 SRAM, one read a cycle
       shared round-robin by the parsers
   * - ``packet_parser``
     - 4
     - CCLK
     - decodes one byte a cycle into queue entries, rebuilding addresses
   * - ``waypoint_queue``
     - 4
     - CCLK
     - ordered queue of ``WAYPOINT_DEPTH`` entries
   * - ``opcode_walker``
     - 4
     - CCLK
     - walks RV32IC code, spends atoms, resynchronizes at waypoints and
       writes records
   * - ``image_cache``
     - 4
     - CCLK
     - direct-mapped, 64 lines of 64 bytes, 1P 512x64 data and 1P 64x64 tag
       SRAMs
   * - ``refill_engine``
     - 1
     - CCLK and ``clk_mem``
     - arbitrates misses and runs the refill port through dual-clock FIFOs
   * - ``record_builder``
     - 1
     - CCLK
     - merges the four record streams, whole records at a time
   * - ``record_fifo``
     - 1
     - CCLK and ``hclk``
     - 2P 512x32 SRAM with Gray-coded pointers, drives the record port
   * - ``register_port``
     - 1
     - ``hclk`` and CCLK
     - registers, configuration transfer and status snapshots
   * - ``clock_switch``
     - 1
     - ``clk_live`` and ``clk_mem``
     - glitch-free CCLK switch with a forced release of a stopped
       ``clk_live``

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers are
instantiated only through the wrappers ``sram_2p_512x32``,
``sram_1p_512x64``, ``sram_1p_64x64``, ``clock_gate``, ``clock_mux``,
``sync_bit`` and ``reset_sync``. The deformatter, each parser and each
walker have a clock gate (``sg13g2_slgcp_1``) that is enabled while the
unit has work.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Ports
   * - ``u_byte_queue/u_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - A writes, B reads, both on CCLK
   * - ``u_stream[i].u_cache/u_data``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - CCLK
   * - ``u_stream[i].u_cache/u_tag``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - CCLK
   * - ``u_record_fifo/u_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - A writes on CCLK, B reads on ``hclk``

The ten macros cover 1.104 mm2. BIST inputs are tied inactive, and
``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet asks. At the slow
corner a read takes 5.2 to 6.7 ns from the clock, so every SRAM data output
goes straight into a register placed at its pins, with at most one 2:1 mux
ahead of it. The address setup of about -0.6 ns gives the logic that
computes an SRAM address about 8.8 ns.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period (ns)
     - Setup / hold uncertainty (ns)
   * - ``clk_live``
     - port ``clk_live``
     - 8.474
     - 0.25 / 0.05
   * - ``clk_mem``
     - port ``clk_mem``
     - 10.0
     - 0.30 / 0.05
   * - ``cclk``
     - generated at the clock switch output from ``clk_live`` (live) or
       ``clk_mem`` (replay)
     - 8.474 or 10.0
     - 0.25 or 0.30 / 0.05
   * - ``hclk``
     - port ``hclk``
     - 8.0
     - 0.24 / 0.05
   * - ``sclk``
     - port ``sclk``
     - 40.0
     - 0.30 / 0.05

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks at registers
   * - live
     - switch gates select ``clk_live``, ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk_live``, ``cclk`` from ``clk_live``, ``clk_mem``, ``hclk``
   * - replay
     - switch gates select ``clk_mem``, ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk_live``, ``cclk`` from ``clk_mem``, ``clk_mem``, ``hclk``
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``sclk`` only

Clock switch
^^^^^^^^^^^^

CCLK is the OR of two gated legs. The live leg passes ``clk_live`` through a
test mux (``sclk`` when ``test_mode`` is 1), a latch-based clock gate and an
AND gate that can force the leg low. The ``clk_mem`` leg is a latch-based
clock gate on the ``clk_mem`` root. There is no test mux at the CCLK root,
so that the insertion delay from either source stays under 3.0 ns. The
controller runs on ``clk_mem``, which always runs, and takes the mode from
the HCLK register CTRL through a two-register synchronizer.

A switch from live to replay drops the live leg through the live leg's own
synchronizer on falling edges of ``clk_live``. Its first output drops
``live_port_enable``, so that ``live_ready`` falls at the next CCLK edge,
and one ``clk_live`` cycle later the gate enable falls. The controller does
not wait for an acknowledge. Two and a half ``clk_mem`` cycles after it
drops the live selection, on a falling edge of ``clk_mem``, it first clears
the live gate enable directly (step 1), which acts as soon as ``clk_live``
is low. On the next rising edge, 5 ns later, it forces the leg low (step
2), which releases a ``clk_live`` stopped high. A ``clk_live`` that
restarts during the release therefore gives either a pulse of at least
5 ns or none. The ``clk_mem`` gate enable is set on the same rising edge
and takes effect through the gate's falling-edge register, so the first
``clk_mem`` edge through the switch comes one whole ``clk_mem`` cycle after
step 2. Step 2 runs from a register on the ``clk_mem`` tree through the
clear of the live leg synchronizer, and on the layout it reaches the switch
output up to about 4.4 ns after its edge; the whole cycle leaves the CCLK
low phase above 4.2 ns. Step 1 also clears the live port's ready register
through the live gate enable (``live_port_open``), so a ``clk_live`` that
restarts sees no ready. Off a stopped ``clk_live`` there is no CCLK edge
from the old source, and ``live_ready`` falls on that falling ``clk_mem``
edge. A switch from replay to live drops
``replay_port_enable`` one ``clk_mem`` cycle before the ``clk_mem`` gate
enable, then enables the live leg through its synchronizer, and raises
``live_port_enable`` one ``clk_live`` cycle after the gate opens.

The switch time counts from the ``hclk`` edge that writes CTRL. From live
to replay, the mode synchronizer takes up to three ``clk_mem`` edges and
the bounded wait two and a half cycles to step 1. Step 2 and the
``clk_mem`` gate enable follow on the next rising edge, and the first gated
edge of ``clk_mem`` one cycle later, at most seven cycles after the write.
From replay to live, the synchronizer, two controller cycles and the live
leg synchronizer are followed by the first ``clk_live`` edge through the
open gate, which the clock switch unit bench measures at up to 7.3 cycles.
Both directions stay inside the eight ``clk_mem`` cycles allowed. The live
gate passes its last edge at most two and a half ``clk_live`` cycles after
the live selection drops (two falling edges through the synchronizer, then
half a cycle), which comes before step 1 for ``clk_live`` at 100 MHz or
more; the clock switch unit bench runs ``clk_live`` down to 105 MHz.

Half of 8.474 ns is 4.237 ns, which leaves 37 ps above the 4.2 ns minimum
phase for the difference between rising and falling delays along the live
leg and the tree. The switch and tree cells are therefore chosen for
balanced edges, and the phase is measured at the switch output, at the
registers and at the SRAM clock pins at the slow, typical and fast corners.
The tree stage and the ECO even each sink's rising and falling latencies at
the slow corner; a phase stage after them evens the taps that still come
within 2 ps of the minimum at the typical corner, where the switch cells'
falls lag their rises most (27 ps at the switch output).

A core reset hands CCLK to ``clk_mem`` the way a forced release does, with
the same steps and times. The reset request from ``rst_core_n``'s reset
synchronizer drops the live selection at the live leg synchronizer at once,
so that a running ``clk_live`` closes the live gate on its own falling
edges, ``live_port_enable`` first. The controller takes the reset four
rising ``clk_mem`` edges later, through four delay registers without a
reset of their own, the first two of them the two-register synchronizer
``u_rst_hold``. On the falling edge after the third, the live gate
enable clears (step 1), at least 25 ns after the request, when a
``clk_live`` of 105 MHz or more has passed its last edge. On the fourth
rising edge the live leg is forced low (step 2) and the ``clk_mem`` gate
enable is set, and the first ``clk_mem`` edge passes on the fifth. A
``clk_live`` stopped high is cut at step 2 after a high phase of at least
30 ns, and the first ``clk_mem`` edge comes one whole cycle after step 2.
In replay mode CCLK keeps every ``clk_mem`` edge. During a switch the
controller runs on until the fourth edge, so CCLK can miss the ``clk_mem``
edges before the fifth but gets no short phase. In every mode CCLK runs
from ``clk_mem`` by the fifth rising ``clk_mem`` edge after the request,
and no phase is shorter than 4.2 ns at the switch output, at the SRAM clock
pins or at the registers without a reset. The live leg synchronizer's
input is the AND of the live selection, the request and all four delay
stages. For a pulse with no ``clk_mem`` edge inside it, the request is
released on the edge at which the second stage falls, and each stage rises
on the edge at which the one after it falls. Every term that rises is
therefore ANDed with one that has been low for a whole ``clk_mem`` cycle,
and the AND stays low, free of hazards, from the assertion until the
controller is out of reset, so a pulse shorter than the delay cannot reopen
the live leg. ``rst_core_n`` must stay low for at least 2 ns. The first
delay register samples the request asynchronously, and a request that
meets its setup window can take one edge more, so every edge count here
can be one higher.

CCLK keeps running from ``clk_mem`` through the release. The reset
synchronizer releases on the second rising ``clk_mem`` edge after
``rst_core_n`` rises and the delay on the sixth, when the controller leaves
reset in replay mode. It opens the replay port on the seventh, and
``replay_ready`` rises at the CCLK edge after that. At power-up the delay
registers and CCLK are unknown until ``clk_mem`` has run four cycles with
``rst_core_n`` low, which the power-up order in the PTD integration notes
allows for. In test mode the delay is bypassed, so that scan controls the
controller's reset directly.

The live leg synchronizer is cleared by the forced release alone
(``live_pass``), which a core reset clears at step 2. It has no reset
synchronizer of its own on ``clk_live``, because ``rst_core_n`` would then
cut the live leg the moment it fell. In shift mode ``rst_core_n`` clears it
directly.

In shift mode ``test_mode`` selects ``sclk`` at the live leg's test mux,
holds the live gate open and the ``clk_mem`` gate shut. The ``clk_mem`` and
``hclk`` trees have a test mux at their roots. Every tree therefore takes
``sclk`` one mux from its functional source, and the three ``sclk`` branches
are matched.

Phase budget
^^^^^^^^^^^^

The constraints declare ``clk_live`` and ``clk_mem`` at their ports with
the default waveform, a rise at zero and a fall at half the period. Every
CCLK phase figure therefore assumes a source of exactly 50% duty cycle
without jitter, driven into the port by an ``sg13g2_buf_2``, whose
load-dependent rise and fall delays are counted as the block's. No
duty-cycle error or jitter is declared, and the setup and hold
uncertainties enter the setup and hold checks only. The clock report takes
a sink's shortest phase as half the period less the size of the difference
between its late rising and falling latencies, both with the 5% derate. It
gives no phase for the registers that ``clk_live`` or ``clk_mem`` clock
directly. The falling-edge registers of the clock switch are timed on the
same ideal waveform.

.. list-table:: Phase loss of the block in ps, half the period less the shortest CCLK phase (pass-6, clock report of ecdd363 on the final database)
   :header-rows: 1

   * - Mode, half period
     - Sinks
     - Slow corner
     - Typical corner
     - Fast corner
   * - live, 4.237 ns
     - registers
     - 35
     - 34
     - 14
   * - live, 4.237 ns
     - SRAM clock pins
     - 24
     - 33
     - 12
   * - live, 4.237 ns
     - switch output
     - 23
     - 27
     - 11
   * - replay, 5.000 ns
     - registers
     - 94
     - 79
     - 47
   * - replay, 5.000 ns
     - SRAM clock pins
     - 96
     - 78
     - 45
   * - replay, 5.000 ns
     - switch output
     - 105
     - 72
     - 43

The report gives the size of each sink's difference between rise and fall
but not its sign, so each port must deliver 4.2 ns plus the worst loss of
its mode in both its high and its low phase. The PTD integration guide,
Clocks, gives the resulting duty cycle at each port.

The 4.2 ns minimum is this specification's limit on the phase at the
sinks, not a need of the cells. The kit's Liberty asks for far less.

.. list-table:: Minimum pulse width in the kit's Liberty at the slow corner, in ns
   :header-rows: 1

   * - Cell
     - Clock pin
     - High phase
     - Low phase
   * - ``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2`` (every flip-flop)
     - ``CLK``
     - 0.121 and 0.147
     - 0.208
   * - ``sg13g2_slgcp_1`` (switch gates and unit clock gates)
     - ``CLK``
     - 0.362
     - 0.160
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``
       and ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``A_CLK``, ``B_CLK``
     - 0.40
     - none given

The standard cell figures are those at the smallest tabulated clock slew
(18.6 ps) and grow with the slew, to 0.852 ns at 0.516 ns. The SRAM figure
is 0.21 ns at the typical and 0.12 ns at the fast corner. Applied at each
sink's own slew by the pass-6 sign-off pulse-width check, they leave at
least 3.81 ns of slack at every CCLK register and SRAM clock pin (an SRAM
clock pin in live mode at the slow corner).

The CCLK phase in live mode is open, because no real source meets the
``clk_live`` requirement. A front end that guarantees 45% to 55% gives
3.813 ns at 118 MHz, which is below 4.2 ns before any loss in the block,
and even a block without loss would need the source within 49.56% to
50.44%. Inside the block you can recover at most the block's own loss:
switch and tree cells with balanced rise and fall delays, or inverting
stages in pairs so that each cancels the rise and fall difference of the
one before. The rest must come from a phase budget in this specification
that states the duty cycle that the front end guarantees at ``clk_live``
and sets the minimum CCLK phase from it, or from a ``clk_live`` that is
50% by construction (for example divided by two in the front end from a
clock at twice the rate). The ``clk_mem`` requirement is met by any 45% to
55% source.

Insertion delay
^^^^^^^^^^^^^^^

Every port register, on any clock and in either functional mode, is clocked
at one target insertion delay, so one set of port budgets holds in both
modes. The CCLK path from ``clk_live`` runs through the pin buffer, the test
mux, the switch gate, the force AND, the OR, a trunk of about 2 mm to the far
arm, a unit clock gate and the leaf buffers. At the slow corner this is
about 2.6 ns, or 2.75 ns with the 5% derate, under the 3.0 ns limit. The
``clk_mem`` leg is buffered to the same delay, so the two legs agree within
the 0.3 ns allowed, and skew stays within 0.6 ns in every domain.

Insertion is judged at the latest sink of a clock, and skew over every sink
of a domain, SRAM clock pins included. The CCLK tree is therefore balanced
leaf by leaf. Each tap is padded by its latest register and each leaf buffer
to within half a pad (about 0.065 ns) of the latest register of any tap.
Each SRAM clock pin is a tap of its own and is padded to 0.3 ns ahead of
that target, because the read path of an SRAM takes most of a CCLK period
from its clock pin. On the extracted routes the timing ECO pads only the
sinks that fall more than a window ahead of the latest one, 0.30 ns for
registers and 0.40 ns for SRAM clock pins, counting the latest ``clk_mem``
register, since replay times CCLK and ``clk_mem`` as one clock; no pad
takes a sink past the latest CCLK sink, which sets the insertion delay.
Each pad is an ``sg13g2_buf_2`` or an ``sg13g2_buf_4``, whichever evens
the sink's rising and falling latencies, since the 4.2 ns phase leaves
37 ps for their difference. A shift session of the ECO then matches the
``sclk`` branches of the ``clk_mem`` and ``hclk`` trees to CCLK by the
span of all three trees' sinks. The few CCLK registers that the window's
skew still leaves short of setup get a pad in front of their own clock
pin, up to 2.95 ns at the slow corner, 0.05 ns under the insertion
limit, counting 0.17 ns a pad at the maximum RC (the closure stage).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect of asserting it alone
   * - ``rst_core_n``
     - CCLK, clock switch, CTRL, SCRATCH, register port handshake
     - empties the queues, the caches' valid bits, the walkers and the
       record FIFO, moves CCLK to ``clk_mem`` and holds off register
       accesses. A refill request at the port stays until it is taken
   * - ``rst_mem_n``
     - ``clk_mem`` refill side
     - resets the refill port side and both refill FIFOs. The core side
       reissues every line it is waiting for
   * - ``rst_host_n``
     - ``hclk``
     - resets the register port's handshake, the status snapshot and the
       record FIFO, and holds off register accesses. CTRL and SCRATCH keep
       their values
   * - ``rst_live_n``
     - ``clk_live``
     - resets the activity detector only

Each reset is asserted asynchronously and released through a
``reset_sync`` in its own domain. The switch controller and both leg enables
are reset only by ``rst_core_n``, which hands CCLK to ``clk_mem`` as the
clock switch section describes. ``rst_live_n`` resets only the activity
toggle, and ``rst_mem_n`` and ``rst_host_n`` have no path into the clock
switch, so each of them, asserted alone in mid-traffic, leaves every CCLK
phase as it was. The clock switch unit bench asserts ``rst_live_n`` alone
in both modes, and the switch case ``other_resets`` asserts each of the
three alone in live and replay mode on the RTL and on the final netlist. A dual-clock FIFO is reset as a whole: a reset on either side
reaches the other side through a ``reset_sync``, and neither side accepts
until both are out of reset. In test mode every ``reset_sync`` passes its
reset input straight through, so scan controls the resets.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - ``hclk``
     - CCLK
     - STREAM_EN
     - request and acknowledge, data held stable
   * - CCLK
     - ``hclk``
     - status and counters
     - request and acknowledge snapshot, data held stable
   * - ``hclk``
     - ``clk_mem``
     - MODE
     - two-register synchronizer
   * - ``clk_mem``
     - ``clk_live``
     - live leg select
     - synchronizer on falling edges of ``clk_live``
   * - ``clk_live``
     - ``clk_mem``
     - activity toggle
     - two-register synchronizer
   * - CCLK and ``clk_mem``
     - each other
     - line requests and line beats
     - dual-clock FIFOs with Gray pointers
   * - CCLK
     - ``hclk``
     - records
     - record FIFO with Gray pointers
   * - reset ports
     - each domain
     - reset release
     - ``reset_sync``

In replay mode CCLK and ``clk_mem`` come from one source. Their trees are
balanced and paths between them are timed as synchronous. In live mode they
are asynchronous and meet only in the refill FIFOs and the port enables of
the clock switch.

Scan chains are stitched per clock domain, with a lockup latch where a chain
crosses trees, and no chain ends on a synchronizer's first stage.

Timing corners
--------------

Setup and hold are checked in every mode at three corners of the kit. The
flow repairs and reports timing at the slow and fast corners, and the
sign-off run adds the typical one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Parasitics at sign-off
   * - slow
     - 1.08 V, 125 C, ``sg13g2_stdcell_slow_1p08V_125C``
     - 1.08 V, 125 C, ``*_slow_1p08V_125C``
     - maximum RC
   * - typical
     - 1.20 V, 25 C, ``sg13g2_stdcell_typ_1p20V_25C``
     - 1.20 V, 25 C, ``*_typ_1p20V_25C``
     - nominal RC
   * - fast
     - 1.32 V, -40 C, ``sg13g2_stdcell_fast_1p32V_m40C``
     - 1.32 V, -55 C, ``*_fast_1p32V_m55C``
     - minimum RC

The fast corner mixes two temperatures. The kit's SRAM library has exactly
one fast view of each macro, characterized at 1.32 V and -55 C (operating
conditions ``fast_1p32V_m55C``, for example
``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib``), and no view at
-40 C. Both the flow (``flow/setup.tcl``) and the sign-off configuration
read these views at the fast corner, with the standard cells at -40 C. The
macros are therefore timed 15 C colder, and so faster, than the logic
around them, which shifts hold in opposite directions at their outputs and
at their inputs:

- Paths launched at an SRAM output. The -55 C view gives a shorter clock to
  output than the macro would have at -40 C (``A_DOUT`` of the 1P 512x64
  rises 2.35 to 2.48 ns after ``A_CLK`` in the fast view, against 3.83 to
  4.03 ns in the typical one). The data therefore reaches the capturing
  register earlier in the analysis than in silicon at -40 C, so hold on
  these paths is pessimistic, and a pass at the fast corner holds at -40 C
  too. Setup on the same paths is optimistic at the fast corner, but it is
  bounded at the slow corner, where cells and macros are both at 125 C.
- Paths captured at an SRAM input (address, data, enables). In the kit's
  views the hold requirement of these pins grows as the macro gets slower:
  the address hold is at most 0.64 ns in the fast view, 0.93 ns in the
  typical one and 1.38 ns in the slow one. A macro at -40 C needs a little
  more hold than the -55 C view states, so hold at SRAM inputs is
  optimistic at the fast corner. The kit gives no figure for the
  difference. The timing ECO repairs fast hold against a margin of 0.1 ns,
  SRAM inputs included, and the slow corner, where the SRAM inputs need
  the most hold, has no mixed temperatures.

In pass-2 (commit e00d5f6) the least hold slack at an SRAM input at the
fast corner was 0.10 ns, at ``A_DIN[31]`` of the data SRAM of stream 0 in
the live, replay and shift modes, and 0.11 ns at ``B_ADDR[8]`` of the
record FIFO on ``hclk``. These figures come from the timing of the hand-off
views, with nominal parasitics.

Unit pipelines
--------------

Trace input and deformatter
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``trace_in`` registers the word of the active port into a head register,
with one spare slot behind it. Ready is a register, so one word can still
arrive in the cycle after the head stalls, and the spare slot takes it.
Ready is driven only while the clock switch's port enable for that port is
1. The live gate enable also clears the ``live_ready`` register
asynchronously, which covers the first ``clk_mem`` edge after a stopped
``clk_live`` was shut by force, when no ``clk_live`` edge is left to clear
it. Both ready outputs are plain register outputs, so they get the whole
cycle less the 3.0 ns or 5.0 ns output budget.

A word follows the STREAM_EN that the core holds at the CCLK edge where the
port takes it. ``trace_in`` clears the byte count (bits 25:24) of a word
taken for a disabled stream, and of a word waiting in the head or the spare
slot in every cycle in which its stream is disabled. The deformatter passes
a word of count 0 on without a byte, so a disable or an enable that
overtakes a waiting word cannot carry its bytes into the stream's next
enable.

The deformatter adds the bytes of each word to its stream's pack register
and writes a 32-bit word into the byte queue SRAM when four bytes are
packed. A word adds at most three bytes to one stream, so at most one SRAM
write is needed in a cycle. When the byte queue takes a stream's pack
register in the same cycle as a word for that stream arrives, the packed
bytes go to the parser and the new word starts the pack register afresh.

Byte queue
^^^^^^^^^^

Each stream has a circular queue of 128 words in one 2P 512x32 SRAM. One
read a cycle is granted round-robin among the streams whose prefetch slots
have room. A parser that runs at one byte a cycle needs one word every four
cycles, so the four parsers together use every read. Each stream has three
word slots, counting reads in flight, which cover the worst round-robin wait
and the read latency. The SRAM read data goes straight into one register.
The pack register is offered to the parser only when the stream holds
nothing in the SRAM, in flight or in its slots, which costs one idle cycle
when a stream drains down to its last bytes.

Packet parser and waypoint queue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The parser takes one byte a cycle through a small state machine (header,
cause, address, count, sync), rebuilds addresses against the stream's last
address, and writes one entry a cycle into its waypoint queue. It stalls
while the queue is full. The waypoint queue is a head register and a
circular buffer of ``WAYPOINT_DEPTH`` - 1 entries, so the walker sees the
head from a register and can remove one entry every cycle.

Opcode walker and image cache
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The walker's loop has three stages:

1. Fetch. The next fetch address drives the data and tag SRAM addresses.
2. Window. The 64-bit data word is registered in the fetch window at the
   SRAM pins, behind one 2:1 mux. The tag compare runs on the tag SRAM
   output in the same cycle and the hit is registered.
3. Decode. From the registered window, the length decode, branch decode and
   target add produce the next fetch address in one cycle.

The window is the current word plus the upper half-word kept from the word
before. Word N+1 is read at the edge where the window loads word N and is
held at the SRAM output until the window takes it, so straight code retires
one instruction a cycle whether it is 32-bit, 16-bit or mixed. A redirect
decoded in cycle t loads the target word at the end of cycle t+1, and the
following word is read in that bubble, so a target that straddles two words
decodes at t+3 at the latest. The walker looks up the tag of the next
sequential line while it is still in the current one. Its stall enable is
built only from registered signals: the window hit, the queue's empty flag
and a full record buffer of two records.

The image cache is direct-mapped with 64 lines of 64 bytes. Tags (address
bits 31:12) are in the 1P 64x64 SRAM, and the valid bits in a 64-bit
register, so a disable or a reset clears them in one cycle. A miss raises
one line request. The eight beats of the line are written into the data
SRAM while the walker waits, since the walker is the only other user of
its single port, and the tag is written after the last beat.

Refill engine
^^^^^^^^^^^^^

The refill engine grants the four caches' requests round-robin. Requests
cross from CCLK to ``clk_mem`` and beats from ``clk_mem`` to CCLK through
dual-clock register FIFOs with Gray pointers (4 requests and 8 beats of 64
bits with stream and last). The two FIFOs are cleared as a whole by a run
handshake between the two sides, so neither side moves a pointer until both
are out of reset. ``rst_core_n`` stops the run through the CCLK side's
acknowledge.

The ``clk_mem`` side loads a request into the port's register only while
the run is on and its synchronized acknowledge is high. A core reset with
no ``clk_mem`` edge inside it lets the acknowledge synchronizer fall on the
second edge after it, while the run state leaves its running state only on
the third, so the acknowledge term keeps a request that was queued just
before the reset off the port. A request can still be loaded on the first
two ``clk_mem`` edges of a core reset, before the synchronized acknowledge
falls.

A request stays at the port, valid and with its data stable, until the
capture buffer takes it. Only ``rst_mem_n`` clears ``refill_req_valid``.
The capture buffer is not reset with the core and may sample the request
late in the cycle, while the ``clk_mem`` side counts accepted requests over
a short internal path, so the port and that count must see the same
transfer at a core reset too. The ``clk_mem`` side keeps the stream of
every accepted request in order. When the run stops, every entry and a
request still waiting at the port are marked stale, and the beats of a
stale request are taken and dropped. No request is loaded after that until
the run restarts. The CCLK side drops the beats of a stream that was
disabled after its request. After ``rst_mem_n`` the core side reissues
every request whose line was not complete and skips the beats already
delivered, so each cache sees one continuous line.

Record builder and record FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The record builder grants one walker at a time, round-robin, and keeps the
grant until the word marked last. It writes one word a cycle into the record
FIFO. After the FIFO's write side has been reset it drops words until the
next first word of a record. The record FIFO is a 2P 512x32 SRAM written on
CCLK and read on ``hclk``, with Gray pointers. The SRAM read data goes
straight into a register, and ``rec_data`` and ``rec_valid`` come from an
output register, so the 3.2 ns output budget at 125 MHz is met. The full
flag toward the builder is registered and conservative.

Register port
^^^^^^^^^^^^^

Every access is answered from ``hclk`` registers one cycle after the
request. STREAM_EN moves to CCLK through a request and acknowledge
handshake with held data. A new value is loaded into the held register only
while the handshake is idle, so writes made while one is on its way merge
and the core takes only the last. CONFIG_PENDING is 1 while the handshake
is busy or the held value differs from CTRL. The counters run in CCLK as
16-bit halves with a registered carry, and a snapshot of all counters and
status bits crosses to ``hclk`` through a handshake that repeats
continuously.

CTRL and SCRATCH are reset by ``rst_config_n``, a ``reset_sync`` on
``hclk`` of ``rst_core_n`` alone, so ``rst_host_n`` never changes the mode.
The access handshake, the SCRATCH write, the read data register and the
snapshot transfer are reset by ``rst_port_n``, a ``reset_sync`` on ``hclk``
of ``rst_core_n`` and ``rst_host_n`` together. The two synchronizers sample
the release of ``rst_core_n`` independently and can release on different
``hclk`` edges, so both qualify the access itself. The port therefore takes
no access while either reset is asserted or CTRL and SCRATCH are in reset,
and no write reaches CTRL or SCRATCH during ``rst_host_n``. A request raised in that time waits
for ``reg_ack``, and the PTD interface specification, Record port and
register port, gives the edge at which it is taken.

Size
----

``WAYPOINT_DEPTH`` is the sizing parameter, accepted from 4 to 16. Trial
synthesis (``flow/synth.tcl``, commit 11bc4ac) gave these counts, buffers
and ties aside. Depth 4 comes nearest the 32,000 logic cells of the plan and
is the default.

.. list-table::
   :header-rows: 1

   * - ``WAYPOINT_DEPTH``
     - Logic cells
     - Flip-flops
     - Cell area (mm2)
   * - 4
     - 32,863
     - 5,940
     - 0.532
   * - 8
     - 36,010
     - 6,640
     - 0.587
   * - 16
     - 42,263
     - 8,028
     - 0.698

Each entry of the four waypoint queues costs about 780 cells, more than the
450 of the first estimate, because an entry holds 43 bits with its write
multiplexers.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. Synthesis of the
frozen RTL at ``WAYPOINT_DEPTH`` 4 (``make synth``) gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Logic cells, buffers and ties aside
     - 32,796, of which 5,940 flip-flops
   * - Synthesized standard-cell area
     - 0.531 mm2 (0.618 mm2 once the flip-flops become scan flip-flops)
   * - Macro area
     - 1.104 mm2: two 2P 512x32, four 1P 512x64 and four 1P 64x64 SRAMs
   * - L outline at 53% starting utilization
     - bounding box 2479.68 x 1653.12 um, less a notch of 886.56 x 769.44 um
       in the north-west corner (see Floorplan)

After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, and its commit message names that reason.

The RTL of release 1.3 differs from the frozen RTL in these changes. Each
is described in its unit's section, and its failing case is in the design
review.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Design review
   * - ``clock_switch``
     - the forced release's step 1 on a falling and step 2 on the next
       rising ``clk_mem`` edge (2cbb5e5)
     - C12
   * - ``clock_switch``
     - a core reset runs the forced release's steps after four delay
       stages, and the live leg synchronizer's input ANDs the request with
       every delay stage
     - C17, K3
   * - ``refill_engine``
     - a request is loaded only while the synchronized acknowledge is
       high, and stays at the port through ``rst_core_n`` until it is
       taken
     - C18, C21
   * - ``register_port``
     - the access follows ``rst_core_n`` and ``rst_host_n`` together
     - K4, C20
   * - ``trace_in``
     - a word follows the STREAM_EN at the edge where the port takes it
     - C19

Release 1.3 is laid out on every layer from this RTL, and the README says
how far that layout has come and gives its figures once measured.

Floorplan
---------

The die is an L, a six-point polygon whose bounding box is 3:2, less a notch
of about a sixth of the box in the north-west corner, where the front end
sits. The core is the die inset by 20 um on every edge. The outline follows
from a starting utilization of 53%, counted as standard-cell area plus macro
area over the L-shaped core. The first cut was a 2460 x 1640 um box less an
880 x 764 um notch. The floorplan stage scales both by one factor ``s`` so
that

``(2460 s - 40) (1640 s - 40) - (880 s) (764 s) = (cells + macros) / 0.53``

and rounds the box height to 6.72 um, so that both sides stay on the routing
track pitches at exactly 3:2. With the frozen RTL's cell area after scan
replacement (0.618 mm2 at ``WAYPOINT_DEPTH`` 4) and the 1.104 mm2 of macros
this gave the outline below. The stage computes the outline afresh from
each synthesis, so the current layout's outline, which the README's table
gives, can differ from it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 2479.68 x 1653.12 um
   * - Notch
     - 886.56 x 769.44 um (x 0 to 886.56, y 883.68 to 1653.12), 16.6% of the box
   * - L die area
     - 3.417 mm2
   * - L core area
     - 3.248 mm2
   * - Starting utilization
     - 53.0%

No row, cell, pin, wire or grid shape lies in the notch. A walker tile is a
data SRAM and a tag SRAM facing each other across a 100 um channel, and the
two tiles of an arm stand back to back with 20 um between their tag SRAMs,
so a pair is 731.4 um tall (2 x (191.34 + 100 + 64.36) + 20). Tiles 0 and 1
sit against the west edge of the south arm. Tiles 2 and 3 sit against the
east edge of the east arm, 40 um below the byte queue, and reach below the
notch line, because with the pair at the north edge the mouth of tile 3's
channel was squeezed to 64 um and the global route estimate overflowed there.
The byte queue SRAM lies against the north edge of the hub with its pins
down, and the record FIFO SRAM in the south-east corner with its pins up.
Macros are placed by instance name, in R0 or MX only, with a halo of at least
20 um.

Each walker and its cache are fenced into their channel and a 200 um area
where the channel opens toward the hub. At 150 um tile 0's walker paths
detoured through its channel on release 1.3's netlist. The clock switch and the three test
muxes are fenced into an 80 um box at the inner corner of the notch, so that
CCLK reaches both arms from one point. Pins are placed by query: the live
port and ``clk_live`` on the notch edges near the inner corner, in the order
of ``flow/live_pins.txt``; the replay and refill ports with ``clk_mem`` and
``rst_mem_n`` on the south edge; the record and register ports with
``hclk`` and ``rst_host_n`` on the east edge; the test pins and ``sclk`` on
the north edge of the east arm. Every port has a buffer at its pin.

Spare cells
^^^^^^^^^^^

The base layers carry spare cells, so that a small functional fix after
tape-out needs new Metal1 to Metal5 and via masks only. The cells are placed
in groups. ``flow/spare_plan.txt`` holds the plan below in a form that the
flow reads, and ``flow/spare.tcl`` inserts it between the scan stage and the
clock tree.

.. list-table:: One group
   :header-rows: 1

   * - Cells
     - Count
     - Why
   * - ``sg13g2_inv_2``
     - 2
     - turning a bit over, such as a status or enable polarity; the commonest
       fix
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - gating or qualifying a condition; with the inverters, any two-input
       function
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - adding a term to an and-or or or-and condition in one cell; with one
       input tied they serve as a second NAND2 or NOR2
   * - ``sg13g2_mux2_1``
     - 1
     - selecting between two sources, as most next-state logic here does
   * - ``sg13g2_xor2_1``
     - 1
     - a parity, compare or conditional-inversion fix
   * - ``sg13g2_buf_4``
     - 1
     - driving a new connection of up to a few hundred um, or a split load
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a flag or pipeline register; every register of the design has an
       asynchronous reset, so the spare ones have one too
   * - ``sg13g2_tiehi``
     - 1
     - a spare constant 1, for a fix that needs one, since every other tie
       of the group is low
   * - ``sg13g2_tielo``
     - 5
     - ties for the group's 28 inputs, the flip-flops' clock pins among
       them

A group is sized for a fix of a few gates and one or two registers, which
is what a missed qualifier, a wrong polarity or a one-cycle delay needs. A
larger fix, or one on the CCLK path, the clock switch's glitch-free logic
or a wide datapath, needs the base layers: the CCLK phase margin of a few
ps leaves no room for a spare cell in that path, and the clock switch's
cells are hand-placed against the glitch proof.

Every input of a group is tied low through the group's own tie cells, and
every output is left open. All the inputs of one cell hang on one tie
cell, at most eight pins to a tie cell (the kit's fanout limit), whole
cells being packed in the order of the table, so that freeing one cell's
pins touches no other cell. A spare flip-flop's reset is tied low too, so
it stays cleared, and a change that uses one joins its reset to the
domain's synchronized reset.

Each spare flip-flop's clock pin is tied low with its other inputs. Two
other ways were tried and failed. With the clock pin on its domain's root
net, the tree builder took the spare flip-flops as sinks and gave some of
them leaves of their own: in the first full pass with spare cells one
``sg13g2_buf_8`` drove two spare flip-flops 270 um apart, the clock slew at
one was 437 ps at the typical corner against 150 ps, and the latest such
leaf set the CCLK padding target, so that the insertion delay at the latest
sink rose to 3.187 ns against 3.000 ns. With the clock pins taken off
while the tree was built and put afterwards on the clock net of the nearest
register with room under the fanout limit of 8, no room was near: the tree
builder fills its leaves to 8, and spare flip-flops went to nets up to
1,138 um away, after which one found no room at all (stage ``cts``, second
attempt). Tied, the flip-flops leave the trees as they would be without
them and take no clock power. A change that uses one moves its clock pin
from the tie cell onto a leaf net of its domain, which must have room or
be given it with the group's ``sg13g2_buf_4`` as a new leaf; such a change
touches a clock net, and its record says so. The domains are those of the
tree roots that the scan stage names: ``cclk`` (the CCLK OR), ``clk_mem``
and ``hclk`` (their test muxes). Each group's flip-flops are placed for
domains: the first for the domain with most flip-flops within the plan's
radius of the group, the second for the next domain there, or the first
again; ties between domains go by name, so the choice repeats. A domain
that neither rule gives any spare flip-flop takes the second one of the
group with most of its flip-flops within the radius. The stage's report
names each flip-flop's domain, and the spare check holds every spare
flip-flop within the radius of a register of that domain.
No spare flip-flop is placed for ``clk_live``. Its registers, in the clock
switch, hang on a few leaf nets below a net that also feeds the CCLK live
leg. A fix there moves a flip-flop of the clock switch region's nearest
group onto one of them in metal. On run spare-2's final database, whose
``clk_live`` registers hung on two leaf nets with 5 and 4 loads, a trial
moved both flip-flops of that region's group 7, placed for ``cclk`` and
``clk_mem`` some 30 to 60 um from those leaves, onto the two leaves
(``flow/eco_trial_live_clock.txt``): the CCLK phase and insertion stayed as
they were at all three corners, to the clock report's 1 ps, and the
``clk_live`` sinks came up to 5 ps later; the clock report passed.
``sclk`` has no registers of its own: in shift mode it reaches every
register through the test muxes.

Spare flip-flops are ``sg13g2_sdfrbpq_1`` scan cells, off the scan chains:
scan enable and scan data are tied low with the data input. With the reset
tied low they hold 0, their outputs are open, and they hide no fault of the
logic. They are off the chains so that the chains, their lengths and the
shift test stay as built, and so that no change has to cut a chain. A
change that uses one can stitch it into a chain in metal through its scan
pins, or leave it unscanned and say so in its record. Stitched, it
lengthens one chain by one flip-flop, which the scan shift test and the
test program must follow, and its reset must be joined first, since a flop
held in reset shifts nothing. Left unscanned, it is a register that scan
test neither loads nor reads: the faults of its own pins and of the logic
that only it observes are lost to scan test, and the change's record counts
those cells.

Count and placement. The groups cover the logic by query, not by typed
coordinates. A logic cell is any standard cell of a unit but buffers, delay
cells, ties, fill and diodes. Every logic cell must lie in one of eight
regions, found by the units' name prefixes, compared literally after the
database's escapes are taken out; a unit that matches no region stops the
stage, and so does a region that matches no cell.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Served by
   * - ``tile_0`` to ``tile_3``
     - the walker and the cache of each stream
     - its own groups only
   * - ``front``
     - the four parsers and waypoint queues, the deformatter, the byte queue
       and the trace input
     - any group
   * - ``record``
     - the record builder and the record FIFO
     - any group
   * - ``refill_host``
     - the refill engine and the register port
     - any group
   * - ``clock_switch``
     - the clock switch, the test muxes, the reset synchronizers and the
       scan lockup latches
     - its own groups only

A walker tile is served only by its own groups, because a group of the next
tile can lie across a tag SRAM, where the distance in a line understates
the route. The clock switch's region is served only by its own groups, so
that a fix there never reaches into the logic beside it.

The stage bins the logic cells of the scan stage's database into 25 um
bins. It first gives each region one group, at the bin whose neighbourhood
within the selection radius of 175 um holds most of that region's cells.
Then, while any logic cell is further than the selection radius from every
group that may serve it, it adds a group at the bin that covers most of
those cells. Last, measured cell by cell, while any logic cell is further
than the radius less the allowance and 5 um from every group that may
serve it, the worst cell's bin gets a group. Ties between bins go by bin
order, so the choice repeats. Each group's cells go to the bin's centroid
and are legalized there with every other cell locked; the 5 um is room for
the legalizer's shift of a group's centre. Where the locked cells leave a
group no room, so that a logic cell then lies over the radius less the
allowance from its nearest group, the groups are put back on their bins'
centroids and legalized again with every cell free to move. The stage releases the walkers'
placement fences first (the tree stage did so before), since a group in a
fence made the legalizer fail on fenced walker cells. The groups are then
fixed. The gates and ties are marked dont-touch, so that repair never sizes,
buffers or removes them. The flip-flops are left unmarked, as they were
when the tree stage was to move their clock pins; with every pin tied and
the output open they are on no timed path, and the spare check holds them
unsized and in place.

The rule is that every logic cell has a group centre within 200 um, among
the groups that may serve it. The stage holds the placement to 185 um,
leaving an allowance of 15 um for the cells that the tree and the repairs
move later. A distance is measured in a line; the route is longer by up to
the square root of two on Manhattan tracks, and a fix that sends a signal
to a group and back doubles it, so 200 um of Metal2 to Metal5 can add some
40 to 80 ps to a changed path at the slow corner, before the spare cells'
own delay.

Setup room for a change. ``make slack-by-unit`` lists, from the sign-off
run's timing tables at the slow corner, the worst setup slack at each
unit's registers (``scripts/slack_by_unit.py``). In live mode the walkers,
caches and waypoint queues have the least: their worst endpoints have 56 to
362 ps, and 14 of their 5,048 endpoints have less than 0.2 ns
(run spare-2). Every other unit has 0.647 ns or more, and in replay mode
every unit has 0.647 ns or more. The plan keeps no slack budget per
region. Instead, a change is released only if its layout passes the sign-off
command's parasitics, corners, slack, electrical, clocks, routing, antenna,
DRC and LVS checks (``make eco-trial-signoff``, see Metal-only changes), so
a change whose cells and wire take more than a path's slack fails there; in
the walkers' and caches' one-cycle loops that is likely at the endpoints
listed under 0.2 ns, and a fix there needs the base layers.

An earlier trial at 150 um,
with a mix of 13 cells a group and buffers counted, needed 66 groups, 858
cells or 2.6% of the logic, above the share of 1 to 2% that spare cells
usually take.

On the placement of release 1.0.1's flow the rule gave 55 groups: 935
spare cells, of which 550 are logic cells, 1.68% of the design's 32,805
logic cells counted alike, and 330 tie cells, the 55 spare ``sg13g2_tiehi``
among them. The flip-flops were placed for 86 on ``cclk``, 14 on
``clk_mem`` and 10 on ``hclk``. The regions had 5, 6, 7 and 5 (tiles 0 to
3), 14, 2, 12 and 4 groups in the order above, and the largest distance
from a logic cell to its nearest group centre was 181.1 um, in
``refill_host`` (stage ``spare`` at commit de0161c). A group in the dense
walker tiles is spread by the legalizer: on that placement group
``spare_g27`` in tile 2 had a cell 111.3 um from its centre, where most
groups kept theirs within 20 to 60 um. The README's table gives the share
and the largest distance of the current layout.

The stage prints the largest distance and stops if it exceeds the radius
less the allowance. ``scripts/check_spares.tcl`` (``make check-spares``)
holds the final database to the plan: every unit's logic cell lies in a
region, every region has a group among its cells, every group is whole,
fixed where it was put, its cells unsized, its inputs on tie cells, one tie
cell to a cell and at most eight pins to a tie cell, its outputs open, each
spare flip-flop's clock pin is on its group's tie cell too and the
flip-flop lies within the radius of a register of the domain that the
stage gave it, every planned domain has spare flip-flops and no other has, the stage's figure is within the
radius less the allowance, and every logic cell lies within the radius of a
group that may serve it. ``make test-check-spares-bad`` runs it on a plan
without the ``clock_switch`` region, which must fail; it fails on the
stage database of commit 2747c01 with the clock switch, the test muxes, the
reset synchronizers and the lockup latches named as units without a group.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A change that the spare cells can make is written as an ECO description
file and applied by ``flow/eco_metal.tcl`` to the final database. The file
has three commands: ``net NAME`` makes a new net, ``connect INST PIN NET``
moves a pin from its net onto another, and ``disconnect INST PIN`` leaves a
pin open. A spare cell that the file uses loses its dont-touch mark; the
tie nets keep theirs, lifted only while a pin moves. Every net that gains
or loses a pin has its wires removed and is routed again by the global
router in incremental mode and the detailed router, on the flow's routing
layers, Metal2 to Metal5 with the pins reached on Metal1, and their vias.
The stage runs no placement, sizing, buffering, tie, fill or antenna diode
step. It stops if a cell was added, removed, moved or resized, if the
router leaves a violation, or if any net breaks the antenna rule: antennas
must then be fixed by layer, by hand, in the description's nets. The fill
stays as the finish stage placed it; ``flow/finish.tcl`` then writes the
changed database, netlist and GDS, and its fill step finds no empty site.

``scripts/compare_base_layers.py`` (``make check-base-layers``) compares
the changed GDS with the release's on every layer that the kit's layer
table names below the metal stack, cell by cell: the shapes of each cell
and the place of every cell that holds such a layer. ``make
test-check-base-layers-bad`` moves one standard cell of the changed GDS by
one site, and the comparison must fail and name it. The changed netlist is
held to the changed RTL by the sign-off command's ``equiv`` and ``rtl``
checks against a synthesis of the changed RTL (``make eco-trial-equiv``);
``make test-eco-trial-equiv-bad`` runs ``equiv`` against the unchanged
design's synthesis, which must fail. A change that moves a pin onto a clock net, as a used spare
flip-flop does, is named in the stage's report, and ``make
eco-trial-clock-report`` extracts the changed database and runs the clock
report on it. ``make eco-trial-signoff`` then runs the sign-off
command's parasitics, corners, slack, electrical, clocks, routing, antenna,
DRC and LVS checks on the changed database and GDS; a change is released
only if they pass.

The trial change, ``flow/eco_trial.txt`` (``make eco-trial``), is not
released: STATUS bit 2 reads the inverse of the synchronized live clock
flag through the spare inverter nearest the flag's register. The flag's
register keeps its scan load; its one functional load, an ``a221oi`` of the
read multiplexer, moves onto the inverter's output.

No metal-only change is applied to the current layout. Release 1.3 is
laid out on every layer from ``rtl/``, which synthesis reads directly, and
its spare cells are placed and left unused, tied as the spare stage put
them. The metal-only stage and its checks are outside the build and CI:
``flow/eco_metal.tcl``, ``flow/eco_trial.mk``,
``scripts/compare_base_layers.py``, ``scripts/eco_paths.tcl`` and release
1.2's change files in ``eco/`` stay in the tree and run at commit 9c0fe7a,
whose Makefile includes ``flow/eco_trial.mk`` and so has the ``make``
targets named in this section. The release notes describe release 1.2's
change.

Power grid
----------

The grid is Metal1 rails and TopMetal1 stripes, which are also the block's
supply pins. Nothing is drawn on TopMetal2, which belongs to the chip. The
static drop is budgeted at 3% of the 1.2 V typical supply on each of VDD
and VSS, 36 mV. Taking 50 mA/mm2 as the peak current density (the read
current of a data SRAM at 118 MHz is about 45 mA/mm2 of its area, and the
logic averages about 15 mA/mm2), a Metal1 rail fed from both sides by
TopMetal1 stripes at pitch P drops:

.. list-table::
   :header-rows: 1

   * - Part
     - Drop at P = 151.2 um
   * - Metal1 rail, 0.31 ohm/um, 0.38 uA/um
     - 0.33 mV
   * - Via stack, Via1 to TopVia1
     - 1.0 mV
   * - TopMetal1 stripe, 2.2 um wide
     - 0.2 mV

The sum, 1.6 mV, is 0.13% of the supply, so the drop alone would allow a
much wider pitch. The pitch of 151.2 um (40 rows) is set instead by the
SRAMs, each of which must be crossed by at least four stripes of each net.
Each SRAM has upright Metal4 pins for ``VDD!``, ``VDDARRAY!`` and ``VSS!``.
Metal5 straps of 2.4 um every 40 um per net join them to the TopMetal1
stripes, and cover 12% of Metal5, the only signal layer that crosses an
SRAM. These figures are estimates from the derivation; the measured drop
comes from the sign-off run.
