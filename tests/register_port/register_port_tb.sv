// Register port reset order bench
//
// A write of CTRL or SCRATCH is raised during rst_core_n and held until
// reg_ack, as the PTD interface specification, Record port and register
// port, allows. rst_core_n is released at 33 offsets from 400 ps before to
// 400 ps after a rising hclk edge, in 25 ps steps. scripts/register_port.sh
// models, in a copy of the RTL, the delays that decide the edge at which each
// reset synchronizer takes the release:
//   config_arrival  rst_core_n to the first register of u_rst_config
//   port_arrival    rst_core_n to the first register of u_rst_port, through
//                   the AND with rst_host_n
//   ff_delay        clock to output of every reset synchronizer register
// Both are asynchronous reset paths that no constraint bounds, so each
// order is run: u_rst_config 150 ps later, and u_rst_port 150 ps later.
// Every acknowledged write must take effect (PTD interface specification,
// Resets: no port takes a transfer while the logic behind it is in reset),
// and every write must be acknowledged within 8 hclk cycles of the release.

`timescale 1ns / 1ps

module register_port_tb;

  localparam real HCLK_PERIOD = 8.0;
  localparam real CCLK_PERIOD = 10.0;
  localparam int OFFSETS = 33;
  localparam real OFFSET_STEP = 0.025;
  localparam real OFFSET_FIRST = -0.4;
  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_SCRATCH = 6'h03;

  // Delays read by the copy of the RTL
  real config_arrival = 0.2;
  real port_arrival = 0.05;
  real ff_delay = 0.1;

  logic hclk = 1'b0;
  logic cclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b1;

  // Rising hclk edges at 4 + 8n ns
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  always #(CCLK_PERIOD / 2.0) cclk = ~cclk;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        mode_replay;
  logic [3:0]  stream_enable;

  register_port #(
    .STREAMS(4)
  ) dut (
    .hclk             (hclk),
    .cclk             (cclk),
    .rst_core_n       (rst_core_n),
    .rst_host_n       (rst_host_n),
    .rst_cclk_n       (rst_core_n),
    .test_mode        (1'b0),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .mode_replay      (mode_replay),
    .mode_active      (1'b1),
    .switch_busy      (1'b0),
    .live_clock       (1'b0),
    .stream_enable    (stream_enable),
    .stream_synced    (4'h0),
    .stream_error     (4'h0),
    .retire_pulse     (4'h0),
    .miss_pulse       (4'h0),
    .input_word_pulse (1'b0),
    .record_word_pulse(1'b0)
  );

  int errors = 0;
  int trials = 0;
  int lost = 0;

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
  endtask

  // Wait for the falling hclk edge, where the host changes its signals
  task automatic host_step();
    @(negedge hclk);
  endtask

  // Run one access and return the read data, or give up after a limit
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] value,
                        input int limit, output logic acknowledged, output logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    acknowledged = 1'b0;
    data = '0;
    for (int cycle = 0; cycle < limit && !acknowledged; cycle++) begin
      host_step();
      if (reg_ack) begin
        acknowledged = 1'b1;
        data = reg_rdata;
      end
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  // One trial: a write raised during rst_core_n, released at an offset from
  // a rising hclk edge, then read back
  task automatic trial(input string order, input logic [5:0] address, input logic [31:0] value,
                       input real offset);
    real edge_time;
    logic acknowledged;
    logic [31:0] data;
    logic [31:0] expected;
    string name;

    name = address == ADDRESS_CTRL ? "CTRL" : "SCRATCH";
    expected = value;
    trials++;

    // Assert the core reset and raise the write inside it
    host_step();
    rst_core_n = 1'b0;
    repeat (12) host_step();
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    repeat (12) host_step();

    // Release it at the offset from the rising edge 16 cycles on
    edge_time = $realtime + HCLK_PERIOD / 2.0 + 16 * HCLK_PERIOD;
    #(edge_time + offset - $realtime);
    rst_core_n = 1'b1;

    // Wait for the acknowledge, then read the register back
    access(1'b1, address, value, 8, acknowledged, data);
    if (!acknowledged) begin
      error($sformatf("%s write was not acknowledged within 8 hclk cycles of the release (%s, release %0.3f ns from the edge)",
                      name, order, offset));
      return;
    end
    repeat (2) host_step();
    access(1'b0, address, '0, 8, acknowledged, data);
    if (!acknowledged) begin
      error($sformatf("%s read was not acknowledged (%s)", name, order));
      return;
    end
    if (data !== expected) begin
      lost++;
      error($sformatf("%s reads %08h after the acknowledged write of %08h (%s, release %0.3f ns from the edge)",
                      name, data, expected, order, offset));
    end
  endtask

  initial begin
    real offset;
    for (int order = 0; order < 2; order++) begin
      string order_name;
      if (order == 0) begin
        config_arrival = 0.2;
        port_arrival = 0.05;
        order_name = "u_rst_config 150 ps later";
      end else begin
        config_arrival = 0.05;
        port_arrival = 0.2;
        order_name = "u_rst_port 150 ps later";
      end
      for (int index = 0; index < OFFSETS; index++) begin
        offset = OFFSET_FIRST + index * OFFSET_STEP;
        trial(order_name, ADDRESS_CTRL, 32'h0000_00F1, offset);
        trial(order_name, ADDRESS_SCRATCH, 32'hA5C3_0000 + index, offset);
      end
    end
    $display("register_port: %0d trials, %0d acknowledged writes lost, %0d errors", trials, lost, errors);
    if (errors == 0) begin
      $display("PASS register_port: every acknowledged write took effect");
    end else begin
      $display("FAIL register_port: %0d errors", errors);
    end
    $finish;
  end

endmodule
