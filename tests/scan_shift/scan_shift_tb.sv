// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int WALK_AT = 4;
  localparam int RANDOM_AT = 24;
  localparam real PERIOD = 40.0;

  // Tie every functional input to its idle value
  logic       sclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  ptd dut (
    .clk_live        (1'b0),
    .clk_mem         (1'b0),
    .hclk            (1'b0),
    .sclk            (sclk),
    .rst_core_n      (1'b1),
    .rst_mem_n       (1'b1),
    .rst_host_n      (1'b1),
    .rst_live_n      (1'b1),
    .live_data       (32'd0),
    .live_valid      (1'b0),
    .live_ready      (),
    .replay_data     (32'd0),
    .replay_valid    (1'b0),
    .replay_ready    (),
    .refill_req_valid(),
    .refill_req_ready(1'b0),
    .refill_req_stream(),
    .refill_req_line (),
    .refill_rsp_valid(1'b0),
    .refill_rsp_ready(),
    .refill_rsp_data (64'd0),
    .refill_rsp_last (1'b0),
    .rec_data        (),
    .rec_valid       (),
    .rec_ready       (1'b0),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (6'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Read the expected chain lengths
  int expected [CHAINS];
  int longest;
  string sdf_file;

  task automatic read_lengths();
    int length;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("ERROR no +length%0d", chain);
        $display("FAIL scan_shift: the bench has no chain lengths");
        $finish;
      end
      expected[chain] = length;
      if (length > longest) begin
        longest = length;
      end
    end
  endtask

  // Build each chain's pattern
  // A single one walks ahead through zeros, and a pseudo-random sequence
  // longer than the longest chain follows it. Each chain gets its own seed.
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int random_cycles;
  int total_cycles;

  task automatic build_patterns();
    logic [15:0] lfsr;
    random_cycles = longest + 32;
    total_cycles = RANDOM_AT + random_cycles + longest + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'h1234 * (chain + 1));
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        if (cycle < RANDOM_AT) begin
          pattern[chain][cycle] = (cycle == WALK_AT);
        end else if (cycle < RANDOM_AT + random_cycles) begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          pattern[chain][cycle] = 1'b0;
        end
      end
    end
  endtask

  // Shift with a return-to-zero clock
  // Each cycle samples scan_out and sets scan_in while sclk is low, then
  // pulses sclk. A falling-edge flop at a chain's head takes its bit in the
  // same pulse as a rising-edge flop would, so every flop adds one cycle.
  initial begin
    #1;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("ERROR no +sdf");
      $display("FAIL scan_shift: the bench has no delay file");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    read_lengths();
    build_patterns();
    if (total_cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles exceed the bench's %0d", total_cycles, MAX_CYCLES);
      $finish;
    end
    $display("shift: %0d chains, longest %0d, %0d cycles", CHAINS, longest, total_cycles);

    // Let the clock gates settle with sclk low
    #(4 * PERIOD);

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4) sclk = 1'b1;
      #(PERIOD / 2) sclk = 1'b0;
      #(PERIOD / 4);
      if ((cycle + 1) % 500 == 0) begin
        $display("shift: cycle %0d of %0d", cycle + 1, total_cycles);
      end
    end
    check_chains();
    $finish;
  end

  // Find each chain's length and compare every bit that came out
  task automatic check_chains();
    int failed;
    int measured;
    int wrong;
    int compared;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        if (observed[chain][cycle] === 1'b1) begin
          measured = cycle - WALK_AT;
          break;
        end
      end
      if (measured < 0) begin
        $display("chain %0d: FAIL, the walking one never reached scan_out[%0d]", chain, chain);
        failed++;
        continue;
      end
      wrong = 0;
      compared = 0;
      for (int cycle = measured; cycle < total_cycles; cycle++) begin
        compared++;
        if (observed[chain][cycle] !== pattern[chain][cycle - measured]) begin
          wrong++;
        end
      end
      if (measured == expected[chain] && wrong == 0) begin
        $display("chain %0d: PASS, length %0d as listed, %0d bits compared", chain, measured, compared);
      end else begin
        $display("chain %0d: FAIL, length %0d against %0d listed, %0d of %0d bits wrong", chain, measured,
                 expected[chain], wrong, compared);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan_shift: %0d chains", CHAINS);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
