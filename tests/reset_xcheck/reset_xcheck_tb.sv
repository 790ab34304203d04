// Reset X check bench
`timescale 1ns/1ps

module reset_xcheck_tb;

  // Set the clocks and bounds
  localparam real LIVE_PERIOD = 8.474;
  localparam real MEMORY_PERIOD = 10.0;
  localparam real HOST_PERIOD = 8.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SETTLE = 0.001;
  localparam int  SETTLE_CLOCKS = 4;
  localparam int  ACCESS_CYCLES = 200;
  localparam real SEND_LIMIT = 5000.0;
  localparam int  CONFIG_POLLS = 50;
  localparam int  LINE_WAIT_CYCLES = 200;
  localparam int  ERRORS_SHOWN = 20;

  // Name the resets
  localparam int RESET_CORE = 0;
  localparam int RESET_MEMORY = 1;
  localparam int RESET_HOST = 2;
  localparam int RESET_LIVE = 3;

  // Name the output groups
  // Each group is checked once all the resets that reach it have been
  // released and its clock has run SETTLE_CLOCKS cycles.
  localparam int GROUP_PORTS = 0;
  localparam int GROUP_REFILL_REQUEST = 1;
  localparam int GROUP_REFILL_RESPONSE = 2;
  localparam int GROUP_RECORD = 3;
  localparam int GROUP_REGISTER = 4;
  localparam int GROUP_SCAN = 5;
  localparam int GROUPS = 6;

  // Name the registers and code words
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] ID = 6'h02;
  localparam logic [5:0] INPUT_WORDS = 6'h04;
  localparam logic [5:0] RECORD_WORDS = 6'h05;
  localparam logic [31:0] NOP = 32'h0000_0013;
  localparam logic [31:0] JUMP_NEXT = 32'h0040_006F;

  // Leave inputs unknown until driven
  logic        clk_live;
  logic        clk_mem;
  logic        hclk;
  logic        sclk;
  logic        rst_core_n;
  logic        rst_mem_n;
  logic        rst_host_n;
  logic        rst_live_n;
  logic [31:0] live_data;
  logic        live_valid;
  logic [31:0] replay_data;
  logic        replay_valid;
  logic        refill_req_ready;
  logic        refill_rsp_valid;
  logic [63:0] refill_rsp_data;
  logic        refill_rsp_last;
  logic        rec_ready;
  logic        reg_req;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire         live_ready;
  wire         replay_ready;
  wire         refill_req_valid;
  wire  [1:0]  refill_req_stream;
  wire  [25:0] refill_req_line;
  wire         refill_rsp_ready;
  wire  [31:0] rec_data;
  wire         rec_valid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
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

  // Count errors
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Start each clock unknown
  initial begin
    #(2.1);
    clk_live = 1'b0;
    forever #(LIVE_PERIOD / 2.0) clk_live = ~clk_live;
  end

  initial begin
    #(3.3);
    clk_mem = 1'b0;
    forever #(MEMORY_PERIOD / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    #(1.7);
    hclk = 1'b0;
    forever #(HOST_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #(0.9);
    sclk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) sclk = ~sclk;
  end

  // Track each group's release
  logic [3:0] resets_n;
  bit         started = 1'b0;
  bit         asserted = 1'b0;
  int         group_quiet [GROUPS];
  int         group_cycles [GROUPS];
  bit         group_ready [GROUPS];

  assign resets_n = {rst_live_n, rst_host_n, rst_mem_n, rst_core_n};

  function automatic logic [3:0] group_resets(input int group);
    case (group)
      GROUP_PORTS: return 4'b0001;
      GROUP_REFILL_REQUEST: return 4'b0011;
      GROUP_REFILL_RESPONSE: return 4'b0010;
      GROUP_RECORD: return 4'b0101;
      GROUP_REGISTER: return 4'b0100;
      default: return 4'b0000;
    endcase
  endfunction

  task automatic count_quiet(input int group);
    logic [3:0] mask;
    mask = group_resets(group);
    if (!started || (resets_n & mask) !== mask) begin
      group_quiet[group] = 0;
    end else if (group_quiet[group] < SETTLE_CLOCKS) begin
      group_quiet[group]++;
    end
    group_ready[group] = group_quiet[group] >= SETTLE_CLOCKS;
  endtask

  // Check a group for unknowns
  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %0h after its reset", name, value));
    end
  endtask

  task automatic check_group(input int group);
    case (group)
      GROUP_PORTS: begin
        expect_known("live_ready", 64'(live_ready));
        expect_known("replay_ready", 64'(replay_ready));
      end
      GROUP_REFILL_REQUEST: begin
        expect_known("refill_req_valid", 64'(refill_req_valid));
        if (refill_req_valid === 1'b1) begin
          expect_known("refill_req_stream", 64'(refill_req_stream));
          expect_known("refill_req_line", 64'(refill_req_line));
        end
      end
      GROUP_REFILL_RESPONSE: begin
        expect_known("refill_rsp_ready", 64'(refill_rsp_ready));
      end
      GROUP_RECORD: begin
        expect_known("rec_valid", 64'(rec_valid));
        if (rec_valid === 1'b1) begin
          expect_known("rec_data", 64'(rec_data));
        end
      end
      GROUP_REGISTER: begin
        expect_known("reg_ack", 64'(reg_ack));
        if (reg_ack === 1'b1) begin
          expect_known("reg_rdata", 64'(reg_rdata));
        end
      end
      default: begin
        expect_known("scan_out", 64'(scan_out));
      end
    endcase
  endtask

  // Check values during each reset
  task automatic expect_low(input string name, input logic value, input string reset_name);
    if (value !== 1'b0) begin
      fail($sformatf("%s is %b while %s is asserted", name, value, reset_name));
    end
  endtask

  task automatic check_in_reset();
    if (!asserted) return;
    if (rst_core_n === 1'b0) begin
      expect_low("live_ready", live_ready, "rst_core_n");
      expect_low("replay_ready", replay_ready, "rst_core_n");
      expect_low("rec_valid", rec_valid, "rst_core_n");
      expect_low("refill_req_valid", refill_req_valid, "rst_core_n");
    end
    if (rst_mem_n === 1'b0) begin
      expect_low("refill_req_valid", refill_req_valid, "rst_mem_n");
      expect_low("refill_rsp_ready", refill_rsp_ready, "rst_mem_n");
    end
    if (rst_host_n === 1'b0) begin
      expect_low("rec_valid", rec_valid, "rst_host_n");
      expect_low("reg_ack", reg_ack, "rst_host_n");
    end
  endtask

  // Count clocks since each release
  always @(posedge clk_mem) begin
    count_quiet(GROUP_PORTS);
    count_quiet(GROUP_REFILL_REQUEST);
    count_quiet(GROUP_REFILL_RESPONSE);
  end

  always @(posedge hclk) begin
    count_quiet(GROUP_RECORD);
    count_quiet(GROUP_REGISTER);
  end

  always @(posedge sclk) begin
    count_quiet(GROUP_SCAN);
  end

  // Sample groups mid-cycle
  always @(negedge clk_mem) begin
    for (int group = GROUP_PORTS; group <= GROUP_REFILL_RESPONSE; group++) begin
      if (group_ready[group]) begin
        group_cycles[group]++;
        check_group(group);
      end
    end
    check_in_reset();
  end

  always @(negedge hclk) begin
    for (int group = GROUP_RECORD; group <= GROUP_REGISTER; group++) begin
      if (group_ready[group]) begin
        group_cycles[group]++;
        check_group(group);
      end
    end
    check_in_reset();
  end

  always @(negedge sclk) begin
    if (group_ready[GROUP_SCAN]) begin
      group_cycles[GROUP_SCAN]++;
      check_group(GROUP_SCAN);
    end
  end

  // Check at every change
  // Each check waits 1 ps, so a value that passes through X inside one time
  // step is not reported.
  always @(live_ready or replay_ready) begin
    #(SETTLE);
    if (group_ready[GROUP_PORTS]) check_group(GROUP_PORTS);
  end

  always @(refill_req_valid or refill_req_stream or refill_req_line) begin
    #(SETTLE);
    if (group_ready[GROUP_REFILL_REQUEST]) check_group(GROUP_REFILL_REQUEST);
  end

  always @(refill_rsp_ready) begin
    #(SETTLE);
    if (group_ready[GROUP_REFILL_RESPONSE]) check_group(GROUP_REFILL_RESPONSE);
  end

  always @(rec_valid or rec_data) begin
    #(SETTLE);
    if (group_ready[GROUP_RECORD]) check_group(GROUP_RECORD);
  end

  always @(reg_ack or reg_rdata) begin
    #(SETTLE);
    if (group_ready[GROUP_REGISTER]) check_group(GROUP_REGISTER);
  end

  always @(scan_out) begin
    #(SETTLE);
    if (group_ready[GROUP_SCAN]) check_group(GROUP_SCAN);
  end

  // Hold inputs unknown until driven
  bit drive_inputs = 1'b0;

  // Send formatter words
  // Data is unknown whenever valid is low.
  logic [31:0] words [8];
  int          live_next = 0;
  int          live_count = 0;
  int          replay_next = 0;
  int          replay_count = 0;
  int          live_taken = 0;
  int          replay_taken = 0;

  always @(posedge clk_live) begin
    if (drive_inputs) begin
      if (live_valid === 1'b1 && live_ready === 1'b1) begin
        live_next++;
        live_taken++;
      end
      #(DRIVE_DELAY);
      live_valid = live_next < live_count;
      live_data = live_next < live_count ? words[live_next] : 'x;
    end
  end

  always @(posedge clk_mem) begin
    if (drive_inputs) begin
      if (replay_valid === 1'b1 && replay_ready === 1'b1) begin
        replay_next++;
        replay_taken++;
      end
      #(DRIVE_DELAY);
      replay_valid = replay_next < replay_count;
      replay_data = replay_next < replay_count ? words[replay_next] : 'x;
    end
  end

  // Build sync and atom packets
  // Each stream starts at its own 16 KiB window and walks its code with an
  // atom group at the head.
  task automatic load_words(input bit live);
    for (int stream = 0; stream < 4; stream++) begin
      logic [31:0] address;
      address = 32'h0000_1000 + 32'(stream) * 32'h0000_4000;
      words[stream] = {2'(stream), 4'd0, 2'd3, address[15:8], address[7:0], 8'h08};
      words[stream + 4] = {2'(stream), 4'd0, 2'd3, 8'h4F, address[31:24], address[23:16]};
    end
    fork
      wait (live_next >= live_count && replay_next >= replay_count);
      #(SEND_LIMIT);
    join_any
    disable fork;
    if (live_next < live_count || replay_next < replay_count) begin
      fail("earlier words were never taken");
    end
    if (live) begin
      live_next = 0;
      live_count = 8;
    end else begin
      replay_next = 0;
      replay_count = 8;
    end
  endtask

  // Return code lines
  // Every line holds fifteen NOPs and a jump to the next line, so each walker
  // misses on every line and closes a range at every jump. A reset of the
  // refill side abandons the requests that were accepted before it.
  int requests_open = 0;
  int beat = 0;
  int requests_taken = 0;

  always @(posedge clk_mem) begin
    if (drive_inputs) begin
      if (rst_mem_n !== 1'b1) begin
        requests_open = 0;
        beat = 0;
      end else begin
        if (refill_req_valid === 1'b1 && refill_req_ready === 1'b1) begin
          requests_open++;
          requests_taken++;
        end
        if (refill_rsp_valid === 1'b1 && refill_rsp_ready === 1'b1) begin
          if (beat == 7) begin
            beat = 0;
            requests_open--;
          end else begin
            beat++;
          end
        end
      end
      #(DRIVE_DELAY);
      refill_req_ready = 1'b1;
      if (rst_mem_n === 1'b1 && requests_open > 0) begin
        refill_rsp_valid = 1'b1;
        refill_rsp_data = beat == 7 ? {JUMP_NEXT, NOP} : {NOP, NOP};
        refill_rsp_last = beat == 7;
      end else begin
        refill_rsp_valid = 1'b0;
        refill_rsp_data = 'x;
        refill_rsp_last = 1'bx;
      end
    end
  end

  // Drain records with back-pressure
  int record_cycle = 0;
  int records_taken = 0;

  always @(posedge hclk) begin
    if (drive_inputs) begin
      if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
        records_taken++;
      end
      record_cycle++;
      #(DRIVE_DELAY);
      rec_ready = record_cycle % 4 != 0;
    end
  end

  // Access a register
  // The address and data are unknown again once the access is done.
  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] value,
                                 output logic [31:0] read_data);
    bit done;
    done = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? value : 'x;
    for (int cycle = 0; cycle < ACCESS_CYCLES && !done; cycle++) begin
      @(posedge hclk);
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        read_data = reg_rdata;
      end
    end
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    if (!done) begin
      fail($sformatf("no reg_ack for register %0d", address));
      read_data = 'x;
    end
  endtask

  task automatic read_registers(input string when);
    logic [31:0] value;
    logic [31:0] status;
    register_access(1'b0, STATUS, 32'd0, status);
    register_access(1'b0, ID, 32'd0, value);
    register_access(1'b0, CTRL, 32'd0, value);
    register_access(1'b0, INPUT_WORDS, 32'd0, value);
    register_access(1'b0, RECORD_WORDS, 32'd0, value);
    $display("reset_xcheck: %0.1f ns: %0s, STATUS %h", $realtime, when, status);
  endtask

  // Set the mode and streams
  // Words are sent only once CONFIG_PENDING is clear, since the bytes of a
  // stream that the core has not yet enabled are discarded.
  task automatic configure(input bit replay);
    logic [31:0] value;
    int          polls;
    register_access(1'b1, CTRL, {24'd0, 4'hF, 3'd0, replay}, value);
    polls = 0;
    value = 32'h0000_0008;
    while (value[3] !== 1'b0 && polls < CONFIG_POLLS) begin
      register_access(1'b0, STATUS, 32'd0, value);
      polls++;
    end
    if (value[3] !== 1'b0) begin
      fail("CONFIG_PENDING never cleared after a write to CTRL");
    end
  endtask

  // Run the ports for a while
  task automatic run_for(input int cycles);
    repeat (cycles) @(posedge clk_mem);
  endtask

  // Pulse one reset alone
  // Each reset is asserted off the clock edges and held for eight cycles of
  // its domain, then a register is read in the first cycle after its release.
  task automatic pulse_reset(input int reset, input bit live_mode);
    string name;
    case (reset)
      RESET_CORE: name = "rst_core_n";
      RESET_MEMORY: name = "rst_mem_n";
      RESET_HOST: name = "rst_host_n";
      default: name = "rst_live_n";
    endcase
    run_for(40);

    // Cut a line mid-transfer
    if (reset == RESET_MEMORY) begin
      for (int cycle = 0; cycle < LINE_WAIT_CYCLES && !(requests_open > 0 && beat >= 2); cycle++) begin
        @(posedge clk_mem);
      end
      if (!(requests_open > 0 && beat >= 2)) begin
        fail("no line in flight to cut with rst_mem_n");
      end
    end
    #(3.7);
    $display("reset_xcheck: %0.1f ns: %0s asserted alone in %0s mode (lines open %0d, records so far %0d)",
             $realtime, name, live_mode ? "live" : "replay", requests_open, records_taken);
    case (reset)
      RESET_CORE: rst_core_n = 1'b0;
      RESET_MEMORY: rst_mem_n = 1'b0;
      RESET_HOST: rst_host_n = 1'b0;
      default: rst_live_n = 1'b0;
    endcase
    case (reset)
      RESET_HOST: repeat (8) @(posedge hclk);
      RESET_LIVE: repeat (8) @(posedge clk_live);
      default: repeat (8) @(posedge clk_mem);
    endcase
    #(2.9);
    case (reset)
      RESET_CORE: rst_core_n = 1'b1;
      RESET_MEMORY: rst_mem_n = 1'b1;
      RESET_HOST: rst_host_n = 1'b1;
      default: rst_live_n = 1'b1;
    endcase
    read_registers({name, " released"});
    if (reset == RESET_CORE) begin
      configure(!live_mode);
      load_words(live_mode);
    end
    run_for(100);
  endtask

  int live_records_start;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      group_quiet[group] = 0;
      group_cycles[group] = 0;
      group_ready[group] = 1'b0;
    end
    $display("reset_xcheck: every input unknown, clocks starting");

    // Assert all four resets
    #(5.0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_host_n = 1'b0;
    rst_live_n = 1'b0;
    asserted = 1'b1;
    $display("reset_xcheck: %0.1f ns: all four resets asserted, control inputs unknown", $realtime);
    #(20.0 * MEMORY_PERIOD);

    // Drive the control inputs idle
    live_valid = 1'b0;
    replay_valid = 1'b0;
    refill_req_ready = 1'b1;
    refill_rsp_valid = 1'b0;
    rec_ready = 1'b1;
    reg_req = 1'b0;
    drive_inputs = 1'b1;
    #(4.0 * MEMORY_PERIOD);

    // Release resets in turn
    rst_live_n = 1'b1;
    #(13.7);
    rst_mem_n = 1'b1;
    #(11.3);
    rst_host_n = 1'b1;
    #(9.1);
    rst_core_n = 1'b1;
    started = 1'b1;
    $display("reset_xcheck: %0.1f ns: all four resets released", $realtime);
    read_registers("first access after the release");

    // Run replay traffic
    configure(1'b1);
    load_words(1'b0);
    run_for(300);
    $display("reset_xcheck: %0.1f ns: replay traffic: words %0d, lines %0d, records %0d", $realtime,
             replay_taken, requests_taken, records_taken);
    if (replay_taken == 0 || requests_taken == 0 || records_taken == 0) begin
      fail("no traffic before the mid-operation resets, so they would not be checked in mid-operation");
    end

    // Pulse each reset in replay
    pulse_reset(RESET_MEMORY, 1'b0);
    pulse_reset(RESET_HOST, 1'b0);
    pulse_reset(RESET_LIVE, 1'b0);
    pulse_reset(RESET_CORE, 1'b0);

    // Run live traffic
    live_records_start = records_taken;
    configure(1'b0);
    run_for(20);
    load_words(1'b1);
    run_for(200);
    $display("reset_xcheck: %0.1f ns: live traffic: words %0d, records %0d", $realtime, live_taken,
             records_taken - live_records_start);
    if (live_taken == 0) begin
      fail("no words taken on the live port");
    end

    // Pulse each reset in live
    // rst_core_n comes last, since it returns CCLK to clk_mem.
    pulse_reset(RESET_LIVE, 1'b1);
    pulse_reset(RESET_HOST, 1'b1);
    pulse_reset(RESET_MEMORY, 1'b1);
    pulse_reset(RESET_CORE, 1'b1);

    // Report
    $display("reset_xcheck: cycles checked: ports %0d, refill request %0d, refill response %0d, record %0d, register %0d, scan %0d",
             group_cycles[GROUP_PORTS], group_cycles[GROUP_REFILL_REQUEST], group_cycles[GROUP_REFILL_RESPONSE],
             group_cycles[GROUP_RECORD], group_cycles[GROUP_REGISTER], group_cycles[GROUP_SCAN]);
    for (int group = 0; group < GROUPS; group++) begin
      if (group_cycles[group] == 0) fail($sformatf("output group %0d was never checked", group));
    end
    if (errors == 0) begin
      $display("PASS reset_xcheck");
    end else begin
      $display("FAIL reset_xcheck: %0d errors", errors);
    end
    $finish;
  end

endmodule
