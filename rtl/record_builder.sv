// Record merge

module record_builder #(
  parameter int STREAMS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [STREAMS-1:0]       record_valid,
  input  logic [STREAMS-1:0][31:0] record_data,
  input  logic [STREAMS-1:0]       record_last,
  output logic [STREAMS-1:0]       record_ready,
  output logic                     fifo_write,
  output logic [31:0]              fifo_write_data,
  input  logic                     fifo_full,
  input  logic                     fifo_write_reset,
  output logic                     record_word_pulse
);

  localparam int INDEX_BITS = $clog2(STREAMS);

  logic [INDEX_BITS-1:0] grant;
  logic                  locked;
  logic                  dropping;

  // Pick the next walker after the last grant
  logic [INDEX_BITS-1:0] next_pick;
  logic                  any_valid;

  always_comb begin
    next_pick = grant;
    any_valid = 1'b0;
    for (int offset = STREAMS; offset >= 1; offset--) begin
      logic [INDEX_BITS-1:0] candidate;
      candidate = grant + offset[INDEX_BITS-1:0];
      if (record_valid[candidate]) begin
        next_pick = candidate;
        any_valid = 1'b1;
      end
    end
  end

  // Hold the grant inside a record
  logic [INDEX_BITS-1:0] current;
  logic                  offered;

  assign current = locked ? grant : next_pick;
  assign offered = locked ? record_valid[grant] : any_valid;

  // Take a word when the FIFO has room
  // While dropping, words are taken and discarded, so the tail of a record
  // cut by a FIFO reset never reaches the host.
  logic can_take;
  logic take;
  logic take_last;

  assign can_take = dropping | (!fifo_full && !fifo_write_reset);
  assign take = can_take & offered;
  assign take_last = record_last[current];

  always_comb begin
    record_ready = '0;
    record_ready[current] = take;
  end

  // Track records and the drop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      locked <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (take) begin
        grant <= current;
        locked <= !take_last;
      end
      if (take && take_last) begin
        dropping <= 1'b0;
      end else if (fifo_write_reset && locked) begin
        dropping <= 1'b1;
      end
    end
  end

  // Register the FIFO write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      record_word_pulse <= 1'b0;
    end else begin
      fifo_write <= take & !dropping;
      record_word_pulse <= take & !dropping;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fifo_write_data <= record_data[current];
    end
  end

endmodule
