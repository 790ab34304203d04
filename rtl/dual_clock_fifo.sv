// Dual-clock register FIFO

module dual_clock_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int ADDRESS_BITS = $clog2(DEPTH),
  localparam int POINTER_BITS = ADDRESS_BITS + 1
) (
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    write_clear,
  input  logic                    write,
  input  logic [WIDTH-1:0]        write_data,
  output logic [POINTER_BITS-1:0] write_level,
  input  logic                    read_clk,
  input  logic                    read_rst_n,
  input  logic                    read_clear,
  input  logic                    read,
  output logic                    read_valid,
  output logic [WIDTH-1:0]        read_data
);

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

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic [POINTER_BITS-1:0] read_pointer_seen;

  // Write an entry
  // The pointers have no reset. Each side clears its own pointers only
  // while the other side has stopped, so a reader never sees the write
  // pointer jump.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // Synchronize the read pointer
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_gray_sync
    sync_bit u_sync (
      .clk  (write_clk),
      .rst_n(write_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_sync[bit_index])
    );
  end

  assign read_pointer_seen = from_gray(read_gray_sync);

  assign write_level = write_pointer - read_pointer_seen;

  // Read an entry
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  // Synchronize the write pointer
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk  (read_clk),
      .rst_n(read_rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_sync[bit_index])
    );
  end

  assign write_pointer_seen = from_gray(write_gray_sync);

  assign read_valid = read_pointer != write_pointer_seen;
  assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];

endmodule
