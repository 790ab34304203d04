// Per-stream byte queues

module byte_queue (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  queue_write,
  input  logic [1:0]            queue_write_stream,
  input  logic [31:0]           queue_write_data,
  output logic [3:0]            queue_full,
  input  logic [3:0]            queue_flush,
  input  logic [3:0][23:0]      pack_bytes,
  input  logic [3:0][1:0]       pack_count,
  output logic [3:0]            pack_take,
  output logic [3:0]            byte_valid,
  output logic [3:0][7:0]       byte_data,
  input  logic [3:0]            byte_take
);

  localparam int STREAMS = 4;

  // Bound each stream's prefetch
  // Three words outside the SRAM, reads in flight included, cover a round-robin wait of three cycles plus the
  // three-cycle read latency for a parser that takes one byte in every cycle.
  localparam logic [1:0] SLOTS = 2'd3;

  logic [STREAMS-1:0][7:0]      write_pointer;
  logic [STREAMS-1:0][7:0]      read_pointer;
  logic [STREAMS-1:0][7:0]      stored;
  logic [STREAMS-1:0]           write_pending;
  logic [6:0]                   write_position;
  logic [8:0]                   write_address;
  logic [6:0]                   read_position;
  logic [8:0]                   read_address;
  logic [STREAMS-1:0]           request;
  logic [1:0]                   last_grant;
  logic [1:0]                   grant_stream;
  logic                         read;
  logic [31:0]                  read_data;
  logic                         issue_valid;
  logic [1:0]                   issue_stream;
  logic                         data_valid;
  logic [1:0]                   data_stream;
  logic [31:0]                  read_word;
  logic [STREAMS-1:0][1:0]      reserved;

  // Count words in the SRAM
  for (genvar index = 0; index < STREAMS; index++) begin : g_count
    assign stored[index] = write_pointer[index] - read_pointer[index];
    assign write_pending[index] = queue_write & (queue_write_stream == index);
    assign queue_full[index] = stored[index][7] | ((&stored[index][6:0]) & write_pending[index]);
  end

  // Address the packed word
  // A write to a stream in flush lands behind its reset pointers and is never read.
  assign write_position = 7'(write_pointer[queue_write_stream]);
  assign write_address = {queue_write_stream, write_position};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      for (int index = 0; index < STREAMS; index++) begin
        if (queue_flush[index]) begin
          write_pointer[index] <= 8'd0;
        end else if (write_pending[index]) begin
          write_pointer[index] <= write_pointer[index] + 8'd1;
        end
      end
    end
  end

  // Request words into free slots
  for (genvar index = 0; index < STREAMS; index++) begin : g_request
    assign request[index] = (stored[index] != 8'd0) & (reserved[index] != SLOTS) & ~queue_flush[index];
  end

  // Grant requests round-robin
  always_comb begin
    grant_stream = last_grant;
    for (int offset = STREAMS; offset >= 1; offset--) begin
      if (request[2'(last_grant + offset)]) begin
        grant_stream = 2'(last_grant + offset);
      end
    end
  end

  assign read = |request;
  assign read_position = 7'(read_pointer[grant_stream]);
  assign read_address = {grant_stream, read_position};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
      read_pointer <= '0;
    end else begin
      if (read) begin
        last_grant <= grant_stream;
      end
      for (int index = 0; index < STREAMS; index++) begin
        if (queue_flush[index]) begin
          read_pointer[index] <= 8'd0;
        end else if (read && grant_stream == 2'(index)) begin
          read_pointer[index] <= read_pointer[index] + 8'd1;
        end
      end
    end
  end

  sram_2p_512x32 u_ram (
    .clk_write    (clk),
    .write        (queue_write),
    .write_address(write_address),
    .write_data   (queue_write_data),
    .clk_read     (clk),
    .read         (read),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // Register the SRAM output
  // The read is tagged with its stream. A flush while it is in the SRAM drops it, and a flush in the cycle it lands
  // clears the slot it lands in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_stream <= 2'd0;
      data_valid <= 1'b0;
      data_stream <= 2'd0;
      read_word <= '0;
    end else begin
      issue_valid <= read;
      issue_stream <= grant_stream;
      data_valid <= issue_valid & ~queue_flush[issue_stream];
      data_stream <= issue_stream;
      read_word <= read_data;
    end
  end

  // Feed each parser
  for (genvar index = 0; index < STREAMS; index++) begin : g_stream
    logic [31:0] slot [3];
    logic [1:0]  write_slot;
    logic [1:0]  read_slot;
    logic [1:0]  offset;
    logic [1:0]  last_offset;
    logic [1:0]  filled;
    logic [31:0] slot_word;
    logic        issue;
    logic        land_read;
    logic        land;
    logic [31:0] land_data;
    logic        consume;
    logic        release_slot;

    // Take pack bytes when empty
    // Only a stream with nothing in the SRAM, in flight, in its slots or about to be written takes them, so they are
    // its youngest bytes and its only short slot. The deformatter gives pack_take priority over a word of the same
    // stream at the same edge.
    assign pack_take[index] = (pack_count[index] != 2'd0) & (stored[index] == 8'd0) & (reserved[index] == 2'd0)
                            & ~write_pending[index];

    // Select the landing word
    assign issue = read & (grant_stream == index);
    assign land_read = data_valid & (data_stream == index);
    assign land = land_read | pack_take[index];
    assign land_data = {read_word[31:24], pack_take[index] ? pack_bytes[index] : read_word[23:0]};

    // Offer the next byte
    assign slot_word = slot[read_slot];
    assign byte_valid[index] = filled != 2'd0;
    assign byte_data[index] = slot_word[8*offset +: 8];
    assign consume = byte_take[index] & byte_valid[index];
    assign release_slot = consume & (offset == last_offset);

    // Fill the next slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot[0] <= '0;
        slot[1] <= '0;
        slot[2] <= '0;
      end else if (land) begin
        slot[write_slot] <= land_data;
      end
    end

    // Step through the oldest slot
    // Only the oldest slot can be short, because pack bytes land only while every slot is empty.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot <= 2'd0;
        read_slot <= 2'd0;
        offset <= 2'd0;
        last_offset <= 2'd3;
        filled <= 2'd0;
        reserved[index] <= 2'd0;
      end else if (queue_flush[index]) begin
        write_slot <= 2'd0;
        read_slot <= 2'd0;
        offset <= 2'd0;
        last_offset <= 2'd3;
        filled <= 2'd0;
        reserved[index] <= 2'd0;
      end else begin
        if (land) begin
          write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
        end
        if (pack_take[index]) begin
          last_offset <= pack_count[index] - 2'd1;
        end else if (release_slot) begin
          last_offset <= 2'd3;
        end
        if (release_slot) begin
          read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
          offset <= 2'd0;
        end else if (consume) begin
          offset <= offset + 2'd1;
        end
        filled <= filled + {1'b0, land} - {1'b0, release_slot};
        reserved[index] <= reserved[index] + {1'b0, issue | pack_take[index]} - {1'b0, release_slot};
      end
    end
  end

endmodule
