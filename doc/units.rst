Unit interfaces
===============

The top, ``rtl/ptd.sv``, wires the units below. Every signal here is in
CCLK unless its row says otherwise, and every valid and ready pair transfers
at a rising edge where both are high.

Stream entries
--------------

The packet parser of each stream writes entries into its waypoint queue, and
the walker reads the head of that queue.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Entry
     - ``value``
     - ``code``
   * - 0
     - ATOMS
     - atom group
     - bits 3:0 atoms, bit 0 first
     - atom count, 1 to 4
   * - 1
     - BRANCH
     - branch address
     - full address
     - 0
   * - 2
     - EXCEPTION
     - exception
     - full return address
     - cause
   * - 3
     - CYCLES
     - cycle count
     - bits 27:0 count
     - 0
   * - 4
     - SYNC
     - sync
     - address
     - 0
   * - 5
     - ERROR
     - malformed packet
     - 0
     - error code

``head_valid``, ``head_kind``, ``head_value`` and ``head_code`` are register
outputs of the waypoint queue. The walker can pop one entry in every cycle,
and the next entry is at the head in the following cycle. When the stream's
``enable`` is 0, the parser and the queue are held empty.

Byte queue and pack registers
-----------------------------

``byte_valid[i]``, ``byte_data[i]`` offer the next byte of stream ``i``, and
the parser takes it with ``byte_take[i]``. The byte queue serves a stream
from the SRAM while its queue holds words, and otherwise from the
deformatter's pack register (``pack_bytes``, ``pack_count``, ``pack_take``),
so that the last one to three bytes of a paused stream reach the parser.
``queue_flush[i]`` empties stream ``i``'s queue and pack register while the
stream is disabled.

Image cache and refill engine
-----------------------------

``miss_valid[i]`` and ``miss_line[i]`` (target address bits 31:6) hold a
line request until ``miss_ready[i]``. Stream ``i`` has at most one request
outstanding. The refill engine then delivers the line as eight beats on the
shared ``fill_valid``, ``fill_stream``, ``fill_data`` and ``fill_last``, beat
0 first. A cache takes every beat with its stream number and never holds one
back. The refill engine keeps each accepted line request until its last beat
has been delivered. It reissues every such request after ``rst_mem_n``, and
drops the beats of a request whose stream was disabled, or that was
accepted or waiting at the refill port when ``rst_core_n`` stopped the
refill run.

Records
-------

Each walker offers record words on ``record_valid[i]``, ``record_data[i]``
and ``record_last[i]``, and the record builder takes them with
``record_ready[i]``. ``record_last`` marks the last word of a record. The
builder grants one walker at a time, round-robin, and keeps the grant until
the last word. It writes one word in every cycle into the record FIFO while
``fifo_full`` is 0. ``fifo_write_reset`` is 1 while the FIFO's write side is
in reset. The builder then drops words until the next first word of a
record.

Status
------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``stream_enable[i]``
     - register port
     - CTRL STREAM_EN bit ``i`` after the crossing into CCLK
   * - ``mode_replay``
     - register port
     - CTRL MODE in HCLK, reset only by ``rst_core_n``
   * - ``stream_synced[i]``
     - walker
     - walker ``i`` is synchronized
   * - ``stream_error[i]``
     - walker
     - one-cycle pulse when walker ``i`` writes an ERROR record
   * - ``retire_pulse[i]``
     - walker
     - one-cycle pulse for each instruction retired
   * - ``miss_pulse[i]``
     - image cache
     - one-cycle pulse for each line request
   * - ``input_word_pulse``
     - trace input
     - one-cycle pulse for each formatter word taken
   * - ``record_word_pulse``
     - record builder
     - one-cycle pulse for each word written into the FIFO
   * - ``mode_active``, ``switch_busy``, ``live_clock``
     - clock switch
     - STATUS bits, in ``clk_mem``
   * - ``live_port_enable``
     - clock switch
     - in ``clk_live``: the live port may raise ``live_ready``
   * - ``replay_port_enable``
     - clock switch
     - in ``clk_mem``: the replay port may raise ``replay_ready``
   * - ``live_port_open``
     - clock switch
     - the live gate enable: while it is 0 the live ready register is held
       clear, so the live port takes no word, which covers the first
       ``clk_mem`` edge after a stopped ``clk_live`` is shut by force
