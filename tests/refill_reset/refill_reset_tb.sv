// Refill engine unit bench: no refill request after a core reset
//
// PTD specification, interface Resets: rst_core_n resets the refill FIFOs,
// and refill_req_valid stays low while it is asserted. After the release
// no stream is enabled, so no request may reach the refill port until a
// stream is enabled and misses again.
//
// Each trial enables the four streams, lets stream 1 miss and pulses
// rst_core_n k clk_mem edges after the edge that took the miss (k = 0 to
// 3), at three points of the clk_mem cycle, for 2 ns (no clk_mem edge
// inside) and for 12 ns (one edge inside). Half the trials hold
// refill_req_ready low first, with a request of stream 0 waiting at the
// port, so that stream 1's request queues behind it. CCLK is clk_mem
// delayed by 0.3 ns, as in replay mode. After the release the bench keeps
// refill_req_ready high for 40 clk_mem cycles and fails on any request.
// Each trial then enables the streams again and fails if a new miss does
// not reach the port within 40 cycles, so that a dead engine cannot pass.
// The capture buffer model completes every accepted request in order.
//
// Then 24 rst_mem_n trials: 1 to 8 lines requested and completed, so that
// the request FIFO's pointers stand at many values, then rst_mem_n for 1 to
// 3 clk_mem cycles. The interface specification, Resets: after rst_mem_n
// each walker waiting for a line asks for it again; with no line
// outstanding the bench fails any request in the 40 cycles after the
// release.

