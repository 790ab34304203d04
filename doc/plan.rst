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
not wait for an acknowledge. After three ``clk_mem`` cycles it first clears
the live gate enable directly, which acts as soon as ``clk_live`` is low,
and on the following falling edge of ``clk_mem``, 5 ns later, forces the
leg low, which releases a ``clk_live`` stopped high. A ``clk_live`` that
restarts during the release therefore gives either a pulse of at least
5 ns or none. The ``clk_mem`` gate enable is set on the same falling edge,
so the first ``clk_mem`` edge through the switch comes 5 ns after the
forced cut. Until that edge the live port's ready is held low by the live
gate enable (``live_port_open``), so a ``clk_live`` that restarts sees no
ready. A switch from replay to live drops
``replay_port_enable`` one ``clk_mem`` cycle before the ``clk_mem`` gate
enable, then enables the live leg through its synchronizer, and raises
``live_port_enable`` one ``clk_live`` cycle after the gate opens.

The switch time counts from the ``hclk`` edge that writes CTRL. From live
to replay, the mode synchronizer takes up to three ``clk_mem`` edges and
the bounded wait three. Step 2 and the ``clk_mem`` gate enable then take
effect on the next falling edge, and the first gated edge of ``clk_mem``
follows half a cycle later, at most seven cycles after the write. From
replay to live, the synchronizer, two controller cycles and the live leg
synchronizer are followed by the first ``clk_live`` edge through the open
gate, which the clock switch unit bench measures at up to 7.3 cycles. Both
directions stay inside the eight ``clk_mem`` cycles allowed. The handshake
with the live leg needs three falling edges of ``clk_live`` within the
three-cycle wait, which holds for ``clk_live`` at 105 MHz or more.

Half of 8.474 ns is 4.237 ns, which leaves 37 ps above the 4.2 ns minimum
phase for the difference between rising and falling delays along the live
leg and the tree. The switch and tree cells are therefore chosen for
balanced edges, and the phase is measured at the switch output and at the
registers at both corners.

In shift mode ``test_mode`` selects ``sclk`` at the live leg's test mux,
holds the live gate open and the ``clk_mem`` gate shut. The ``clk_mem`` and
``hclk`` trees have a test mux at their roots. Every tree therefore takes
``sclk`` one mux from its functional source, and the three ``sclk`` branches
are matched.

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

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect of asserting it alone
   * - ``rst_core_n``
     - CCLK, clock switch, CTRL
     - empties the queues, the caches' valid bits, the walkers and the
       record FIFO, and moves CCLK to ``clk_mem``
   * - ``rst_mem_n``
     - ``clk_mem`` refill side
     - resets the refill port side and both refill FIFOs. The core side
       reissues every line it is waiting for
   * - ``rst_host_n``
     - ``hclk``
     - resets the register port's handshake, the status snapshot and the
       record FIFO. CTRL keeps its value
   * - ``rst_live_n``
     - ``clk_live``
     - resets the activity detector only

Each reset is asserted asynchronously and released through a
``reset_sync`` in its own domain. The switch controller and both leg enables
are reset only by ``rst_core_n``, so ``rst_mem_n`` and ``rst_live_n`` never
cut CCLK. A dual-clock FIFO is reset as a whole: a reset on either side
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
