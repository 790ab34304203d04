// Image cache refill engine

module refill_engine #(
  parameter int STREAMS = 4
) (
  input  logic                     cclk,
  input  logic                     rst_cclk_n,
  input  logic                     clk_mem,
  input  logic                     rst_mem_side_n,
  input  logic [STREAMS-1:0]       stream_enable,
  input  logic [STREAMS-1:0]       miss_valid,
  input  logic [STREAMS-1:0][25:0] miss_line,
  output logic [STREAMS-1:0]       miss_ready,
  output logic                     fill_valid,
  output logic [1:0]               fill_stream,
  output logic [63:0]              fill_data,
  output logic                     fill_last,
  output logic                     refill_req_valid,
  input  logic                     refill_req_ready,
  output logic [1:0]               refill_req_stream,
  output logic [25:0]              refill_req_line,
  input  logic                     refill_rsp_valid,
  output logic                     refill_rsp_ready,
  input  logic [63:0]              refill_rsp_data,
  input  logic                     refill_rsp_last
);

  localparam int REQUEST_DEPTH = 4;
  localparam int REQUEST_WIDTH = 2 + 26;
  localparam int BEAT_DEPTH = 8;
  localparam int BEAT_WIDTH = 2 + 1 + 64;
  localparam int OUTSTANDING = 4;

  typedef enum logic [1:0] {
    MEMORY_STOP,
    MEMORY_CLEAR,
    MEMORY_START,
    MEMORY_RUN
  } memory_state_t;

  // Hand the FIFO run state between the sides
  // The clk_mem side sets the pace. It stops on its own reset or when the
  // CCLK side drops its acknowledge, and waits for core_clean, which the
  // CCLK side raises once it has seen memory_go low and cleared its pointers.
  // A low acknowledge alone is not enough, because rst_core_n also holds it
  // low and the CCLK side would miss a stop that ends inside its reset. The
  // clk_mem side then clears its pointers and raises memory_go a cycle later,
  // after the cleared pointers have settled in the CCLK synchronizers, and
  // stops again if core_clean falls before the acknowledge rises. A reset on
  // either side therefore empties both FIFOs as a whole, and neither side
  // moves a pointer until both are out of reset.
  memory_state_t memory_state;
  logic          memory_go;
  logic          memory_go_sync;
  logic          core_acknowledge;
  logic          core_acknowledge_sync;
  logic          core_clean;
  logic          core_clean_sync;
  logic          memory_running;

  // Watch the CCLK side
  // The run synchronizers reset to 1 and the clean synchronizer to 0, so a
  // side that leaves its own reset waits until it has really seen the other
  // side stop.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_core_acknowledge_sync (
    .clk  (clk_mem),
    .rst_n(rst_mem_side_n),
    .d    (core_acknowledge),
    .q    (core_acknowledge_sync)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_core_clean_sync (
    .clk  (clk_mem),
    .rst_n(rst_mem_side_n),
    .d    (core_clean),
    .q    (core_clean_sync)
  );

  always_ff @(posedge clk_mem or negedge rst_mem_side_n) begin
    if (!rst_mem_side_n) begin
      memory_state <= MEMORY_STOP;
      memory_go <= 1'b0;
    end else begin
      case (memory_state)
        MEMORY_STOP: begin
          if (core_clean_sync && !core_acknowledge_sync) begin
            memory_state <= MEMORY_CLEAR;
          end
        end
        MEMORY_CLEAR: begin
          memory_state <= MEMORY_START;
        end
        MEMORY_START: begin
          memory_go <= 1'b1;
          if (!core_clean_sync) begin
            memory_state <= MEMORY_STOP;
            memory_go <= 1'b0;
          end else if (core_acknowledge_sync) begin
            memory_state <= MEMORY_RUN;
          end
        end
        default: begin
          if (!core_acknowledge_sync) begin
            memory_state <= MEMORY_STOP;
            memory_go <= 1'b0;
          end
        end
      endcase
    end
  end

  assign memory_running = memory_state == MEMORY_RUN;

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_memory_go_sync (
    .clk  (cclk),
    .rst_n(rst_cclk_n),
    .d    (memory_go),
    .q    (memory_go_sync)
  );

  always_ff @(posedge cclk or negedge rst_cclk_n) begin
    if (!rst_cclk_n) begin
      core_clean <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      if (!memory_go_sync) begin
        core_clean <= 1'b1;
      end
      core_acknowledge <= memory_go_sync & core_clean;
    end
  end

  // Cross requests to clk_mem
  logic                          request_push;
  logic [REQUEST_WIDTH-1:0]      request_push_data;
  logic [$clog2(REQUEST_DEPTH):0] request_level;
  logic                          request_pop;
  logic                          request_available;
  logic [REQUEST_WIDTH-1:0]      request_head;

  dual_clock_fifo #(
    .WIDTH(REQUEST_WIDTH),
    .DEPTH(REQUEST_DEPTH)
  ) u_request_fifo (
    .write_clk  (cclk),
    .write_rst_n(rst_cclk_n),
    .write_clear(!memory_go_sync),
    .write      (request_push),
    .write_data (request_push_data),
    .write_level(request_level),
    .read_clk   (clk_mem),
    .read_rst_n (rst_mem_side_n),
    .read_clear (memory_state == MEMORY_CLEAR),
    .read       (request_pop),
    .read_valid (request_available),
    .read_data  (request_head)
  );

  // Cross line beats to CCLK
  logic                        beat_push;
  logic [BEAT_WIDTH-1:0]       beat_push_data;
  logic [$clog2(BEAT_DEPTH):0] beat_level;
  logic                        beat_pop;
  logic                        beat_available;
  logic [BEAT_WIDTH-1:0]       beat_head;

  dual_clock_fifo #(
    .WIDTH(BEAT_WIDTH),
    .DEPTH(BEAT_DEPTH)
  ) u_beat_fifo (
    .write_clk  (clk_mem),
    .write_rst_n(rst_mem_side_n),
    .write_clear(memory_state == MEMORY_CLEAR),
    .write      (beat_push),
    .write_data (beat_push_data),
    .write_level(beat_level),
    .read_clk   (cclk),
    .read_rst_n (rst_cclk_n),
    .read_clear (!memory_go_sync),
    .read       (beat_pop),
    .read_valid (beat_available),
    .read_data  (beat_head)
  );

  // Keep one line request per stream
  // A slot stays busy until the last beat of its line has been delivered.
  // When the FIFOs stop (rst_mem_n), every busy slot is queued again and
  // skips the beats that its cache already has.
  logic [STREAMS-1:0]       slot_busy;
  logic [STREAMS-1:0]       slot_queued;
  logic [STREAMS-1:0]       slot_stale;
  logic [STREAMS-1:0][25:0] slot_line;
  logic [STREAMS-1:0][2:0]  slot_delivered;
  logic [STREAMS-1:0][2:0]  slot_skip;
  logic                     core_running;

  assign core_running = core_acknowledge;
  assign miss_ready = ~slot_busy & stream_enable;

  // Pick the next slot to queue
  logic [1:0]         push_last;
  logic [1:0]         push_pick;
  logic               push_candidate;
  logic [STREAMS-1:0] slot_waiting;

  assign slot_waiting = slot_busy & ~slot_queued & ~slot_stale & stream_enable;

  always_comb begin
    push_pick = push_last;
    push_candidate = 1'b0;
    for (int offset = STREAMS; offset >= 1; offset--) begin
      logic [1:0] candidate;
      candidate = push_last + offset[1:0];
      if (slot_waiting[candidate]) begin
        push_pick = candidate;
        push_candidate = 1'b1;
      end
    end
  end

  assign request_push = core_running && push_candidate && request_level < ($clog2(REQUEST_DEPTH) + 1)'(REQUEST_DEPTH);
  assign request_push_data = {push_pick, slot_line[push_pick]};

  // Take each arriving beat into a register
  // The caches never hold a beat back, so the CCLK side pops whenever the
  // FIFO has one and sorts it in the next cycle.
  logic                  beat_taken;
  logic [BEAT_WIDTH-1:0] beat_word;

  assign beat_pop = core_running & beat_available;

  always_ff @(posedge cclk or negedge rst_cclk_n) begin
    if (!rst_cclk_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= beat_pop;
    end
  end

  always_ff @(posedge cclk) begin
    beat_word <= beat_head;
  end

  // Sort the beat
  logic [1:0] beat_stream;
  logic       beat_last;
  logic       beat_deliver;
  logic       beat_skip;

  assign beat_stream = beat_word[BEAT_WIDTH-1 -: 2];
  assign beat_last = beat_word[64];
  assign beat_skip = slot_skip[beat_stream] != 3'd0;
  assign beat_deliver = beat_taken && slot_busy[beat_stream] && !slot_stale[beat_stream] && stream_enable[beat_stream] && !beat_skip;

  // Match the beat to its slot
  logic [STREAMS-1:0]      beat_here;
  logic [STREAMS-1:0][2:0] delivered_next;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      beat_here[stream] = beat_taken && beat_stream == 2'(stream);
      delivered_next[stream] = slot_delivered[stream] + 3'(beat_here[stream] && beat_deliver);
    end
  end

  // Update the slots
  // A beat taken before the FIFOs stopped is still sorted, and the skip
  // count that a stop sets includes it.
  always_ff @(posedge cclk or negedge rst_cclk_n) begin
    if (!rst_cclk_n) begin
      slot_busy <= '0;
      slot_queued <= '0;
      slot_stale <= '0;
      slot_delivered <= '0;
      slot_skip <= '0;
      push_last <= '0;
    end else begin
      if (request_push) begin
        push_last <= push_pick;
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (miss_valid[stream] && miss_ready[stream]) begin
          slot_busy[stream] <= 1'b1;
          slot_queued[stream] <= 1'b0;
          slot_stale[stream] <= 1'b0;
          slot_delivered[stream] <= '0;
          slot_skip[stream] <= '0;
        end else if (slot_busy[stream]) begin
          slot_delivered[stream] <= delivered_next[stream];
          if (beat_here[stream] && !beat_deliver && beat_skip && !slot_stale[stream]) begin
            slot_skip[stream] <= slot_skip[stream] - 3'd1;
          end
          if (!core_running) begin
            slot_queued[stream] <= 1'b0;
            slot_skip[stream] <= delivered_next[stream];
          end else if (request_push && push_pick == 2'(stream)) begin
            slot_queued[stream] <= 1'b1;
          end
          if (!stream_enable[stream]) begin
            slot_stale[stream] <= 1'b1;
          end
          if ((beat_here[stream] && beat_last)
              || ((!core_running || !slot_queued[stream]) && (slot_stale[stream] || !stream_enable[stream]))) begin
            slot_busy[stream] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge cclk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (miss_valid[stream] && miss_ready[stream]) begin
        slot_line[stream] <= miss_line[stream];
      end
    end
  end

  // Register the line fill
  // The registered beat is withdrawn if its stream was disabled at the same
  // edge, so a cache never sees a beat after its disable.
  logic fill_pending;

  always_ff @(posedge cclk or negedge rst_cclk_n) begin
    if (!rst_cclk_n) begin
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= beat_deliver;
    end
  end

  assign fill_valid = fill_pending & stream_enable[fill_stream];

  always_ff @(posedge cclk) begin
    fill_stream <= beat_stream;
    fill_data <= beat_word[63:0];
    fill_last <= beat_last;
  end

  // Keep the stream of every request at the port in order
  // An entry turns stale when the run stops, which rst_core_n causes through
  // the acknowledge, so the response of a request that the core no longer
  // waits for is taken and dropped.
  logic [OUTSTANDING-1:0][1:0] order_stream;
  logic [OUTSTANDING-1:0]      order_stale;
  logic [1:0]                  order_head;
  logic [1:0]                  order_tail;
  logic [2:0]                  order_count;
  logic [STREAMS-1:0]          order_holds;
  logic                        request_accept;
  logic                        request_stale;
  logic                        response_done;

  assign request_accept = refill_req_valid & refill_req_ready;

  always_comb begin
    order_holds = '0;
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      logic [1:0] position;
      position = order_head + entry[1:0];
      if (entry[2:0] < order_count) begin
        order_holds[order_stream[position]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_mem or negedge rst_mem_side_n) begin
    if (!rst_mem_side_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      order_stale <= '0;
    end else begin
      if (request_accept) begin
        order_tail <= order_tail + 2'd1;
        order_stale[order_tail] <= request_stale;
      end
      if (response_done) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + 3'(request_accept) - 3'(response_done);
      if (!memory_running) begin
        order_stale <= '1;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (request_accept) begin
      order_stream[order_tail] <= refill_req_stream;
    end
  end

  // Present one request at a time
  // A request stays at the port until the capture buffer takes it, through
  // rst_core_n too, since the buffer is not reset with the core and may
  // sample refill_req_valid late in the cycle. Only rst_mem_n clears it. A
  // request that the run stop finds at the port turns stale, so its response
  // is taken and dropped. A stream with any entry in flight, stale or not,
  // waits, so the port never has two requests of one stream outstanding.
  // A request is only loaded while the synchronized acknowledge is high. A
  // core reset with no clk_mem edge inside it lets the acknowledge
  // synchronizer fall on the second edge, while the run state leaves
  // MEMORY_RUN only on the third.
  logic request_load;

  assign request_load = memory_running && core_acknowledge_sync && request_available && (!refill_req_valid || request_accept)
                        && order_count + 3'(request_accept) < 3'(OUTSTANDING)
                        && !order_holds[request_head[REQUEST_WIDTH-1 -: 2]]
                        && !(refill_req_valid && refill_req_stream == request_head[REQUEST_WIDTH-1 -: 2]);
  assign request_pop = request_load;

  always_ff @(posedge clk_mem or negedge rst_mem_side_n) begin
    if (!rst_mem_side_n) begin
      refill_req_valid <= 1'b0;
      request_stale <= 1'b0;
    end else begin
      if (request_load) begin
        refill_req_valid <= 1'b1;
      end else if (request_accept) begin
        refill_req_valid <= 1'b0;
      end
      if (request_load) begin
        request_stale <= 1'b0;
      end else if (!memory_running) begin
        request_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (request_load) begin
      refill_req_stream <= request_head[REQUEST_WIDTH-1 -: 2];
      refill_req_line <= request_head[25:0];
    end
  end

  // Register each response beat at the port
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_last;
  logic        response_keep;

  always_ff @(posedge clk_mem or negedge rst_mem_side_n) begin
    if (!rst_mem_side_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= refill_rsp_valid & refill_rsp_ready;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (refill_rsp_valid && refill_rsp_ready) begin
      response_data <= refill_rsp_data;
      response_last <= refill_rsp_last;
    end
  end

  // Tag the beat with its stream or drop it
  assign response_done = response_valid && response_last && order_count != 3'd0;
  assign response_keep = response_valid && memory_running && order_count != 3'd0 && !order_stale[order_head];
  assign beat_push = response_keep;
  assign beat_push_data = {order_stream[order_head], response_last, response_data};

  // Offer room for the beat in the register and one more
  logic [$clog2(BEAT_DEPTH):0] beat_level_next;

  assign beat_level_next = beat_level + ($clog2(BEAT_DEPTH) + 1)'(beat_push);

  always_ff @(posedge clk_mem or negedge rst_mem_side_n) begin
    if (!rst_mem_side_n) begin
      refill_rsp_ready <= 1'b0;
    end else begin
      refill_rsp_ready <= !memory_running || beat_level_next <= ($clog2(BEAT_DEPTH) + 1)'(BEAT_DEPTH - 2);
    end
  end

endmodule
