// Record FIFO

module record_fifo (
  input  logic        cclk,
  input  logic        hclk,
  input  logic        rst_core_n,
  input  logic        rst_host_n,
  input  logic        rst_cclk_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        full,
  output logic        write_reset,
  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready
);

  localparam int DEPTH = 512;
  localparam int ADDRESS_BITS = 9;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int SPARE_SLOTS = 3;

  typedef enum logic [1:0] {
    WAIT_WRITE_IDLE,
    WAIT_WRITE_RUN,
    READ_RUN
  } read_state_t;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Catch either reset on the read side
  // The read side is reset at once by rst_core_n or rst_host_n. The write
  // side shares the core's CCLK reset with the record builder and follows a
  // host reset synchronously through the handshake below, so no reset of
  // another domain reaches the builder's registers.
  logic reset_any_n;
  logic rst_read_n;

  assign reset_any_n = rst_core_n & rst_host_n;

  reset_sync u_rst_read (
    .clk      (hclk),
    .rst_in_n (reset_any_n),
    .test_mode(test_mode),
    .rst_out_n(rst_read_n)
  );

  // Cross the side states
  // The read side leaves reset only after it has seen the write side stop
  // and start again, so both pointers start from 0 together.
  logic read_alive;
  logic read_alive_sync;
  logic write_running;
  logic write_running_sync;

  sync_bit u_read_alive_sync (
    .clk  (cclk),
    .rst_n(rst_cclk_n),
    .d    (read_alive),
    .q    (read_alive_sync)
  );

  // Watch the write side state
  // This synchronizer resets to 1, so the read side goes on only after it
  // has really seen the write side stop.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_write_running_sync (
    .clk  (hclk),
    .rst_n(rst_read_n),
    .d    (write_running),
    .q    (write_running_sync)
  );

  // Run the write side
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] write_level;
  logic                    write_enable;

  assign write_enable = write & write_running;
  assign write_reset = !write_running;
  assign write_pointer_next = write_pointer + POINTER_BITS'(write_enable);
  assign write_level = write_pointer_next - read_pointer_seen;

  // Synchronize the read pointer
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_gray_sync
    sync_bit u_sync (
      .clk  (cclk),
      .rst_n(rst_cclk_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_sync[bit_index])
    );
  end

  // Advance the write pointer
  // full counts the write already registered in the builder, so it is set
  // one entry early and is only ever conservative.
  always_ff @(posedge cclk or negedge rst_cclk_n) begin
    if (!rst_cclk_n) begin
      write_running <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer_seen <= '0;
      full <= 1'b1;
    end else begin
      write_running <= read_alive_sync;
      read_pointer_seen <= from_gray(read_gray_sync);
      if (!write_running) begin
        write_pointer <= '0;
        write_gray <= '0;
        full <= 1'b1;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray <= to_gray(write_pointer_next);
        full <= !read_alive_sync || write_level >= POINTER_BITS'(DEPTH - 1);
      end
    end
  end

  // Run the read side
  read_state_t             read_state;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic                    read_running;

  assign read_running = read_state == READ_RUN;

  // Synchronize the write pointer
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk  (hclk),
      .rst_n(rst_read_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_sync[bit_index])
    );
  end

  // Wait for the write side to restart
  always_ff @(posedge hclk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_state <= WAIT_WRITE_IDLE;
      read_alive <= 1'b0;
    end else begin
      case (read_state)
        WAIT_WRITE_IDLE: begin
          if (!write_running_sync) begin
            read_state <= WAIT_WRITE_RUN;
            read_alive <= 1'b1;
          end
        end
        WAIT_WRITE_RUN: begin
          if (write_running_sync) begin
            read_state <= READ_RUN;
          end
        end
        default: begin
          read_state <= READ_RUN;
        end
      endcase
    end
  end

  // Count words between the SRAM and the port
  // A read started now reaches the capture register one edge later and the
  // output stage one edge after that. It is allowed only when the output
  // register and the spares can hold every word in flight without counting
  // on a pop, so rec_ready stays off the SRAM control.
  logic       read_started;
  logic       capture_valid;
  logic [1:0] spare_count;
  logic       read;
  logic [2:0] in_flight;

  assign in_flight = 3'(rec_valid) + 3'(spare_count) + 3'(capture_valid) + 3'(read_started);
  assign read = read_running && read_pointer != write_pointer_seen && in_flight < 3'(1 + SPARE_SLOTS);

  always_ff @(posedge hclk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_pointer_seen <= '0;
      read_started <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_sync);
      read_started <= read;
      capture_valid <= read_started;
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
    end
  end

  // Store the record words
  logic [31:0] read_data;

  sram_2p_512x32 u_ram (
    .clk_write    (cclk),
    .write        (write_enable),
    .write_address(write_pointer[ADDRESS_BITS-1:0]),
    .write_data   (write_data),
    .clk_read     (hclk),
    .read         (read),
    .read_address (read_pointer[ADDRESS_BITS-1:0]),
    .read_data    (read_data)
  );

  // Register the SRAM output
  logic [31:0] capture_data;

  always_ff @(posedge hclk) begin
    capture_data <= read_data;
  end

  // Load the output register
  // rec_data and rec_valid come straight from registers for the output delay
  // of the record port. The next word comes from the oldest spare or else
  // from the capture register, both chosen from registered state only.
  logic [31:0] spare_data [SPARE_SLOTS];
  logic [1:0]  spare_head;
  logic [1:0]  spare_tail;
  logic        output_free;
  logic        next_available;
  logic        output_load;
  logic        spare_to_output;
  logic        capture_to_spare;
  logic [31:0] next_data;

  assign output_free = !rec_valid || rec_ready;
  assign next_available = spare_count != 2'd0 || capture_valid;
  assign next_data = spare_count != 2'd0 ? spare_data[spare_head] : capture_data;
  assign output_load = output_free && next_available;
  assign spare_to_output = output_load && spare_count != 2'd0;
  assign capture_to_spare = capture_valid && !(output_load && spare_count == 2'd0);

  always_ff @(posedge hclk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      rec_valid <= 1'b0;
      spare_count <= '0;
      spare_head <= '0;
      spare_tail <= '0;
    end else begin
      rec_valid <= output_load || (rec_valid && !rec_ready);
      spare_count <= spare_count + 2'(capture_to_spare) - 2'(spare_to_output);
      if (spare_to_output) begin
        spare_head <= spare_head == 2'(SPARE_SLOTS - 1) ? 2'd0 : spare_head + 2'd1;
      end
      if (capture_to_spare) begin
        spare_tail <= spare_tail == 2'(SPARE_SLOTS - 1) ? 2'd0 : spare_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (output_load) begin
      rec_data <= next_data;
    end
    if (capture_to_spare) begin
      spare_data[spare_tail] <= capture_data;
    end
  end

endmodule
