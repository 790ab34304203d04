PTD interface specification
===========================

The program-trace decompressor (PTD) takes formatter words from the trace
capture front end (live) or from the capture buffer (replay), decodes the
trace of up to four target cores, and writes execution records that the host
reads over the record port. This page states what you see at every port and
register, fully enough to build a testbench from it. Internal structure is in
the plan.

Ports
-----

Every port is sampled or driven on the rising edge of the clock named in the
table. A transfer on a valid and ready pair takes place at a rising edge where
both are high. A valid, once high, must stay high with its data stable until
the transfer, and ready may fall at any edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_live``
     - in
     - 1
     -
     - live trace clock, 118 MHz, may stop high or low at any time
   * - ``clk_mem``
     - in
     - 1
     -
     - capture buffer clock, 100 MHz, always running
   * - ``hclk``
     - in
     - 1
     -
     - host link clock, 125 MHz
   * - ``sclk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz, used only when ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_mem_n``
     - in
     - 1
     - async
     - refill side reset, active low
   * - ``rst_host_n``
     - in
     - 1
     - async
     - host side reset, active low
   * - ``rst_live_n``
     - in
     - 1
     - async
     - live activity detector reset, active low
   * - ``live_data``
     - in
     - 32
     - CCLK from ``clk_live``
     - formatter word
   * - ``live_valid``
     - in
     - 1
     - CCLK from ``clk_live``
     - ``live_data`` holds a word
   * - ``live_ready``
     - out
     - 1
     - CCLK from ``clk_live``
     - the PTD takes the word
   * - ``replay_data``
     - in
     - 32
     - CCLK from ``clk_mem``
     - formatter word
   * - ``replay_valid``
     - in
     - 1
     - CCLK from ``clk_mem``
     - ``replay_data`` holds a word
   * - ``replay_ready``
     - out
     - 1
     - CCLK from ``clk_mem``
     - the PTD takes the word
   * - ``refill_req_valid``
     - out
     - 1
     - ``clk_mem``
     - line request
   * - ``refill_req_ready``
     - in
     - 1
     - ``clk_mem``
     - capture buffer takes the request
   * - ``refill_req_stream``
     - out
     - 2
     - ``clk_mem``
     - stream whose code image holds the line
   * - ``refill_req_line``
     - out
     - 26
     - ``clk_mem``
     - line address, target address bits 31 to 6
   * - ``refill_rsp_valid``
     - in
     - 1
     - ``clk_mem``
     - response beat
   * - ``refill_rsp_ready``
     - out
     - 1
     - ``clk_mem``
     - the PTD takes the beat
   * - ``refill_rsp_data``
     - in
     - 64
     - ``clk_mem``
     - eight bytes of the line, lowest address in bits 7 to 0
   * - ``refill_rsp_last``
     - in
     - 1
     - ``clk_mem``
     - last beat of a line
   * - ``rec_data``
     - out
     - 32
     - ``hclk``
     - record word
   * - ``rec_valid``
     - out
     - 1
     - ``hclk``
     - ``rec_data`` holds a word
   * - ``rec_ready``
     - in
     - 1
     - ``hclk``
     - the host takes the word
   * - ``reg_req``
     - in
     - 1
     - ``hclk``
     - register access request
   * - ``reg_write``
     - in
     - 1
     - ``hclk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``hclk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``hclk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``hclk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - ``sclk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``sclk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``sclk``
     - scan chain outputs

CCLK is the core clock. It runs from ``clk_live`` in live mode and from
``clk_mem`` in replay mode, so the live port is timed to ``clk_live`` and the
replay port to ``clk_mem``. Hold ``test_mode`` and ``scan_en`` at 0 in
operation. The scan chains are stitched in the layout, and in the RTL
``scan_out`` is 0.

Formatter words
---------------

Both trace ports carry the same 32-bit formatter word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - ``stream``
     - target core, 0 to 3
   * - 29:26
     -
     - ignored
   * - 25:24
     - ``count``
     - number of trace bytes in the word, 0 to 3
   * - 23:0
     - ``bytes``
     - trace bytes, the first in bits 7:0, then 15:8, then 23:16

A word with a count of 0 carries no byte and is taken like any other. Bytes
of a disabled stream are taken and discarded. A word follows the STREAM_EN
that the core holds at the CCLK edge where the port takes it, and a taken
word that still waits inside the PTD when its stream is disabled is
discarded as well. So the bytes taken before a disable never join those
taken after the next enable. The bytes of each stream form one byte stream,
in the order of the words.

