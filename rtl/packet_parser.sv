// Trace packet parser

module packet_parser (
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_take,
  output logic        entry_valid,
  output logic [2:0]  entry_kind,
  output logic [31:0] entry_value,
  output logic [7:0]  entry_code,
  input  logic        entry_ready
);

  // Encode the parser states
  localparam logic [2:0] UNSYNCED = 3'd0;
  localparam logic [2:0] HEADER   = 3'd1;
  localparam logic [2:0] CAUSE    = 3'd2;
  localparam logic [2:0] ADDRESS  = 3'd3;
  localparam logic [2:0] COUNT    = 3'd4;
  localparam logic [2:0] SYNC     = 3'd5;

  // Encode the entry kinds
  localparam logic [2:0] ATOMS     = 3'd0;
  localparam logic [2:0] BRANCH    = 3'd1;
  localparam logic [2:0] EXCEPTION = 3'd2;
  localparam logic [2:0] CYCLES    = 3'd3;
  localparam logic [2:0] SYNC_KIND = 3'd4;
  localparam logic [2:0] ERROR     = 3'd5;

  // Code a malformed packet
  localparam logic [7:0] MALFORMED = 8'd1;

  logic        clk;
  logic        gate_enable;
  logic        cleared;
  logic [2:0]  state;
  logic [2:0]  index;
  logic        exception;
  logic [7:0]  cause;
  logic [31:0] last_address;
  logic [20:0] count_low;
  logic        more;
  logic [6:0]  payload;
  logic [2:0]  top_bits;
  logic [3:0]  atom_bits;
  logic [1:0]  atom_count;
  logic        atom_header;
  logic [1:0]  lane;
  logic [31:0] address_next;
  logic [27:0] count_value;
  logic [20:0] count_low_next;
  logic        emit;
  logic [2:0]  state_next;
  logic [2:0]  index_next;

  // Gate the clock when idle
  // A disabled parser keeps its clock until it has cleared its state.
  assign gate_enable = byte_valid | ~(enable | cleared);

  clock_gate u_gate (
    .clk        (clk_free),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gclk       (clk)
  );

  // Split the byte
  assign more = byte_data[7];
  assign payload = byte_data[6:0];
  assign top_bits = byte_data[2:0];
  assign atom_bits = byte_data[3:0];
  assign atom_count = byte_data[5:4];
  assign atom_header = byte_data[7:6] == 2'b01;
  assign lane = index[1:0];

  // Merge the address bits
  // Bit 0 of every address is 0, a sync address included.
  always_comb begin
    address_next = last_address;
    if (state == SYNC) begin
      case (lane)
        2'd0: address_next[7:0] = byte_data;
        2'd1: address_next[15:8] = byte_data;
        2'd2: address_next[23:16] = byte_data;
        default: address_next[31:24] = byte_data;
      endcase
    end else begin
      case (index)
        3'd0: address_next[7:1] = payload;
        3'd1: address_next[14:8] = payload;
        3'd2: address_next[21:15] = payload;
        3'd3: address_next[28:22] = payload;
        default: address_next[31:29] = top_bits;
      endcase
    end
    address_next[0] = 1'b0;
  end

  // Merge the count bits
  always_comb begin
    count_low_next = count_low;
    count_value = {7'd0, count_low};
    case (lane)
      2'd0: begin
        count_low_next[6:0] = payload;
        count_value[6:0] = payload;
      end
      2'd1: begin
        count_low_next[13:7] = payload;
        count_value[13:7] = payload;
      end
      2'd2: begin
        count_low_next[20:14] = payload;
        count_value[20:14] = payload;
      end
      default: begin
        count_value[27:21] = payload;
      end
    endcase
  end

  // Decode the byte
  always_comb begin
    emit = 1'b0;
    entry_kind = ATOMS;
    entry_value = '0;
    entry_code = '0;
    state_next = state;
    index_next = index + 3'd1;
    case (state)
      UNSYNCED: begin
        if (byte_data == 8'h08) begin
          state_next = SYNC;
          index_next = 3'd0;
        end
      end
      HEADER: begin
        index_next = 3'd0;
        if (byte_data == 8'h01) begin
          state_next = ADDRESS;
        end else if (byte_data == 8'h02) begin
          state_next = CAUSE;
        end else if (byte_data == 8'h03) begin
          state_next = COUNT;
        end else if (byte_data == 8'h08) begin
          state_next = SYNC;
        end else if (atom_header) begin
          emit = 1'b1;
          entry_kind = ATOMS;
          entry_value = {28'd0, atom_bits};
          entry_code = {5'd0, {1'b0, atom_count} + 3'd1};
        end else if (byte_data != 8'h00) begin
          emit = 1'b1;
          entry_kind = ERROR;
          entry_code = MALFORMED;
          state_next = UNSYNCED;
        end
      end
      CAUSE: begin
        state_next = ADDRESS;
        index_next = 3'd0;
      end
      ADDRESS: begin
        if (!more || index == 3'd4) begin
          emit = 1'b1;
          entry_kind = exception ? EXCEPTION : BRANCH;
          entry_value = address_next;
          entry_code = exception ? cause : 8'd0;
          state_next = HEADER;
        end
      end
      COUNT: begin
        if (index == 3'd3 && more) begin
          emit = 1'b1;
          entry_kind = ERROR;
          entry_code = MALFORMED;
          state_next = UNSYNCED;
        end else if (!more || index == 3'd3) begin
          emit = 1'b1;
          entry_kind = CYCLES;
          entry_value = {4'd0, count_value};
          state_next = HEADER;
        end
      end
      SYNC: begin
        if (index == 3'd3) begin
          emit = 1'b1;
          entry_kind = SYNC_KIND;
          entry_value = address_next;
          state_next = HEADER;
        end
      end
      default: begin
        state_next = UNSYNCED;
      end
    endcase
  end

  // Stall on a full queue
  assign entry_valid = enable & byte_valid & emit;
  assign byte_take = enable & byte_valid & (~emit | entry_ready);

  // Advance on each byte taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= UNSYNCED;
      index <= 3'd0;
      exception <= 1'b0;
      cause <= 8'd0;
      last_address <= '0;
      count_low <= '0;
      cleared <= 1'b1;
    end else if (!enable) begin
      state <= UNSYNCED;
      index <= 3'd0;
      last_address <= '0;
      cleared <= 1'b1;
    end else if (byte_take) begin
      state <= state_next;
      index <= index_next;
      cleared <= 1'b0;
      if (state == HEADER) begin
        exception <= byte_data == 8'h02;
        count_low <= '0;
      end
      if (state == CAUSE) begin
        cause <= byte_data;
      end
      if (state == ADDRESS || state == SYNC) begin
        last_address <= address_next;
      end
      if (state == COUNT) begin
        count_low <= count_low_next;
      end
    end
  end

endmodule
