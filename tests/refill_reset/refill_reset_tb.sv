// Refill engine reset bench

`timescale 1ns / 1ps

module refill_reset_tb;

  localparam real MEM_PERIOD = 10.0;
  localparam real CCLK_DELAY = 0.3;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SETTLE = 0.01;

  // The port budget gives the capture buffer up to 5.0 ns of the cycle for
  // its input path, while the PTD counts accepted requests over a short
  // internal path. The buffer therefore sees refill_req_valid and the request
  // data this much later than the PTD's own registers do.
  localparam real BUFFER_DELAY = 4.0;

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

  // Connect by name, so that an engine with the ports rst_core_n and
  // test_mode (release 1.2) runs on the same bench
  refill_engine dut (.*);

  int errors = 0;
  string trial_name = "";

  task automatic error(input string text);
    errors++;
    $display("ERROR %s (%s, %0.1f ns)", text, trial_name, $realtime);
  endtask

  // Mark each response beat with its request and beat number
  function automatic logic [63:0] beat_data(input logic [1:0] stream, input logic [25:0] line, input int beat);
    return {6'h00, line, 16'h0000, 6'h00, stream, 5'h00, 3'(beat)};
  endfunction

  function automatic string describe_beat(input logic [63:0] data);
    return $sformatf("beat %0d of stream %0d line %07h", data[2:0], data[9:8], data[57:32]);
  endfunction

  // Follow the line that each walker waits for
  bit [3:0]         miss_taken = 4'h0;
  bit [3:0]         line_open = 4'h0;
  logic [3:0][25:0] line_wanted = '0;
  int               beats_seen [4];

  // The core reset clears the enables, the misses and the walkers at once
  always @(negedge rst_core_n) begin
    stream_enable <= 4'h0;
    miss_valid <= 4'h0;
    line_open = 4'h0;
  end

  // Check each line beat against the walker's own line, then take new misses
  always @(posedge cclk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (fill_valid && fill_stream == 2'(stream)) begin
        if (!line_open[stream]) begin
          error($sformatf("stream %0d got %s with no line outstanding", stream, describe_beat(fill_data)));
        end else if (fill_data !== beat_data(2'(stream), line_wanted[stream], beats_seen[stream])) begin
          error($sformatf("stream %0d got %s, not beat %0d of its line %07h", stream, describe_beat(fill_data),
                          beats_seen[stream], line_wanted[stream]));
        end
        beats_seen[stream]++;
        if (fill_last) line_open[stream] = 1'b0;
      end
      if (!stream_enable[stream]) line_open[stream] = 1'b0;
      if (miss_valid[stream] && miss_ready[stream]) begin
        miss_valid[stream] <= 1'b0;
        miss_taken[stream] <= 1'b1;
        line_open[stream] = 1'b1;
        line_wanted[stream] = miss_line[stream];
        beats_seen[stream] = 0;
      end
    end
  end

  // Delay the capture buffer's view of the request
  logic        buffer_valid = 1'b0;
  logic [1:0]  buffer_stream = '0;
  logic [25:0] buffer_line = '0;

  always @(refill_req_valid) buffer_valid <= #(BUFFER_DELAY) refill_req_valid;
  always @(refill_req_stream) buffer_stream <= #(BUFFER_DELAY) refill_req_stream;
  always @(refill_req_line) buffer_line <= #(BUFFER_DELAY) refill_req_line;

  // Capture buffer: take requests as it sees them, and compare each edge
  // with what the PTD accepts at its ports
  int          takes = 0;
  int          accepts = 0;
  int          mem_edge = 0;
  logic [59:0] taken [$];

  always @(posedge clk_mem) begin
    bit buffer_take;
    bit port_accept;
    mem_edge++;
    buffer_take = buffer_valid === 1'b1 && refill_req_ready && rst_mem_n;
    port_accept = refill_req_valid === 1'b1 && refill_req_ready;
    if (buffer_take) begin
      takes++;
      taken.push_back({32'(mem_edge), buffer_stream, buffer_line});
    end
    if (port_accept) accepts++;
    if (buffer_take && !port_accept) begin
      error($sformatf("the capture buffer took a request of stream %0d line %07h that the PTD did not accept",
                      buffer_stream, buffer_line));
    end
    if (port_accept && !buffer_take) begin
      error($sformatf("the PTD accepted a request of stream %0d line %07h that the capture buffer did not take",
                      refill_req_stream, refill_req_line));
    end
    if (!rst_mem_n && refill_req_valid === 1'b1) error("refill_req_valid is high during rst_mem_n");
  end

  // Return eight beats for every request taken, in order, response_wait
  // cycles after the take
  int response_wait = 0;

  initial begin : responder
    logic [59:0] head;
    forever begin
      @(posedge clk_mem);
      #(DRIVE_DELAY);
      if (taken.size() > 0) begin
        head = taken[0];
        if (mem_edge - int'(head[59:28]) >= response_wait) begin
          for (int beat = 0; beat < 8; beat++) begin
            refill_rsp_valid = 1'b1;
            refill_rsp_data = beat_data(head[27:26], head[25:0], beat);
            refill_rsp_last = (beat == 7);
            do @(posedge clk_mem); while (!refill_rsp_ready);
            #(DRIVE_DELAY);
          end
          refill_rsp_valid = 1'b0;
          refill_rsp_last = 1'b0;
          void'(taken.pop_front());
        end
      end
    end
  end

  // Hold each request to the port rule and to the reset rules
  // A request at the port when rst_core_n asserts, or one loaded on the
  // first two clk_mem edges of the reset, may reach the buffer. Any request
  // loaded later, until a stream is enabled again, is a stale one.
  bit          request_up = 1'b0;
  logic [27:0] request_held;
  int          core_reset_edges = 0;
  bit          core_quiet = 1'b0;
  bit          memory_quiet = 1'b0;

  always @(negedge rst_core_n) begin
    core_reset_edges = 0;
    core_quiet = 1'b1;
  end

  always @(negedge refill_req_valid) begin
    if (request_up && rst_mem_n) error("refill_req_valid fell before the capture buffer took the request");
    request_up = 1'b0;
  end

  always @(posedge clk_mem) begin
    core_reset_edges++;
    if (request_up && refill_req_valid === 1'b1 && {refill_req_stream, refill_req_line} !== request_held) begin
      error("the refill request's stream or line changed before the capture buffer took it");
    end
    if (refill_req_valid === 1'b1 && refill_req_ready) request_up = 1'b0;

    // Look at the port once the edge has settled
    #(SETTLE);
    if (refill_req_valid === 1'b1 && !request_up) begin
      request_up = 1'b1;
      request_held = {refill_req_stream, refill_req_line};
      if (memory_quiet) begin
        error($sformatf("refill request of stream %0d line %07h after rst_mem_n, with no line outstanding",
                        refill_req_stream, refill_req_line));
      end else if (core_quiet && core_reset_edges > 2) begin
        error($sformatf("refill request of stream %0d line %07h loaded on clk_mem edge %0d after rst_core_n, with no stream enabled since",
                        refill_req_stream, refill_req_line, core_reset_edges));
      end
    end
  end

  task automatic mem_cycles(input int count);
    repeat (count) @(posedge clk_mem);
    #(DRIVE_DELAY);
  endtask

  // Enable the streams, which ends the quiet time after a core reset
  task automatic enable_streams(input logic [3:0] enable);
    @(posedge cclk);
    #(DRIVE_DELAY);
    stream_enable = enable;
    core_quiet = 1'b0;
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

  // Wait until a request is at the port: taken, or waiting while
  // refill_req_ready is low
  task automatic wait_request(input int seen_before, input string what);
    int cycles;
    cycles = 0;
    while (takes == seen_before && !(refill_req_valid && !refill_req_ready) && cycles < 40) begin
      @(posedge clk_mem);
      #(DRIVE_DELAY);
      cycles++;
    end
    if (takes == seen_before && !(refill_req_valid && !refill_req_ready)) begin
      error($sformatf("%s did not reach the port within 40 cycles", what));
    end
  endtask

  // Wait until the buffer has answered every request it took
  task automatic drain();
    int cycles;
    cycles = 0;
    while (taken.size() > 0 && cycles < 400) begin
      mem_cycles(1);
      cycles++;
    end
    if (taken.size() > 0) error("the capture buffer still has responses to send after 400 cycles");
  endtask

  // Pulse rst_core_n a few edges after a miss, with a queued or waiting request
  // Each trial lets stream 1 miss and pulses rst_core_n k clk_mem edges after
  // the edge that took the miss. With hold_ready set, a request of stream 0
  // waits at the port first, so that stream 1's request queues behind it.
  // After the release the buffer keeps refill_req_ready high for 40 cycles,
  // and then a new miss must be served, so that a dead engine cannot pass.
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
    enable_streams(4'hF);
    refill_req_ready = !hold_ready;
    if (hold_ready) begin
      seen = takes;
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
    #(width);
    rst_core_n = 1'b1;
    refill_req_ready = 1'b1;
    mem_cycles(40);

    // Let the buffer answer what it took, then check that a new miss is served
    drain();
    enable_streams(4'hF);
    seen = takes;
    miss(2, line + 26'd2);
    wait_request(seen, "a miss after the release");
    mem_cycles(2);
    drain();
    enable_streams(4'h0);
    mem_cycles(4);
  endtask

  // Assert rst_core_n just before the edge at which the buffer takes a request
  // The buffer answers late, so that a request of the next epoch is
  // accepted before the response of the one taken through the reset.
  int delay_trials = 0;

  task automatic delay_trial(input real margin, input real width);
    logic [25:0] line;
    logic [59:0] oldest;
    int seen;
    delay_trials++;
    trial_name = $sformatf("delay trial %0d: rst_core_n for %0.1f ns from %0.1f ns before the edge that takes stream 1's request",
                           delay_trials, width, margin);
    line = 26'h0200000 + 26'(delay_trials * 16);
    response_wait = 40;

    // Let stream 1 miss with refill_req_ready high
    enable_streams(4'hF);
    refill_req_ready = 1'b1;
    miss(1, line + 26'd1);
    fork
      begin
        wait (refill_req_valid === 1'b1);
      end
      begin
        mem_cycles(40);
      end
    join_any
    disable fork;
    if (refill_req_valid !== 1'b1) error("stream 1's miss did not reach the port within 40 cycles");

    // Pulse the reset in the last ns before the next edge
    #(MEM_PERIOD - margin);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;

    // Stream 2 misses in the new epoch and must get its own line
    // Its request must reach the buffer while the response to the request
    // taken through the reset is still to come, or the trial shows nothing.
    enable_streams(4'hF);
    seen = takes;
    miss(2, line + 26'd2);
    wait_request(seen, "stream 2's miss");
    oldest = taken[0];
    if (taken.size() < 2 || mem_edge - int'(oldest[59:28]) >= response_wait) begin
      error("stream 2's request was taken after the response to stream 1's request began");
    end
    fork
      begin
        wait (!line_open[2]);
      end
      begin
        mem_cycles(200);
      end
    join_any
    disable fork;
    if (line_open[2]) error("stream 2's line was not filled within 200 cycles");
    drain();
    response_wait = 0;
    enable_streams(4'h0);
    mem_cycles(4);
  endtask

  // Pulse rst_mem_n with every line complete
  // 1 to 8 lines are requested and completed, so that the request FIFO's
  // pointers stand at many values. With no line outstanding, no request may
  // follow the release.
  int mem_trials = 0;

  task automatic mem_reset_trial(input int misses, input int cycles);
    int seen;
    mem_trials++;
    trial_name = $sformatf("rst_mem_n trial %0d: %0d lines complete, rst_mem_n held %0d clk_mem cycles", mem_trials, misses, cycles);
    enable_streams(4'hF);
    refill_req_ready = 1'b1;
    for (int index = 0; index < misses; index++) begin
      seen = takes;
      miss(index % 4, 26'h100000 + 26'(mem_trials * 8 + index));
      wait_request(seen, "a miss before rst_mem_n");
      drain();
    end
    mem_cycles(10);
    @(posedge clk_mem);
    #(3.0);
    rst_mem_n = 1'b0;
    memory_quiet = 1'b1;
    mem_cycles(cycles);
    rst_mem_n = 1'b1;
    mem_cycles(40);
    memory_quiet = 1'b0;
    drain();
    enable_streams(4'h0);
    mem_cycles(4);
  endtask

  real offsets [3];
  real widths [2];
  real margins [4];
  real delay_widths [2];

  initial begin
    offsets = '{1.5, 5.0, 8.0};
    widths = '{2.0, 12.0};
    margins = '{0.5, 1.5, 2.5, 3.5};
    delay_widths = '{2.0, 20.0};
    mem_cycles(5);
    rst_mem_n = 1'b1;
    rst_core_n = 1'b1;
    mem_cycles(20);

    // Run the core reset trials
    $display("refill_reset: core reset trials");
    foreach (widths[w]) begin
      foreach (offsets[o]) begin
        for (int k = 0; k < 4; k++) begin
          trial(k, offsets[o], widths[w], 1'b0);
          trial(k, offsets[o], widths[w], 1'b1);
        end
      end
    end

    // Run the trials with the buffer's input path delay
    $display("refill_reset: core reset trials at the buffer's take, input path %0.1f ns", BUFFER_DELAY);
    foreach (delay_widths[w]) foreach (margins[m]) delay_trial(margins[m], delay_widths[w]);

    // Run the memory reset trials
    $display("refill_reset: rst_mem_n trials");
    for (int misses = 1; misses <= 8; misses++) for (int cycles = 1; cycles <= 3; cycles++) mem_reset_trial(misses, cycles);

    $display("refill_reset: %0d core reset trials (%0d with a request held at the port), %0d at the buffer's take, %0d rst_mem_n trials",
             trials, queued_trials, delay_trials, mem_trials);
    $display("refill_reset: the capture buffer took %0d requests and the PTD accepted %0d", takes, accepts);
    if (errors == 0) begin
      $display("PASS refill_reset: the PTD and the capture buffer agreed on every request, and no stale request reached the port");
    end else begin
      $display("FAIL refill_reset: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("FAIL refill_reset: time limit of the bench reached");
    $finish;
  end

endmodule