Throughput
^^^^^^^^^^

The active port takes one word in every cycle while no byte queue is full.
Each stream has a queue of 512 bytes. Once the queue of the stream of some
word is full, ``ready`` falls and stays low until that queue has space again,
so a stalled stream holds back all four. The PTD never drops a byte of an
enabled stream.

Trace packets
-------------

The bytes of each stream form packets. A packet starts with a header byte.

.. list-table::
   :header-rows: 1

   * - Header
     - Packet
     - Bytes after the header
   * - ``0x00``
     - idle
     - none, the byte is ignored
   * - ``0x01``
     - branch address
     - compressed address, 1 to 5 bytes
   * - ``0x02``
     - exception
     - cause (1 byte), then compressed return address, 1 to 5 bytes
   * - ``0x03``
     - cycle count
     - compressed count, 1 to 4 bytes
   * - ``0x08``
     - sync
     - address, 4 bytes, lowest byte first
   * - ``0x40`` to ``0x7F``
     - atoms
     - none
   * - any other
     - reserved
     - none, malformed

A stream starts unsynchronized after ``rst_core_n`` and whenever its enable
bit in the core goes from 0 to 1. A write that leaves the bit at 1 does not
disturb the stream. An unsynchronized parser discards bytes until it sees
``0x08``, which it takes as the header of a sync packet. Bit 0 of a sync
address is ignored and taken as 0. A synchronized parser that reads a
malformed packet reports it (error code 1, see Records) and becomes
unsynchronized.

Atoms
^^^^^

An atom header ``01nn bbbb`` carries ``nn + 1`` atoms, one for each
conditional branch in program order. Atom ``k`` is bit ``k`` of ``bbbb``,
starting at bit 0. A 1 means the branch was taken, a 0 that it fell through.
Bits above the count are ignored.

Compressed address
^^^^^^^^^^^^^^^^^^

Bytes 1 to 4 carry seven address bits each in bits 6:0, with bit 7 set when
another byte follows. Byte 5 carries three bits in bits 2:0, and its bits
7:3 are ignored.

.. list-table::
   :header-rows: 1

   * - Byte
     - Address bits
   * - 1
     - 7:1
   * - 2
     - 14:8
   * - 3
     - 21:15
   * - 4
     - 28:22
   * - 5
     - 31:29

Address bits that the packet does not carry are taken from the stream's last
address, and bit 0 is always 0. The last address is the address of the most
recent sync, branch address or exception packet of that stream, and is 0
after a reset or enable.

Compressed count
^^^^^^^^^^^^^^^^

Bytes 1 to 4 carry seven bits each, lowest first, with bit 7 set when another
byte follows. Missing high bits are 0. A fourth byte with bit 7 set is a
malformed packet (error code 1). The count is 1 to 2^28 - 1 cycles.

Decompression
-------------

Each stream has a walker that follows the target's code, read through the
refill port, from the address of the last sync. The packets of the stream
are queued in order as entries: atom groups, branch addresses, exceptions,
cycle counts, syncs and errors. The walker acts on the entry at the head of
the queue. While the queue is empty, the walker waits.

The code is RV32IC. An instruction is 32 bits when its bits 1:0 are ``11``
and 16 bits otherwise, and it lies at any even address. The walker sorts
instructions as follows, and treats every other encoding as ordinary.

.. list-table::
   :header-rows: 1

   * - Class
     - Instructions
     - Next address
   * - conditional
     - BEQ, BNE, BLT, BGE, BLTU, BGEU, C.BEQZ, C.BNEZ
     - target if the atom is 1, else the next instruction
   * - direct
     - JAL, C.J, C.JAL
     - target
   * - indirect
     - JALR, C.JR, C.JALR, MRET (``0x30200073``)
     - the address of a branch address entry

C.JR and C.JALR have ``rs1`` other than 0 and ``rs2`` equal to 0. Targets
are the instruction's address plus its immediate, modulo 2^32.

The walker groups the instructions it retires into ranges. A range starts at
a sync address, at the target of a taken transfer, or after an entry that
closed the previous range. It ends with a taken conditional, direct or
indirect instruction, when an entry closes it, or at 65,535 instructions.
Each range that holds at least one instruction gives one RANGE record.