`timescale 1ns / 1ps

module refill_reset_tb;

  localparam real MEM_PERIOD = 10.0;
  localparam real CCLK_DELAY = 0.3;
  localparam real DRIVE_DELAY = 1.0;

  logic clk_mem = 1'b0;
  logic cclk;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic test_mode = 1'b0;

  always #(MEM_PERIOD / 2.0) clk_mem = ~clk_mem;
  assign #(CCLK_DELAY) cclk = clk_mem;

  // Reset release per domain, as at the top level
  logic rst_cclk_n;
  logic rst_mem_side_n;

  reset_sync u_rst_cclk (
    .clk      (cclk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_cclk_n)
  );

  reset_sync u_rst_mem_side (
    .clk      (clk_mem),
    .rst_in_n (rst_mem_n),
    .test_mode(test_mode),
    .rst_out_n(rst_mem_side_n)
  );

  // Core side: stream enables and misses in CCLK, cleared by the core reset
  logic [3:0]       stream_enable = 4'h0;
  logic [3:0]       miss_valid = 4'h0;
  logic [3:0][25:0] miss_line = '0;
  logic [3:0]       miss_ready;
  logic             fill_valid;
  logic [1:0]       fill_stream;
  logic [63:0]      fill_data;
  logic             fill_last;

  // Refill port
  logic        refill_req_valid;
  logic        refill_req_ready = 1'b0;
  logic [1:0]  refill_req_stream;
  logic [25:0] refill_req_line;
  logic        refill_rsp_valid = 1'b0;
  logic        refill_rsp_ready;
  logic [63:0] refill_rsp_data = '0;
  logic        refill_rsp_last = 1'b0;

  refill_engine dut (
    .cclk             (cclk),
    .rst_cclk_n       (rst_cclk_n),
    .clk_mem          (clk_mem),
    .rst_mem_side_n   (rst_mem_side_n),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .stream_enable    (stream_enable),
    .miss_valid       (miss_valid),
    .miss_line        (miss_line),
    .miss_ready       (miss_ready),
    .fill_valid       (fill_valid),
    .fill_stream      (fill_stream),
    .fill_data        (fill_data),
    .fill_last        (fill_last),
    .refill_req_valid (refill_req_valid),
    .refill_req_ready (refill_req_ready),
    .refill_req_stream(refill_req_stream),
    .refill_req_line  (refill_req_line),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_ready (refill_rsp_ready),
    .refill_rsp_data  (refill_rsp_data),
    .refill_rsp_last  (refill_rsp_last)
  );

  int errors = 0;
  string trial_name = "";

  task automatic error(input string text);
    errors++;
    $display("ERROR %s (%s, %0.1f ns)", text, trial_name, $realtime);
  endtask

  // The core reset clears the enables and the misses at once, as the image
  // caches and the control register do
  always @(negedge rst_core_n) begin
    stream_enable <= 4'h0;
    miss_valid <= 4'h0;
  end

  // Take each miss at its handshake
  bit [3:0] miss_taken = 4'h0;

  always @(posedge cclk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (miss_valid[stream] && miss_ready[stream]) begin
        miss_valid[stream] <= 1'b0;
        miss_taken[stream] <= 1'b1;
      end
    end
  end

  // Capture buffer model: count requests, complete each accepted one in order
  int requests = 0;
  int queue_count = 0;
  bit expect_quiet = 1'b0;
  string quiet_reason = "after rst_core_n, with no stream enabled since";

  always @(posedge clk_mem) begin
    if (!rst_core_n && refill_req_valid) error("refill_req_valid is high during rst_core_n");
    if (refill_req_valid && refill_req_ready) begin
      requests++;
      queue_count++;
      if (expect_quiet) begin
        error($sformatf("refill request of stream %0d line %07h %s",
                        refill_req_stream, refill_req_line, quiet_reason));
      end
    end
  end

  initial begin : responder
    int beat;
    forever begin
      @(posedge clk_mem);
      #(DRIVE_DELAY);
      if (queue_count > 0) begin
        for (beat = 0; beat < 8; beat++) begin
          refill_rsp_valid = 1'b1;
          refill_rsp_data = 64'(beat);
          refill_rsp_last = (beat == 7);
          do @(posedge clk_mem); while (!refill_rsp_ready);
          #(DRIVE_DELAY);
        end
        refill_rsp_valid = 1'b0;
        refill_rsp_last = 1'b0;
        queue_count--;
      end
    end
  end

  task automatic mem_cycles(input int count);
    repeat (count) @(posedge clk_mem);
    #(DRIVE_DELAY);
  endtask

  // Raise a miss on a CCLK edge and wait for the edge that takes it
  task automatic miss(input int stream, input logic [25:0] line);
    @(posedge cclk);
    #(DRIVE_DELAY);
    miss_taken[stream] = 1'b0;
    miss_line[stream] = line;
    miss_valid[stream] = 1'b1;
    fork
      begin
        wait (miss_taken[stream]);
      end
      begin
        mem_cycles(40);
        error($sformatf("the engine took no miss of stream %0d within 40 cycles", stream));
      end
    join_any
    disable fork;
  endtask

  // Wait until a request is at the port: accepted, or waiting while
  // refill_req_ready is low
  task automatic wait_request(input int seen_before, input string what);
    int cycles;
    cycles = 0;
    while (requests == seen_before && !(refill_req_valid && !refill_req_ready) && cycles < 40) begin
      @(posedge clk_mem);
      #(DRIVE_DELAY);
      cycles++;
    end
    if (requests == seen_before && !(refill_req_valid && !refill_req_ready)) begin
      error($sformatf("%s did not reach the port within 40 cycles", what));
    end
  endtask

  int trials = 0;
  int queued_trials = 0;

  task automatic trial(input int k, input real offset, input real width, input bit hold_ready);
    logic [25:0] line;
    int seen;
    string ready_text;
    trials++;
    ready_text = "high";
    if (hold_ready) ready_text = "held low";
    trial_name = $sformatf("trial %0d: pulse %0.1f ns at %0.1f ns after clk_mem edge %0d after the miss, ready %s",
                           trials, width, offset, k, ready_text);
    line = 26'(trials * 16);

    // Enable the streams; with the port held, park a request of stream 0 there
    @(posedge cclk);
    #(DRIVE_DELAY);
    stream_enable = 4'hF;
    refill_req_ready = !hold_ready;
    if (hold_ready) begin
      seen = requests;
      miss(0, line);
      wait_request(seen, "stream 0's miss");
      mem_cycles(4);
      queued_trials++;
    end

    // Stream 1 misses; pulse rst_core_n k clk_mem edges after the miss was taken
    miss(1, line + 26'd1);
    @(posedge clk_mem);
    repeat (k) @(posedge clk_mem);
    #(offset);
    rst_core_n = 1'b0;
    #0.1;
    if (refill_req_valid) error("refill_req_valid is high 0.1 ns after rst_core_n asserted");
    #(width - 0.1);
    rst_core_n = 1'b1;
    expect_quiet = 1'b1;
    refill_req_ready = 1'b1;
    mem_cycles(40);
    expect_quiet = 1'b0;

    // Let the capture buffer complete what it accepted, then check that a new miss is served
    while (queue_count > 0) mem_cycles(1);
    @(posedge cclk);
    #(DRIVE_DELAY);
    stream_enable = 4'hF;
    seen = requests;
    miss(2, line + 26'd2);
    wait_request(seen, "a miss after the release");
    mem_cycles(2);
    while (queue_count > 0) mem_cycles(1);
    @(posedge cclk);
    #(DRIVE_DELAY);
    stream_enable = 4'h0;
    mem_cycles(4);
  endtask

  // rst_mem_n with every line complete
  int mem_trials = 0;

  task automatic mem_reset_trial(input int misses, input int cycles);
    int seen;
    mem_trials++;
    trial_name = $sformatf("rst_mem_n trial %0d: %0d lines complete, rst_mem_n held %0d clk_mem cycles", mem_trials, misses, cycles);
    @(posedge cclk);
    #(DRIVE_DELAY);
    stream_enable = 4'hF;
    refill_req_ready = 1'b1;
    for (int index = 0; index < misses; index++) begin
      seen = requests;
      miss(index % 4, 26'h100000 + 26'(mem_trials * 8 + index));
      wait_request(seen, "a miss before rst_mem_n");
      while (queue_count > 0) mem_cycles(1);
    end
    mem_cycles(10);
    @(posedge clk_mem);
    #(3.0);
    rst_mem_n = 1'b0;
    mem_cycles(cycles);
    rst_mem_n = 1'b1;
    quiet_reason = "after rst_mem_n, with no line outstanding";
    expect_quiet = 1'b1;
    mem_cycles(40);
    expect_quiet = 1'b0;
    quiet_reason = "after rst_core_n, with no stream enabled since";
    while (queue_count > 0) mem_cycles(1);
    @(posedge cclk);
    #(DRIVE_DELAY);
    stream_enable = 4'h0;
    mem_cycles(4);
  endtask

  real offsets [3];
  real widths [2];

  initial begin
    offsets = '{1.5, 5.0, 8.0};
    widths = '{2.0, 12.0};
    mem_cycles(5);
    rst_mem_n = 1'b1;
    rst_core_n = 1'b1;
    mem_cycles(20);
    foreach (widths[w]) begin
      foreach (offsets[o]) begin
        for (int k = 0; k < 4; k++) begin
          trial(k, offsets[o], widths[w], 1'b0);
          trial(k, offsets[o], widths[w], 1'b1);
        end
      end
    end
    for (int misses = 1; misses <= 8; misses++) for (int cycles = 1; cycles <= 3; cycles++) mem_reset_trial(misses, cycles);
    $display("refill_reset: %0d trials (%0d with a request held at the port) and %0d rst_mem_n trials, %0d requests accepted in all",
             trials, queued_trials, mem_trials, requests);
    if (errors == 0) $display("PASS refill_reset: no refill request after rst_core_n in %0d trials, none after rst_mem_n in %0d", trials, mem_trials);
    else $display("FAIL refill_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("FAIL refill_reset: time limit of the bench reached");
    $finish;
  end

endmodule
