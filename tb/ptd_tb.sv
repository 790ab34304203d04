// PTD top-level testbench
`timescale 1ns/1ps

module ptd_tb;

  // Size the case arrays
  localparam int WORDS_MAX = 65536;
  localparam int EXPECT_MAX = 16384;
  localparam int IMAGE_LINES = 2048;
  localparam int ARRIVALS_MAX = 4 * EXPECT_MAX;
  localparam int ERRORS_MAX = 20;

  // Time the bench in ns
  localparam real SAMPLE_AHEAD = 0.001;
  localparam real DRIVE_DELAY = 1.0;
  localparam real MEM_PERIOD = 10.0;
  localparam real HOST_PERIOD = 8.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SWITCH_LIMIT = 8.0 * MEM_PERIOD;
  localparam real PHASE_MIN = 4.2;
  localparam real TOLERANCE = 0.0005;

  // State the bench's own bounds
  localparam int TAIL_CYCLES = 2000;
  localparam int SNAPSHOT_CYCLES = 64;
  localparam int CROSSING_CYCLES = 16;
  localparam int QUEUE_BYTES_SAFE = 480;
  localparam int FIFO_WORDS = 512;
  localparam real FIGURE_MIN = 0.99;

  // Name ports and registers
  localparam int LIVE = 0;
  localparam int REPLAY = 1;
  localparam int NONE = 2;
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] ID = 6'h02;
  localparam logic [5:0] SCRATCH = 6'h03;
  localparam logic [5:0] INPUT_WORDS = 6'h04;
  localparam logic [5:0] RECORD_WORDS = 6'h05;
  localparam logic [5:0] RETIRED0 = 6'h08;
  localparam logic [5:0] MISSES0 = 6'h0C;
  localparam logic [31:0] ID_VALUE = 32'h5054_4401;
  localparam logic [31:0] CTRL_DEFINED = 32'h0000_00F1;
  localparam logic [31:0] STATUS_DEFINED = 32'h0000_FF0F;

  // Name the host behaviours
  localparam int HOST_STEADY = 0;
  localparam int HOST_OCCASIONAL = 1;
  localparam int HOST_HELD = 2;

  // Drive clocks and resets
  logic clk_live = 1'b0;
  logic clk_mem = 1'b0;
  logic hclk = 1'b0;
  logic sclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_live_n = 1'b0;

  // Connect the trace ports
  logic [31:0] live_data = 32'h0;
  logic live_valid = 1'b0;
  logic live_ready;
  logic [31:0] replay_data = 32'h0;
  logic replay_valid = 1'b0;
  logic replay_ready;

  // Connect the refill port
  logic refill_req_valid;
  logic refill_req_ready = 1'b0;
  logic [1:0] refill_req_stream;
  logic [25:0] refill_req_line;
  logic refill_rsp_valid = 1'b0;
  logic refill_rsp_ready;
  logic [63:0] refill_rsp_data = 64'h0;
  logic refill_rsp_last = 1'b0;

  // Connect record and register ports
  logic [31:0] rec_data;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = 6'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Hold the test ports inactive
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

  ptd dut (
    .clk_live         (clk_live),
    .clk_mem          (clk_mem),
    .hclk             (hclk),
    .sclk             (sclk),
    .rst_core_n       (rst_core_n),
    .rst_mem_n        (rst_mem_n),
    .rst_host_n       (rst_host_n),
    .rst_live_n       (rst_live_n),
    .live_data        (live_data),
    .live_valid       (live_valid),
    .live_ready       (live_ready),
    .replay_data      (replay_data),
    .replay_valid     (replay_valid),
    .replay_ready     (replay_ready),
    .refill_req_valid (refill_req_valid),
    .refill_req_ready (refill_req_ready),
    .refill_req_stream(refill_req_stream),
    .refill_req_line  (refill_req_line),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_ready (refill_rsp_ready),
    .refill_rsp_data  (refill_rsp_data),
    .refill_rsp_last  (refill_rsp_last),
    .rec_data         (rec_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Report results
  int error_count = 0;
  string test_name = "workload";
  bit checks_on = 1'b0;

  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition) return chosen;
    return other;
  endfunction

  function automatic bit pick_bit(input bit condition, input bit chosen, input bit other);
    if (condition) return chosen;
    return other;
  endfunction

  function automatic string stamp();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("[%s] %s: %s", test_name, stamp(), message);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("[%s] %s: ERROR %s", test_name, stamp(), message);
    if (error_count >= ERRORS_MAX) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish(0);
    end
  endfunction

  function automatic void fail_now(input string message);
    error_count++;
    $display("[%s] %s: ERROR %s", test_name, stamp(), message);
    $display("BENCH FAIL: %0d errors, run stopped", error_count);
    $finish(0);
  endfunction

  // Track the clocks
  real live_period = 8.474;
  bit live_hold = 1'b0;
  bit live_hold_level = 1'b0;
  bit live_stopped = 1'b0;
  realtime live_change_time = 0.0;
  realtime live_reset_time = 0.0;
  realtime live_rise_time = -100.0;
  realtime mem_rise_time = -100.0;
  realtime mem_fall_time = -100.0;
  longint live_edges = 0;
  longint mem_edges = 0;
  event live_sample;
  event mem_sample;
  event host_sample;

  // Generate clk_live, which stops high or low on request
  initial begin : live_clock
    real period;
    if ($value$plusargs("period_ns=%f", period)) live_period = period;
    #(0.4);
    forever begin
      if (live_hold && clk_live == live_hold_level) begin
        live_stopped = 1'b1;
        live_change_time = $realtime;
        wait (!live_hold);
        live_stopped = 1'b0;
        live_change_time = $realtime;
      end
      #(live_period / 2.0 - SAMPLE_AHEAD);
      if (clk_live) begin
        #(SAMPLE_AHEAD);
        clk_live = 1'b0;
      end else begin
        -> live_sample;
        #(SAMPLE_AHEAD);
        live_rise_time = $realtime;
        live_edges++;
        clk_live = 1'b1;
      end
    end
  end

  // Generate clk_mem
  initial begin : mem_clock
    #(2.3);
    forever begin
      #(MEM_PERIOD / 2.0 - SAMPLE_AHEAD);
      -> mem_sample;
      #(SAMPLE_AHEAD);
      mem_rise_time = $realtime;
      mem_edges++;
      clk_mem = 1'b1;
      #(MEM_PERIOD / 2.0);
      mem_fall_time = $realtime;
      clk_mem = 1'b0;
    end
  end

  // Generate hclk
  initial begin : host_clock
    #(1.1);
    forever begin
      #(HOST_PERIOD / 2.0 - SAMPLE_AHEAD);
      -> host_sample;
      #(SAMPLE_AHEAD);
      hclk = 1'b1;
      #(HOST_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  // Generate sclk, which the design uses only in scan shift
  initial begin : scan_clock
    #(3.7);
    forever begin
      #(SCAN_PERIOD / 2.0);
      sclk = !sclk;
    end
  end

  // Hold the case data
  string case_name = "";
  logic [32:0] case_meta [16];
  logic [32:0] case_words [WORDS_MAX + 1];
  logic [64:0] case_image [4 * IMAGE_LINES + 1];
  logic [32:0] case_expect [4 * EXPECT_MAX + 1];
  bit expect_start [4 * EXPECT_MAX + 1];
  int word_total = 0;
  logic [31:0] image_base [4];
  int expect_count [4];
  logic [3:0] case_enables = 4'h0;
  int case_port = LIVE;
  longint expect_retired [4];
  bit expect_error [4];
  bit expect_synced [4];
  int frame_first [4];
  int frame_second [4];
  int frame_count [4];

  // Read one case folder of tests/cases
  task automatic do_load_case(input string name);
    string folder;
    int last_range_index;
    logic [31:0] last_range_address;
    int last_range_count;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++) case_meta[i] = {1'b1, 32'h0};
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0][32] || case_meta[10][32]) fail_now({"cannot read ", folder, "meta.hex"});
    word_total = int'(case_meta[0][31:0]);
    if (word_total < 1 || word_total > WORDS_MAX) fail_now($sformatf("case %s: %0d words is outside the bench", name, word_total));
    case_enables = case_meta[9][3:0];
    case_port = case_meta[10][0] ? REPLAY : LIVE;

    // Read the formatter words
    for (int i = 0; i <= WORDS_MAX; i++) case_words[i] = {1'b1, 32'h0};
    $readmemh({folder, "words.hex"}, case_words);
    if (case_words[word_total - 1][32] || !case_words[word_total][32]) fail_now($sformatf("case %s: words.hex does not hold %0d words", name, word_total));
    for (int i = 0; i < word_total; i++) word_order[i] = i;

    // Read the code images
    for (int i = 0; i <= 4 * IMAGE_LINES; i++) case_image[i] = {1'b1, 64'h0};
    for (int stream = 0; stream < 4; stream++) begin
      image_base[stream] = case_meta[1 + stream][31:0];
      $readmemh({folder, $sformatf("image%0d.hex", stream)}, case_image, stream * IMAGE_LINES);
      if (case_image[stream * IMAGE_LINES + IMAGE_LINES - 1][64] || !case_image[stream * IMAGE_LINES + IMAGE_LINES][64]) begin
        fail_now($sformatf("case %s: image%0d.hex does not hold %0d lines", name, stream, IMAGE_LINES));
      end
    end

    // Read the expected records
    for (int i = 0; i <= 4 * EXPECT_MAX; i++) begin
      case_expect[i] = {1'b1, 32'h0};
      expect_start[i] = 1'b0;
    end
    for (int stream = 0; stream < 4; stream++) begin
      int lines;
      expect_count[stream] = int'(case_meta[5 + stream][31:0]);
      if (expect_count[stream] < 0 || expect_count[stream] >= EXPECT_MAX) fail_now($sformatf("case %s: stream %0d has too many records for the bench", name, stream));
      lines = (expect_count[stream] == 0) ? 1 : expect_count[stream];
      $readmemh({folder, $sformatf("expect%0d.hex", stream)}, case_expect, stream * EXPECT_MAX);
      if (case_expect[stream * EXPECT_MAX + lines - 1][32] || !case_expect[stream * EXPECT_MAX + lines][32]) begin
        fail_now($sformatf("case %s: expect%0d.hex does not hold %0d words", name, stream, lines));
      end
    end

    // Parse the expected records of each stream
    for (int stream = 0; stream < 4; stream++) begin
      int index;
      index = 0;
      expect_retired[stream] = 0;
      expect_error[stream] = 1'b0;
      expect_synced[stream] = 1'b0;
      frame_first[stream] = -1;
      frame_second[stream] = -1;
      frame_count[stream] = 0;
      last_range_index = -1;
      last_range_address = 32'h0;
      last_range_count = 0;
      while (index < expect_count[stream]) begin
        logic [31:0] word;
        int length;
        bit is_range;
        word = case_expect[stream * EXPECT_MAX + index][31:0];
        length = (word[29:28] == 2'd2) ? 1 : 2;
        is_range = 1'b0;
        expect_start[stream * EXPECT_MAX + index] = 1'b1;
        if (word[31:30] != stream[1:0]) fail_now($sformatf("case %s: expect%0d word %0d names stream %0d", name, stream, index, word[31:30]));
        if (index + length > expect_count[stream]) fail_now($sformatf("case %s: expect%0d ends inside a record", name, stream));
        if (word[29:28] == 2'd0) begin
          logic [31:0] address;
          address = case_expect[stream * EXPECT_MAX + index + 1][31:0];
          is_range = 1'b1;
          expect_retired[stream] += longint'(word[15:0]);

          // Find two ranges in a row over one straight stretch of 1,000 or more instructions
          if (frame_first[stream] < 0 && last_range_index >= 0 && last_range_address == address && last_range_count >= 1000 && word[15:0] >= 1000) begin
            frame_first[stream] = last_range_index;
            frame_second[stream] = index;
            frame_count[stream] = int'(word[15:0]);
          end
          last_range_index = index;
          last_range_address = address;
          last_range_count = int'(word[15:0]);
        end
        if (word[29:28] == 2'd3) begin
          if (word[27]) begin
            expect_error[stream] = 1'b1;
            expect_synced[stream] = 1'b0;
          end else begin
            expect_synced[stream] = 1'b1;
          end
        end
        if (!is_range) last_range_index = -1;
        index += length;
      end
      expect_start[stream * EXPECT_MAX + expect_count[stream]] = 1'b1;
      if (!case_enables[stream] && expect_count[stream] != 0) fail_now($sformatf("case %s: disabled stream %0d has records", name, stream));
    end
    note($sformatf("case %s: %0d words, record words %0d %0d %0d %0d, enables %b, %s port", name, word_total,
                   expect_count[0], expect_count[1], expect_count[2], expect_count[3], case_enables, pick(case_port == LIVE, "live", "replay")));
  endtask

  // Share one word source between the trace ports
  int word_next = 0;
  int word_stop = 0;
  int word_first_stop = -1;
  int word_order [WORDS_MAX];
  int owner = NONE;
  int active_port = REPLAY;
  bit switching = 1'b0;
  int switch_to = NONE;
  bit sender_pause = 1'b0;
  bit filler_on_active = 1'b0;
  int filler_left = 0;
  longint input_taken = 0;
  logic [3:0] stream_enables = 4'h0;
  realtime word_time [WORDS_MAX];
  longint word_edge [WORDS_MAX];
  realtime last_take_time = 0.0;
  realtime last_progress_time = 0.0;

  function automatic logic [31:0] filler_word();
    logic [31:0] word;
    word = $urandom();
    word[25:24] = 2'd0;
    return word;
  endfunction

  function automatic bit offers_word(input int port);
    return owner == port && word_next < word_stop && rst_core_n && !sender_pause;
  endfunction

  function automatic bit offers_filler(input int port);
    if (!rst_core_n) return 1'b0;
    if (port != active_port) return 1'b1;
    if (owner == port) return 1'b0;
    return filler_on_active && filler_left > 0;
  endfunction

  // Keep the replay port shut from rst_core_n until the eighth clk_mem edge after its release
  // CCLK runs from clk_mem through a core reset, so every clk_mem edge is a CCLK edge. Edges
  // count from the release, which the bench never makes on a clk_mem edge. After a pulse
  // that ends before the fourth edge, the CCLK logic leaves reset before the switch
  // controller takes it, and replay_ready may rise from the third edge (PTD interface
  // specification, Resets).
  localparam int READY_EDGE = 8;
  localparam int SHORT_READY_EDGE = 3;
  localparam int SHORT_PULSE_EDGES = 4;
  bit release_window = 1'b0;
  longint assert_edge = 0;
  longint release_edge = 0;
  int early_edge = READY_EDGE;
  int core_releases = 0;
  int core_releases_checked = 0;

  always @(posedge rst_core_n) core_releases++;

  // Catch an early rise
  always @(posedge replay_ready) begin
    if (checks_on && release_window && rst_core_n && mem_edges < release_edge + early_edge) begin
      fail($sformatf("replay_ready rose on clk_mem edge %0d after the rst_core_n release, before edge %0d", mem_edges - release_edge, early_edge));
    end
  end

  initial begin : core_release_check
    // Check the resets run only
    wait (checks_on);
    if (test_name == "resets") begin
      forever begin
        // Open the window at the assertion
        if (rst_core_n) @(negedge rst_core_n);
        assert_edge = mem_edges;
        early_edge = READY_EDGE;
        release_window = 1'b1;
        #(SAMPLE_AHEAD);
        if (checks_on && !rst_core_n && replay_ready) fail("replay_ready is still high after rst_core_n fell");

        // Count edges from the release
        if (!rst_core_n) @(posedge rst_core_n);
        release_edge = mem_edges;
        if (release_edge - assert_edge < SHORT_PULSE_EDGES) early_edge = SHORT_READY_EDGE;
        if ($realtime - mem_rise_time < TOLERANCE || $realtime - mem_rise_time > MEM_PERIOD - TOLERANCE) begin
          fail_now("bench: rst_core_n released on a clk_mem edge, so the edge count is ambiguous");
        end
        while (rst_core_n && mem_edges < release_edge + READY_EDGE) @(posedge clk_mem);
        if (!rst_core_n) continue;

        // Check the rise on the eighth edge
        #(SAMPLE_AHEAD);
        if (checks_on && rst_core_n && active_port == REPLAY && !switching) begin
          if (!replay_ready) fail($sformatf("replay_ready is 0 after clk_mem edge %0d after the rst_core_n release, it must rise on it", READY_EDGE));
          core_releases_checked++;
        end
        release_window = 1'b0;
      end
    end
  end

  // Account for one word taken by a trace port
  function automatic void port_transfer(input int port, input bit holds_word, input logic [31:0] data, input longint edge_index);
    input_taken++;
    last_take_time = $realtime;
    if (checks_on && !switching && port != active_port) begin
      fail($sformatf("%s port took word %08h while the %s port is active", pick(port == LIVE, "live", "replay"), data, pick(active_port == LIVE, "live", "replay")));
    end

    // Take no replay word before replay_ready rises after a core reset
    if (checks_on && port == REPLAY && release_window && rst_core_n && edge_index <= release_edge + early_edge) begin
      fail($sformatf("replay port took word %08h on clk_mem edge %0d after the rst_core_n release, before replay_ready could rise on edge %0d",
                     data, edge_index - release_edge, early_edge));
    end

    // End a switch at the first word on the new port
    if (switching && port == switch_to) begin
      if (owner == active_port) owner = port;
      active_port = port;
      switching = 1'b0;
    end
    if (holds_word) begin
      last_progress_time = $realtime;
      if (word_next < word_total) begin
        word_time[word_next] = $realtime;
        word_edge[word_next] = edge_index;
      end
      word_next++;
    end else if (port == active_port && filler_on_active && filler_left > 0) begin
      filler_left--;
    end
  endfunction

  // Track a trace port held back by full queues
  int take_streak = 0;
  int held_cycles = 0;
  bit queues_full_seen = 1'b0;

  // Drive the live port
  initial begin : live_sender
    bit fire;
    bit holds_word;
    bit fresh;
    holds_word = 1'b0;
    forever begin
      @(live_sample);
      fire = live_valid && live_ready;
      if (checks_on && !rst_core_n && live_ready) fail("live_ready is high during rst_core_n");
      if (checks_on && rst_core_n && !switching && active_port != LIVE && live_ready) fail("live_ready is high in replay mode");
      if (active_port == LIVE && live_valid) take_streak = live_ready ? take_streak + 1 : 0;
      if (active_port == LIVE && live_valid && !live_ready && !rec_ready) begin
        held_cycles++;
        if (held_cycles >= 200) queues_full_seen = 1'b1;
      end else if (active_port == LIVE) begin
        held_cycles = 0;
      end
      @(posedge clk_live);
      if (fire) port_transfer(LIVE, holds_word, live_data, live_edges);
      #(DRIVE_DELAY);
      fresh = !live_valid || fire || holds_word;
      if (!live_valid || fire || active_port != LIVE || !rst_core_n) begin
        if (offers_word(LIVE)) begin
          live_data = case_words[word_order[word_next]][31:0];
          live_valid = 1'b1;
          holds_word = 1'b1;
        end else if (offers_filler(LIVE)) begin
          if (fresh) live_data = filler_word();
          live_valid = 1'b1;
          holds_word = 1'b0;
        end else begin
          live_valid = 1'b0;
          holds_word = 1'b0;
        end
      end
    end
  end

  // Drive the replay port
  initial begin : replay_sender
    bit fire;
    bit holds_word;
    bit fresh;
    holds_word = 1'b0;
    forever begin
      @(mem_sample);
      fire = replay_valid && replay_ready;
      if (checks_on && !rst_core_n && replay_ready) fail("replay_ready is high during rst_core_n");
      if (checks_on && rst_core_n && !switching && active_port != REPLAY && replay_ready) fail("replay_ready is high in live mode");
      if (active_port == REPLAY && replay_valid) take_streak = replay_ready ? take_streak + 1 : 0;
      if (active_port == REPLAY && replay_valid && !replay_ready && !rec_ready) begin
        held_cycles++;
        if (held_cycles >= 200) queues_full_seen = 1'b1;
      end else if (active_port == REPLAY) begin
        held_cycles = 0;
      end
      @(posedge clk_mem);
      if (fire) port_transfer(REPLAY, holds_word, replay_data, mem_edges);
      #(DRIVE_DELAY);
      fresh = !replay_valid || fire || holds_word;
      if (!replay_valid || fire || active_port != REPLAY || !rst_core_n) begin
        if (offers_word(REPLAY)) begin
          replay_data = case_words[word_order[word_next]][31:0];
          replay_valid = 1'b1;
          holds_word = 1'b1;
        end else if (offers_filler(REPLAY)) begin
          if (fresh) replay_data = filler_word();
          replay_valid = 1'b1;
          holds_word = 1'b0;
        end else begin
          replay_valid = 1'b0;
          holds_word = 1'b0;
        end
      end
    end
  end

  // Check that trace port ready changes only at CCLK edges
  realtime switch_rise [2];
  realtime switch_edge [2];
  bit switch_rise_on_clock [2];
  bit live_fall_pending = 1'b0;
  bit replay_fall_pending = 1'b0;
  realtime cclk_output_time = -100.0;
  realtime core_reset_fall = -100.0;
  int core_reset_events = 0;

  // Set by rst_core_n and cleared by the first CTRL write that enables a
  // stream: in between no stream is enabled, so the refill port sees no
  // request (the PTD specification's interface Resets: rst_core_n resets
  // the refill FIFOs).
  bit streams_off_since_core = 1'b0;
  int mem_reset_events = 0;
  int host_reset_events = 0;

  // Note the clk_mem edge before rst_core_n asserts
  // A request at the refill port when rst_core_n asserts, or loaded on one of
  // the first two clk_mem edges of the reset, stays until the capture buffer
  // takes it. Any other request needs a stream enabled since the reset.
  longint core_assert_mem_edge = -100;
  longint request_load_edge = 0;
  bit request_carried = 1'b0;
  int carried_requests = 0;

  always @(negedge rst_core_n) begin
    core_reset_fall = $realtime;
    core_assert_mem_edge = mem_edges;
    core_reset_events++;
  end

  always @(negedge rst_mem_n) mem_reset_events++;

  always @(negedge rst_host_n) host_reset_events++;

  always @(live_ready or replay_ready) begin
    if (checks_on && rst_core_n && $realtime != core_reset_fall) begin
      bit at_live;
      bit at_mem;
      at_live = ($realtime - live_rise_time) < TOLERANCE;
      at_mem = ($realtime - mem_rise_time) < TOLERANCE;

      // Let live_ready fall at step 1 of a forced release
      // Off a stopped clk_live the old source gives no CCLK edge, and the
      // live gate enable that qualifies live_ready falls on a falling clk_mem
      // edge. This change is no CCLK edge, so the phase check skips it.
      if (live_stopped && !live_ready && live_fall_pending && !at_live && !at_mem
          && ($realtime - mem_fall_time) < TOLERANCE) begin
        live_fall_pending = 1'b0;
        replay_fall_pending = replay_ready;
      end else begin
        if (!at_live && !at_mem) fail($sformatf("trace port ready changed (live %0b, replay %0b) away from any clk_live or clk_mem rising edge", live_ready, replay_ready));

        // Two CCLK rising edges closer than two minimum phases mean a short phase
        if ($realtime - cclk_output_time > TOLERANCE && $realtime - cclk_output_time < 2.0 * PHASE_MIN) begin
          fail($sformatf("trace port ready changed at CCLK edges %0.3f ns apart, so a CCLK phase was shorter than %0.1f ns", $realtime - cclk_output_time, PHASE_MIN));
        end
        cclk_output_time = $realtime;

        // Check that the old port's ready falls on its own running clock
        if (switching && switch_to == REPLAY && !live_ready && live_fall_pending && !live_stopped) begin
          if (!at_live) fail("live_ready fell during a switch away from a clk_live rising edge");
        end
        if (switching && switch_to == LIVE && !replay_ready && replay_fall_pending) begin
          if (!at_mem) fail("replay_ready fell during a switch away from a clk_mem rising edge");
        end
        live_fall_pending = live_ready;
        replay_fall_pending = replay_ready;

        // Note the first CCLK edge of a switch that can only come from the new source
        if (switching && switch_edge[switch_to] < 0.0) begin
          bit new_edge;
          bit old_edge;
          new_edge = pick_bit(switch_to == LIVE, at_live, at_mem);
          old_edge = pick_bit(switch_to == LIVE, at_mem && rst_core_n, at_live && !live_stopped);
          if (new_edge && !old_edge) switch_edge[switch_to] = $realtime;
        end
      end
    end
  end

  // Record the first ready rise on the new port of a switch
  always @(posedge live_ready) begin
    if (switching && switch_to == LIVE && switch_rise[LIVE] < 0.0) begin
      switch_rise[LIVE] = $realtime;
      switch_rise_on_clock[LIVE] = ($realtime - live_rise_time) < TOLERANCE;
    end
  end

  always @(posedge replay_ready) begin
    if (switching && switch_to == REPLAY && switch_rise[REPLAY] < 0.0) begin
      switch_rise[REPLAY] = $realtime;
      switch_rise_on_clock[REPLAY] = ($realtime - mem_rise_time) < TOLERANCE;
    end
  end

  // Count signs of CCLK activity
  // A record counts when the FIFO was seen empty after the probe time, so that the builder wrote it since.
  realtime probe_time = 1.0e12;
  int probe_records = 0;
  int probe_requests = 0;

  // Set the capture buffer's pace
  int refill_ready_percent = 100;
  int refill_delay_min = 1;
  int refill_delay_max = 4;
  int refill_gap_percent = 0;
  bit refill_pause = 1'b0;

  // Track capture buffer requests
  int queue_stream [8];
  logic [25:0] queue_line [8];
  bit queue_asked_again [8];
  int queue_head = 0;
  int queue_count = 0;
  bit outstanding [4];
  longint refill_requests [4];
  longint lines_served = 0;
  longint line_end_edge = -1;
  int response_wait = -1;
  int response_beat = 0;
  bit reask_pending [4];
  logic [25:0] reask_line [4];
  int reasks_served = 0;
  bit miss_under_hold_seen = 1'b0;
  int miss_hold_cycles = 0;

  function automatic logic [63:0] image_beat(input int stream, input logic [25:0] line, input int beat);
    logic [31:0] address;
    logic [31:0] offset;
    address = {line, 6'b0} + 32'(beat * 8);
    offset = address - image_base[stream];
    if (offset < 32'(IMAGE_LINES * 8)) return case_image[stream * IMAGE_LINES + int'(offset >> 3)][63:0];
    return 64'h0;
  endfunction

  // Abandon every accepted request, as the contract asks at rst_mem_n
  function automatic void refill_abandon();

    // Expect each cut request again, unless the core is in reset too
    for (int i = 0; i < queue_count && rst_core_n; i++) begin
      int slot;
      slot = (queue_head + i) % 8;
      if (!reask_pending[queue_stream[slot]]) begin
        reask_pending[queue_stream[slot]] = 1'b1;
        reask_line[queue_stream[slot]] = queue_line[slot];
      end
    end
    for (int stream = 0; stream < 4; stream++) outstanding[stream] = 1'b0;
    queue_count = 0;
    response_wait = -1;
    response_beat = 0;
    refill_req_ready = 1'b0;
    refill_rsp_valid = 1'b0;
    refill_rsp_last = 1'b0;
  endfunction

  always @(negedge rst_mem_n) begin
    if (checks_on) refill_abandon();
  end

  // Name the lines that the walkers of a directed case need
  bit line_check_on = 1'b0;
  logic [25:0] needed_line [4][2];
  bit needed_valid [4][2];

  function automatic bit line_needed(input int stream, input logic [25:0] line);
    for (int i = 0; i < 2; i++) begin
      if (needed_valid[stream][i] && (line == needed_line[stream][i] || line == needed_line[stream][i] + 26'd1)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Accept one refill request
  function automatic void refill_accept(input int stream, input logic [25:0] line);
    int slot;
    bit again;
    again = 1'b0;
    if (outstanding[stream]) fail($sformatf("stream %0d made a refill request for line %07h while its request for another line is outstanding", stream, line));
    if (line_check_on && !request_carried && !line_needed(stream, line)) fail($sformatf("stream %0d asked for line %07h, which no walker needs", stream, line));
    if (queue_count >= 4) fail($sformatf("more than four refill requests outstanding (stream %0d line %07h)", stream, line));
    if (reask_pending[stream]) begin
      if (line != reask_line[stream]) begin
        fail($sformatf("stream %0d asked for line %07h after rst_mem_n, but was waiting for line %07h", stream, line, reask_line[stream]));
      end
      reask_pending[stream] = 1'b0;
      reasks_served++;
      again = 1'b1;
    end
    if (queue_count >= 8) fail_now("capture buffer model overflow");
    slot = (queue_head + queue_count) % 8;
    queue_stream[slot] = stream;
    queue_line[slot] = line;
    queue_asked_again[slot] = again;
    queue_count++;
    outstanding[stream] = 1'b1;

    // Count no request from before rst_core_n, which cleared the counters
    if (request_carried) begin
      carried_requests++;
      note($sformatf("refill request of stream %0d for line %07h from before rst_core_n taken", stream, line));
    end else begin
      refill_requests[stream]++;
    end
    if ($realtime > probe_time + 100.0) probe_requests++;
  endfunction

  // Model the capture buffer on the refill port
  initial begin : capture_buffer
    bit request_fire;
    bit response_fire;
    int stream;
    logic [25:0] line;
    bit waiting;
    int waiting_stream;
    logic [25:0] waiting_line;
    int waiting_events;
    int waiting_core_events;
    bit request_new;
    waiting = 1'b0;
    waiting_stream = 0;
    waiting_line = 26'h0;
    waiting_events = 0;
    waiting_core_events = 0;
    forever begin
      @(mem_sample);
      request_fire = refill_req_valid && refill_req_ready;
      response_fire = refill_rsp_valid && refill_rsp_ready;
      stream = int'(refill_req_stream);
      line = refill_req_line;

      // Note the clk_mem edge that raised the request
      request_new = refill_req_valid && !waiting;
      if (request_new) request_load_edge = mem_edges;
      request_carried = refill_req_valid && request_load_edge <= core_assert_mem_edge + 2;

      // Check the request side of the port
      // A valid stays high with its data stable until the transfer, also through rst_core_n.
      if (checks_on) begin
        if (!rst_mem_n && refill_req_valid) fail("refill_req_valid is high during rst_mem_n");
        if (!rst_mem_n && refill_rsp_ready) fail("refill_rsp_ready is high during rst_mem_n");
        if (request_new && streams_off_since_core && !request_carried) begin
          fail($sformatf("stream %0d asked for line %07h on clk_mem edge %0d after rst_core_n asserted, with no stream enabled since",
                         stream, line, mem_edges - core_assert_mem_edge));
        end
        if (waiting && waiting_events == mem_reset_events) begin
          if (!refill_req_valid) begin
            fail($sformatf("refill_req_valid fell before its transfer (stream %0d line %07h)%s", waiting_stream, waiting_line,
                           pick(waiting_core_events != core_reset_events, ", across rst_core_n", "")));
          end else if (stream != waiting_stream || line != waiting_line) begin
            fail("refill request changed while it waited for refill_req_ready");
          end
        end
      end
      waiting = refill_req_valid && !refill_req_ready && rst_mem_n;
      waiting_stream = stream;
      waiting_line = line;
      waiting_events = mem_reset_events;
      waiting_core_events = core_reset_events;

      // Note a miss that waits while the replay port is held back
      if (queue_count > 0 && active_port == REPLAY && replay_valid && !replay_ready && rst_core_n) begin
        miss_hold_cycles++;
        if (miss_hold_cycles >= 16) miss_under_hold_seen = 1'b1;
      end else begin
        miss_hold_cycles = 0;
      end

      @(posedge clk_mem);
      if (rst_mem_n) begin
        if (request_fire) refill_accept(stream, line);
        if (response_fire) begin
          response_beat++;
          if (response_beat == 8) begin
            outstanding[queue_stream[queue_head]] = 1'b0;
            queue_head = (queue_head + 1) % 8;
            queue_count--;
            response_beat = 0;
            response_wait = -1;
            lines_served++;
            line_end_edge = mem_edges;
          end
        end
      end
      #(DRIVE_DELAY);

      // Drive the next cycle
      if (!rst_mem_n) begin
        refill_req_ready = 1'b0;
        refill_rsp_valid = 1'b0;
        refill_rsp_last = 1'b0;
      end else begin
        refill_req_ready = ($urandom_range(99, 0) < refill_ready_percent);
        if (!refill_rsp_valid || response_fire) begin
          refill_rsp_valid = 1'b0;
          refill_rsp_last = 1'b0;
          if (queue_count > 0 && !refill_pause) begin
            if (response_wait < 0) response_wait = $urandom_range(refill_delay_max, refill_delay_min);
            if (response_wait > 0) begin
              response_wait--;
            end else if (response_beat > 0 && $urandom_range(99, 0) < refill_gap_percent) begin
              refill_rsp_valid = 1'b0;
            end else begin
              refill_rsp_valid = 1'b1;
              refill_rsp_data = image_beat(queue_stream[queue_head], queue_line[queue_head], response_beat);
              refill_rsp_last = (response_beat == 7);
            end
          end
        end
      end
    end
  end

  // Track records per stream
  bit checker_armed = 1'b0;
  int received [4];
  bit stream_broken [4];
  bit gap_mode [4];
  bit prefix_only [4];
  int gap_start [4];
  int tail_count [4];
  logic [31:0] tail_words [4 * EXPECT_MAX];
  int parse_stream = 0;
  bit parse_second = 1'b0;
  longint record_words_total = 0;
  realtime seen_time [4 * EXPECT_MAX];
  realtime low_time [4 * EXPECT_MAX];
  realtime last_record_time [4];
  int arrival_count = 0;
  int arrival_stream [ARRIVALS_MAX];
  bit arrival_long [ARRIVALS_MAX];
  realtime arrival_seen [ARRIVALS_MAX];

  function automatic void arm_checker();
    for (int stream = 0; stream < 4; stream++) begin
      received[stream] = 0;
      stream_broken[stream] = 1'b0;
      gap_mode[stream] = 1'b0;
      prefix_only[stream] = 1'b0;
      gap_start[stream] = 0;
      tail_count[stream] = 0;
      last_record_time[stream] = 0.0;
    end
    parse_second = 1'b0;
    arrival_count = 0;
    checker_armed = 1'b1;
  endfunction

  // Check one record word against the case
  function automatic void record_word(input logic [31:0] word, input realtime seen, input realtime low);
    int stream;
    bit first;
    int index;
    first = !parse_second;
    if (first) begin
      stream = int'(word[31:30]);
      parse_stream = stream;
      parse_second = (word[29:28] != 2'd2);
    end else begin
      stream = parse_stream;
      parse_second = 1'b0;
    end
    record_words_total++;
    if (low > probe_time) probe_records++;
    last_record_time[stream] = seen;
    last_progress_time = $realtime;
    if (arrival_count < ARRIVALS_MAX) begin
      arrival_stream[arrival_count] = stream;
      arrival_long[arrival_count] = first && word[29:28] != 2'd2;
      arrival_seen[arrival_count] = seen;
      arrival_count++;
    end
    if (!checker_armed) begin
      fail($sformatf("record word %08h arrived with no case running", word));
      return;
    end
    if (gap_mode[stream]) begin
      if (tail_count[stream] < EXPECT_MAX) tail_words[stream * EXPECT_MAX + tail_count[stream]] = word;
      tail_count[stream]++;
      return;
    end
    index = received[stream];
    if (index >= expect_count[stream]) begin
      if (!stream_broken[stream]) fail($sformatf("stream %0d: extra record word %08h after all %0d expected words", stream, word, expect_count[stream]));
      stream_broken[stream] = 1'b1;
    end else if (word !== case_expect[stream * EXPECT_MAX + index][31:0] || first != expect_start[stream * EXPECT_MAX + index]) begin
      if (!stream_broken[stream]) begin
        fail($sformatf("stream %0d record word %0d (%s word of a record): expected %08h, seen %08h", stream, index,
                       pick(first, "first", "second"), case_expect[stream * EXPECT_MAX + index][31:0], word));

        // Name a two-word record split by another stream's record
        if (!first) begin
          int other;
          other = int'(word[31:30]);
          if (other != stream && received[other] < expect_count[other] && !gap_mode[other]
              && word == case_expect[other * EXPECT_MAX + received[other]][31:0]) begin
            fail($sformatf("the word is stream %0d's next record, so a two-word record of stream %0d was split", other, stream));
          end
        end
      end
      stream_broken[stream] = 1'b1;
    end
    if (index < EXPECT_MAX) begin
      seen_time[stream * EXPECT_MAX + index] = seen;
      low_time[stream * EXPECT_MAX + index] = low;
    end
    received[stream]++;
  endfunction

  // Open a gap in each stream at rst_host_n, which discards the records in the FIFO
  function automatic void checker_host_reset();
    for (int stream = 0; stream < 4; stream++) begin
      if (!gap_mode[stream]) begin
        gap_mode[stream] = 1'b1;
        gap_start[stream] = received[stream] + ((parse_second && parse_stream == stream) ? 1 : 0);
        tail_count[stream] = 0;
      end
    end
    parse_second = 1'b0;
  endfunction

  function automatic bit stream_done(input int stream);
    int start;
    if (prefix_only[stream]) return 1'b1;
    if (!gap_mode[stream]) return received[stream] >= expect_count[stream];
    if (expect_count[stream] == gap_start[stream]) return 1'b1;
    if (tail_count[stream] < 1 || tail_count[stream] > EXPECT_MAX) return 1'b0;
    start = expect_count[stream] - tail_count[stream];
    if (start < 0 || !expect_start[stream * EXPECT_MAX + start]) return 1'b0;
    return tail_words[stream * EXPECT_MAX + tail_count[stream] - 1] == case_expect[stream * EXPECT_MAX + expect_count[stream] - 1][31:0];
  endfunction

  function automatic bit records_done();
    for (int stream = 0; stream < 4; stream++) begin
      if (!stream_done(stream)) return 1'b0;
    end
    return !parse_second;
  endfunction

  // Compare every stream with the case at its end
  function automatic void check_records();
    for (int stream = 0; stream < 4; stream++) begin
      if (prefix_only[stream]) begin
        if (!expect_start[stream * EXPECT_MAX + received[stream]]) fail($sformatf("stream %0d: its records stopped inside a record when it was disabled", stream));
        note($sformatf("stream %0d: %0d of %0d record words before it was disabled", stream, received[stream], expect_count[stream]));
      end else if (!gap_mode[stream]) begin
        if (received[stream] != expect_count[stream]) fail($sformatf("stream %0d: %0d of %0d record words received", stream, received[stream], expect_count[stream]));
      end else begin
        int start;
        start = expect_count[stream] - tail_count[stream];
        if (start < gap_start[stream]) begin
          fail($sformatf("stream %0d: %0d record words after rst_host_n, more than the %0d the case has left", stream, tail_count[stream], expect_count[stream] - gap_start[stream]));
        end else if (!expect_start[stream * EXPECT_MAX + start]) begin
          fail($sformatf("stream %0d: the records after rst_host_n start inside a record (word %0d)", stream, start));
        end else begin
          for (int i = 0; i < tail_count[stream]; i++) begin
            if (tail_words[stream * EXPECT_MAX + i] != case_expect[stream * EXPECT_MAX + start + i][31:0]) begin
              fail($sformatf("stream %0d record word %0d after rst_host_n: expected %08h, seen %08h", stream, start + i,
                             case_expect[stream * EXPECT_MAX + start + i][31:0], tail_words[stream * EXPECT_MAX + i]));
              break;
            end
          end
          note($sformatf("stream %0d: %0d record words before rst_host_n, %0d discarded, %0d after", stream, gap_start[stream], start - gap_start[stream], tail_count[stream]));
        end
      end
    end
    if (parse_second) fail("the record port stopped inside a two-word record");
  endfunction

  // Set the host's pace
  int host_mode = HOST_STEADY;
  int host_low_left = 0;
  int hold_stream = -1;
  int hold_from = 0;
  int hold_until = 0;

  function automatic logic host_ready_next();
    if (hold_stream >= 0 && received[hold_stream] >= hold_from && received[hold_stream] < hold_until) return 1'b1;
    if (host_mode == HOST_STEADY) return 1'b1;
    if (host_mode == HOST_HELD) return 1'b0;
    if (host_low_left > 0) begin
      host_low_left--;
      return 1'b0;
    end
    if ($urandom_range(99, 0) < 3) begin
      host_low_left = $urandom_range(5, 0);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Receive records on the host side
  initial begin : host_receiver
    bit fire;
    bit valid;
    logic [31:0] word;
    bit waiting;
    logic [31:0] waiting_word;
    int waiting_events;
    realtime edge_time;
    realtime head_seen;
    realtime last_low;
    bit head_visible;
    waiting = 1'b0;
    waiting_word = 32'h0;
    waiting_events = 0;
    head_seen = 0.0;
    last_low = 0.0;
    head_visible = 1'b0;
    forever begin
      @(host_sample);
      valid = rec_valid;
      word = rec_data;
      fire = valid && rec_ready;
      if (checks_on) begin
        if ((!rst_host_n || !rst_core_n) && valid) fail("rec_valid is high during rst_host_n or rst_core_n");
        if (waiting && waiting_events == host_reset_events + core_reset_events) begin
          if (!valid) fail($sformatf("rec_valid fell before the host took word %08h", waiting_word));
          else if (word != waiting_word) fail($sformatf("rec_data changed from %08h to %08h while rec_ready was low", waiting_word, word));
        end
      end
      waiting = valid && !rec_ready && rst_host_n && rst_core_n;
      waiting_word = word;
      waiting_events = host_reset_events + core_reset_events;
      @(posedge hclk);
      edge_time = $realtime;

      // Track when each word became visible and when the FIFO was last seen empty
      if (!valid) begin
        last_low = edge_time;
        head_visible = 1'b0;
      end else if (!head_visible) begin
        head_seen = edge_time;
        head_visible = 1'b1;
      end
      if (fire && checks_on) begin
        record_word(word, head_seen, last_low);
        head_visible = 1'b0;
      end
      #(DRIVE_DELAY);
      rec_ready = rst_host_n ? host_ready_next() : 1'b0;
    end
  end

  // Track register accesses
  bit reg_pending = 1'b0;
  int reg_latency = 0;
  realtime reg_ack_rise_time = 0.0;

  always @(posedge reg_ack) reg_ack_rise_time = $realtime;

  // Check that reg_ack answers requests only, for one cycle
  initial begin : register_monitor
    bit previous_ack;
    previous_ack = 1'b0;
    forever begin
      @(host_sample);
      if (checks_on) begin
        if (!rst_host_n && reg_ack) fail("reg_ack is high during rst_host_n");
        if (!rst_core_n && reg_ack) fail("reg_ack is high during rst_core_n");
        if (reg_ack && previous_ack) fail("reg_ack stayed high for two cycles");
        if (reg_ack && !reg_pending && rst_host_n) fail("reg_ack rose without a request");
      end
      previous_ack = reg_ack;
      @(posedge hclk);
    end
  end

  // Pass register accesses to one master process, which keeps the generated code small
  bit call_busy = 1'b0;
  bit call_write = 1'b0;
  logic [5:0] call_address = 6'h0;
  logic [31:0] call_data = 32'h0;
  logic [31:0] call_result = 32'h0;
  bit call_keep = 1'b0;
  int call_extra = 0;
  bit call_now = 1'b0;

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            input bit keep, input int extra, input bit now);
    call_write = write;
    call_address = address;
    call_data = data;
    call_keep = keep;
    call_extra = extra;
    call_now = now;
    call_busy = 1'b1;
    wait (!call_busy);
    read_data = call_result;
  endtask

  // Make one register access, keeping reg_req high when another follows
  initial begin : register_master
    int edges;
    bit acked;
    logic [31:0] sampled;
    forever begin
      wait (call_busy);
      if (!reg_req && !call_now) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
      end
      reg_req = 1'b1;
      reg_write = call_write;
      reg_addr = call_address;
      reg_wdata = call_write ? call_data : $urandom();
      reg_pending = 1'b1;
      edges = 0;
      acked = 1'b0;
      sampled = 32'h0;
      while (!acked) begin
        @(host_sample);
        acked = reg_ack;
        sampled = reg_rdata;
        @(posedge hclk);
        edges++;
        if (!acked && edges > 6 + call_extra) begin
          fail_now($sformatf("no reg_ack for the %s of address %02h after %0d cycles", pick(call_write, "write", "read"), call_address, edges));
        end
      end
      reg_pending = 1'b0;
      #(DRIVE_DELAY);
      if (!call_keep) begin
        reg_req = 1'b0;
        reg_write = 1'b0;
      end

      // Hold every access to one latency
      if (call_extra == 0) begin
        if (reg_latency == 0) begin
          if (edges < 2 || edges > 3) fail($sformatf("reg_ack came %0d cycles after the request cycle, not one cycle after the PTD saw it", edges - 1));
          reg_latency = edges;
          note($sformatf("reg_ack comes in cycle %0d after the request's first cycle", edges - 1));
        end else if (edges != reg_latency) begin
          fail($sformatf("reg_ack came %0d cycles after the request, other accesses took %0d", edges - 1, reg_latency - 1));
        end
      end else if (reg_latency != 0 && edges > reg_latency + call_extra) begin
        fail($sformatf("reg_ack came %0d cycles after a request made at a reset release", edges - 1));
      end
      call_result = sampled;
      call_busy = 1'b0;
    end
  end

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value, 1'b0, 0, 1'b0);
  endtask

  // Read a register from the release of rst_core_n
  // The register port takes no access before the third hclk edge after the
  // release, so the read may take two cycles more than others.
  task automatic read_at_core_release(input logic [5:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value, 1'b0, 2, 1'b1);
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored, 1'b0, 0, 1'b0);
  endtask

  // Wait on clocks and progress
  task automatic host_cycles(input int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  function automatic real cclk_period();
    return active_port == LIVE ? live_period : MEM_PERIOD;
  endfunction

  function automatic logic [31:0] control_word(input int port, input logic [3:0] enables);
    return {24'h0, enables, 3'b000, port == REPLAY};
  endfunction

  function automatic void dump_state();
    note($sformatf("words %0d of %0d taken, owner %0d, active port %0d, switching %0b, clk_live %s",
                   word_next, word_total, owner, active_port, switching, pick(live_stopped, "stopped", "running")));
    for (int stream = 0; stream < 4; stream++) begin
      note($sformatf("stream %0d: %0d of %0d record words%s, refill outstanding %0b", stream, received[stream], expect_count[stream],
                     gap_mode[stream] ? $sformatf(" (%0d after rst_host_n)", tail_count[stream]) : "", outstanding[stream]));
    end
    note($sformatf("live valid %0b ready %0b, replay valid %0b ready %0b, rec valid %0b ready %0b, refill request valid %0b, capture buffer queue %0d, lines served %0d",
                   live_valid, live_ready, replay_valid, replay_ready, rec_valid, rec_ready, refill_req_valid, queue_count, lines_served));
  endfunction

  // Print the registers that show where a stalled case stands
  task automatic dump_registers();
    logic [31:0] value;
    reg_read(STATUS, value);
    note($sformatf("STATUS %08h", value));
    reg_read(INPUT_WORDS, value);
    note($sformatf("INPUT_WORDS %0d (ports took %0d)", value, input_taken));
    reg_read(RECORD_WORDS, value);
    note($sformatf("RECORD_WORDS %0d (host received %0d)", value, record_words_total));
    for (int stream = 0; stream < 4; stream++) begin
      logic [31:0] retired;
      reg_read(RETIRED0 + 6'(stream), retired);
      reg_read(MISSES0 + 6'(stream), value);
      note($sformatf("stream %0d: RETIRED %0d, MISSES %0d, refill requests seen %0d", stream, retired, value, refill_requests[stream]));
    end
  endtask

  task automatic do_wait_words(input int target, input real limit_ns, input string label);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (word_next < target) begin
      @(posedge hclk);
      if ($realtime > deadline) begin
        dump_state();
        fail_now($sformatf("%s: words stopped at %0d of %0d", label, word_next, target));
      end
    end
    #(DRIVE_DELAY);
  endtask

  task automatic do_wait_case_done(input real limit_ns, input string label);
    realtime deadline;
    realtime report;
    deadline = $realtime + limit_ns;
    report = $realtime + 50000.0;
    while (word_next < word_total || !records_done()) begin
      @(posedge hclk);
      if ($realtime > report) begin
        note($sformatf("%s: words %0d of %0d, record words %0d %0d %0d %0d", label, word_next, word_total, received[0], received[1], received[2], received[3]));
        report = $realtime + 50000.0;
      end
      if ($realtime > deadline) begin
        dump_state();
        fail_now($sformatf("%s: case %s did not finish within %0.0f ns", label, case_name, limit_ns));
      end
      if ($realtime - last_progress_time > 100000.0 && $realtime - case_start_time > 100000.0) begin
        dump_state();
        dump_registers();
        fail_now($sformatf("%s: case %s stalled, no word taken and no record for 100 us", label, case_name));
      end
    end

    // Let extra records show
    host_cycles(200);
    note($sformatf("%s: case %s done, %0d words taken, %0d record words", label, case_name, word_total, record_words_total));
  endtask

  // Switch CCLK and measure the switch at the ports
  real switch_worst = 0.0;
  int switch_count = 0;

  // Let the queues drain, then wait until the active port takes 16 words in a row
  task automatic do_prime_inputs(input string label);
    realtime deadline;
    if (owner != active_port || word_next >= word_stop) return;
    sender_pause = 1'b1;
    host_cycles(80);
    take_streak = 0;
    sender_pause = 1'b0;
    deadline = $realtime + 4000.0;
    while (take_streak < 16 && word_next < word_stop) begin
      @(posedge hclk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: the active port did not take 16 words in a row within 4 us, so the queues stayed full", label));
        break;
      end
    end
    #(DRIVE_DELAY);
  endtask

  task automatic do_switch_mode(input int port, input string label);
    realtime deadline;
    realtime write_time;
    realtime first_edge;
    real elapsed;
    if (active_port == port) return;

    // Switch while words flow at full rate, unless the old clock has stopped
    if (!(active_port == LIVE && live_stopped)) do_prime_inputs(label);
    switch_rise[port] = -1.0;
    switch_edge[port] = -1.0;
    switch_rise_on_clock[port] = 1'b0;
    switch_to = port;
    switching = 1'b1;
    reg_write_word(CTRL, control_word(port, stream_enables));
    write_time = reg_ack_rise_time;
    deadline = $realtime + 4000.0;
    while (switching) begin
      @(posedge hclk);
      if ($realtime > deadline) begin
        dump_state();
        fail_now($sformatf("switch %s: the new port took no word within 4 us", label));
      end
    end
    #(DRIVE_DELAY);

    // Time the switch from the hclk edge that wrote CTRL to the first sign of a CCLK edge from the new source
    // The write takes place at the hclk edge that raises reg_ack. A CCLK edge from the new source shows as the new
    // port's ready rising, or as a trace port ready changing at an edge of the new clock alone, so the measured time
    // can only be later than the true one.
    first_edge = switch_rise[port];
    if (switch_edge[port] >= 0.0 && switch_edge[port] < first_edge) first_edge = switch_edge[port];
    elapsed = first_edge - write_time;
    if (first_edge < write_time) begin
      fail($sformatf("switch %s: a CCLK edge from the new source showed before the CTRL write", label));
    end else begin
      note($sformatf("switch %s: first CCLK edge from the new source seen %0.3f ns (%0.2f clk_mem cycles) after the CTRL write edge, new port ready rose at %0.3f ns",
                     label, elapsed, elapsed / MEM_PERIOD, switch_rise[port] - write_time));
      if (elapsed > SWITCH_LIMIT) fail($sformatf("switch %s took %0.3f ns, more than 8 clk_mem cycles", label, elapsed));
      if (elapsed > switch_worst) switch_worst = elapsed;
    end
    if (!switch_rise_on_clock[port]) fail($sformatf("switch %s: the new port's ready rose away from a rising edge of its own clock", label));
    switch_count++;
  endtask

  // Set the stream enables and wait until the core has taken them
  task automatic do_set_enables(input logic [3:0] enables);
    logic [31:0] status;
    logic [31:0] ignored;
    int polls;
    bit changed;
    changed = (enables != stream_enables);
    stream_enables = enables;
    if (enables != 4'h0) streams_off_since_core = 1'b0;
    reg_access(1'b1, CTRL, control_word(active_port, enables), ignored, 1'b1, 0, 1'b0);
    reg_access(1'b0, STATUS, 32'h0, status, 1'b0, 0, 1'b0);
    if (changed && !status[3]) fail($sformatf("CONFIG_PENDING is 0 in the access right after a CTRL write that changed STREAM_EN to %b", enables));
    polls = 0;
    while (status[3]) begin
      reg_read(STATUS, status);
      polls++;
      if (polls > 100) fail_now("CONFIG_PENDING stayed 1 for 100 reads");
    end
  endtask

  // Track figures and counters across a case
  longint retired_floor [4];
  int passes_since_reset = 0;
  bit mem_reset_since_core = 1'b0;
  bit disable_since_core = 1'b0;

  function automatic void on_core_reset();
    active_port = REPLAY;
    switching = 1'b0;
    owner = NONE;
    stream_enables = 4'h0;
    input_taken = 0;
    checker_armed = 1'b0;
    parse_second = 1'b0;
    record_words_total = 0;
    filler_on_active = 1'b0;
    filler_left = 0;
    passes_since_reset = 0;
    mem_reset_since_core = 1'b0;
    disable_since_core = 1'b0;
    streams_off_since_core = 1'b1;
    for (int stream = 0; stream < 4; stream++) begin
      refill_requests[stream] = 0;
      retired_floor[stream] = 0;
      reask_pending[stream] = 1'b0;
    end
  endfunction

  // Start a case on a port
  realtime case_start_time = 0.0;

  task automatic do_start_case(input string name, input int port);
    if (name != case_name) do_load_case(name);
    arm_checker();
    if (active_port != port) do_switch_mode(port, pick(port == LIVE, "replay->live before the case", "live->replay before the case"));
    do_set_enables(case_enables);
    word_next = 0;
    word_stop = (word_first_stop >= 0) ? word_first_stop : word_total;
    owner = port;
    case_start_time = $realtime;
    note($sformatf("case %s started on the %s port", name, pick(port == LIVE, "live", "replay")));
  endtask

  // Run the loaded case again after disabling every stream
  task automatic do_restart_case(input int port);
    owner = NONE;
    do_set_enables(4'h0);
    arm_checker();
    if (active_port != port) do_switch_mode(port, "before the rerun");
    do_set_enables(case_enables);
    word_next = 0;
    word_stop = word_total;
    owner = port;
    case_start_time = $realtime;
    note($sformatf("case %s restarted on the %s port", case_name, pick(port == LIVE, "live", "replay")));
  endtask

  // Count a finished pass of the case
  function automatic void count_pass();
    passes_since_reset++;
    for (int stream = 0; stream < 4; stream++) retired_floor[stream] += expect_retired[stream];
  endfunction

  // Count a pass in which some streams were disabled part way, from the records they gave
  function automatic void count_partial_pass();
    passes_since_reset++;
    for (int stream = 0; stream < 4; stream++) begin
      if (!prefix_only[stream]) begin
        retired_floor[stream] += expect_retired[stream];
      end else begin
        for (int index = 0; index < received[stream] && index < expect_count[stream]; index++) begin
          logic [31:0] word;
          word = case_expect[stream * EXPECT_MAX + index][31:0];
          if (expect_start[stream * EXPECT_MAX + index] && word[29:28] == 2'd0) retired_floor[stream] += longint'(word[15:0]);
        end
      end
    end
  endfunction

  // Check the counters against what the ports saw
  task automatic do_check_counters(input bit records_exact);
    logic [31:0] value;
    host_cycles(SNAPSHOT_CYCLES + CROSSING_CYCLES);
    reg_read(INPUT_WORDS, value);
    if (value != 32'(input_taken)) fail($sformatf("INPUT_WORDS reads %0d, the trace ports took %0d words", value, input_taken));
    reg_read(RECORD_WORDS, value);
    if (records_exact && value != 32'(record_words_total)) fail($sformatf("RECORD_WORDS reads %0d, the host received %0d", value, record_words_total));
    if (!records_exact && value < 32'(record_words_total)) fail($sformatf("RECORD_WORDS reads %0d, below the %0d the host received", value, record_words_total));
    for (int stream = 0; stream < 4; stream++) begin
      reg_read(RETIRED0 + 6'(stream), value);
      if (longint'(value) < retired_floor[stream] || longint'(value) > retired_floor[stream] + 65535 * passes_since_reset) begin
        fail($sformatf("RETIRED%0d reads %0d, the records hold %0d instructions", stream, value, retired_floor[stream]));
      end
      reg_read(MISSES0 + 6'(stream), value);
      if (!mem_reset_since_core && !disable_since_core && value != 32'(refill_requests[stream])) begin
        fail($sformatf("MISSES%0d reads %0d, the refill port saw %0d requests of stream %0d", stream, value, refill_requests[stream], stream));
      end

      // A miss that a disable discarded may never reach the port, but every request at the port is a miss
      if (!mem_reset_since_core && disable_since_core && value < 32'(refill_requests[stream])) begin
        fail($sformatf("MISSES%0d reads %0d, below the %0d requests of stream %0d at the refill port", stream, value, refill_requests[stream], stream));
      end
    end
  endtask

  // Check STATUS against the case's last records
  task automatic do_check_status(input string label, input bit streams);
    logic [31:0] value;
    logic [3:0] synced;
    logic [3:0] errors;
    bit live_settled;
    bit live_toggles;

    // Judge LIVE_CLOCK only when clk_live and rst_live_n have held their state for a while
    live_settled = $realtime - live_change_time > 500.0 && $realtime - live_reset_time > 500.0;
    live_toggles = !live_stopped && rst_live_n;
    host_cycles(SNAPSHOT_CYCLES + CROSSING_CYCLES);
    reg_read(STATUS, value);
    for (int stream = 0; stream < 4; stream++) begin
      synced[stream] = stream_enables[stream] && expect_synced[stream];
      errors[stream] = stream_enables[stream] && expect_error[stream];
    end
    if (value[0] != (active_port == REPLAY)) fail($sformatf("%s: STATUS.MODE_ACTIVE is %0b in %s mode", label, value[0], pick(active_port == LIVE, "live", "replay")));
    if (value[1]) fail($sformatf("%s: STATUS.SWITCH_BUSY is 1 with no switch", label));
    if (value[3]) fail($sformatf("%s: STATUS.CONFIG_PENDING is 1 with no CTRL write", label));
    if (live_settled && value[2] != live_toggles) fail($sformatf("%s: STATUS.LIVE_CLOCK is %0b while clk_live %s", label, value[2], pick(live_toggles, "runs", "is stopped")));
    if (streams && value[11:8] != synced) fail($sformatf("%s: STATUS.STREAM_SYNCED is %b, the records leave %b", label, value[11:8], synced));
    if (streams && value[15:12] != errors) fail($sformatf("%s: STATUS.STREAM_ERROR is %b, the records give %b", label, value[15:12], errors));
  endtask

  // Measure sequential IPC between two RANGE records over one straight stretch
  //
  // The walker writes the first RANGE record when it retires the branch that ends the first pass, and the
  // second when it retires the last instruction of the second pass, which hits in the cache. The count of
  // the second record over the CCLK cycles between the two retirements is the figure. The port shows a
  // record some cycles after the walker writes it. The bench counts from the last hclk edge at which the
  // FIFO was seen empty before the first record, so that a word of the crossing's jitter or a backlog in
  // the FIFO can only lengthen the interval, and it adds one CCLK cycle for each record word of another
  // stream shown in the 16 cycles before the first record, which the builder may have written first.
  function automatic real measure_ipc(input int stream, input real period, input string label);
    realtime start;
    realtime finish;
    realtime seen_first;
    int other_words;
    real cycles;
    real ipc;
    seen_first = seen_time[stream * EXPECT_MAX + frame_first[stream]];
    start = low_time[stream * EXPECT_MAX + frame_first[stream]];
    finish = seen_time[stream * EXPECT_MAX + frame_second[stream]];
    other_words = 0;
    for (int i = 0; i < arrival_count; i++) begin
      if (arrival_stream[i] != stream && arrival_seen[i] <= seen_first && arrival_seen[i] > seen_first - 16.0 * period) other_words++;
    end
    cycles = (finish - start) / period + other_words;
    ipc = real'(frame_count[stream]) / cycles;
    note($sformatf("%s: stream %0d, %0d instructions between RANGE records seen at %0.3f and %0.3f ns (FIFO empty at %0.3f ns, %0d other words), %0.1f CCLK cycles, IPC %0.4f",
                   label, stream, frame_count[stream], seen_first, finish, start, other_words, cycles, ipc));
    return ipc;
  endfunction

  // Measure input words per cycle while no byte queue can be full
  //
  // A stream's queue holds 512 bytes, so no queue can be full while every stream has been sent at most
  // QUEUE_BYTES_SAFE bytes since the case began. The window runs from the first word to the last word
  // within that bound, and counts the live port's clock edges over it.
  function automatic real measure_input_rate(output int words);
    int bytes [4];
    int last;
    real cycles;
    for (int stream = 0; stream < 4; stream++) bytes[stream] = 0;
    last = -1;
    for (int i = 0; i < word_total; i++) begin
      logic [31:0] word;
      word = case_words[i][31:0];
      if (case_enables[word[31:30]]) bytes[word[31:30]] += int'(word[25:24]);
      if (bytes[word[31:30]] > QUEUE_BYTES_SAFE) break;
      last = i;
    end
    words = last + 1;
    if (last < 0) return 0.0;
    cycles = real'(word_edge[last] - word_edge[0] + 1);
    return real'(words) / cycles;
  endfunction

  // Start the run from all resets asserted
  task automatic power_on();
    repeat (6) @(posedge hclk);
    checks_on = 1'b1;
    repeat (4) @(posedge clk_mem);
    #(DRIVE_DELAY);
    rst_mem_n = 1'b1;
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    rst_host_n = 1'b1;
    @(posedge clk_live);
    #(DRIVE_DELAY);
    rst_live_n = 1'b1;
    on_core_reset();
    host_cycles(12);
    note("resets released");
  endtask

  task automatic wait_refill(input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (queue_count == 0 && $realtime < deadline) @(posedge clk_mem);
  endtask

  task automatic stop_live_clock(input bit level);
    live_hold_level = level;
    live_hold = 1'b1;
    wait (live_stopped);
    note($sformatf("clk_live stopped %s", pick(level, "high", "low")));
  endtask

  task automatic start_live_clock();
    live_hold = 1'b0;
    wait (!live_stopped);
    note("clk_live running again");
  endtask

  // Assert rst_mem_n alone and check that the core keeps running
  task automatic do_pulse_mem_reset(input string label);
    longint taken_before;
    longint records_before;
    realtime deadline;
    int in_flight;
    @(posedge clk_mem);
    #(DRIVE_DELAY);
    in_flight = queue_count;
    rst_mem_n = 1'b0;
    mem_reset_since_core = 1'b1;
    taken_before = input_taken;
    records_before = record_words_total;
    probe_time = $realtime;
    probe_records = 0;
    note($sformatf("%s: rst_mem_n asserted with %0d refills in flight", label, in_flight));
    repeat (60) @(posedge clk_mem);
    #(DRIVE_DELAY);

    // Take words taken or records written during the reset as signs that CCLK ran
    if (input_taken == taken_before && probe_records == 0) fail($sformatf("%s: no trace word taken and no record written during rst_mem_n, so CCLK stopped", label));
    probe_time = 1.0e12;

    // Offer refill_req_ready in the first cycle after the release
    rst_mem_n = 1'b1;
    refill_req_ready = 1'b1;
    note($sformatf("%s: rst_mem_n released, %0d words taken and %0d record words written during it", label, input_taken - taken_before, probe_records));
    deadline = $realtime + 10000.0;
    while (record_words_total == records_before && !records_done()) begin
      @(posedge hclk);
      if ($realtime > deadline) fail_now($sformatf("%s: no record within 10 us of rst_mem_n", label));
    end
    #(DRIVE_DELAY);
  endtask

  // Name the points of a line transfer at which rst_mem_n can fall
  localparam int AT_REQUEST = 0;
  localparam int AT_ACCEPTED = 1;
  localparam int AT_BEAT = 2;
  localparam int AT_GAP = 10;
  localparam int AT_LINE_END = 11;
  localparam int AT_AFTER_LINE = 12;
  localparam int AT_AGAIN_BEAT = 13;
  int point_streams = 1;
  int point_hold = 1;
  real point_offset = 0.0;
  int point_pulses = 0;
  localparam int RANDOM_POINTS = 30;

  // Check the capture buffer's state in this clk_mem cycle against a point
  //
  // point_streams is the least number of accepted requests. A line "again" is one that a stream asked for
  // again after rst_mem_n abandoned it.
  function automatic bit at_mem_point(input int point);
    if (!rst_mem_n || !rst_core_n || queue_count < point_streams) return 1'b0;
    if (point == AT_REQUEST) return refill_req_valid && !refill_req_ready;
    if (point == AT_ACCEPTED) return queue_count > 0 && response_beat == 0 && !refill_rsp_valid && !queue_asked_again[queue_head];
    if (point >= AT_BEAT && point < AT_BEAT + 8) return refill_rsp_valid && response_beat == point - AT_BEAT && !queue_asked_again[queue_head];
    if (point == AT_GAP) return queue_count > 0 && response_beat > 0 && !refill_rsp_valid;
    if (point == AT_LINE_END) return mem_edges == line_end_edge;
    if (point == AT_AFTER_LINE) return mem_edges == line_end_edge + 2;
    if (point >= AT_AGAIN_BEAT && point < AT_AGAIN_BEAT + 8) return refill_rsp_valid && response_beat == point - AT_AGAIN_BEAT && queue_asked_again[queue_head];
    return 1'b0;
  endfunction

  // Assert rst_mem_n at a point of a line transfer, point_offset ns into the clk_mem cycle
  task automatic do_mem_reset_at(input int point, input real limit_ns, input string label);
    realtime deadline;
    bit found;
    int in_flight;
    int beat;
    bit again;
    deadline = $realtime + limit_ns;
    found = 1'b0;
    while (!found && $realtime < deadline) begin
      @(posedge clk_mem);
      #(DRIVE_DELAY + 0.5);
      found = at_mem_point(point);
    end
    if (!found) begin
      dump_state();
      fail($sformatf("%s: the refill port did not reach this point with %0d requests accepted within %0.0f ns", label, point_streams, limit_ns));
      return;
    end
    in_flight = queue_count;
    beat = response_beat;
    again = queue_count > 0 && queue_asked_again[queue_head];
    #(point_offset);
    rst_mem_n = 1'b0;
    mem_reset_since_core = 1'b1;
    point_pulses++;
    note($sformatf("%s: rst_mem_n asserted %0.1f ns after a clk_mem edge, %0d requests accepted, %0d beats of the %sline at the head taken, held %0d cycles",
                   label, DRIVE_DELAY + 0.5 + point_offset, in_flight, beat, pick(again, "asked-again ", ""), point_hold));
    repeat (point_hold) @(posedge clk_mem);
    #(DRIVE_DELAY + 0.5);

    // Offer refill_req_ready in the first cycle after the release
    rst_mem_n = 1'b1;
    refill_req_ready = 1'b1;
  endtask

  // Assert rst_live_n alone and check LIVE_CLOCK and the running core
  task automatic do_pulse_live_reset(input string label);
    longint taken_before;
    logic [31:0] status;
    realtime deadline;
    @(posedge clk_live);
    #(DRIVE_DELAY);
    rst_live_n = 1'b0;
    live_reset_time = $realtime;
    taken_before = input_taken;
    probe_time = $realtime;
    probe_records = 0;
    note($sformatf("%s: rst_live_n asserted", label));
    host_cycles(SNAPSHOT_CYCLES + CROSSING_CYCLES);
    reg_read(STATUS, status);
    if (status[2]) fail($sformatf("%s: STATUS.LIVE_CLOCK reads 1 during rst_live_n", label));
    host_cycles(20);
    if (input_taken == taken_before && probe_records == 0) fail($sformatf("%s: no trace word taken and no record written during rst_live_n, so CCLK stopped", label));
    probe_time = 1.0e12;
    @(posedge clk_live);
    #(DRIVE_DELAY);
    rst_live_n = 1'b1;
    live_reset_time = $realtime;
    note($sformatf("%s: rst_live_n released, %0d words taken and %0d record words written during it", label, input_taken - taken_before, probe_records));

    // Read STATUS until LIVE_CLOCK returns
    deadline = $realtime + 4000.0;
    status = 32'h0;
    while (!status[2]) begin
      reg_read(STATUS, status);
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS.LIVE_CLOCK still 0 4 us after rst_live_n", label));
        break;
      end
    end
  endtask

  // Assert rst_host_n alone and check that CTRL and CCLK survive it
  bit host_probe_cclk = 1'b1;

  task automatic do_pulse_host_reset(input string label);
    longint taken_before;
    logic [31:0] value;
    int cut;
    cut = parse_second ? parse_stream : -1;
    rst_host_n = 1'b0;
    rec_ready = 1'b0;
    checker_host_reset();
    taken_before = input_taken;
    probe_time = $realtime;
    probe_requests = 0;
    note($sformatf("%s: rst_host_n asserted with rec_valid %0b%s", label, rec_valid, pick(cut >= 0, $sformatf(", inside a record of stream %0d", cut), "")));
    repeat (100) @(posedge hclk);
    #(DRIVE_DELAY);

    // Take words taken or refill requests made during the reset as signs that CCLK ran
    // A full record FIFO stalls every walker and fills the byte queues, which leaves no such sign.
    if (host_probe_cclk && input_taken == taken_before && probe_requests == 0) fail($sformatf("%s: no trace word taken and no refill requested during rst_host_n, so CCLK stopped", label));
    probe_time = 1.0e12;

    // Request a register read and take records from the first cycle after the release
    rst_host_n = 1'b1;
    rec_ready = 1'b1;
    reg_access(1'b0, CTRL, 32'h0, value, 1'b0, 4, 1'b1);
    if ((value & CTRL_DEFINED) != control_word(active_port, stream_enables)) begin
      fail($sformatf("%s: CTRL reads %08h after rst_host_n, it held %08h", label, value, control_word(active_port, stream_enables)));
    end
    note($sformatf("%s: rst_host_n released, %0d words taken and %0d refills requested during it, CTRL kept %08h", label, input_taken - taken_before, probe_requests, value));
  endtask

  // Run the long tasks in one service process, which keeps the generated code small
  localparam int DO_LOAD = 1;
  localparam int DO_START = 2;
  localparam int DO_RESTART = 3;
  localparam int DO_SWITCH = 4;
  localparam int DO_ENABLES = 5;
  localparam int DO_WAIT_WORDS = 6;
  localparam int DO_WAIT_DONE = 7;
  localparam int DO_COUNTERS = 8;
  localparam int DO_STATUS = 9;
  localparam int DO_PULSE_MEM = 10;
  localparam int DO_PULSE_LIVE = 11;
  localparam int DO_PULSE_HOST = 12;
  localparam int DO_PRIME = 13;
  localparam int DO_MEM_POINT = 14;
  bit service_busy = 1'b0;
  int service_code = 0;
  int service_number = 0;
  real service_limit = 0.0;
  string service_label = "";

  task automatic service(input int code, input int number, input real limit, input string label);
    service_code = code;
    service_number = number;
    service_limit = limit;
    service_label = label;
    service_busy = 1'b1;
    wait (!service_busy);
  endtask

  initial begin : service_process
    forever begin
      wait (service_busy);
      case (service_code)
        DO_LOAD: do_load_case(service_label);
        DO_START: do_start_case(service_label, service_number);
        DO_RESTART: do_restart_case(service_number);
        DO_SWITCH: do_switch_mode(service_number, service_label);
        DO_ENABLES: do_set_enables(4'(service_number));
        DO_WAIT_WORDS: do_wait_words(service_number, service_limit, service_label);
        DO_WAIT_DONE: do_wait_case_done(service_limit, service_label);
        DO_COUNTERS: do_check_counters(service_number != 0);
        DO_STATUS: do_check_status(service_label, service_number != 0);
        DO_PULSE_MEM: do_pulse_mem_reset(service_label);
        DO_PULSE_LIVE: do_pulse_live_reset(service_label);
        DO_PULSE_HOST: do_pulse_host_reset(service_label);
        DO_PRIME: do_prime_inputs(service_label);
        DO_MEM_POINT: do_mem_reset_at(service_number, service_limit, service_label);
        default: fail_now($sformatf("bench: unknown service %0d", service_code));
      endcase
      service_busy = 1'b0;
    end
  end

  task automatic load_case(input string name);
    service(DO_LOAD, 0, 0.0, name);
  endtask

  task automatic start_case(input string name, input int port);
    service(DO_START, port, 0.0, name);
  endtask

  task automatic restart_case(input int port);
    service(DO_RESTART, port, 0.0, "");
  endtask

  task automatic switch_mode(input int port, input string label);
    service(DO_SWITCH, port, 0.0, label);
  endtask

  task automatic set_enables(input logic [3:0] enables);
    service(DO_ENABLES, int'(enables), 0.0, "");
  endtask

  task automatic wait_words(input int target, input real limit_ns, input string label);
    service(DO_WAIT_WORDS, target, limit_ns, label);
  endtask

  task automatic wait_case_done(input real limit_ns, input string label);
    service(DO_WAIT_DONE, 0, limit_ns, label);
  endtask

  task automatic check_counters(input bit records_exact);
    service(DO_COUNTERS, int'(records_exact), 0.0, "");
  endtask

  task automatic check_status(input string label, input bit streams);
    service(DO_STATUS, int'(streams), 0.0, label);
  endtask

  task automatic pulse_mem_reset(input string label);
    service(DO_PULSE_MEM, 0, 0.0, label);
  endtask

  task automatic pulse_live_reset(input string label);
    service(DO_PULSE_LIVE, 0, 0.0, label);
  endtask

  task automatic pulse_host_reset(input string label);
    service(DO_PULSE_HOST, 0, 0.0, label);
  endtask

  task automatic prime_inputs(input string label);
    service(DO_PRIME, 0, 0.0, label);
  endtask

  task automatic mem_reset_at(input int point, input int streams, input int hold, input real offset, input string label);
    point_streams = streams;
    point_hold = hold;
    point_offset = offset;
    service(DO_MEM_POINT, point, 20000.0, label);
  endtask

  // Run the tests
  string case_list [$];

  task automatic test_workload();
    real ipc;
    real rate;
    int words;
    int stream;
    host_mode = HOST_OCCASIONAL;
    refill_ready_percent = 80;
    refill_delay_min = 1;
    refill_delay_max = 8;
    refill_gap_percent = 10;
    load_case(case_list[0]);

    // Keep the host from holding back the records that frame the IPC measurement
    stream = -1;
    for (int i = 3; i >= 0; i--) if (frame_first[i] >= 0) stream = i;
    if (stream < 0) fail_now("the workload case has no straight stretch of 1,000 instructions run twice");
    hold_stream = stream;
    hold_from = (frame_first[stream] > 8) ? frame_first[stream] - 8 : 0;
    hold_until = frame_second[stream] + 2;
    start_case(case_list[0], LIVE);
    wait_case_done(2000000.0, "workload");
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("workload", 1'b1);

    // Print the figures
    ipc = measure_ipc(stream, live_period, "sequential IPC");
    rate = measure_input_rate(words);
    note($sformatf("input rate: %0d words in the window with no queue full", words));
    $display("FIGURE sequential_ipc %0.4f", ipc);
    $display("FIGURE input_words_per_cycle %0.4f", rate);
    if (ipc < FIGURE_MIN) fail($sformatf("sequential IPC %0.4f is below %0.2f", ipc, FIGURE_MIN));
    if (words < 256) fail($sformatf("the input rate window holds %0d words, fewer than 256", words));
    if (rate < FIGURE_MIN) fail($sformatf("input words per cycle %0.4f is below %0.2f", rate, FIGURE_MIN));
  endtask

  task automatic test_ipc();
    string labels [3];
    labels[0] = "32";
    labels[1] = "16";
    labels[2] = "mix";
    if (case_list.size() != 3) fail_now("the ipc run needs three cases: 32-bit, 16-bit and mixed code");
    host_mode = HOST_STEADY;
    refill_ready_percent = 100;
    refill_delay_min = 1;
    refill_delay_max = 3;
    refill_gap_percent = 0;
    for (int i = 0; i < 3; i++) begin
      real ipc;
      int stream;
      // Start each case from all resets, as at power-on, so that the caches hold no code of the last case
      if (i > 0) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        rst_core_n = 1'b0;
        rst_mem_n = 1'b0;
        rst_host_n = 1'b0;
        rst_live_n = 1'b0;
        on_core_reset();
        power_on();
      end
      load_case(case_list[i]);
      stream = -1;
      for (int candidate = 3; candidate >= 0; candidate--) if (frame_first[candidate] >= 0) stream = candidate;
      if (stream < 0) fail_now($sformatf("case %s has no straight stretch of 1,000 instructions run twice", case_list[i]));
      start_case(case_list[i], case_port);
      wait_case_done(400000.0, case_list[i]);
      check_records();
      count_pass();
      check_counters(1'b1);
      check_status(case_list[i], 1'b1);
      ipc = measure_ipc(stream, cclk_period(), {"sequential IPC, ", labels[i]});
      $display("FIGURE sequential_ipc_%s %0.4f", labels[i], ipc);
      if (ipc < FIGURE_MIN) fail($sformatf("sequential IPC on %s code %0.4f is below %0.2f", labels[i], ipc, FIGURE_MIN));
    end
  endtask

  task automatic test_tails();
    int residues [4];
    bit seen [4];
    int last_index [4];
    int records_before [4];
    int position;
    int deferred;
    int late_streams;
    realtime deadline;
    host_mode = HOST_STEADY;
    refill_ready_percent = 100;
    refill_delay_min = 1;
    refill_delay_max = 4;
    refill_gap_percent = 0;
    load_case(case_list[0]);

    // Check that the case ends its streams on every residue of four bytes
    for (int stream = 0; stream < 4; stream++) begin
      residues[stream] = 0;
      seen[stream] = 1'b0;
      last_index[stream] = -1;
    end
    for (int i = 0; i < word_total; i++) begin
      logic [31:0] word;
      word = case_words[i][31:0];
      residues[word[31:30]] += int'(word[25:24]);
      if (word[25:24] != 2'd0) last_index[word[31:30]] = i;
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (case_enables[stream]) seen[residues[stream] % 4] = 1'b1;
      note($sformatf("stream %0d ends after %0d bytes, %0d past a whole word", stream, residues[stream], residues[stream] % 4));
    end
    if (!seen[1] || !seen[2] || !seen[3]) fail_now("the tails case does not end streams 1, 2 and 3 bytes past a whole word");

    // Hold back each stream's last word with bytes, since records of a stream depend only on its own bytes
    position = 0;
    for (int i = 0; i < word_total; i++) begin
      if (i != last_index[0] && i != last_index[1] && i != last_index[2] && i != last_index[3]) begin
        word_order[position] = i;
        position++;
      end
    end
    deferred = position;
    for (int stream = 0; stream < 4; stream++) begin
      if (last_index[stream] >= 0) begin
        word_order[position] = last_index[stream];
        position++;
      end
    end
    word_first_stop = deferred;
    start_case(case_list[0], case_port);
    word_first_stop = -1;

    // Let the walkers catch up with everything but the held-back words
    wait_words(deferred, 1000000.0, "tails");
    deadline = $realtime + 1000000.0;
    while ($realtime - last_progress_time < 5000.0) begin
      @(posedge hclk);
      if ($realtime > deadline) fail_now("tails: records kept coming for 1 ms after the first part of the case");
    end
    for (int stream = 0; stream < 4; stream++) records_before[stream] = received[stream];
    note($sformatf("tails: walkers idle with record words %0d %0d %0d %0d, sending each stream's last word", received[0], received[1], received[2], received[3]));
    word_stop = word_total;
    wait_case_done(400000.0, "tails");
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("tails", 1'b1);

    // Bound the time from each stream's last word to its last record
    late_streams = 0;
    for (int stream = 0; stream < 4; stream++) begin
      if (last_index[stream] >= 0 && expect_count[stream] > 0) begin
        realtime sent;
        real cycles;
        sent = -1.0;
        for (int i = deferred; i < word_total; i++) if (word_order[i] == last_index[stream]) sent = word_time[i];
        cycles = (last_record_time[stream] - sent) / cclk_period();
        if (received[stream] > records_before[stream]) begin
          late_streams++;
          note($sformatf("stream %0d: %0d record words after its last word, the last %0.0f CCLK cycles after it", stream, received[stream] - records_before[stream], cycles));
          if (cycles > TAIL_CYCLES) fail($sformatf("stream %0d: last record came %0.0f CCLK cycles after its last word, more than %0d", stream, cycles, TAIL_CYCLES));
        end else begin
          note($sformatf("stream %0d: its last word gave no record", stream));
        end
      end
    end
    if (late_streams == 0) fail("no stream's last word gave a record, so the case did not test the tail bytes");
  endtask

  task automatic test_multiword();
    int clusters;
    host_mode = HOST_OCCASIONAL;
    refill_ready_percent = 90;
    refill_delay_min = 1;
    refill_delay_max = 6;
    refill_gap_percent = 5;
    start_case(case_list[0], LIVE);
    wait_case_done(2000000.0, "multiword");
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("multiword", 1'b1);

    // Check that two-word records of all four streams met at the builder
    clusters = 0;
    for (int i = 0; i < arrival_count; i++) begin
      bit streams [4];
      int distinct;
      if (!arrival_long[i]) continue;
      for (int stream = 0; stream < 4; stream++) streams[stream] = 1'b0;
      for (int j = i; j < arrival_count && arrival_seen[j] < arrival_seen[i] + 20.0 * live_period; j++) begin
        if (arrival_long[j]) streams[arrival_stream[j]] = 1'b1;
      end
      distinct = int'(streams[0]) + int'(streams[1]) + int'(streams[2]) + int'(streams[3]);
      if (distinct == 4) clusters++;
    end
    note($sformatf("%0d two-word records start a group of all four streams within 20 cycles", clusters));
    if (clusters == 0) fail("no two-word records of all four streams arrived together, so the case did not test the grant");
  endtask

  task automatic test_replay_miss();
    host_mode = HOST_STEADY;
    refill_ready_percent = 100;
    refill_delay_min = 40;
    refill_delay_max = 100;
    refill_gap_percent = 20;
    start_case(case_list[0], REPLAY);
    wait_case_done(4000000.0, "replay_miss");
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("replay_miss", 1'b1);
    if (!miss_under_hold_seen) fail("no refill was outstanding while the replay port held a word back, so the case did not test the contract");
    else note("refills completed while the replay port held words back");
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    longint held;
    longint held_before;
    bit fifo_full_seen;
    realtime deadline;
    host_mode = HOST_OCCASIONAL;
    refill_ready_percent = 60;
    refill_delay_min = 20;
    refill_delay_max = 60;
    refill_gap_percent = 20;
    fifo_full_seen = 1'b0;
    start_case(case_list[0], LIVE);

    // Hold rec_ready low until the record FIFO is full and the walkers stop writing, twice
    for (int stretch = 0; stretch < 2; stretch++) begin
      host_cycles(600);
      host_mode = HOST_HELD;
      note("rec_ready held low");
      held_before = -1;
      deadline = $realtime + 300000.0;
      while ($realtime < deadline) begin
        host_cycles(SNAPSHOT_CYCLES + CROSSING_CYCLES + 20);
        reg_read(RECORD_WORDS, value);
        held = longint'(value) - record_words_total;
        if (held == held_before && held >= FIFO_WORDS) break;
        held_before = held;
      end
      note($sformatf("rec_ready low for %0.0f ns: %0d record words written, %0d received, %0d held, live port held back %0d cycles",
                     $realtime - (deadline - 300000.0), value, record_words_total, held, held_cycles));
      if (held == held_before && held >= FIFO_WORDS) fifo_full_seen = 1'b1;
      host_mode = HOST_OCCASIONAL;
    end
    wait_case_done(3000000.0, "backpressure");
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("backpressure", 1'b1);
    if (!fifo_full_seen) fail("the record FIFO was never seen full and still");
    if (!queues_full_seen) fail("the live port was never held back 200 cycles while rec_ready was low");
    test_disables();
  endtask

  // Hold rec_ready low until the record FIFO is full and no walker writes more
  //
  // The hold starts just after the host takes the first word of a two-word record, so the FIFO starts with a
  // second word. Filled with two-word records alone, it then ends with a first word, and the builder holds
  // the second.
  task automatic hold_until_full(output bit full);
    logic [31:0] value;
    longint held;
    longint held_before;
    realtime deadline;
    deadline = $realtime + 100000.0;
    while (!parse_second && $realtime < deadline) begin
      @(posedge hclk);
      #(DRIVE_DELAY / 2.0);
    end
    host_mode = HOST_HELD;
    held_before = -1;
    full = 1'b0;
    deadline = $realtime + 300000.0;
    while (!full && $realtime < deadline) begin
      host_cycles(SNAPSHOT_CYCLES + CROSSING_CYCLES + 20);
      reg_read(RECORD_WORDS, value);
      held = longint'(value) - record_words_total;
      if (held == held_before && held >= FIFO_WORDS) full = 1'b1;
      held_before = held;
    end
  endtask

  // Write STREAM_EN without waiting, since a disable may wait for a record that a held host keeps back
  task automatic write_enables(input logic [3:0] enables);
    logic [31:0] ignored;
    stream_enables = enables;
    disable_since_core = 1'b1;
    if (enables != 4'h0) streams_off_since_core = 1'b0;
    reg_access(1'b1, CTRL, control_word(active_port, enables), ignored, 1'b0, 0, 1'b0);
  endtask

  // Read STATUS until the core has taken STREAM_EN
  task automatic wait_enables_taken(input string label);
    logic [31:0] status;
    int polls;
    status = 32'h8;
    polls = 0;
    while (status[3]) begin
      reg_read(STATUS, status);
      polls++;
      if (polls > 100) fail_now($sformatf("%s: CONFIG_PENDING stayed 1 for 100 reads", label));
    end
  endtask

  // Disable the victims, with prefix checks on their records
  task automatic disable_streams(input logic [3:0] victims, input string label);
    for (int stream = 0; stream < 4; stream++) if (victims[stream]) prefix_only[stream] = 1'b1;
    write_enables(stream_enables & ~victims);
    note($sformatf("%s: streams %b disabled, record words so far %0d %0d %0d %0d", label, victims, received[0], received[1], received[2], received[3]));
  endtask

  // Finish a pass with disabled streams and check every stream's records
  task automatic finish_disable_pass(input string label);
    wait_case_done(2000000.0, label);
    for (int stream = 0; stream < 4; stream++) begin
      if (outstanding[stream]) fail($sformatf("%s: the refill response for stream %0d was never taken", label, stream));
    end
    check_records();
    count_partial_pass();
    check_counters(1'b1);
    check_status(label, 1'b1);
  endtask

  // Disable streams at many points of a case, with the record FIFO full and between the words of a record
  //
  // With the FIFO full, the last word written may be the first word of a two-word record whose second word
  // waits in the builder. The bench cannot see that word until the host drains the FIFO, so each trial
  // disables three streams and checks afterwards which trials did cut a record of a disabled stream.
  localparam int FULL_TRIALS = 8;

  task automatic test_disables();
    int cuts;
    int tail;
    int victim;
    bit full;
    string label;
    host_mode = HOST_OCCASIONAL;
    refill_ready_percent = 80;
    refill_delay_min = 4;
    refill_delay_max = 20;
    refill_gap_percent = 10;
    cuts = 0;
    if (case_list.size() < 2) fail_now("the backpressure run needs a second case for the stream disables");
    load_case(case_list[1]);
    if (case_enables != 4'hF) fail_now($sformatf("case %s does not enable all four streams", case_name));

    // Disable three streams while the FIFO is full
    for (int trial = 0; trial < FULL_TRIALS; trial++) begin
      label = $sformatf("disable with the FIFO full, trial %0d", trial + 1);
      restart_case(LIVE);
      wait_words(word_total * (4 + 5 * trial) / 100, 400000.0, label);
      hold_until_full(full);
      if (!full) begin
        fail($sformatf("%s: the record FIFO did not fill", label));
        host_mode = HOST_OCCASIONAL;
        continue;
      end
      tail = arrival_count + FIFO_WORDS - 1;
      disable_streams(4'hF & ~(4'b0001 << (trial % 4)), label);

      // Let the core see the disable before the host drains the FIFO
      host_cycles(SNAPSHOT_CYCLES + CROSSING_CYCLES);
      host_mode = HOST_OCCASIONAL;
      wait_enables_taken(label);
      finish_disable_pass(label);
      if (tail < arrival_count && arrival_long[tail] && !stream_enables[arrival_stream[tail]]) begin
        cuts++;
        note($sformatf("%s: the FIFO filled after the first word of a record of disabled stream %0d", label, arrival_stream[tail]));
      end
    end
    note($sformatf("%0d of %0d trials disabled a stream between the two words of a record with the FIFO full", cuts, FULL_TRIALS));
    if (cuts == 0) fail("no trial filled the FIFO inside a record of a disabled stream, so the run did not test the cut");

    // Disable a stream in the middle of its line refill
    label = "disable inside a line refill";
    restart_case(LIVE);
    wait_words(word_total / 3, 400000.0, label);
    victim = -1;
    while (victim < 0 && word_next < word_stop) begin
      @(posedge clk_mem);
      #(DRIVE_DELAY + 0.5);
      if (queue_count > 0 && response_beat >= 3) victim = queue_stream[queue_head];
    end
    if (victim < 0) fail_now($sformatf("%s: no line was half sent", label));
    refill_pause = 1'b1;
    disable_streams(4'b0001 << victim, label);
    wait_enables_taken(label);
    refill_pause = 1'b0;
    finish_disable_pass(label);

    // Disable a stream while the host holds the first word of its record
    label = "disable between the two words of a record at the port";
    restart_case(LIVE);
    wait_words(word_total / 2, 400000.0, label);
    while (!parse_second && word_next < word_stop) begin
      @(posedge hclk);
      #(DRIVE_DELAY / 2.0);
    end
    if (!parse_second) fail_now($sformatf("%s: no two-word record arrived", label));
    host_mode = HOST_HELD;
    disable_streams(4'b0001 << parse_stream, label);
    host_cycles(SNAPSHOT_CYCLES);
    host_mode = HOST_OCCASIONAL;
    wait_enables_taken(label);
    finish_disable_pass(label);

    // Disable a stream before its first record, and two streams after the last word
    label = "disable at the start";
    restart_case(LIVE);
    disable_streams(4'b0100, label);
    wait_enables_taken(label);
    finish_disable_pass(label);
    label = "disable after the last word";
    restart_case(LIVE);
    wait_words(word_total, 400000.0, label);
    disable_streams(4'b1001, label);
    wait_enables_taken(label);
    finish_disable_pass(label);
    if (received[0] >= expect_count[0] && received[3] >= expect_count[3]) fail("streams 0 and 3 had given all their records before the disable, so it cut nothing");
  endtask

  // Disable every stream while the capture buffer holds its requests, and enable them again before it answers
  //
  // With at_port set, refill_req_ready stays low, so the requests wait in the request queue and at the port.
  // Otherwise the capture buffer takes the requests and holds their responses back. Either way a stream must
  // not ask for a line again while its earlier request is still at the port or unanswered.
  task automatic restart_with_refill_held(input bit at_port, input string label);
    realtime deadline;
    int held;
    int saved_percent;
    logic [31:0] value;
    longint pending;
    saved_percent = refill_ready_percent;
    if (at_port) refill_ready_percent = 0;
    else refill_pause = 1'b1;
    restart_case(case_port);

    // Wait until requests are held
    // With the responses held back, the wait goes on until each enabled stream has a request taken, or 50 us.
    deadline = $realtime + 50000.0;
    held = 0;
    while (held < 32 && $realtime < deadline) begin
      @(posedge clk_mem);
      #(DRIVE_DELAY + 0.5);
      if (at_port) begin
        held = refill_req_valid ? held + 1 : 0;
      end else begin
        held = 32;
        for (int stream = 0; stream < 4; stream++) if (case_enables[stream] && !outstanding[stream]) held = 0;
      end
    end
    if (at_port && held < 32) fail_now($sformatf("%s: no refill request was held", label));
    if (!at_port && queue_count == 0) fail_now($sformatf("%s: no refill request was taken", label));
    note($sformatf("%s: requests of streams %b taken and unanswered, request at the port %0b (stream %0d line %07h)",
                   label, {outstanding[3], outstanding[2], outstanding[1], outstanding[0]}, refill_req_valid, refill_req_stream, refill_req_line));

    // Disable every stream
    for (int stream = 0; stream < 4; stream++) prefix_only[stream] = 1'b1;
    owner = NONE;
    write_enables(4'h0);
    wait_enables_taken(label);

    // Drain the port and FIFO
    deadline = $realtime + 50000.0;
    while ((active_port == LIVE ? live_valid : replay_valid) && $realtime < deadline) @(posedge hclk);
    if (active_port == LIVE ? live_valid : replay_valid) fail_now($sformatf("%s: the trace port kept its word with every stream disabled", label));
    pending = 1;
    while (pending != 0 && $realtime < deadline) begin
      host_cycles(SNAPSHOT_CYCLES + CROSSING_CYCLES + 20);
      reg_read(RECORD_WORDS, value);
      pending = longint'(value) - record_words_total;
    end
    if (pending != 0) fail_now($sformatf("%s: %0d record words stayed in the FIFO", label, pending));
    count_partial_pass();

    // Enable the streams again
    if (at_port && !refill_req_valid) fail_now($sformatf("%s: the held request left the port before the enable", label));
    if (!at_port && queue_count == 0) fail_now($sformatf("%s: no request was unanswered at the enable", label));
    restart_case(case_port);
    host_cycles(1000);
    note($sformatf("%s: streams enabled again, requests of streams %b unanswered, request at the port %0b",
                   label, {outstanding[3], outstanding[2], outstanding[1], outstanding[0]}, refill_req_valid));

    // Release the capture buffer
    refill_ready_percent = saved_percent;
    refill_pause = 1'b0;
    wait_case_done(2000000.0, label);
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status(label, 1'b1);
  endtask

  task automatic test_malformed();
    int victim;
    longint served_before;
    host_mode = HOST_OCCASIONAL;
    refill_ready_percent = 90;
    refill_delay_min = 1;
    refill_delay_max = 6;
    refill_gap_percent = 5;
    start_case(case_list[0], case_port);
    wait_case_done(2000000.0, "malformed");
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("malformed", 1'b1);

    // Disable a stream that reported an error and check that its error bit clears
    victim = -1;
    for (int stream = 3; stream >= 0; stream--) if (expect_error[stream] && case_enables[stream]) victim = stream;
    if (victim < 0) fail_now("the malformed case gives no ERROR record");
    owner = NONE;
    set_enables(case_enables & ~(4'b0001 << victim));
    check_status($sformatf("stream %0d disabled", victim), 1'b1);
    note($sformatf("stream %0d disabled, its STATUS error bit cleared", victim));

    // Run the case again and disable a stream while its refill is in flight
    refill_delay_min = 20;
    refill_delay_max = 40;
    restart_case(case_port);
    victim = -1;
    while (victim < 0 && word_next < word_stop) begin
      @(posedge clk_mem);
      for (int stream = 0; stream < 4; stream++) if (outstanding[stream] && case_enables[stream] && word_next > word_total / 4) victim = stream;
    end
    if (victim < 0) fail_now("no refill was in flight to cut by disabling its stream");
    served_before = lines_served;
    prefix_only[victim] = 1'b1;
    set_enables(case_enables & ~(4'b0001 << victim));
    note($sformatf("stream %0d disabled with its refill in flight", victim));
    wait_case_done(2000000.0, "malformed, one stream disabled");
    if (outstanding[victim]) fail($sformatf("the response for disabled stream %0d was never taken", victim));
    note($sformatf("%0d lines served after the disable", lines_served - served_before));
    check_records();
    check_status("malformed, one stream disabled", 1'b0);

    // Re-enable streams with refills held
    restart_with_refill_held(1'b1, "enable again with requests waiting for refill_req_ready");
    restart_with_refill_held(1'b0, "enable again with responses held back");
  endtask

  task automatic test_clock_switch();
    host_mode = HOST_STEADY;
    refill_ready_percent = 90;
    refill_delay_min = 1;
    refill_delay_max = 6;
    refill_gap_percent = 5;
    start_case(case_list[0], LIVE);
    wait_words(word_total * 12 / 100, 400000.0, "clock_switch");
    switch_mode(REPLAY, "live->replay, clk_live running");
    wait_words(word_total * 24 / 100, 400000.0, "clock_switch");
    switch_mode(LIVE, "replay->live");

    // Leave a clk_live stopped high
    wait_words(word_total * 36 / 100, 400000.0, "clock_switch");
    prime_inputs("before stopping clk_live high");
    stop_live_clock(1'b1);
    host_cycles(10);
    switch_mode(REPLAY, "live->replay, clk_live stopped high");
    host_cycles(60);
    check_status("clk_live stopped high", 1'b0);
    start_live_clock();
    wait_words(word_total * 46 / 100, 400000.0, "clock_switch");
    switch_mode(LIVE, "replay->live");

    // Leave a clk_live stopped low
    wait_words(word_total * 56 / 100, 400000.0, "clock_switch");
    prime_inputs("before stopping clk_live low");
    stop_live_clock(1'b0);
    host_cycles(10);
    switch_mode(REPLAY, "live->replay, clk_live stopped low");
    host_cycles(60);
    check_status("clk_live stopped low", 1'b0);
    start_live_clock();
    wait_words(word_total * 64 / 100, 400000.0, "clock_switch");
    switch_mode(LIVE, "replay->live");

    // Reset the live activity detector, then the refill side in replay mode
    wait_words(word_total * 70 / 100, 400000.0, "clock_switch");
    pulse_live_reset("live mode");
    wait_words(word_total * 78 / 100, 400000.0, "clock_switch");
    switch_mode(REPLAY, "live->replay, clk_live running");
    wait_words(word_total * 85 / 100, 400000.0, "clock_switch");
    wait_refill(20000.0);
    pulse_mem_reset("replay mode");
    wait_case_done(2000000.0, "clock_switch");
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("clock_switch", 1'b1);
    note($sformatf("%0d switches, slowest %0.3f ns (%0.2f clk_mem cycles)", switch_count, switch_worst, switch_worst / MEM_PERIOD));
  endtask

  // Switch to a stopped clk_live, then start it, and check that the live port's ready rises on its clock
  //
  // The replay port keeps offering words through the switch, so that INPUT_WORDS shows a word taken twice.
  task automatic switch_start_stopped(input string label);
    realtime deadline;
    logic [31:0] ignored;
    filler_on_active = 1'b1;
    filler_left = 1000000;
    host_cycles(8);
    switch_rise[LIVE] = -1.0;
    switch_edge[LIVE] = -1.0;
    switch_rise_on_clock[LIVE] = 1'b0;
    switch_to = LIVE;
    switching = 1'b1;
    reg_access(1'b1, CTRL, control_word(LIVE, stream_enables), ignored, 1'b0, 0, 1'b0);
    host_cycles(40);
    if (live_ready) fail($sformatf("%s: live_ready rose before clk_live started", label));
    start_live_clock();
    deadline = $realtime + 4000.0;
    while (switching && $realtime < deadline) @(posedge hclk);
    if (switching) fail_now($sformatf("%s: the live port took no word within 4 us of clk_live starting", label));
    #(DRIVE_DELAY);
    if (!switch_rise_on_clock[LIVE]) fail($sformatf("%s: live_ready rose away from a clk_live rising edge", label));
    note($sformatf("%s: MODE written to live with clk_live stopped, live_ready rose %0.3f ns after clk_live started", label, switch_rise[LIVE] - live_change_time));
    filler_left = 0;
    host_cycles(8);
    check_counters(1'b1);
  endtask

  // Leave a stopped clk_live for clk_mem, then write MODE back to live before clk_live starts again
  task automatic switch_back_stopped(input bit level);
    string label;
    label = $sformatf("MODE written to live with clk_live still stopped %s after a switch off it", pick(level, "high", "low"));
    switch_mode(LIVE, {"replay->live before ", label});
    stop_live_clock(level);
    host_cycles(10);
    switch_mode(REPLAY, $sformatf("live->replay, clk_live stopped %s", pick(level, "high", "low")));
    host_cycles(100);
    switch_start_stopped(label);
    check_status(label, 1'b0);
  endtask

  // Reset the core and switch modes while clk_live is stopped
  task automatic test_stopped_live();
    host_mode = HOST_STEADY;
    core_reset_stopped_live(1'b1, 1'b0);
    core_reset_stopped_live(1'b0, 1'b0);
    core_reset_stopped_live(1'b1, 1'b1);
    core_reset_stopped_live(1'b0, 1'b1);
    switch_back_stopped(1'b1);
    switch_back_stopped(1'b0);
  endtask

  // Assert rst_core_n in live mode with clk_live stopped, and check that CCLK runs from clk_mem after it
  //
  // With early set, MODE is written back to live while clk_live is still stopped, and clk_live starts after.
  task automatic core_reset_stopped_live(input bit level, input bit early);
    logic [31:0] value;
    realtime deadline;
    string label;
    label = $sformatf("rst_core_n with clk_live stopped %s", pick(level, "high", "low"));
    switch_mode(LIVE, {"replay->live before ", label});
    stop_live_clock(level);
    host_cycles(4);
    @(posedge clk_mem);
    #(DRIVE_DELAY + 2.0);
    rst_core_n = 1'b0;
    on_core_reset();
    note($sformatf("%s: asserted", label));
    repeat (12) @(posedge clk_mem);
    #(DRIVE_DELAY);

    // Offer replay words from the first cycle after the release
    filler_on_active = 1'b1;
    filler_left = 40;
    rst_core_n = 1'b1;
    replay_data = filler_word();
    replay_valid = 1'b1;
    read_at_core_release(CTRL, value);
    if ((value & CTRL_DEFINED) != control_word(REPLAY, 4'h0)) fail($sformatf("%s: CTRL reads %08h after the release, not its reset value", label, value));
    deadline = $realtime + 4000.0;
    while (filler_left > 0 && $realtime < deadline) @(posedge hclk);
    if (filler_left > 0) fail_now($sformatf("%s: the replay port took no words after the release, so CCLK does not run from clk_mem", label));
    host_cycles(2);
    check_counters(1'b1);
    check_status(label, 1'b0);

    // Start clk_live in replay mode, where live_ready must stay low, then switch to it
    if (!early) begin
      start_live_clock();
      host_cycles(100);
      switch_mode(LIVE, {"replay->live after ", label});
    end else begin
      switch_start_stopped(label);
    end
    filler_left = 40;
    deadline = $realtime + 4000.0;
    while (filler_left > 0 && $realtime < deadline) @(posedge hclk);
    if (filler_left > 0) fail_now($sformatf("%s: the live port took no words after the switch", label));
    host_cycles(2);
    check_counters(1'b1);
    check_status({"live mode after ", label}, 1'b0);
  endtask

  // Back up the record FIFO, then stop just after the host takes the first word of a two-word record
  task automatic cut_record(input real limit_ns);
    realtime deadline;
    int mode;
    deadline = $realtime + limit_ns;
    while (!rec_valid && $realtime < deadline) @(posedge hclk);
    mode = host_mode;
    host_mode = HOST_HELD;
    host_cycles(24);
    host_mode = mode;
    while (!parse_second && $realtime < deadline) begin
      @(posedge hclk);
      #(DRIVE_DELAY / 2.0);
    end
    if (!parse_second) fail("no two-word record arrived to cut with a reset");
  endtask

  // Pulse rst_core_n between two rising clk_mem edges while a case word waits on the replay port
  task automatic core_reset_pulse(input real offset, input real width, input bit queue_requests, input string label);
    realtime deadline;
    logic [31:0] value;
    int held_cycles;
    // The queued variant runs the second case, which has many misses, so
    // that several streams miss while the port is held
    if (queue_requests) begin
      if (case_list.size() < 2) fail_now($sformatf("%s: the resets run needs a second case, with many misses", label));
      start_case(case_list[1], REPLAY);
    end else begin
      restart_case(REPLAY);
    end
    wait_words(word_total / 8, 400000.0, "resets");

    // Hold refill_req_ready low until a request waits at the port and 40
    // more clk_mem cycles have passed, so that other streams' misses queue
    // behind it in the request FIFO
    held_cycles = -1;
    if (queue_requests) begin
      refill_ready_percent = 0;
      deadline = $realtime + 20000.0;
      while (held_cycles < 40) begin
        @(posedge clk_mem);
        if (held_cycles >= 0 || refill_req_valid) held_cycles++;
        if ($realtime > deadline) fail_now($sformatf("%s: no refill request came within 20 us", label));
      end
    end

    // Find a cycle with a word waiting
    do begin
      @(posedge clk_mem);
      #(offset);
    end while (!replay_valid || owner != REPLAY);
    rst_core_n = 1'b0;
    on_core_reset();
    note($sformatf("%s: asserted %0.1f ns after a clk_mem edge with word %08h waiting, replay_ready %0b, %0d refills in flight",
                   label, offset, replay_data, replay_ready, queue_count));
    #(width);
    rst_core_n = 1'b1;
    if (queue_requests) begin
      note($sformatf("%s: refill_req_ready held low for %0d clk_mem cycles with a request waiting before the pulse", label, held_cycles));
      refill_ready_percent = 100;
    end

    // Offer filler words after the one still waiting
    filler_on_active = 1'b1;
    filler_left = 40;
    read_at_core_release(CTRL, value);
    if ((value & CTRL_DEFINED) != control_word(REPLAY, 4'h0)) fail($sformatf("%s: CTRL reads %08h after the pulse, not its reset value", label, value));
    deadline = $realtime + 4000.0;
    while (filler_left > 0) begin
      @(posedge hclk);
      if ($realtime > deadline) fail_now($sformatf("%s: the replay port took no words after the pulse", label));
    end

    // Let the capture buffer finish the lines accepted before the pulse
    deadline = $realtime + 20000.0;
    while (queue_count > 0) begin
      @(posedge clk_mem);
      if ($realtime > deadline) fail_now($sformatf("%s: %0d lines accepted before the pulse were not taken within 20 us", label, queue_count));
    end
    host_cycles(2);
    check_counters(1'b1);
    check_status(label, 1'b1);
    note($sformatf("%s: replay port running again", label));
  endtask

  task automatic test_resets();
    realtime deadline;
    logic [31:0] value;
    bit full;
    host_mode = HOST_STEADY;
    refill_ready_percent = 100;
    refill_delay_min = 10;
    refill_delay_max = 25;
    refill_gap_percent = 10;

    // Reset the refill side with a refill in flight, then the live activity detector
    start_case(case_list[0], LIVE);
    wait_words(word_total / 5, 400000.0, "resets");
    wait_refill(100000.0);
    if (queue_count == 0) fail_now("no refill was in flight to cut with rst_mem_n");
    pulse_mem_reset("mid-traffic");
    wait_words(word_total * 2 / 5, 400000.0, "resets");
    pulse_live_reset("mid-traffic");
    wait_case_done(2000000.0, "resets, refill and live resets");
    for (int stream = 0; stream < 4; stream++) begin
      if (reask_pending[stream]) fail($sformatf("stream %0d never asked again for line %07h after rst_mem_n", stream, reask_line[stream]));
    end
    note($sformatf("%0d refills cut by rst_mem_n were asked again and served", reasks_served));
    if (reasks_served == 0) fail("rst_mem_n cut no refill");
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("after rst_mem_n and rst_live_n", 1'b1);

    // Reset the host side in mid-traffic
    restart_case(LIVE);
    wait_words(word_total * 2 / 5, 400000.0, "resets");
    cut_record(100000.0);
    pulse_host_reset("mid-traffic");
    wait_case_done(2000000.0, "resets, host reset");
    check_records();
    count_pass();
    check_counters(1'b0);
    check_status("after rst_host_n", 1'b1);

    // Reset the host side with the record FIFO full and a walker stalled inside a record
    restart_case(LIVE);
    wait_words(word_total / 4, 400000.0, "resets");
    hold_until_full(full);
    if (!full) fail("the record FIFO did not fill before rst_host_n");
    @(posedge hclk);
    #(DRIVE_DELAY / 2.0);
    host_mode = HOST_STEADY;
    host_probe_cclk = 1'b0;
    pulse_host_reset("record FIFO full");
    host_probe_cclk = 1'b1;
    wait_case_done(2000000.0, "resets, host reset with the FIFO full");
    check_records();
    count_pass();
    check_counters(1'b0);
    check_status("after rst_host_n with the FIFO full", 1'b1);

    // Reset the core in mid-traffic, with refills and records in flight
    restart_case(LIVE);
    wait_words(word_total * 2 / 5, 400000.0, "resets");
    wait_refill(100000.0);
    cut_record(100000.0);

    // Hold back the lines in flight, so that they come back after the release while new misses wait
    if (queue_count == 0) fail("no refill was in flight at rst_core_n");
    refill_pause = 1'b1;
    rst_core_n = 1'b0;
    note($sformatf("rst_core_n asserted with %0d refills in flight, rec_valid %0b, inside a record of stream %0d", queue_count, rec_valid, parse_stream));
    on_core_reset();
    repeat (20) @(posedge clk_mem);
    #(DRIVE_DELAY);

    // Offer a word on the replay port in the first cycle after the release
    filler_on_active = 1'b1;
    filler_left = 40;
    rst_core_n = 1'b1;
    replay_data = filler_word();
    replay_valid = 1'b1;
    read_at_core_release(CTRL, value);
    if ((value & CTRL_DEFINED) != control_word(REPLAY, 4'h0)) fail($sformatf("CTRL reads %08h after rst_core_n, not its reset value", value));
    deadline = $realtime + 4000.0;
    while (filler_left > 0) begin
      @(posedge hclk);
      if ($realtime > deadline) fail_now("the replay port took no words after rst_core_n");
    end
    host_cycles(2);
    check_counters(1'b1);
    check_status("after rst_core_n", 1'b1);
    note("rst_core_n released, CTRL reset, replay port running");

    // Run the whole case again in replay mode
    arm_checker();
    set_enables(case_enables);
    word_next = 0;
    word_stop = word_total;
    owner = REPLAY;
    case_start_time = $realtime;
    deadline = $realtime + 3000.0;
    while (!refill_req_valid && $realtime < deadline) @(posedge clk_mem);
    #(DRIVE_DELAY);
    note($sformatf("%0d lines accepted before rst_core_n sent now, new refill request %0s", queue_count, pick(refill_req_valid, "waiting", "not made")));
    refill_pause = 1'b0;
    wait_case_done(2000000.0, "resets, after the core reset");
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("after rst_core_n", 1'b1);

    // Pulse rst_core_n for the shortest time allowed and for 5 ns across a falling clk_mem edge
    core_reset_pulse(1.5, 2.0, 1'b0, "2 ns rst_core_n pulse");
    core_reset_pulse(3.0, 5.0, 1'b0, "5 ns rst_core_n pulse");

    // A 2 ns pulse between two clk_mem edges, with requests queued behind one that waits at the port
    core_reset_pulse(1.5, 2.0, 1'b1, "2 ns rst_core_n pulse with requests queued");

    // Reset the refill side at many points of line transfers, with several streams waiting
    if (case_list.size() < 2) fail_now("the resets run needs a second case, with many misses, for the rst_mem_n points");
    refill_ready_percent = 70;
    refill_delay_min = 4;
    refill_delay_max = 14;
    refill_gap_percent = 30;
    reasks_served = 0;
    point_pulses = 0;
    start_case(case_list[1], LIVE);
    mem_reset_at(AT_BEAT + 3, 4, 2, 4.0, "beat 3 offered, four streams waiting");
    mem_reset_at(AT_AGAIN_BEAT + 2, 4, 1, 0.0, "beat 2 of a line asked again, four streams waiting");
    mem_reset_at(AT_REQUEST, 2, 3, 0.0, "request waiting for refill_req_ready");
    mem_reset_at(AT_ACCEPTED, 3, 1, 3.5, "requests accepted, no beat sent");
    mem_reset_at(AT_BEAT + 0, 2, 2, 0.0, "beat 0 offered");
    mem_reset_at(AT_AGAIN_BEAT + 3, 1, 1, 5.0, "beat 3 of a line asked again");
    mem_reset_at(AT_BEAT + 1, 3, 4, 7.0, "beat 1 offered");
    mem_reset_at(AT_AGAIN_BEAT + 0, 1, 2, 0.0, "beat 0 of a line asked again");
    mem_reset_at(AT_BEAT + 4, 2, 6, 1.0, "beat 4 offered");
    mem_reset_at(AT_GAP, 2, 1, 3.0, "gap inside a line");
    mem_reset_at(AT_BEAT + 5, 3, 2, 6.0, "beat 5 offered");
    mem_reset_at(AT_AGAIN_BEAT + 6, 1, 1, 0.5, "beat 6 of a line asked again");
    mem_reset_at(AT_BEAT + 6, 2, 3, 0.0, "beat 6 offered");
    mem_reset_at(AT_BEAT + 7, 2, 1, 2.5, "last beat offered");
    mem_reset_at(AT_AGAIN_BEAT + 7, 1, 2, 4.5, "last beat of a line asked again");
    mem_reset_at(AT_LINE_END, 2, 2, 0.0, "cycle after a last beat");
    mem_reset_at(AT_AFTER_LINE, 1, 1, 3.0, "two cycles after a last beat");

    // Add pulses at drawn points, lengths and phases
    for (int i = 0; i < RANDOM_POINTS; i++) begin
      int point;
      int beat;
      beat = $urandom_range(7, 0);
      case ($urandom_range(5, 0))
        0: point = AT_ACCEPTED;
        1: point = AT_GAP;
        2: point = AT_LINE_END;
        3: point = AT_AGAIN_BEAT + beat;
        default: point = AT_BEAT + beat;
      endcase
      mem_reset_at(point, 1, $urandom_range(4, 1), 0.5 * real'($urandom_range(15, 0)), $sformatf("drawn point %0d", i + 1));
    end
    wait_case_done(2000000.0, "resets, rst_mem_n inside line transfers");
    for (int stream = 0; stream < 4; stream++) begin
      if (reask_pending[stream]) fail($sformatf("stream %0d never asked again for line %07h after rst_mem_n", stream, reask_line[stream]));
    end
    note($sformatf("%0d rst_mem_n pulses inside line transfers, %0d abandoned requests asked again and served", point_pulses, reasks_served));
    check_records();
    count_pass();
    check_counters(1'b1);
    check_status("after rst_mem_n inside line transfers", 1'b1);

    // Sum up the replay port checks after rst_core_n
    note($sformatf("%0d of %0d rst_core_n releases checked for replay_ready high from clk_mem edge %0d, and no rise or replay word before (before edge %0d after a pulse of under %0d edges)",
                   core_releases_checked, core_releases, READY_EDGE, SHORT_READY_EDGE, SHORT_PULSE_EDGES));
    if (core_releases_checked != core_releases) fail($sformatf("only %0d of %0d rst_core_n releases were checked in replay mode", core_releases_checked, core_releases));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] ignored;
    logic [31:0] patterns [4];
    realtime last_filler;
    realtime deadline;
    int reads;

    // Read every address after reset, back to back
    host_cycles(200);
    for (int address = 0; address < 64; address++) begin
      reg_access(1'b0, 6'(address), 32'h0, value, address != 63, 0, 1'b0);
      check_reset_value(6'(address), value);
    end
    note("reset values read");

    // Write and read SCRATCH back to back
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5C3_0F96;
    patterns[3] = 32'h5A3C_F069;
    for (int i = 0; i < 4; i++) begin
      reg_access(1'b1, SCRATCH, patterns[i], ignored, 1'b1, 0, 1'b0);
      reg_access(1'b0, SCRATCH, 32'h0, value, i != 3, 0, 1'b0);
      if (value != patterns[i]) fail($sformatf("SCRATCH reads %08h after writing %08h", value, patterns[i]));
    end
    scratch = patterns[3];

    // Write every read-only and undefined address, then read them all again
    for (int address = 1; address < 64; address++) begin
      if (address == 3) continue;
      reg_access(1'b1, 6'(address), 32'hFFFF_FFFF, ignored, address != 63, 0, 1'b0);
    end
    for (int address = 0; address < 64; address++) begin
      reg_access(1'b0, 6'(address), 32'h0, value, address != 63, 0, 1'b0);
      if (address == 3) begin
        if (value != scratch) fail($sformatf("SCRATCH reads %08h after writes to other addresses, it held %08h", value, scratch));
      end else begin
        check_reset_value(6'(address), value);
      end
    end
    note("writes to read-only and undefined addresses ignored");

    // Check CONFIG_PENDING across a STREAM_EN change
    set_enables(4'hF);
    reg_read(CTRL, value);
    if ((value & CTRL_DEFINED) != control_word(REPLAY, 4'hF)) fail($sformatf("CTRL reads %08h after enabling all streams", value));
    set_enables(4'h0);
    reg_read(CTRL, value);
    if ((value & CTRL_DEFINED) != control_word(REPLAY, 4'h0)) fail($sformatf("CTRL reads %08h after disabling all streams", value));
    note("CONFIG_PENDING rises at the CTRL write and falls when the core takes STREAM_EN");

    // Count words on the replay port and time the snapshot refresh
    filler_on_active = 1'b1;
    filler_left = 300;
    deadline = $realtime + 10000.0;
    while (filler_left > 0) begin
      @(posedge hclk);
      if ($realtime > deadline) fail_now("the replay port stopped taking words");
    end
    last_filler = last_take_time;
    reads = 0;
    value = 32'h0;
    while (value != 32'(input_taken)) begin
      reg_read(INPUT_WORDS, value);
      reads++;
      if ($realtime - last_filler > (SNAPSHOT_CYCLES + CROSSING_CYCLES) * HOST_PERIOD) begin
        fail($sformatf("INPUT_WORDS reads %0d, not %0d, %0.0f ns after the last word", value, input_taken, $realtime - last_filler));
        break;
      end
    end
    note($sformatf("INPUT_WORDS showed %0d words %0.0f ns after the last one", value, $realtime - last_filler));
    reg_read(RECORD_WORDS, value);
    if (value != 32'h0) fail($sformatf("RECORD_WORDS reads %0d with no record", value));

    // Access registers while CCLK has stopped with clk_live
    switch_mode(LIVE, "replay->live");
    stop_live_clock(1'b0);
    host_cycles(4);
    reg_read(ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h with clk_live stopped", value));
    reg_access(1'b1, SCRATCH, 32'h1234_5678, ignored, 1'b1, 0, 1'b0);
    reg_access(1'b0, SCRATCH, 32'h0, value, 1'b1, 0, 1'b0);
    if (value != 32'h1234_5678) fail($sformatf("SCRATCH reads %08h with clk_live stopped", value));
    reg_access(1'b0, CTRL, 32'h0, value, 1'b0, 0, 1'b0);
    if ((value & CTRL_DEFINED) != control_word(LIVE, 4'h0)) fail($sformatf("CTRL reads %08h with clk_live stopped", value));
    note("register accesses acknowledged with clk_live stopped in live mode");

    // Restart CCLK from clk_mem with a mode write
    switch_mode(REPLAY, "live->replay, clk_live stopped low");
    filler_left = 20;
    deadline = $realtime + 4000.0;
    while (filler_left > 0) begin
      @(posedge hclk);
      if ($realtime > deadline) fail_now("the replay port took no words after the switch off a stopped clk_live");
    end
    check_counters(1'b1);
    check_status("clk_live stopped", 1'b1);
    start_live_clock();
    host_cycles(300);
    check_status("clk_live running", 1'b1);

    // Access the registers at the ends of the core and host resets
    test_register_resets();
  endtask

  // Access CTRL or SCRATCH around the release of a 200 ns rst_core_n
  //
  // reg_req rises lead hclk cycles before the release (0 at the release, -1 one cycle after it) and stays high
  // until reg_ack. CTRL and SCRATCH leave reset on the second hclk edge after the release, and the port takes a
  // waiting access on the third edge, so reg_ack must rise exactly there.
  localparam int CORE_RESET_CYCLES = 25;
  localparam int CORE_ACCESS_EDGE = 3;

  task automatic core_release_access(input bit write, input logic [5:0] address, input logic [31:0] data, input int lead);
    string label;
    int cycle;
    int ack_cycle;
    bit raised;
    logic [31:0] sampled;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    label = $sformatf("%s of %s raised %s", pick(write, $sformatf("write of %08h", data), "read"), pick(address == CTRL, "CTRL", "SCRATCH"),
                      pick(lead > 0, $sformatf("%0d hclk cycle%s before the rst_core_n release", lead, pick(lead == 1, "", "s")), pick(lead == 0, "at the rst_core_n release", "one cycle after the rst_core_n release")));

    // Assert rst_core_n for 200 ns and raise the request on its cycle
    @(posedge hclk);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    on_core_reset();
    cycle = 0;
    ack_cycle = -1;
    raised = 1'b0;
    sampled = 32'h0;
    while (ack_cycle < 0) begin
      @(host_sample);
      if (raised && reg_ack) begin
        ack_cycle = cycle;
        sampled = reg_rdata;
      end
      @(posedge hclk);
      #(DRIVE_DELAY);
      cycle++;
      if (ack_cycle >= 0) break;
      if (cycle == CORE_RESET_CYCLES) rst_core_n = 1'b1;
      if (!raised && cycle == CORE_RESET_CYCLES - lead) begin
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : $urandom();
        reg_pending = 1'b1;
        raised = 1'b1;
      end
      if (cycle > CORE_RESET_CYCLES + 12) fail_now($sformatf("%s: no reg_ack within 12 cycles of the release", label));
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_pending = 1'b0;

    // Check the acknowledge edge, counted from the release
    if (ack_cycle - CORE_RESET_CYCLES < CORE_ACCESS_EDGE) begin
      fail($sformatf("%s: reg_ack rose on hclk edge %0d after the release, before CTRL and SCRATCH leave reset (it must rise on edge %0d)",
                     label, ack_cycle - CORE_RESET_CYCLES, CORE_ACCESS_EDGE));
    end else if (ack_cycle - CORE_RESET_CYCLES > CORE_ACCESS_EDGE) begin
      fail($sformatf("%s: reg_ack rose on hclk edge %0d after the release, not on edge %0d", label, ack_cycle - CORE_RESET_CYCLES, CORE_ACCESS_EDGE));
    end

    // Read the register back, or check the read data against the reset value
    mask = (address == CTRL) ? CTRL_DEFINED : 32'hFFFF_FFFF;
    if (write) begin
      if (address == CTRL) begin
        stream_enables = data[7:4];
        if (data[7:4] != 4'h0) streams_off_since_core = 1'b0;
      end
      reg_read(address, value);
      if ((value & mask) != (data & mask)) fail($sformatf("%s: %s reads %08h after the acknowledged write", label, pick(address == CTRL, "CTRL", "SCRATCH"), value));
    end else begin
      expected = (address == CTRL) ? control_word(REPLAY, 4'h0) : 32'h0;
      if ((sampled & mask) != expected) fail($sformatf("%s: the read gave %08h, the reset value is %08h", label, sampled, expected));
    end
    note($sformatf("%s: reg_ack rose on hclk edge %0d after the release", label, ack_cycle - CORE_RESET_CYCLES));
  endtask

  // Drive a write for some cycles during rst_host_n and drop it before the release
  //
  // lead is the hclk cycles from the assertion to the request, length the cycles it is driven, and tail the
  // cycles from dropping it to the release. The write must not take effect, and reg_ack must stay low.
  task automatic host_reset_write(input logic [5:0] address, input logic [31:0] data, input int lead, input int length, input int tail);
    string label;
    string name;
    int acks;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] mask;
    name = pick(address == CTRL, "CTRL", "SCRATCH");
    label = $sformatf("%s write of %08h driven from hclk cycle %0d to %0d of rst_host_n, released %0d cycle%s later", name, data, lead, lead + length, tail,
                      pick(tail == 1, "", "s"));
    kept = (address == CTRL) ? control_word(REPLAY, 4'h0) : 32'h0000_0001;
    mask = (address == CTRL) ? CTRL_DEFINED : 32'hFFFF_FFFF;

    // Assert rst_host_n and drive the write for length cycles
    @(posedge hclk);
    #(DRIVE_DELAY);
    rst_host_n = 1'b0;
    rec_ready = 1'b0;
    acks = 0;
    for (int cycle = 0; cycle < lead + length + tail; cycle++) begin
      if (cycle == lead) begin
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = data;
      end
      if (cycle == lead + length) begin
        reg_req = 1'b0;
        reg_write = 1'b0;
      end
      @(host_sample);
      if (reg_ack) acks++;
      @(posedge hclk);
      #(DRIVE_DELAY);
    end

    // Release, read from the first cycle after it, and check both registers
    rst_host_n = 1'b1;
    rec_ready = 1'b1;
    reg_access(1'b0, address, 32'h0, value, 1'b0, 2, 1'b1);
    if (acks != 0) fail($sformatf("%s: reg_ack was high in %0d cycles during rst_host_n", label, acks));
    if ((value & mask) != (kept & mask)) begin
      fail($sformatf("%s: %s reads %08h after the release, it held %08h", label, name, value, kept));
      reg_write_word(address, kept);
    end
    reg_read(address == CTRL ? SCRATCH : CTRL, value);
    if (address == CTRL && value != 32'h0000_0001) fail($sformatf("%s: SCRATCH reads %08h after the release, it held 00000001", label, value));
    if (address == SCRATCH && (value & CTRL_DEFINED) != control_word(REPLAY, 4'h0)) fail($sformatf("%s: CTRL reads %08h after the release, it held %08h", label, value, control_word(REPLAY, 4'h0)));
  endtask

  // Access CTRL and SCRATCH at the ends of rst_core_n and during rst_host_n
  task automatic test_register_resets();
    logic [31:0] value;
    int errors_before;

    // Write CTRL or SCRATCH from 4 cycles before the rst_core_n release to the release
    errors_before = error_count;
    for (int lead = 4; lead >= 0; lead--) core_release_access(1'b1, CTRL, CTRL_DEFINED, lead);
    for (int lead = 4; lead >= 0; lead--) core_release_access(1'b1, SCRATCH, 32'hC3A5_0F1E + 32'(lead), lead);

    // Read at the release and in the first cycle after it
    for (int lead = 0; lead >= -1; lead--) begin
      core_release_access(1'b0, CTRL, 32'h0, lead);
      core_release_access(1'b0, SCRATCH, 32'h0, lead);
    end
    note($sformatf("accesses at the rst_core_n release: %0d errors", error_count - errors_before));

    // Drop a write during rst_host_n at every lead, length and tail
    errors_before = error_count;
    reg_write_word(SCRATCH, 32'h0000_0001);
    reg_read(CTRL, value);
    if ((value & CTRL_DEFINED) != control_word(REPLAY, 4'h0)) fail($sformatf("CTRL reads %08h before the rst_host_n writes", value));
    for (int lead = 1; lead <= 3; lead++) begin
      for (int length = 1; length <= 6; length++) begin
        for (int tail = 1; tail <= 3; tail++) begin
          host_reset_write(CTRL, CTRL_DEFINED, lead, length, tail);
          host_reset_write(SCRATCH, CTRL_DEFINED, lead, length, tail);
        end
      end
    end
    note($sformatf("writes dropped during rst_host_n: %0d errors", error_count - errors_before));
  endtask

  // Carry words across stream disables and enables with the replay port stalled
  //
  // One stream (full) syncs to a line that the capture buffer holds back, so its walker waits and its byte
  // queue fills with cycle counts, while the other stream (other) sends words of count 0 in between. The input
  // stage then holds the full stream's word, which waits for queue space, and behind it the other stream's
  // word, taken as the port stalled. A calibration pass finds that last word, and the trial puts the bytes
  // under test into it, or into the waiting word ahead of it. After the enable writes the stream sends a sync
  // to 0x00050000 and a cycle count of 0x55, which must be its first records.
  localparam logic [31:0] EPOCH_SYNC = 32'h0005_0000;
  localparam logic [7:0] EPOCH_CYCLES = 8'h55;
  localparam int EPOCH_FILL_WORDS = 400;
  int epoch_last = -1;

  function automatic logic [31:0] trace_word(input int stream, input int count, input logic [23:0] bytes);
    return {stream[1:0], 4'b0000, count[1:0], bytes};
  endfunction

  function automatic void expect_word(input int stream, input logic [31:0] word, input bit first);
    int index;
    index = stream * EXPECT_MAX + expect_count[stream];
    case_expect[index] = {1'b0, word};
    expect_start[index] = first;
    expect_count[stream]++;
    expect_start[index + 1] = 1'b1;
  endfunction

  function automatic void expect_sync(input int stream, input logic [31:0] address);
    expect_word(stream, {stream[1:0], 30'h3000_0000}, 1'b1);
    expect_word(stream, address, 1'b0);
    expect_synced[stream] = 1'b1;
  endfunction

  // Build the words of one pass
  // The full stream's words sit at even indices, the other stream's at odd ones. With after >= 0, the words
  // from there on are the new sync and cycle count of stream 0, and the word before them carries no byte.
  function automatic void build_epoch_words(input int full, input logic [31:0] address, input int after, input int poison,
                                            input logic [23:0] poison_bytes);
    int other;
    int total;
    other = 3 - full;
    total = (after >= 0) ? after + 3 : 4 + 2 * EPOCH_FILL_WORDS;
    if (total > WORDS_MAX) fail_now("bench: the epoch case is too long");
    case_words[0] = {1'b0, trace_word(full, 3, {address[15:8], address[7:0], 8'h08})};
    case_words[2] = {1'b0, trace_word(full, 2, {8'h00, address[31:24], address[23:16]})};
    for (int i = 1; i < total; i += 2) case_words[i] = {1'b0, trace_word(other, 0, 24'h0)};
    for (int i = 4; i < total; i += 2) case_words[i] = {1'b0, trace_word(full, 3, {8'h00, 8'((i / 2 - 2) % 127 + 1), 8'h03})};
    if (poison >= 0) case_words[poison] = {1'b0, trace_word(int'(case_words[poison][31:30]), 3, poison_bytes)};
    if (after >= 0) begin
      case_words[after - 1] = {1'b0, trace_word(int'(case_words[after - 1][31:30]), 0, 24'h0)};
      case_words[after] = {1'b0, trace_word(0, 3, {8'h00, 8'h00, 8'h08})};
      case_words[after + 1] = {1'b0, trace_word(0, 3, {8'h03, 8'h00, EPOCH_SYNC[23:16]})};
      case_words[after + 2] = {1'b0, trace_word(0, 1, {16'h0, EPOCH_CYCLES})};
    end
    for (int i = 0; i < total; i++) word_order[i] = i;
    word_total = total;
    case_name = "enable_epoch";
    for (int stream = 0; stream < 4; stream++) begin
      image_base[stream] = 32'hC000_0000;
      expect_count[stream] = 0;
      expect_retired[stream] = 0;
      expect_error[stream] = 1'b0;
      expect_synced[stream] = 1'b0;
      expect_start[stream * EXPECT_MAX] = 1'b1;
      needed_valid[stream][0] = 1'b0;
      needed_valid[stream][1] = 1'b0;
    end
    needed_line[full][0] = address[31:6];
    needed_valid[full][0] = 1'b1;
  endfunction

  // Expect the full stream's sync and the cycle count of every fill word up to last
  function automatic void expect_fill(input int full, input logic [31:0] address, input int last);
    expect_sync(full, address);
    for (int i = 4; i <= last; i += 2) expect_word(full, {full[1:0], 2'b10, 20'h0, case_words[i][15:8]}, 1'b1);
  endfunction

  // Start a pass with refill_req_ready held low and wait until the replay port stalls
  task automatic run_to_stall(input logic [3:0] enables, input int stop, input string label);
    realtime deadline;
    int held;
    refill_ready_percent = 0;
    case_enables = enables;
    arm_checker();
    line_check_on = 1'b1;
    set_enables(enables);
    word_next = 0;
    word_stop = stop;
    owner = REPLAY;
    case_start_time = $realtime;
    held = 0;
    deadline = $realtime + 40000.0;
    while (held < 40) begin
      @(mem_sample);
      held = (replay_valid && !replay_ready && owner == REPLAY) ? held + 1 : 0;
      if (word_next >= word_total) fail_now($sformatf("%s: the replay port took all %0d words and never stalled", label, word_total));
      if ($realtime > deadline) fail_now($sformatf("%s: the replay port did not stall within 40 us", label));
    end
    #(DRIVE_DELAY);
    note($sformatf("%s: the replay port stalled after word %0d (%08h), word %0d (%08h) waits ahead of it, refill request at the port %0b",
                   label, word_next - 1, case_words[word_next - 1][31:0], word_next - 2, case_words[word_next - 2][31:0], refill_req_valid));
  endtask

  // Let the capture buffer answer, finish the pass and disable every stream
  task automatic finish_epoch_pass(input bit check, input string label);
    realtime deadline;
    refill_ready_percent = 100;
    if (check) begin
      wait_case_done(200000.0, label);
      check_records();
      check_status(label, 1'b1);
    end
    owner = NONE;
    set_enables(4'h0);
    deadline = $realtime + 20000.0;
    while ((queue_count > 0 || refill_req_valid || replay_valid) && $realtime < deadline) @(posedge clk_mem);
    if (queue_count > 0 || refill_req_valid || replay_valid) fail_now($sformatf("%s: the refill port or the replay port did not drain", label));
    host_cycles(200);
    line_check_on = 1'b0;
  endtask

  // Find the last word that the port takes before it stalls
  task automatic calibrate_epoch(input int full, input logic [31:0] address, input logic [3:0] enables, input string label);
    build_epoch_words(full, address, -1, -1, 24'h0);
    expect_fill(full, address, word_total - 1);
    run_to_stall(enables, word_total, label);
    for (int stream = 0; stream < 4; stream++) prefix_only[stream] = 1'b1;
    epoch_last = word_next - 1;
    if (int'(case_words[epoch_last][31:30]) == full) fail_now($sformatf("%s: the last word taken before the stall is the full stream's", label));
    finish_epoch_pass(1'b0, label);
    check_records();
  endtask

  // Run one trial: the bytes under test go into the word at poison
  task automatic epoch_trial(input int full, input logic [31:0] address, input int poison, input logic [23:0] poison_bytes,
                             input logic [3:0] enables, input logic [3:0] middle, input logic [3:0] final_enables, input string label);
    build_epoch_words(full, address, epoch_last + 2, poison, poison_bytes);
    if (full == 3) expect_fill(full, address, epoch_last - 1);
    else expect_sync(full, address);
    if (final_enables[0]) begin
      expect_sync(0, EPOCH_SYNC);
      expect_word(0, {2'b00, 2'b10, 20'h0, EPOCH_CYCLES}, 1'b1);
      needed_line[0][1] = EPOCH_SYNC[31:6];
      needed_valid[0][1] = 1'b1;
    end
    note($sformatf("%s: word %0d carries %06h", label, poison, poison_bytes));

    // Offer one word beyond the stall, and the new sync only after the STREAM_EN writes
    // A disable of the full stream empties its queue, so the port moves again at once.
    run_to_stall(enables, epoch_last + 2, label);
    if (word_next - 1 != epoch_last) fail_now($sformatf("%s: the port stalled after word %0d, the calibration after word %0d", label, word_next - 1, epoch_last));

    // Write STREAM_EN while the port is stalled
    if (middle != enables) begin
      set_enables(middle);
      note($sformatf("%s: STREAM_EN %b taken", label, middle));
    end
    if (final_enables != middle) begin
      set_enables(final_enables);
      note($sformatf("%s: STREAM_EN %b taken", label, final_enables));
    end
    case_enables = final_enables;
    word_stop = word_total;
    finish_epoch_pass(1'b1, label);
  endtask

  task automatic test_enable_epoch();
    host_mode = HOST_STEADY;
    refill_delay_min = 2;
    refill_delay_max = 6;
    refill_gap_percent = 0;
    for (int i = 0; i <= 4 * IMAGE_LINES; i++) case_image[i] = {1'b0, 64'h0};

    // Stall on stream 3 with a stream 0 word in the spare slot
    calibrate_epoch(3, 32'h0061_0000, 4'h9, "calibration, stream 3 full");
    epoch_trial(3, 32'h0060_0000, epoch_last, 24'h24_75_08, 4'h9, 4'h8, 4'h9, "stream 0 word taken enabled, disabled and enabled again");
    epoch_trial(3, 32'h0062_0000, epoch_last, 24'h00_00_08, 4'h8, 4'h8, 4'h9, "stream 0 word taken disabled, enabled");
    epoch_trial(3, 32'h0063_0000, epoch_last, 24'h24_75_08, 4'h9, 4'h8, 4'h8, "stream 0 word taken enabled, disabled");

    // Stall on stream 0 with its own word in the head slot
    calibrate_epoch(0, 32'h0064_0000, 4'h9, "calibration, stream 0 full");
    epoch_trial(0, 32'h0065_0000, epoch_last - 1, 24'h24_75_08, 4'h9, 4'h8, 4'h9, "stream 0 word in the head slot, disabled and enabled again");
  endtask

  // Check one register against its value after reset
  function automatic void check_reset_value(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    mask = 32'hFFFF_FFFF;
    case (address)
      CTRL: begin
        expected = control_word(REPLAY, 4'h0);
        mask = CTRL_DEFINED;
      end
      STATUS: begin
        expected = 32'h0000_0005;
        mask = STATUS_DEFINED;
      end
      ID: expected = ID_VALUE;
      SCRATCH: begin
        expected = 32'h0;
        mask = 32'h0;
      end
      default: expected = 32'h0;
    endcase
    if ((value & mask) != (expected & mask)) fail($sformatf("address %02h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
  endfunction

  // Run each test in its own process
  bit test_go = 1'b0;
  bit test_done = 1'b0;
  int test_number = 0;

  initial begin : run_workload
    wait (test_go && test_number == 1);
    test_workload();
    test_done = 1'b1;
  end

  initial begin : run_ipc
    wait (test_go && test_number == 2);
    test_ipc();
    test_done = 1'b1;
  end

  initial begin : run_tails
    wait (test_go && test_number == 3);
    test_tails();
    test_done = 1'b1;
  end

  initial begin : run_multiword
    wait (test_go && test_number == 4);
    test_multiword();
    test_done = 1'b1;
  end

  initial begin : run_replay_miss
    wait (test_go && test_number == 5);
    test_replay_miss();
    test_done = 1'b1;
  end

  initial begin : run_backpressure
    wait (test_go && test_number == 6);
    test_backpressure();
    test_done = 1'b1;
  end

  initial begin : run_malformed
    wait (test_go && test_number == 7);
    test_malformed();
    test_done = 1'b1;
  end

  initial begin : run_clock_switch
    wait (test_go && test_number == 8);
    test_clock_switch();
    test_done = 1'b1;
  end

  initial begin : run_resets
    wait (test_go && test_number == 9);
    test_resets();
    test_done = 1'b1;
  end

  initial begin : run_registers
    wait (test_go && test_number == 10);
    test_registers();
    test_done = 1'b1;
  end

  initial begin : run_stopped_live
    wait (test_go && test_number == 11);
    test_stopped_live();
    test_done = 1'b1;
  end

  initial begin : run_enable_epoch
    wait (test_go && test_number == 12);
    test_enable_epoch();
    test_done = 1'b1;
  end

  // Stop a run that hangs
  real watchdog_us = 0.0;

  initial begin : watchdog
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload": watchdog_us = 1000.0;
      "clock_switch": watchdog_us = 400.0;
      "resets": watchdog_us = 1000.0;
      "tails": watchdog_us = 600.0;
      "multiword": watchdog_us = 200.0;
      "replay_miss": watchdog_us = 1200.0;
      "ipc": watchdog_us = 500.0;
      "backpressure": watchdog_us = 1500.0;
      "malformed": watchdog_us = 1500.0;
      "stopped_live": watchdog_us = 200.0;
      "enable_epoch": watchdog_us = 400.0;
      default: watchdog_us = 100.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    dump_state();
    fail_now($sformatf("watchdog: the run passed %0.0f us", watchdog_us));
  end

  // Run the test that the plusargs name
  initial begin : main
    string cases;
    int start;
    for (int stream = 0; stream < 4; stream++) begin
      outstanding[stream] = 1'b0;
      reask_pending[stream] = 1'b0;
      refill_requests[stream] = 0;
      retired_floor[stream] = 0;
      received[stream] = 0;
      gap_mode[stream] = 1'b0;
      expect_count[stream] = 0;
      switch_rise[stream % 2] = -1.0;
    end
    void'($value$plusargs("test=%s", test_name));
    cases = "";
    void'($value$plusargs("cases=%s", cases));
    start = 0;
    for (int i = 0; i <= cases.len(); i++) begin
      if (i == cases.len() || cases[i] == ",") begin
        if (i > start) case_list.push_back(cases.substr(start, i - 1));
        start = i + 1;
      end
    end
    note($sformatf("run %s, clk_live period %0.3f ns", test_name, live_period));
    if (test_name != "registers" && test_name != "stopped_live" && test_name != "enable_epoch" && case_list.size() == 0) fail_now("no case named with +cases=");
    power_on();
    case (test_name)
      "workload": test_number = 1;
      "ipc": test_number = 2;
      "tails": test_number = 3;
      "multiword": test_number = 4;
      "replay_miss": test_number = 5;
      "backpressure": test_number = 6;
      "malformed": test_number = 7;
      "clock_switch": test_number = 8;
      "resets": test_number = 9;
      "registers": test_number = 10;
      "stopped_live": test_number = 11;
      "enable_epoch": test_number = 12;
      default: fail_now({"unknown test ", test_name});
    endcase
    test_go = 1'b1;
    wait (test_done);
    if (error_count == 0) begin
      note("every check passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish(0);
  end

endmodule