.. list-table::
   :header-rows: 1

   * - Entry at the head
     - What the walker does
   * - sync
     - Closes the current range, writes a SYNC record, and continues at the
       sync address. The stream is now synchronized.
   * - atom group
     - Walks. Each conditional instruction uses the next atom. The group is
       removed after its last atom.
   * - branch address
     - Walks. A conditional instruction is an error (code 2). At an indirect
       instruction it removes the entry and continues at its address.
   * - exception
     - Walks until the address of the next instruction equals the return
       address. If it already stands at the return address, it walks no
       instruction. Then it closes the range, writes an EXCEPTION record,
       and removes the entry. The entry after it must be a branch address,
       which is removed at once and gives the handler address where walking
       continues. Any other entry there is an error (code 4). A conditional
       instruction while walking is an error (code 2), and an indirect one
       is an error (code 3).
   * - cycle count
     - Closes the range, writes a CYCLES record, and removes the entry.
   * - error
     - Closes the range, writes an ERROR record with the entry's code, and
       becomes unsynchronized.

An indirect instruction while an atom group is at the head is an error (code
3). "Closes the range" means that a RANGE record is written for the
instructions retired since the range started, if there are any, and a new
range starts at the next instruction. An unsynchronized walker removes every
entry until a sync, error entries included, and writes no record for them.
At an error of its own (codes 2 to 4) the walker closes the range, writes the
ERROR record and becomes unsynchronized. The instruction that caused the
error is not retired, and its address is the one in the ERROR record. For
code 4 that is the return address, and the entry that was not a branch
address stays at the head, where the unsynchronized walker handles it. Note that a trace whose exception return
address does not lie on the walked path makes the walker walk on through
direct jumps until it reaches a conditional or indirect instruction.

Records
-------

Records are one or two 32-bit words. The records of one stream come out in
the order the walker writes them. Records of different streams interleave
in any order, but a two-word record is never split by another record.

.. list-table:: First word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - stream
   * - 29:28
     - kind: 0 RANGE, 1 EXCEPTION, 2 CYCLES, 3 CONTROL
   * - 27:0
     - payload, by kind

.. list-table::
   :header-rows: 1

   * - Record
     - Payload of the first word
     - Second word
   * - RANGE
     - 15:0 instruction count (1 to 65,535), 27:16 zero
     - address of the range's first instruction
   * - EXCEPTION
     - 7:0 cause, 27:8 zero
     - return address
   * - CYCLES
     - 27:0 cycle count
     - none
   * - SYNC (CONTROL)
     - 27 is 0, 26:0 zero
     - sync address
   * - ERROR (CONTROL)
     - 27 is 1, 3:0 error code, 26:4 zero
     - address of the walker's next instruction

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - malformed packet (reserved header, or a fourth count byte with bit 7 set)
   * - 2
     - conditional instruction with a branch address or exception at the head
   * - 3
     - indirect instruction without a branch address at the head
   * - 4
     - an exception not followed by a branch address

The record port drains a 512-word FIFO. When it is full, the walkers stall.
Up to 516 words can be written and not yet read: 512 in the FIFO and 4 in
its output registers, ``rec_data`` included.

Refill port
-----------

Each walker reads its code through an image cache of 64 lines of 64 bytes.
On a miss, the PTD issues a request with the stream and the line address on
``clk_mem``. The capture buffer returns the line as eight beats of eight
bytes, in address order, with ``refill_rsp_last`` on the eighth. The PTD has
at most one request for each stream outstanding, and at most four in all.

The capture buffer must obey these rules:

- Responses return in request order.
- Every accepted request is completed, whatever ``replay_ready`` does. A
  miss can be waiting while the byte queues hold the replay port back, so a
  buffer that serves both ports from one queue in order would deadlock.
- ``rst_mem_n`` also resets the capture buffer's refill interface. Requests
  accepted before the reset, and lines partly sent, are abandoned before
  ``rst_mem_n`` is released.

``refill_req_valid`` stays low while ``rst_mem_n`` is asserted.
``rst_core_n`` does not withdraw a request: one that is at the port when the
reset asserts, or that is raised in the first two ``clk_mem`` cycles of the
reset, stays there with its data stable until the capture buffer takes it.
No other miss from before ``rst_core_n`` reaches the port: the next request
after a core reset is for a miss of a stream enabled after the release. The
response of a request whose stream was disabled or reset before it
completed is taken and discarded.

Record port and register port
-----------------------------

``rec_valid`` and ``rec_data`` come from the record FIFO. The host may hold
``rec_ready`` low for any time.

