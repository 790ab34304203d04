// Register port

module register_port #(
  parameter int STREAMS = 4
) (
  input  logic               hclk,
  input  logic               cclk,
  input  logic               rst_core_n,
  input  logic               rst_host_n,
  input  logic               rst_cclk_n,
  input  logic               test_mode,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [5:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               mode_replay,
  input  logic               mode_active,
  input  logic               switch_busy,
  input  logic               live_clock,
  output logic [STREAMS-1:0] stream_enable,
  input  logic [STREAMS-1:0] stream_synced,
  input  logic [STREAMS-1:0] stream_error,
  input  logic [STREAMS-1:0] retire_pulse,
  input  logic [STREAMS-1:0] miss_pulse,
  input  logic               input_word_pulse,
  input  logic               record_word_pulse
);

  localparam logic [31:0] ID_VALUE = 32'h5054_4401;
  localparam int COUNTERS = 2 + 2 * STREAMS;
  localparam int COUNTER_INPUT_WORDS = 0;
  localparam int COUNTER_RECORD_WORDS = 1;
  localparam int COUNTER_RETIRED = 2;
  localparam int COUNTER_MISSES = 2 + STREAMS;

  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_ID = 6'h02;
  localparam logic [5:0] ADDRESS_SCRATCH = 6'h03;
  localparam logic [5:0] ADDRESS_INPUT_WORDS = 6'h04;
  localparam logic [5:0] ADDRESS_RECORD_WORDS = 6'h05;
  localparam logic [5:0] ADDRESS_RETIRED = 6'h08;
  localparam logic [5:0] ADDRESS_MISSES = 6'h0C;

  // Release the HCLK resets
  // CTRL and SCRATCH follow rst_core_n only, so rst_host_n never changes the
  // mode. The access handshake and the snapshot transfer follow both resets.
  // The two synchronizers sample the release of rst_core_n independently
  // and can release on different hclk edges, so the access waits for both.
  logic rst_config_n;
  logic rst_port_n;
  logic port_reset_n;

  reset_sync u_rst_config (
    .clk      (hclk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_config_n)
  );

  assign port_reset_n = rst_core_n & rst_host_n;

  reset_sync u_rst_port (
    .clk      (hclk),
    .rst_in_n (port_reset_n),
    .test_mode(test_mode),
    .rst_out_n(rst_port_n)
  );

  // Accept one access every other cycle
  // reg_ack is high for the cycle after the request is seen. The request is
  // not taken again in that cycle, since the host changes it only after it
  // has seen the acknowledge. rst_port_n and rst_config_n also qualify the
  // access itself: CTRL loads on this edge and keeps its value through
  // rst_host_n, and CTRL and SCRATCH leave reset with rst_config_n.
  logic accept;

  assign accept = reg_req & !reg_ack & rst_port_n & rst_config_n;

  always_ff @(posedge hclk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= accept;
    end
  end

  // Write CTRL at the edge that sees the request
  // The mode switch is timed from this edge, so CTRL takes the new value at
  // once. Only five registers load here, which keeps the input path short.
  logic write_ctrl;

  assign write_ctrl = accept && reg_write && reg_addr == ADDRESS_CTRL;

  logic [STREAMS-1:0] ctrl_stream_enable;

  always_ff @(posedge hclk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      mode_replay <= 1'b1;
      ctrl_stream_enable <= '0;
    end else if (write_ctrl) begin
      mode_replay <= reg_wdata[0];
      ctrl_stream_enable <= reg_wdata[4 +: STREAMS];
    end
  end

  // Write SCRATCH one edge later
  // The next access is seen one edge later at the earliest, so it always
  // finds the new value, and the address decode stays off the input ports.
  logic        write_pending;
  logic [5:0]  write_address;
  logic [31:0] write_value;
  logic [31:0] scratch;

  always_ff @(posedge hclk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept & reg_write;
    end
  end

  always_ff @(posedge hclk) begin
    write_address <= reg_addr;
    write_value <= reg_wdata;
  end

  always_ff @(posedge hclk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      scratch <= '0;
    end else if (write_pending && write_address == ADDRESS_SCRATCH) begin
      scratch <= write_value;
    end
  end

  // Send STREAM_EN to CCLK
  // The held value is stable from the request toggle until the acknowledge
  // toggle returns, so CCLK samples it as a bus without a synchronizer.
  logic [STREAMS-1:0] config_hold;
  logic               config_request;
  logic               config_acknowledge;
  logic               config_acknowledge_sync;
  logic               config_request_sync;
  logic               config_pending;
  logic               config_idle;

  assign config_idle = config_request == config_acknowledge_sync;
  assign config_pending = !config_idle || config_hold != ctrl_stream_enable;

  always_ff @(posedge hclk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      config_hold <= '0;
      config_request <= 1'b0;
    end else if (config_idle && config_hold != ctrl_stream_enable) begin
      config_hold <= ctrl_stream_enable;
      config_request <= !config_request;
    end
  end

  sync_bit u_config_request_sync (
    .clk  (cclk),
    .rst_n(rst_cclk_n),
    .d    (config_request),
    .q    (config_request_sync)
  );

  always_ff @(posedge cclk or negedge rst_cclk_n) begin
    if (!rst_cclk_n) begin
      stream_enable <= '0;
      config_acknowledge <= 1'b0;
    end else if (config_request_sync != config_acknowledge) begin
      stream_enable <= config_hold;
      config_acknowledge <= config_request_sync;
    end
  end

  sync_bit u_config_acknowledge_sync (
    .clk  (hclk),
    .rst_n(rst_config_n),
    .d    (config_acknowledge),
    .q    (config_acknowledge_sync)
  );

  // Register the event pulses
  logic [COUNTERS-1:0] count_pulse;

  always_ff @(posedge cclk or negedge rst_cclk_n) begin
    if (!rst_cclk_n) begin
      count_pulse <= '0;
    end else begin
      count_pulse[COUNTER_INPUT_WORDS] <= input_word_pulse;
      count_pulse[COUNTER_RECORD_WORDS] <= record_word_pulse;
      count_pulse[COUNTER_RETIRED +: STREAMS] <= retire_pulse;
      count_pulse[COUNTER_MISSES +: STREAMS] <= miss_pulse;
    end
  end

  // Count events in CCLK
  // Each counter carries from its low half into its high half one cycle
  // later, which splits the 32-bit increment for the CCLK period. A count
  // is only captured while no carry is pending.
  logic [COUNTERS-1:0][15:0] counter_low;
  logic [COUNTERS-1:0][15:0] counter_high;
  logic [COUNTERS-1:0]       carry_pending;
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge cclk or negedge rst_cclk_n) begin
    if (!rst_cclk_n) begin
      counter_low <= '0;
      counter_high <= '0;
      carry_pending <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (count_pulse[index]) begin
          counter_low[index] <= counter_low[index] + 16'd1;
        end
        carry_pending[index] <= count_pulse[index] && counter_low[index] == 16'hFFFF;
        if (carry_pending[index]) begin
          counter_high[index] <= counter_high[index] + 16'd1;
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter[index] = {counter_high[index], counter_low[index]};
    end
  end

  // Keep the error bits sticky until the stream is disabled
  logic [STREAMS-1:0] error_sticky;

  always_ff @(posedge cclk or negedge rst_cclk_n) begin
    if (!rst_cclk_n) begin
      error_sticky <= '0;
    end else begin
      error_sticky <= stream_enable & (error_sticky | stream_error);
    end
  end

  // Capture a snapshot on each request
  // HCLK asks with a toggle, CCLK captures the counters and status and
  // answers with its own toggle, and HCLK copies the capture, which stays
  // stable until HCLK asks again. After rst_core_n or rst_host_n both toggles
  // restart from 0 and HCLK copies only a capture that it asked for, so a
  // capture disturbed by the reset is never copied.
  logic                      snapshot_request;
  logic                      snapshot_request_sync;
  logic                      snapshot_acknowledge;
  logic                      snapshot_acknowledge_sync;
  logic                      rst_capture_n;
  logic [COUNTERS-1:0][31:0] capture_counter;
  logic [STREAMS-1:0]        capture_synced;
  logic [STREAMS-1:0]        capture_error;

  reset_sync u_rst_capture (
    .clk      (cclk),
    .rst_in_n (port_reset_n),
    .test_mode(test_mode),
    .rst_out_n(rst_capture_n)
  );

  sync_bit u_snapshot_request_sync (
    .clk  (cclk),
    .rst_n(rst_capture_n),
    .d    (snapshot_request),
    .q    (snapshot_request_sync)
  );

  logic capture;

  assign capture = snapshot_request_sync != snapshot_acknowledge && carry_pending == '0;

  always_ff @(posedge cclk or negedge rst_capture_n) begin
    if (!rst_capture_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (capture) begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  always_ff @(posedge cclk) begin
    if (capture) begin
      capture_counter <= counter;
      capture_synced <= stream_synced;
      capture_error <= error_sticky;
    end
  end

  sync_bit u_snapshot_acknowledge_sync (
    .clk  (hclk),
    .rst_n(rst_port_n),
    .d    (snapshot_acknowledge),
    .q    (snapshot_acknowledge_sync)
  );

  // Copy the snapshot into HCLK and ask again
  logic                      snapshot_arrived;
  logic                      snapshot_asked;
  logic [COUNTERS-1:0][31:0] snapshot_counter;
  logic [STREAMS-1:0]        snapshot_synced;
  logic [STREAMS-1:0]        snapshot_error;

  assign snapshot_arrived = snapshot_acknowledge_sync == snapshot_request;

  always_ff @(posedge hclk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      snapshot_request <= 1'b0;
      snapshot_asked <= 1'b0;
      snapshot_counter <= '0;
      snapshot_synced <= '0;
      snapshot_error <= '0;
    end else if (snapshot_arrived) begin
      snapshot_request <= !snapshot_request;
      snapshot_asked <= 1'b1;
      if (snapshot_asked) begin
        snapshot_counter <= capture_counter;
        snapshot_synced <= capture_synced;
        snapshot_error <= capture_error;
      end
    end
  end

  // Synchronize the switch status
  logic mode_active_sync;
  logic switch_busy_sync;
  logic live_clock_sync;

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_mode_active_sync (
    .clk  (hclk),
    .rst_n(rst_config_n),
    .d    (mode_active),
    .q    (mode_active_sync)
  );

  sync_bit u_switch_busy_sync (
    .clk  (hclk),
    .rst_n(rst_config_n),
    .d    (switch_busy),
    .q    (switch_busy_sync)
  );

  sync_bit u_live_clock_sync (
    .clk  (hclk),
    .rst_n(rst_config_n),
    .d    (live_clock),
    .q    (live_clock_sync)
  );

  // Assemble STATUS
  // SWITCH_BUSY is also set while the written mode differs from the active
  // source, which covers the cycles before the switch controller has seen
  // the write.
  logic [31:0] status;

  always_comb begin
    status = '0;
    status[0] = mode_active_sync;
    status[1] = switch_busy_sync || mode_replay != mode_active_sync;
    status[2] = live_clock_sync;
    status[3] = config_pending;
    status[8 +: STREAMS] = snapshot_synced;
    status[12 +: STREAMS] = snapshot_error;
  end

  // Select the read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDRESS_CTRL: begin
        read_value[0] = mode_replay;
        read_value[4 +: STREAMS] = ctrl_stream_enable;
      end
      ADDRESS_STATUS: read_value = status;
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_SCRATCH: read_value = scratch;
      ADDRESS_INPUT_WORDS: read_value = snapshot_counter[COUNTER_INPUT_WORDS];
      ADDRESS_RECORD_WORDS: read_value = snapshot_counter[COUNTER_RECORD_WORDS];
      default: begin
        for (int index = 0; index < STREAMS; index++) begin
          if (reg_addr == ADDRESS_RETIRED + 6'(index)) begin
            read_value = snapshot_counter[COUNTER_RETIRED + index];
          end
          if (reg_addr == ADDRESS_MISSES + 6'(index)) begin
            read_value = snapshot_counter[COUNTER_MISSES + index];
          end
        end
      end
    endcase
  end

  // Register the read data
  // The register loads in every cycle, so reg_rdata holds the addressed
  // value through the acknowledge cycle without an enable on the request.
  always_ff @(posedge hclk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
