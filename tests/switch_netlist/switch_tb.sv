// Clock switch test at the ptd ports
`timescale 1ns/1ps

// Probe points of the RTL, which the script replaces for the netlist
`ifndef SWITCH_OUT
`define SWITCH_OUT dut.u_clock_switch.u_cclk_or.u_cell.X
`define SWITCH_LIVE dut.u_clock_switch.u_cclk_or.u_cell.A
`define SWITCH_MEMORY dut.u_clock_switch.u_cclk_or.u_cell.B
`endif
`ifndef SOUTH_REGISTER
`define SOUTH_REGISTER dut.u_stream[0].u_cache.clk
`endif
`ifndef EAST_REGISTER
`define EAST_REGISTER dut.u_stream[3].u_cache.clk
`endif
`ifndef SOUTH_SRAM
`define SOUTH_SRAM dut.u_stream[0].u_cache.u_data.u_macro.A_CLK
`endif
`ifndef EAST_SRAM
`define EAST_SRAM dut.u_stream[3].u_cache.u_data.u_macro.A_CLK
`endif

module switch_tb;

  // Set the clocks and limits
  localparam real LIVE_PERIOD = 8.474;
  localparam real MEM_PERIOD = 10.0;
  localparam real HOST_PERIOD = 8.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SWITCH_LIMIT = 8.0 * MEM_PERIOD;
  localparam real PHASE_MIN = 4.2;
  localparam real SAMPLE_AHEAD = 0.001;
  localparam real RESET_REACH = 5.0;
  localparam int  WORDS_MAX = 4096;
  localparam int  RECORDS_MAX = 2048;
  localparam int  ERRORS_SHOWN = 40;

  // Name ports and registers
  localparam int LIVE = 0;
  localparam int REPLAY = 1;
  localparam int NONE = 2;
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] INPUT_WORDS = 6'h04;
  localparam logic [3:0] STREAMS_ON = 4'hF;

  // Drive clocks and resets
  logic clk_live = 1'b0;
  logic clk_mem = 1'b0;
  logic hclk = 1'b0;
  logic sclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_live_n = 1'b0;

  // Connect the ports
  logic [31:0] live_data = 32'h0;
  logic        live_valid = 1'b0;
  wire         live_ready;
  logic [31:0] replay_data = 32'h0;
  logic        replay_valid = 1'b0;
  wire         replay_ready;
  wire         refill_req_valid;
  logic        refill_req_ready = 1'b0;
  wire  [1:0]  refill_req_stream;
  wire  [25:0] refill_req_line;
  logic        refill_rsp_valid = 1'b0;
  wire         refill_rsp_ready;
  logic [63:0] refill_rsp_data = 64'h0;
  logic        refill_rsp_last = 1'b0;
  wire  [31:0] rec_data;
  wire         rec_valid;
  logic        rec_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = 6'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;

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

  // Change inputs after the port registers have clocked
  // The port budgets count from the mean clock arrival at the port
  // registers, about 2.7 ns after the clock port at the slow corner, so
  // inputs change 3.5 ns after each port edge: late enough for hold at
  // both corners and early enough for the 3.0 ns live input budget.
  real drive_delay = 3.5;

  initial void'($value$plusargs("drive_ns=%f", drive_delay));

  // Count errors
  string case_name = "replay_to_live";
  int    errors = 0;
  bit    measuring = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // End the run on a design that stops answering
  task automatic abort(input string message);
    fail(message);
    $display("FAIL switch case %s: stopped", case_name);
    $display("FAIL switch: the run stopped in case %s", case_name);
    $finish;
  endtask

  // Track the resets
  // An asserted reset reaches the port registers and the FIFOs through their
  // reset trees, so the outputs are judged RESET_REACH after each edge of a
  // reset, as a ready is judged after its clock edge.
  realtime core_reset_time = -1.0e9;
  realtime core_settle_time = 0.0;
  realtime host_reset_time = -1.0e9;
  realtime memory_reset_time = -1.0e9;

  function automatic bit core_settled();
    return rst_core_n === 1'b1 && $realtime > core_settle_time;
  endfunction

  function automatic bit core_held();
    return rst_core_n === 1'b0 && $realtime - core_reset_time > RESET_REACH;
  endfunction

  function automatic bit other_held(input logic reset_n, input realtime since);
    return reset_n === 1'b0 && $realtime - since > RESET_REACH;
  endfunction

  function automatic string port_name(input int port);
    if (port == LIVE) return "live";
    if (port == REPLAY) return "replay";
    return "none";
  endfunction

  function automatic string clock_name(input int port);
    if (port == LIVE) return "clk_live";
    if (port == NONE) return "neither leg";
    return "clk_mem";
  endfunction

  function automatic string level_name(input bit level);
    if (level) return "high";
    return "low";
  endfunction

  // Annotate the netlist
  string sdf_file;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $display("switch: annotating %s", sdf_file);
      $sdf_annotate(sdf_file, dut);
    end
  end

  // Generate clk_mem, hclk and sclk
  // Each rising edge is announced SAMPLE_AHEAD before it, so that the
  // senders see the port values of the cycle that the edge ends.
  real     mem_offset = 2.3;
  real     host_offset = 1.1;
  realtime mem_edge_time = -100.0;
  realtime host_edge_time = -100.0;
  event    mem_sample;
  event    host_sample;

  initial begin : mem_clock
    void'($value$plusargs("mem_offset=%f", mem_offset));
    #(mem_offset);
    forever begin
      #(MEM_PERIOD / 2.0 - SAMPLE_AHEAD);
      -> mem_sample;
      #(SAMPLE_AHEAD);
      clk_mem = 1'b1;
      mem_edge_time = $realtime;
      #(MEM_PERIOD / 2.0);
      clk_mem = 1'b0;
    end
  end

  initial begin : host_clock
    #(host_offset);
    forever begin
      #(HOST_PERIOD / 2.0 - SAMPLE_AHEAD);
      -> host_sample;
      #(SAMPLE_AHEAD);
      hclk = 1'b1;
      host_edge_time = $realtime;
      #(HOST_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  // Find the rising clk_mem edges at the port
  // The edges fall at exact multiples of the period after the first one.
  function automatic int mem_edge_count(input realtime moment);
    return int'($floor((moment - mem_offset - MEM_PERIOD / 2.0) / MEM_PERIOD + 1.0e-6)) + 1;
  endfunction

  function automatic realtime mem_edge_after(input realtime since, input int number);
    return mem_offset + MEM_PERIOD / 2.0 + (mem_edge_count(since) + number - 1) * MEM_PERIOD;
  endfunction

  initial begin : scan_clock
    forever #(SCAN_PERIOD / 2.0) sclk = !sclk;
  end

  // Generate clk_live, which stops high or low on request
  // A restart toggles clk_live at once, so the restart edge falls at the
  // moment that the test chooses.
  bit      live_hold = 1'b0;
  bit      live_hold_level = 1'b0;
  bit      live_stopped = 1'b0;
  realtime live_edge_time = -100.0;
  event    live_sample;

  initial begin : live_clock
    #(0.4);
    forever begin
      if (live_hold && clk_live == live_hold_level) begin
        live_stopped = 1'b1;
        wait (!live_hold);
        live_stopped = 1'b0;
      end else begin
        #(LIVE_PERIOD / 2.0 - SAMPLE_AHEAD);
      end
      if (clk_live) begin
        #(SAMPLE_AHEAD);
        clk_live = 1'b0;
      end else begin
        -> live_sample;
        #(SAMPLE_AHEAD);
        clk_live = 1'b1;
        live_edge_time = $realtime;
      end
    end
  end

  task automatic stop_live(input bit level);
    live_hold_level = level;
    live_hold = 1'b1;
    wait (live_stopped);
    $display("switch: %0.3f ns: clk_live stopped %s", $realtime, level_name(level));
  endtask

  task automatic start_live();
    live_hold = 1'b0;
    wait (!live_stopped);
  endtask

  // Read the traffic and the expected records
  string       traffic = "build/switch_netlist/traffic";
  logic [31:0] words [WORDS_MAX];
  logic [31:0] expected [4 * RECORDS_MAX];
  int          word_total = 0;
  int          expected_total [4];

  task automatic read_traffic();
    int handle;
    void'($value$plusargs("traffic=%s", traffic));
    handle = $fopen({traffic, "/counts.txt"}, "r");
    if (handle == 0) $fatal(1, "switch: cannot read %s/counts.txt", traffic);
    if ($fscanf(handle, "%d %d %d %d %d", word_total, expected_total[0], expected_total[1], expected_total[2],
                expected_total[3]) != 5) begin
      $fatal(1, "switch: %s/counts.txt holds no five counts", traffic);
    end
    $fclose(handle);
    if (word_total < 8 || word_total > WORDS_MAX) $fatal(1, "switch: %0d words is outside the bench", word_total);
    $readmemh({traffic, "/words.hex"}, words, 0, word_total - 1);
    for (int stream = 0; stream < 4; stream++) begin
      if (expected_total[stream] < 1 || expected_total[stream] > RECORDS_MAX) begin
        $fatal(1, "switch: %0d record words for stream %0d is outside the bench", expected_total[stream], stream);
      end
      $readmemh({traffic, $sformatf("/expect%0d.hex", stream)}, expected, stream * RECORDS_MAX,
                stream * RECORDS_MAX + expected_total[stream] - 1);
    end
    $display("switch: %0d words, record words %0d %0d %0d %0d, from %s", word_total, expected_total[0],
             expected_total[1], expected_total[2], expected_total[3], traffic);
  endtask

  // Share one word sequence between the trace ports
  // Only the owner offers words of the sequence; the other port offers
  // filler words with a count of 0. A switch hands the sequence to the new
  // port at the first clock edge where the new port shows ready, so that a
  // word which the old port still holds is offered again on the new one.
  int  owner = REPLAY;
  int  active = REPLAY;
  int  word_next = 0;
  int  word_stop = 0;
  bit  switching = 1'b0;
  bit  settling = 1'b0;
  int  switch_target = NONE;
  int  taken [2];
  logic [31:0] filler_count = 32'h0;

  function automatic logic [31:0] filler_word();
    filler_count++;
    return {filler_count[1:0], 4'h0, 2'd0, filler_count[23:0] ^ 24'h5A5A5A};
  endfunction

  function automatic void port_took(input int port, input bit holds_word);
    taken[port]++;
    if (measuring && !switching && !settling && port != active) begin
      fail($sformatf("the %s port took a word in %s mode", port_name(port), port_name(active)));
    end
    if (holds_word) word_next++;
  endfunction

  task automatic send(input int port, input logic valid, input logic [31:0] data, input logic ready,
                      input bit fire, inout bit holds_word, output logic valid_next, output logic [31:0] data_next);
    if (fire) port_took(port, holds_word);

    // Hand the sequence to the new port
    if (switching && port == switch_target && ready === 1'b1) begin
      owner = port;
      switching = 1'b0;
    end
    #(drive_delay);
    valid_next = valid;
    data_next = data;
    if (!rst_core_n) begin
      valid_next = 1'b0;
      holds_word = 1'b0;
    end else if (owner == port && word_next < word_stop) begin
      valid_next = 1'b1;
      data_next = words[word_next];
      holds_word = 1'b1;
    end else if (owner == port) begin
      valid_next = 1'b0;
      holds_word = 1'b0;
    end else if (!valid || fire || holds_word) begin
      valid_next = 1'b1;
      data_next = filler_word();
      holds_word = 1'b0;
    end
  endtask

  initial begin : live_sender
    bit          holds_word;
    bit          fire;
    logic        ready;
    logic        valid_next;
    logic [31:0] data_next;
    holds_word = 1'b0;
    forever begin
      @(live_sample);
      ready = live_ready;
      fire = live_valid && ready === 1'b1 && rst_core_n === 1'b1;
      if (measuring && ready !== 1'b0 && ready !== 1'b1) fail($sformatf("live_ready is %b", ready));
      if (measuring && core_settled() && !switching && !settling && active != LIVE && ready !== 1'b0) begin
        fail("live_ready is high in replay mode");
      end
      if (measuring && core_held() && ready !== 1'b0) fail("live_ready is high during rst_core_n");
      @(posedge clk_live);
      send(LIVE, live_valid, live_data, ready, fire, holds_word, valid_next, data_next);
      live_valid = valid_next;
      live_data = data_next;
    end
  end

  initial begin : replay_sender
    bit          holds_word;
    bit          fire;
    logic        ready;
    logic        valid_next;
    logic [31:0] data_next;
    holds_word = 1'b0;
    forever begin
      @(mem_sample);
      ready = replay_ready;
      fire = replay_valid && ready === 1'b1 && rst_core_n === 1'b1;
      if (measuring && ready !== 1'b0 && ready !== 1'b1) fail($sformatf("replay_ready is %b", ready));
      if (measuring && core_settled() && !switching && !settling && active != REPLAY && ready !== 1'b0) begin
        fail("replay_ready is high in live mode");
      end
      if (measuring && core_held() && ready !== 1'b0) fail("replay_ready is high during rst_core_n");
      @(posedge clk_mem);
      send(REPLAY, replay_valid, replay_data, ready, fire, holds_word, valid_next, data_next);
      replay_valid = valid_next;
      replay_data = data_next;
    end
  end

  // Check that each ready changes on its own port's clock
  // A ready output is a register on CCLK from its port's clock, so each
  // change follows a rising edge of that clock by at most the CCLK
  // insertion delay (3.0 ns) and the register's clock to output delay
  // through the output buffer, together 5.0 ns; in the RTL at once. A
  // forced release off a stopped clk_live clears live_ready at step 1
  // instead, so that fall is not checked.
  real ready_window = 0.5;
  bit  live_forced = 1'b0;

  initial void'($value$plusargs("ready_window_ns=%f", ready_window));

  always @(live_ready) begin
    if (measuring && core_settled() && !(live_forced && live_ready === 1'b0) && $realtime - live_edge_time > ready_window) begin
      fail($sformatf("live_ready changed to %b %0.3f ns after a rising clk_live edge", live_ready,
                     $realtime - live_edge_time));
    end
  end

  realtime replay_ready_rise = -1.0e9;

  always @(posedge replay_ready) replay_ready_rise = $realtime;

  always @(replay_ready) begin
    if (measuring && core_settled() && $realtime - mem_edge_time > ready_window) begin
      fail($sformatf("replay_ready changed to %b %0.3f ns after a rising clk_mem edge", replay_ready,
                     $realtime - mem_edge_time));
    end
  end

  // Serve line requests with lines of zeros
  int lines_asked = 0;
  int beat = 0;

  initial begin : capture_buffer
    bit request_fire;
    bit response_fire;
    forever begin
      @(mem_sample);
      request_fire = refill_req_valid === 1'b1 && refill_req_ready;
      response_fire = refill_rsp_valid && refill_rsp_ready === 1'b1;
      if (measuring && other_held(rst_mem_n, memory_reset_time) && (refill_req_valid !== 1'b0 || refill_rsp_ready !== 1'b0)) begin
        fail($sformatf("refill_req_valid %b and refill_rsp_ready %b during rst_mem_n", refill_req_valid, refill_rsp_ready));
      end
      @(posedge clk_mem);
      if (request_fire) lines_asked++;
      if (response_fire) begin
        beat++;
        if (beat == 8) begin
          beat = 0;
          lines_asked--;
        end
      end
      #(drive_delay);
      if (!rst_mem_n) begin
        lines_asked = 0;
        beat = 0;
      end
      refill_req_ready = rst_mem_n;
      if (!refill_rsp_valid || response_fire) begin
        refill_rsp_valid = rst_mem_n && lines_asked > 0;
        refill_rsp_data = 64'h0;
        refill_rsp_last = beat == 7;
      end
    end
  end

  // Take the records and compare each stream with the model's
  int  received [4];
  bit  stream_wrong [4];
  bit  second_word = 1'b0;
  int  record_stream = 0;
  bit  record_gap [4];
  int  records_discarded = 0;

  // Skip the records that a host reset discarded
  // The stream goes on at a later record of the model's, never an earlier
  // one, so a lost or repeated record still fails.
  function automatic bit skip_gap(input int stream, input logic [31:0] word);
    for (int index = received[stream] + 1; index < expected_total[stream]; index++) begin
      if (expected[stream * RECORDS_MAX + index] === word) begin
        records_discarded += index - received[stream];
        received[stream] = index;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void record_word(input logic [31:0] word);
    int stream;
    if (!second_word) begin
      stream = word[31:30];
      record_stream = stream;
      second_word = word[29:28] != 2'd2;
    end else begin
      stream = record_stream;
      second_word = 1'b0;
    end
    if (record_gap[stream] && word !== expected[stream * RECORDS_MAX + received[stream]]) void'(skip_gap(stream, word));
    record_gap[stream] = 1'b0;
    if (received[stream] >= expected_total[stream]) begin
      if (!stream_wrong[stream]) fail($sformatf("stream %0d: extra record word %08h", stream, word));
      stream_wrong[stream] = 1'b1;
    end else if (word !== expected[stream * RECORDS_MAX + received[stream]]) begin
      if (!stream_wrong[stream]) begin
        fail($sformatf("stream %0d record word %0d: expected %08h, seen %08h (a word lost or repeated at the trace ports shows here)",
                       stream, received[stream], expected[stream * RECORDS_MAX + received[stream]], word));
      end
      stream_wrong[stream] = 1'b1;
    end
    received[stream]++;
  endfunction

  initial begin : host
    bit fire;
    logic [31:0] data;
    forever begin
      @(host_sample);
      fire = rec_valid === 1'b1 && rec_ready;
      data = rec_data;
      if (measuring && rec_valid !== 1'b0 && rec_valid !== 1'b1) fail($sformatf("rec_valid is %b", rec_valid));
      if (measuring && core_held() && rec_valid !== 1'b0) fail("rec_valid is high during rst_core_n");
      if (measuring && other_held(rst_host_n, host_reset_time) && (rec_valid !== 1'b0 || reg_ack !== 1'b0)) begin
        fail($sformatf("rec_valid %b and reg_ack %b during rst_host_n", rec_valid, reg_ack));
      end
      @(posedge hclk);
      if (fire) record_word(data);
      #(drive_delay);
      rec_ready = rst_host_n;
    end
  end

  // Make one register access
  // CTRL is written at the hclk edge where the PTD sees the request, which
  // is the edge before the one where reg_ack is first sampled high.
  realtime access_edge_time;

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(posedge hclk);
    #(drive_delay);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    forever begin
      @(host_sample);
      if (reg_ack === 1'b1) break;
      cycles++;
      if (cycles > 4) abort($sformatf("no reg_ack within 4 cycles of a request to %02h", address));
    end
    access_edge_time = host_edge_time;
    read_data = reg_rdata;
    @(posedge hclk);
    #(drive_delay);
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic write_mode(input int port);
    logic [31:0] ignored;
    reg_access(1'b1, CTRL, {24'h0, STREAMS_ON, 3'b000, port == REPLAY}, ignored);
  endtask

  // Attribute each CCLK edge at the switch output to its leg
  wire switch_out = `SWITCH_OUT;
  wire switch_live = `SWITCH_LIVE;
  wire switch_memory = `SWITCH_MEMORY;

  realtime last_rise [3];
  int      rises_from [3];

  // Mark the first edges after a reset
  realtime reset_mark = 1.0e18;
  realtime first_memory_rise = -1.0;
  realtime release_mark = 1.0e18;
  realtime first_rise = -1.0;
  int      first_source = NONE;

  // Time the clk_mem leg
  // The delay from the port to the switch output is taken in steady replay
  // mode after each reset of the bench. It stands for the tree delay
  // wherever a limit counts clk_mem edges at the port.
  bit  leg_timing = 1'b0;
  real memory_leg_delay = 0.0;

  // Watch one source
  int      watch_source = NONE;
  realtime watch_from = 1.0e18;

  always @(posedge switch_out) begin
    int source;
    source = switch_live === 1'b1 ? LIVE : switch_memory === 1'b1 ? REPLAY : NONE;
    last_rise[source] = $realtime;
    rises_from[source]++;
    if (source == REPLAY && $realtime > reset_mark && first_memory_rise < 0.0) first_memory_rise = $realtime;
    if ($realtime > release_mark && first_rise < 0.0) begin
      first_rise = $realtime;
      first_source = source;
    end
    if (measuring && source == NONE) fail("CCLK rose at the switch output with neither leg high");
    if (measuring && leg_timing && source == REPLAY && $realtime - mem_edge_time > memory_leg_delay) begin
      memory_leg_delay = $realtime - mem_edge_time;
    end
    if (measuring && watch_source != NONE && $realtime > watch_from && source != watch_source) begin
      fail($sformatf("CCLK rose from %s, but it must run from %s", clock_name(source), clock_name(watch_source)));
    end
  end

  // Check every edge of the watched source
  // Each rising edge at the port must reach the switch output before the
  // port falls again.
  always @(negedge clk_mem) begin
    if (measuring && watch_source == REPLAY && mem_edge_time > watch_from && last_rise[REPLAY] < mem_edge_time) begin
      fail($sformatf("CCLK left out the clk_mem edge at %0.3f ns", mem_edge_time));
    end
  end

  always @(negedge clk_live) begin
    if (measuring && watch_source == LIVE && live_edge_time > watch_from && last_rise[LIVE] < live_edge_time) begin
      fail($sformatf("CCLK left out the clk_live edge at %0.3f ns", live_edge_time));
    end
  end

  always @(posedge switch_live or posedge switch_memory) begin
    if (measuring && switch_live === 1'b1 && switch_memory === 1'b1) fail("the live and clk_mem legs are high together");
  end

`ifdef FUNCTIONAL
  // Hand the switch output from the live leg to the clk_mem leg a cycle apart
  // The RTL runs the forced release with no delay. On the layout step 2
  // reaches the switch through the clk_mem tree and the live leg clear
  // several ns after its edge, so at zero delay the clk_mem leg must rise at
  // least one whole clk_mem cycle after the live leg fell (PTD plan, Clock
  // switch). The netlist runs take the real delays instead.
  realtime live_leg_fall = -1.0e9;
  int      last_leg = NONE;
  int      handover_checks = 0;

  always @(negedge switch_live) live_leg_fall = $realtime;

  always @(posedge switch_live) last_leg = LIVE;

  always @(posedge switch_memory) begin
    if (last_leg == LIVE && measuring) begin
      handover_checks++;
      if ($realtime - live_leg_fall < MEM_PERIOD - 0.01) begin
        fail($sformatf("the clk_mem leg rose %0.3f ns after the live leg fell, less than one clk_mem cycle",
                       $realtime - live_leg_fall));
      end
    end
    last_leg = REPLAY;
  end
`endif

  // Watch the phases at the switch output and at the far clock pins
  phase_monitor #(.NAME("switch output"), .PHASE_MIN(PHASE_MIN)) u_out_monitor (
    .clk   (switch_out),
    .enable(measuring)
  );

  phase_monitor #(.NAME("south arm register"), .PHASE_MIN(PHASE_MIN)) u_south_register_monitor (
    .clk   (`SOUTH_REGISTER),
    .enable(measuring)
  );

  phase_monitor #(.NAME("east arm register"), .PHASE_MIN(PHASE_MIN)) u_east_register_monitor (
    .clk   (`EAST_REGISTER),
    .enable(measuring)
  );

  phase_monitor #(.NAME("south arm SRAM"), .PHASE_MIN(PHASE_MIN)) u_south_sram_monitor (
    .clk   (`SOUTH_SRAM),
    .enable(measuring)
  );

  phase_monitor #(.NAME("east arm SRAM"), .PHASE_MIN(PHASE_MIN)) u_east_sram_monitor (
    .clk   (`EAST_SRAM),
    .enable(measuring)
  );

  // Switch and time the switch
  // The time runs from the hclk edge that writes CTRL to the first rising
  // edge at the switch output that the new source's leg passes.
  real worst_switch = 0.0;
  int  switch_count = 0;

  task automatic wait_new_edge(input int port, input realtime since, input real limit, input string label,
                               output real elapsed);
    realtime deadline;
    deadline = since + 3.0 * limit;
    while (!(last_rise[port] > since) && $realtime < deadline) #(0.5);
    if (!(last_rise[port] > since)) begin
      fail($sformatf("switch %s: no CCLK edge from %s within %0.0f ns of the write", label,
                     clock_name(port), 3.0 * limit));
      elapsed = -1.0;
      return;
    end
    elapsed = last_rise[port] - since;
  endtask

  task automatic switch_mode(input int port, input string label);
    realtime write_time;
    real     elapsed;
`ifdef FUNCTIONAL
    int      handover_before;
    handover_before = handover_checks;
`endif
    live_forced = port == REPLAY && live_stopped;
    switch_target = port;
    switching = 1'b1;
    active = port;
    write_mode(port);
    write_time = access_edge_time;
    wait_new_edge(port, write_time, SWITCH_LIMIT, label, elapsed);
    if (elapsed >= 0.0) begin
      switch_count++;
      if (elapsed > worst_switch) worst_switch = elapsed;
      $display("switch: %0.3f ns: %s: first CCLK edge from %s %0.3f ns after the CTRL write (%0.2f clk_mem cycles)",
               write_time, label, clock_name(port), elapsed, elapsed / MEM_PERIOD);
      if (elapsed > SWITCH_LIMIT) begin
        fail($sformatf("switch %s took %0.3f ns, more than 8 clk_mem cycles", label, elapsed));
      end
    end
`ifdef FUNCTIONAL
    if (port == REPLAY && elapsed >= 0.0 && handover_checks == handover_before) begin
      fail($sformatf("switch %s: no handover from the live leg to the clk_mem leg was checked", label));
    end
`endif
    live_forced = 1'b0;
  endtask

  // Wait for the senders
  task automatic wait_words(input int count);
    realtime deadline;
    if (count > word_total) count = word_total;
    if (word_stop < count) word_stop = count;
    deadline = $realtime + 20.0 * LIVE_PERIOD * count + 2000.0;
    while (word_next < count && $realtime < deadline) @(posedge hclk);
    if (word_next < count) abort($sformatf("words stopped at %0d of %0d", word_next, count));
  endtask

  // Wait for the core to take STREAM_EN
  task automatic wait_config(output logic [31:0] status);
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(STATUS, status);
      if (!status[3]) break;
    end
    if (status[3]) fail("CONFIG_PENDING stayed 1");
  endtask

  // Set up the streams in replay mode
  task automatic start();
    logic [31:0] status;
    repeat (4) @(posedge clk_mem);
    #(drive_delay);
    rst_mem_n = 1'b1;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    rst_live_n = 1'b1;
    repeat (20) @(posedge hclk);
    measuring = 1'b1;
    leg_timing = 1'b1;
    write_mode(REPLAY);
    wait_config(status);
    leg_timing = 1'b0;
    if (!status[0]) fail("STATUS.MODE_ACTIVE is not replay after rst_core_n");
  endtask

  // Let every word in, every record out, and check the input counter
  task automatic finish();
    logic [31:0] value;
    logic [31:0] input_words;
    realtime deadline;
    bit done;
    wait_words(word_total);
    deadline = $realtime + 4000.0;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      @(posedge hclk);
      done = !second_word;
      for (int stream = 0; stream < 4; stream++) done &= received[stream] >= expected_total[stream];
    end
    repeat (200) @(posedge hclk);
    for (int stream = 0; stream < 4; stream++) begin
      if (received[stream] < expected_total[stream]) begin
        fail($sformatf("stream %0d: %0d of %0d record words arrived", stream, received[stream], expected_total[stream]));
      end
    end
    reg_read(INPUT_WORDS, input_words);
    if (records_discarded > 0) $display("switch: host resets discarded %0d record words", records_discarded);
    if (input_words != taken[LIVE] + taken[REPLAY]) begin
      fail($sformatf("INPUT_WORDS is %0d, but the senders saw %0d words taken (live %0d, replay %0d)", input_words,
                     taken[LIVE] + taken[REPLAY], taken[LIVE], taken[REPLAY]));
    end
    reg_read(STATUS, value);
    if (value[0] != (active == REPLAY) || value[1]) begin
      fail($sformatf("STATUS is %08h at the end in %s mode", value, port_name(active)));
    end
    $display("switch: words taken: live %0d, replay %0d (%0d fillers), INPUT_WORDS %0d; record words %0d %0d %0d %0d",
             taken[LIVE], taken[REPLAY], taken[LIVE] + taken[REPLAY] - word_total, input_words, received[0], received[1],
             received[2], received[3]);
  endtask

  // Name the probed pins
  task automatic name_pins();
    string name;
    $display("switch: switch output: u_clock_switch.u_cclk_or.u_cell X, its A from the live leg, B from the clk_mem leg");
    name = "u_stream[0].u_cache clk";
    void'($value$plusargs("south_register=%s", name));
    $display("switch: south arm register: %s", name);
    name = "u_stream[3].u_cache clk";
    void'($value$plusargs("east_register=%s", name));
    $display("switch: east arm register: %s", name);
    name = "u_stream[0].u_cache.u_data.u_macro A_CLK";
    void'($value$plusargs("south_sram=%s", name));
    $display("switch: south arm SRAM: %s", name);
    name = "u_stream[3].u_cache.u_data.u_macro A_CLK";
    void'($value$plusargs("east_sram=%s", name));
    $display("switch: east arm SRAM: %s", name);
  endtask

  // Keep words flowing on a port
  // Forty words stay offered beyond the count, so a reset that follows
  // meets the port in mid-traffic.
  task automatic keep_traffic(input int port, input int count);
    wait_words(word_next + count);
    if (active != port) switch_mode(port, $sformatf("%s->%s", port_name(active), port_name(port)));
    wait_words(word_next + count);
    word_stop = word_next + 40 < word_total ? word_next + 40 : word_total;
  endtask

  // Wait for a point in a clk_live or clk_mem phase
  task automatic at_phase(input int port, input bit level, input real offset);
    if (port == LIVE && level) @(posedge clk_live);
    if (port == LIVE && !level) @(negedge clk_live);
    if (port == REPLAY && level) @(posedge clk_mem);
    if (port == REPLAY && !level) @(negedge clk_mem);
    #(offset);
  endtask

  // List the core reset trials
  // Each row gives a phase or state of the clock, the time into it and the
  // width of the pulse.
  bit  running_level [8] = '{1, 0, 1, 0, 1, 0, 1, 0};
  real running_offset [8] = '{0.5, 0.5, 3.9, 4.0, 2.0, 2.0, 1.5, 3.0};
  real running_width [8] = '{2.0, 12.0, 25.0, 2.0, 100.0, 400.0, 7.0, 30.0};
  bit  stopped_level [6] = '{1, 0, 1, 0, 1, 0};
  real stopped_width [6] = '{2.0, 2.0, 40.0, 150.0, 20.0, 5.0};
  real stopped_restart [6] = '{-1.0, -1.0, -1.0, -1.0, 6.0, 12.0};
  real to_live_delay [5] = '{10.0, 25.0, 40.0, 55.0, 70.0};
  real to_live_width [5] = '{5.0, 60.0, 5.0, 60.0, 5.0};
  real to_replay_delay [6] = '{15.0, 30.0, 45.0, 60.0, 35.0, 45.0};
  real to_replay_width [6] = '{60.0, 5.0, 60.0, 5.0, 5.0, 60.0};
  bit  replay_level [5] = '{1, 0, 0, 1, 0};
  real replay_offset [5] = '{1.0, 1.0, 4.8, 0.2, 2.5};
  real replay_width [5] = '{2.0, 13.0, 2.0, 150.0, 30.0};

  // The clk_mem leg takes over by the fifth rising clk_mem edge after the
  // fall, and replay_ready rises by the eighth after the release
  localparam int HANDOVER_EDGE = 5;
  localparam int READY_EDGE = 8;

  int  core_resets = 0;
  real worst_handover = 0.0;
  real worst_release = 0.0;
  real worst_early_release = 0.0;
  int  latest_ready_edge = 0;
  event core_reset_event;

  // Forget the records once the record FIFO has discarded them
  always @(core_reset_event) begin
    #(2.0 * RESET_REACH);
    second_word = 1'b0;
    for (int stream = 0; stream < 4; stream++) begin
      received[stream] = 0;
      stream_wrong[stream] = 1'b0;
      record_gap[stream] = 1'b0;
    end
  end

  // Pulse rst_core_n and check CCLK and the ports through it
  // From the fifth rising clk_mem edge after the fall, or throughout when
  // CCLK already runs from clk_mem, CCLK must pass every clk_mem edge and
  // no other until the next switch. A port edge that comes less than the
  // clk_mem leg delay after the fall or the rise of rst_core_n counts as
  // one before it, since the reset and clk_mem reach the switch controller
  // through different trees.
  task automatic core_reset_trial(input string label, input real width, input bit from_memory, input int next_port);
    realtime reset_time;
    realtime release_time;
    realtime deadline;
    realtime limit;
    real     leg;
    string   handover_text;
    string   release_text;
    string   ready_text;
    bit      running;
    int      handover_edge;
    int      ready_edge;
    logic [31:0] value;

    // Watch the clk_mem edges
    leg = memory_leg_delay;
    reset_time = $realtime;
    watch_source = REPLAY;
    watch_from = from_memory ? reset_time - MEM_PERIOD : mem_edge_after(reset_time + leg, HANDOVER_EDGE) - SAMPLE_AHEAD;
    reset_mark = reset_time;
    first_memory_rise = -1.0;

    // Assert rst_core_n and restart the senders' sequence
    rst_core_n = 1'b0;
    core_reset_time = reset_time;
    core_settle_time = 1.0e18;
    -> core_reset_event;
    core_resets++;
    owner = REPLAY;
    active = REPLAY;
    switching = 1'b0;
    settling = 1'b0;
    live_forced = 1'b0;
    word_next = 0;
    word_stop = 0;
    taken[LIVE] = 0;
    taken[REPLAY] = 0;

    // Release it after the pulse
    fork
      begin
        #(width);
        release_time = $realtime;
        release_mark = release_time;
        first_rise = -1.0;
        rst_core_n = 1'b1;
        core_settle_time = release_time + RESET_REACH;
      end
      begin
        deadline = reset_time + 8.0 * MEM_PERIOD;
        while (first_memory_rise < 0.0 && $realtime < deadline) #(0.5);
      end
    join

    // Time the first CCLK edge from clk_mem
    limit = mem_edge_after(reset_time + leg, HANDOVER_EDGE) + leg;
    handover_edge = mem_edge_count(first_memory_rise) - mem_edge_count(reset_time);
    handover_text = $sformatf("first CCLK edge from clk_mem %0.3f ns after the fall (clk_mem edge %0d)",
                              first_memory_rise - reset_time, handover_edge);
    if (first_memory_rise < 0.0) begin
      fail($sformatf("core reset %0d: no CCLK edge from clk_mem within 8 clk_mem cycles of rst_core_n falling", core_resets));
      handover_text = "no CCLK edge from clk_mem";
    end else if (first_memory_rise > limit + 0.001) begin
      fail($sformatf("core reset %0d: the %s, after clk_mem edge %0d", core_resets, handover_text, HANDOVER_EDGE));
    end
    if (!from_memory && first_memory_rise - reset_time > worst_handover) worst_handover = first_memory_rise - reset_time;

    // Time the first CCLK edge after the release
    // After a release before the clk_mem leg has taken over, the live leg
    // can still pass edges until it closes on its own, and the first edge
    // from clk_mem is held to the limit above.
    deadline = release_time + 8.0 * MEM_PERIOD;
    while (first_rise < 0.0 && $realtime < deadline) #(0.5);
    // The clk_mem leg runs at the release in replay mode, or once the
    // hand-over edge has passed. In a reset during a switch the controller
    // runs on until the fourth edge, so an edge from clk_mem before the
    // release does not mean that the next one passes.
    running = from_memory || release_time > mem_edge_after(reset_time + leg, HANDOVER_EDGE);
    limit = running ? mem_edge_after(release_time + leg, 1) + leg : first_memory_rise;
    release_text = "no CCLK edge within 8 clk_mem cycles of the release";
    if (first_rise >= 0.0) begin
      release_text = $sformatf("first CCLK edge %0.3f ns after the release, from %s", first_rise - release_time,
                               clock_name(first_source));
    end
    if (!running) release_text = {release_text, ", before the handover"};
    if (first_rise < 0.0 || (running && (first_source != REPLAY || first_rise > limit + 0.001))) begin
      fail($sformatf("core reset %0d: %s, not within one clk_mem cycle", core_resets, release_text));
    end else if (running && first_rise - release_time > worst_release) begin
      worst_release = first_rise - release_time;
    end else if (!running && first_rise - release_time > worst_early_release) begin
      worst_early_release = first_rise - release_time;
    end
    release_mark = 1.0e18;

    // Wait for the replay port to open
    deadline = release_time + 12.0 * MEM_PERIOD;
    while (!(replay_ready_rise > release_time) && $realtime < deadline) #(0.5);
    ready_edge = mem_edge_count(replay_ready_rise) - mem_edge_count(release_time);
    limit = mem_edge_after(release_time + leg, READY_EDGE) + ready_window;
    ready_text = "replay_ready stayed low for 12 clk_mem cycles after the release";
    if (replay_ready_rise > release_time) begin
      ready_text = $sformatf("replay_ready rose at clk_mem edge %0d after the release", ready_edge);
      if (ready_edge > latest_ready_edge) latest_ready_edge = ready_edge;
    end
    if (!(replay_ready_rise > release_time) || replay_ready_rise > limit + 0.001) begin
      fail($sformatf("core reset %0d: %s, not by edge %0d", core_resets, ready_text, READY_EDGE));
    end

    // Read the reset CTRL and the active source
    reg_read(CTRL, value);
    if (value !== 32'h1) fail($sformatf("core reset %0d: CTRL reads %08h, not MODE 1 and STREAM_EN 0", core_resets, value));
    reg_read(STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("core reset %0d: STATUS.MODE_ACTIVE is %b, not replay", core_resets, value[0]));
    $display("switch: %0.3f ns: core reset %0d, %s, %0.1f ns pulse: %s, %s, %s", reset_time, core_resets, label, width,
             handover_text, release_text, ready_text);

    // Enable the streams and switch for the next trial
    if (live_stopped) start_live();
    if (next_port == LIVE) begin
      watch_source = NONE;
      switch_mode(LIVE, $sformatf("replay->live after core reset %0d", core_resets));
    end else begin
      write_mode(REPLAY);
    end
    wait_config(value);
    watch_source = NONE;
    watch_from = 1.0e18;
    reset_mark = 1.0e18;
  endtask

  // Reset the core while a switch is under way
  task automatic reset_in_switch(input int port, input real delay, input real width, input int next_port);
    string label;
    label = $sformatf("%s->%s switch", port_name(active), port_name(port));
    if (live_stopped) label = {label, " off clk_live stopped ", level_name(clk_live)};
    label = {label, $sformatf(", %0.0f ns after the CTRL write", delay)};
    live_forced = port == REPLAY && live_stopped;
    switch_target = port;
    settling = 1'b1;
    switching = 1'b1;
    active = port;
    fork
      write_mode(port);
      begin
        @(posedge reg_req);
        @(posedge hclk);
        #(delay);
        core_reset_trial(label, width, 1'b0, next_port);
      end
    join
  endtask

  // Reset the core at many points of a live CCLK, and a few of a replay one
  task automatic core_reset_case();
    // Reset in each clk_live phase
    for (int trial = 0; trial < 8; trial++) begin
      keep_traffic(LIVE, 12);
      at_phase(LIVE, running_level[trial], running_offset[trial]);
      core_reset_trial($sformatf("live, clk_live running, %0.1f ns into a %s phase", running_offset[trial],
                                 level_name(running_level[trial])), running_width[trial], 1'b0, LIVE);
    end

    // Reset with clk_live stopped, also restarting during the reset
    for (int trial = 0; trial < 6; trial++) begin : stopped
      string label;
      label = {"live, clk_live stopped ", level_name(stopped_level[trial])};
      if (stopped_restart[trial] > 0.0) label = {label, $sformatf(", restarting %0.0f ns after the fall", stopped_restart[trial])};
      keep_traffic(LIVE, 12);
      stop_live(stopped_level[trial]);
      #(30.0);
      fork
        core_reset_trial(label, stopped_width[trial], 1'b0, trial == 5 ? REPLAY : LIVE);
        if (stopped_restart[trial] > 0.0) begin
          #(stopped_restart[trial]);
          start_live();
        end
      join
    end

    // Reset during a switch to live
    for (int trial = 0; trial < 5; trial++) begin
      keep_traffic(REPLAY, 12);
      reset_in_switch(LIVE, to_live_delay[trial], to_live_width[trial], trial == 4 ? LIVE : REPLAY);
    end

    // Reset during a switch to replay, the last two off a stopped clk_live
    for (int trial = 0; trial < 6; trial++) begin
      keep_traffic(LIVE, 12);
      if (trial >= 4) begin
        stop_live(trial == 4);
        #(20.0);
      end
      reset_in_switch(REPLAY, to_replay_delay[trial], to_replay_width[trial], trial == 5 ? REPLAY : LIVE);
    end

    // Reset in replay mode, in each clk_mem phase and near its rising edge
    for (int trial = 0; trial < 5; trial++) begin
      keep_traffic(REPLAY, 12);
      at_phase(REPLAY, replay_level[trial], replay_offset[trial]);
      core_reset_trial($sformatf("replay, %0.1f ns into a %s clk_mem phase", replay_offset[trial],
                                 level_name(replay_level[trial])), replay_width[trial], 1'b1, REPLAY);
    end

    // Report the worst figures
    $display("switch: %0d core resets, clk_mem leg delay %0.3f ns", core_resets, memory_leg_delay);
    $display("switch: from rst_core_n falling to the first CCLK edge from clk_mem: worst %0.3f ns (%0.2f clk_mem cycles, limit clk_mem edge %0d)",
             worst_handover, worst_handover / MEM_PERIOD, HANDOVER_EDGE);
    $display("switch: from the release to the first CCLK edge: worst %0.3f ns after the handover (limit one clk_mem cycle), %0.3f ns before it",
             worst_release, worst_early_release);
    $display("switch: replay_ready rose at clk_mem edge %0d after the release at the latest (limit %0d)", latest_ready_edge,
             READY_EDGE);
  endtask

  // Assert each other reset alone in mid-traffic
  // CCLK must keep every edge of its source while the reset is asserted and
  // for twelve clk_mem cycles after its release.
  task automatic other_resets_case();
    realtime reset_time;
    int      rises_before;
    string   name;
    for (int port = LIVE; port <= REPLAY; port++) begin
      for (int which = 0; which < 3; which++) begin
        keep_traffic(port, 12);

        // Assert clear of the host's sampling edge
        @(posedge hclk);
        #(1.0);
        reset_time = $realtime;
        watch_source = port;
        watch_from = reset_time;
        rises_before = rises_from[port];
        if (which == 0) begin
          name = "rst_live_n";
          rst_live_n = 1'b0;
        end else if (which == 1) begin
          name = "rst_mem_n";
          memory_reset_time = reset_time;
          rst_mem_n = 1'b0;
        end else begin
          name = "rst_host_n";
          host_reset_time = reset_time;
          rst_host_n = 1'b0;
          second_word = 1'b0;
          for (int stream = 0; stream < 4; stream++) record_gap[stream] = 1'b1;
        end
        #(40.0);
        rst_live_n = 1'b1;
        rst_mem_n = 1'b1;
        rst_host_n = 1'b1;
        #(12.0 * MEM_PERIOD);
        watch_source = NONE;
        watch_from = 1.0e18;
        $display("switch: %0.3f ns: %s alone for 40 ns in %s mode: %0d CCLK edges from %s until 12 clk_mem cycles after the release",
                 reset_time, name, port_name(port), rises_from[port] - rises_before, clock_name(port));
      end
    end
  endtask

  // Run the cases
  // The restart case stops clk_live, writes MODE to replay and starts
  // clk_live again so that a rising edge of it comes 3 ns or 1 ns before,
  // or 1.5 ns after, the k-th rising clk_mem edge after the write, for k
  // from 3 to 7. This covers both steps of the forced release wherever they
  // fall, also where the clock tree delays them behind the clk_mem edge.
  task automatic restart_near_edge(input bit level, input int edge_index, input real lead);
    realtime first_edge;
    realtime rise_time;
    @(posedge reg_req);
    @(posedge hclk);
    first_edge = mem_edge_time;
    while (first_edge <= $realtime) first_edge += MEM_PERIOD;
    rise_time = first_edge + (edge_index - 1) * MEM_PERIOD - lead;
    #(rise_time - $realtime - (level ? LIVE_PERIOD / 2.0 : 0.0));
    start_live();
  endtask

  task automatic run_case();
    if (case_name == "replay_to_live") begin
      wait_words(word_total * 3 / 10);
      switch_mode(LIVE, "replay->live");
    end else if (case_name == "live_to_replay") begin
      wait_words(word_total / 10);
      switch_mode(LIVE, "replay->live");
      wait_words(word_total / 2);
      switch_mode(REPLAY, "live->replay, clk_live running");
    end else if (case_name == "stopped_high" || case_name == "stopped_low") begin : stopped
      bit level;
      level = case_name == "stopped_high";
      wait_words(word_total / 10);
      switch_mode(LIVE, "replay->live");
      wait_words(word_total * 4 / 10);
      stop_live(level);
      #(50.0);
      switch_mode(REPLAY, $sformatf("live->replay, clk_live stopped %s", level_name(level)));
      #(300.0);
      start_live();
    end else if (case_name == "restart") begin
      for (int trial = 0; trial < 30; trial++) begin : restart
        bit  level;
        int  edge_index;
        real lead;
        level = trial % 2;
        lead = trial % 6 < 2 ? 3.0 : trial % 6 < 4 ? 1.0 : -1.5;
        edge_index = 3 + trial / 6;
        wait_words(word_next + 5);
        switch_mode(LIVE, "replay->live");
        wait_words(word_next + 7);
        stop_live(level);
        #(20.0);
        fork
          switch_mode(REPLAY, $sformatf("live->replay, clk_live stopped %s, rising again at clk_mem edge %0d %s %0.1f ns",
                                        level_name(level), edge_index, lead > 0.0 ? "-" : "+", lead > 0.0 ? lead : -lead));
          restart_near_edge(level, edge_index, lead);
        join
        #(100.0);
      end
    end else if (case_name == "back_and_forth") begin
      for (int index = 0; index < 3; index++) begin
        for (int first = LIVE; first <= REPLAY; first++) begin : pair
          int      gap;
          int      last;
          int      rises_before;
          realtime second_write;
          gap = index == 0 ? 0 : index == 1 ? 2 : 5;
          last = first == LIVE ? REPLAY : LIVE;
          wait_words(word_next + 10);
          if (active != last) switch_mode(last, $sformatf("%s->%s before the pair", port_name(first), port_name(last)));
          wait_words(word_next + 10);
          settling = 1'b1;
          switch_target = last;
          active = last;
          write_mode(first);
          rises_before = rises_from[first];
          repeat (gap) @(posedge hclk);
          write_mode(last);
          second_write = access_edge_time;
          switching = 1'b1;
          #(2.0 * SWITCH_LIMIT);
          if (!(last_rise[last] > $realtime - 1.5 * MEM_PERIOD) || last_rise[first] > $realtime - 2.0 * MEM_PERIOD) begin
            fail($sformatf("CCLK not from %s alone %0.0f ns after MODE was written to %s and back %0d hclk cycles later",
                           port_name(last), 2.0 * SWITCH_LIMIT, port_name(first), gap + 2));
          end
          $display("switch: %0.3f ns: MODE written to %s and back to %s %0d hclk cycles later, %0d CCLK edges from %s in between",
                   second_write, port_name(first), port_name(last), gap + 2, rises_from[first] - rises_before,
                   port_name(first));
          settling = 1'b0;
        end
      end
    end else if (case_name == "core_reset") begin
      core_reset_case();
    end else if (case_name == "other_resets") begin
      other_resets_case();
    end else begin
      $fatal(1, "switch: unknown case %s", case_name);
    end
  endtask

  // Reset the design and the bench between cases
  task automatic reset_all();
    measuring = 1'b0;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_host_n = 1'b0;
    rst_live_n = 1'b0;
    if (live_stopped) start_live();
    repeat (4) @(posedge clk_mem);
    owner = REPLAY;
    active = REPLAY;
    switching = 1'b0;
    settling = 1'b0;
    word_next = 0;
    word_stop = 0;
    second_word = 1'b0;
    for (int port = 0; port < 2; port++) taken[port] = 0;
    for (int stream = 0; stream < 4; stream++) begin
      received[stream] = 0;
      stream_wrong[stream] = 1'b0;
      record_gap[stream] = 1'b0;
    end
    records_discarded = 0;
    watch_source = NONE;
    watch_from = 1.0e18;
    core_resets = 0;
    worst_handover = 0.0;
    worst_release = 0.0;
    worst_early_release = 0.0;
    latest_ready_edge = 0;
    worst_switch = 0.0;
    switch_count = 0;
    u_out_monitor.clear();
    u_south_register_monitor.clear();
    u_east_register_monitor.clear();
    u_south_sram_monitor.clear();
    u_east_sram_monitor.clear();
  endtask

  int failed_cases = 0;
  int case_count = 0;

  task automatic run_one(input string name);
    int errors_before;
    int monitor_errors;
    case_name = name;
    $display("switch: %0.3f ns: case %s", $realtime, name);
    reset_all();
    errors_before = errors;
    start();
    wait_words(8);
    run_case();
    finish();
    measuring = 1'b0;
    u_out_monitor.report();
    u_south_register_monitor.report();
    u_east_register_monitor.report();
    u_south_sram_monitor.report();
    u_east_sram_monitor.report();
    monitor_errors = u_out_monitor.errors + u_south_register_monitor.errors + u_east_register_monitor.errors
                     + u_south_sram_monitor.errors + u_east_sram_monitor.errors;
    errors += monitor_errors;
    $display("switch: %0d switches timed, slowest %0.3f ns (%0.2f clk_mem cycles, limit 8)", switch_count, worst_switch,
             worst_switch / MEM_PERIOD);
    case_count++;
    if (errors == errors_before) begin
      $display("PASS switch case %s", name);
    end else begin
      failed_cases++;
      $display("FAIL switch case %s: %0d errors", name, errors - errors_before);
    end
  endtask

  initial begin
    string cases;
    int    first;
    cases = "replay_to_live";
    void'($value$plusargs("cases=%s", cases));
    read_traffic();
    name_pins();
    first = 0;
    for (int index = 0; index <= cases.len(); index++) begin
      if (index == cases.len() || cases.substr(index, index) == ",") begin
        if (index > first) run_one(cases.substr(first, index - 1));
        first = index + 1;
      end
    end
    if (failed_cases == 0) begin
      $display("PASS switch: %0d cases", case_count);
    end else begin
      $display("FAIL switch: %0d of %0d cases failed", failed_cases, case_count);
    end
    $finish;
  end

endmodule