A register access starts when ``reg_req`` is high. The PTD raises
``reg_ack`` for exactly one cycle, one cycle after it sees ``reg_req``, and
the access takes place in that cycle. Keep ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable until then. Drop ``reg_req`` in the cycle after
``reg_ack``, or keep it high for the next access. No access waits for CCLK:
the register port answers from HCLK registers, so you can always change the
mode, even when CCLK has stopped with ``clk_live``.

The port takes no access while ``rst_core_n`` or ``rst_host_n`` is
asserted, nor before the second rising ``hclk`` edge after the later of the
two is released. A request raised in that time waits, with ``reg_ack`` at
0, and is taken once the port and CTRL are both out of reset: ``reg_ack``
rises on the third rising edge after the release, or on the fourth when
the release comes close to an ``hclk`` edge. A request that meets the
assertion of either reset at an ``hclk`` edge may or may not take place.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - CTRL
     - read and write
     - 0 MODE (0 live, 1 replay); 7:4 STREAM_EN
   * - 0x01
     - STATUS
     - read
     - 0 MODE_ACTIVE; 1 SWITCH_BUSY; 2 LIVE_CLOCK; 3 CONFIG_PENDING;
       11:8 STREAM_SYNCED; 15:12 STREAM_ERROR
   * - 0x02
     - ID
     - read
     - ``0x50544401``
   * - 0x03
     - SCRATCH
     - read and write
     - 31:0
   * - 0x04
     - INPUT_WORDS
     - read
     - formatter words taken, modulo 2^32
   * - 0x05
     - RECORD_WORDS
     - read
     - record words written into the FIFO, modulo 2^32
   * - 0x08 to 0x0B
     - RETIRED0 to RETIRED3
     - read
     - instructions retired by each walker, modulo 2^32
   * - 0x0C to 0x0F
     - MISSES0 to MISSES3
     - read
     - line requests of each walker's cache, modulo 2^32. A request is
       counted when the cache raises it, also when a disable cancels it
       before the refill port takes it. A line asked for again after
       ``rst_mem_n`` is not counted again.

Other addresses read as 0, and writes to them or to read-only registers are
ignored. CTRL resets to MODE 1 (replay, because ``clk_mem`` always runs) and
STREAM_EN 0, and SCRATCH to 0. CTRL and SCRATCH are reset by
``rst_core_n`` only.

STREAM_SYNCED, STREAM_ERROR and the counters are snapshots that the PTD
refreshes from CCLK in the background, at least once every 64 HCLK cycles
while CCLK runs. MODE_ACTIVE, SWITCH_BUSY and LIVE_CLOCK come from the
clock switch through two-register synchronizers on HCLK, so they stay
current while CCLK is stopped. A write to CTRL takes effect in the core in
the background as well. CONFIG_PENDING is 1 while a STREAM_EN is on its way
to the core or CTRL's STREAM_EN differs from the core's, so a write that
leaves STREAM_EN as the core has it does not set it. Writes made while
CONFIG_PENDING is 1 can merge, and the core then takes only the last, so
wait for CONFIG_PENDING 0 after a disable before you enable the stream
again.

MODE_ACTIVE is the source driving CCLK (0 for ``clk_live``), and
SWITCH_BUSY is 1 while a switch is in progress or MODE differs from
MODE_ACTIVE. LIVE_CLOCK is 1 while ``clk_live`` toggles. It reads 1 within
4 ``clk_mem`` cycles and 3 ``hclk`` cycles of the first rising ``clk_live``
edge (the third after ``rst_live_n`` is released), and 0 within 10
``clk_mem`` cycles and 3 ``hclk`` cycles of the last one or of
``rst_live_n`` asserting.

STREAM_SYNCED bit i is 1 while walker i is synchronized. STREAM_ERROR bit i
is set when stream i writes an ERROR record, and cleared when the stream is
disabled.

A stream enable or disable takes effect between records. Disabling a stream
empties its queues, discards its walker's state without a closing record,
and clears its error bit. A disable leaves the stream's counters as they
are. Only ``rst_core_n`` clears the counters, and after ``rst_host_n``
they read 0 until the next snapshot.

Mode switch
-----------

Write MODE to switch CCLK between ``clk_live`` and ``clk_mem``. Each switch
completes within 8 ``clk_mem`` cycles, counted from the ``hclk`` edge that
writes CTRL to the first rising edge of CCLK from the new source, in either
direction and also when ``clk_live`` has stopped high or low. No CCLK phase
is shorter than 4.2 ns.

