// Formatter word splitter

module deformatter (
  input  logic                  clk_free,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [3:0]            stream_enable,
  input  logic [31:0]           word_data,
  input  logic                  word_valid,
  output logic                  word_accept,
  input  logic [3:0]            queue_full,
  output logic                  queue_write,
  output logic [1:0]            queue_write_stream,
  output logic [31:0]           queue_write_data,
  output logic [3:0][23:0]      pack_bytes,
  output logic [3:0][1:0]       pack_count,
  input  logic [3:0]            pack_take,
  output logic [3:0]            queue_flush
);

  localparam int STREAMS = 4;

  logic              clk;
  logic              gate_enable;
  logic [1:0]        stream;
  logic [1:0]        count;
  logic [23:0]       incoming;
  logic              enabled;
  logic              store;
  logic [1:0]        base_count;
  logic [23:0]       base_bytes;
  logic [5:0][7:0]   merged;
  logic [2:0]        total;
  logic              complete;
  logic [23:0]       pack_next;
  logic [1:0]        count_next;

  // Gate the clock when idle
  // The pack registers must see every pack_take, so the clock stays on while any of them holds bytes.
  assign gate_enable = word_valid | queue_write | (|pack_count);

  clock_gate u_gate (
    .clk        (clk_free),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gclk       (clk)
  );

  // Split the formatter word
  assign stream = word_data[31:30];
  assign count = word_data[25:24];
  assign incoming = word_data[23:0];
  assign enabled = stream_enable[stream];

  // Hold words for full queues
  // Words of a disabled stream are taken and dropped.
  assign word_accept = ~(enabled & queue_full[stream]);
  assign store = word_valid & enabled & ~queue_full[stream];

  // Empty a taken pack register
  // When pack_take and a word of the same stream meet at one edge, the packed bytes go to the parser and the word's
  // bytes start the pack register afresh. No write completes in that cycle, and no byte is duplicated or lost.
  assign base_count = pack_take[stream] ? 2'd0 : pack_count[stream];
  assign base_bytes = pack_bytes[stream];

  // Append the new bytes
  always_comb begin
    for (int position = 0; position < 6; position++) begin
      merged[position] = 8'h00;
      if (position < 3 && position < base_count) begin
        merged[position] = base_bytes[8*position +: 8];
      end else begin
        for (int source = 0; source < 3; source++) begin
          if (position == int'(base_count) + source) begin
            merged[position] = incoming[8*source +: 8];
          end
        end
      end
    end
  end

  // Write each full word
  // Beyond four, total[1:0] is the count of bytes left over.
  assign total = {1'b0, base_count} + {1'b0, count};
  assign complete = total[2];
  assign pack_next = complete ? {8'h00, merged[5], merged[4]} : {merged[2], merged[1], merged[0]};
  assign count_next = total[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_write_stream <= 2'd0;
      queue_write_data <= '0;
    end else begin
      queue_write <= store & complete;
      if (store & complete) begin
        queue_write_stream <= stream;
        queue_write_data <= {merged[3], merged[2], merged[1], merged[0]};
      end
    end
  end

  // Update the pack registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_bytes <= '0;
      pack_count <= '0;
    end else begin
      for (int index = 0; index < STREAMS; index++) begin
        if (!stream_enable[index]) begin
          pack_count[index] <= 2'd0;
        end else if (store && stream == 2'(index)) begin
          pack_bytes[index] <= pack_next;
          pack_count[index] <= count_next;
        end else if (pack_take[index]) begin
          pack_count[index] <= 2'd0;
        end
      end
    end
  end

  // Flush disabled streams
  assign queue_flush = ~stream_enable;

endmodule