The old port's ready falls at a CCLK edge from the old source, at least one
cycle before the first edge that the switch removes, so every word that the
sender saw taken is captured. The new port's ready rises on the second
rising CCLK edge from the new source, unless a full byte queue holds it
low, and STATUS reads SWITCH_BUSY 0 within 4 ``clk_mem`` cycles and 3
``hclk`` cycles after the switch completes. In live mode ``replay_ready``
is 0, and in replay mode ``live_ready`` is 0.

A write to MODE during a switch takes effect once that switch has
completed. The one exception, described below, is a write back to replay
mode while a switch to live mode waits for ``clk_live``.

The handshake with the live leg assumes that ``clk_live`` runs at 105 MHz
or more, or has stopped. A live leg that has not answered within 2.5
``clk_mem`` cycles is shut by force in two steps, so that a ``clk_live``
that restarts during the release gives no short CCLK phase. Step 1 closes
the live gate on a falling ``clk_mem`` edge, and step 2 forces the live leg
low on the next rising edge. The first edge from ``clk_mem`` comes one
whole cycle after step 2.

When ``clk_live`` has stopped, the old source gives no CCLK edge to drop
``live_ready`` on. ``live_ready`` then falls at step 1, on the falling
``clk_mem`` edge, so that a sender whose ``clk_live`` restarts after step 1
sees no word taken that the closed gate would lose.

You can also switch to live mode while ``clk_live`` is stopped or has not
yet started, for example right after ``rst_core_n`` is released. The switch
shuts the ``clk_mem`` leg as usual, and CCLK then stays low, with
``live_ready`` at 0, until ``clk_live`` runs. It then starts on a rising
edge of ``clk_live`` without a short pulse, whether ``clk_live`` was
stopped high or low, and no phase is shorter than 4.2 ns. The switch
completes within 8 ``clk_mem`` cycles, counted from the write or from the
first edge of ``clk_live``, whichever comes later. A write back to replay
mode ends that wait, and CCLK then runs from ``clk_mem`` within 8
``clk_mem`` cycles of the write.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What you see
   * - ``rst_core_n``
     - everything in CCLK, the clock switch, CTRL, SCRATCH, the register
       port's handshake, the record FIFO and the refill FIFOs
     - CCLK runs from ``clk_mem`` by the fifth rising ``clk_mem`` edge
       after the reset asserts, with no phase shorter than 4.2 ns, and keeps
       running through the release; ``live_ready``, ``replay_ready``,
       ``rec_valid`` and ``reg_ack`` are 0, and a request at the refill port
       stays until it is taken. Records in the FIFO are discarded.
   * - ``rst_mem_n``
     - the refill port side and both refill FIFOs
     - ``refill_req_valid`` and ``refill_rsp_ready`` are 0. CCLK keeps
       running. Each walker waiting for a line asks for it again.
   * - ``rst_host_n``
     - the register port's handshake, the status snapshot and the record FIFO
     - ``rec_valid`` and ``reg_ack`` are 0. Records in the FIFO are
       discarded. CTRL keeps its value and CCLK keeps running.
   * - ``rst_live_n``
     - the live activity detector
     - LIVE_CLOCK reads 0. CCLK keeps running.

``rst_core_n`` must stay low for at least 2 ns. While CCLK runs from
``clk_live``, ``live_ready`` falls at once, the reset closes the live leg
as a switch to replay does, on ``clk_live``'s own edges, and the leg is
forced low on the fourth
rising ``clk_mem`` edge after the reset asserts. The first CCLK edge from
``clk_mem`` comes on the fifth. A ``clk_live`` stopped high therefore gives
a last high phase of at least 30 ns, and a switch that the reset cuts short
can miss the ``clk_mem`` edges before the fifth. In replay mode CCLK keeps
every ``clk_mem`` edge. After the release, the replay port opens on the
seventh rising ``clk_mem`` edge and ``replay_ready`` rises on the eighth.
A pulse with at most one rising ``clk_mem`` edge inside it can let
``replay_ready`` rise on the third edge after the release, when the CCLK
logic is out of reset, and fall again on the fifth edge after the reset
asserted, one edge after the switch controller takes the reset. Words
taken then go to logic that is out of reset, and the port opens again on
the eighth edge.
Each of these edge counts can be one higher when the reset changes within
a register's setup window of a ``clk_mem`` edge. ``rst_mem_n``,
``rst_host_n`` and ``rst_live_n`` never change a CCLK phase.

After ``rst_core_n`` or ``rst_host_n`` the record port starts at a record
boundary: the remaining word of a record cut by the reset is discarded.
