// Opcode walker

module opcode_walker #(
  parameter int STREAM = 0
) (
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,

  input  logic        entry_valid,
  input  logic [2:0]  entry_kind,
  input  logic [31:0] entry_value,
  input  logic [7:0]  entry_code,
  output logic        entry_pop,

  output logic        cache_read,
  output logic        cache_miss,
  output logic [31:0] cache_address,
  input  logic [63:0] cache_word,
  input  logic        cache_hit,
  input  logic        cache_busy,

  output logic        record_valid,
  output logic [31:0] record_data,
  output logic        record_last,
  input  logic        record_ready,

  output logic        synced,
  output logic        error,
  output logic        retire_pulse
);

  localparam logic [2:0] KIND_ATOMS     = 3'd0;
  localparam logic [2:0] KIND_BRANCH    = 3'd1;
  localparam logic [2:0] KIND_EXCEPTION = 3'd2;
  localparam logic [2:0] KIND_CYCLES    = 3'd3;
  localparam logic [2:0] KIND_SYNC      = 3'd4;
  localparam logic [2:0] KIND_ERROR     = 3'd5;

  localparam logic [1:0] RECORD_RANGE     = 2'd0;
  localparam logic [1:0] RECORD_EXCEPTION = 2'd1;
  localparam logic [1:0] RECORD_CYCLES    = 2'd2;
  localparam logic [1:0] RECORD_CONTROL   = 2'd3;

  localparam logic [1:0] STREAM_ID = 2'(STREAM);

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_FIRST,
    FETCH_SECOND,
    FETCH_RUN,
    FETCH_MISS,
    FETCH_REFILL
  } fetch_state_t;

  typedef enum logic [1:0] {
    WRITE_RANGE,
    WRITE_ENTRY,
    WRITE_ERROR
  } write_select_t;

  logic         clk;
  logic         clock_enable;
  logic         enable_seen;

  fetch_state_t state;
  logic [31:1]  pc;
  logic [63:0]  window;
  logic [15:0]  kept;
  logic         window_fresh;
  logic         window_valid;
  logic         window_ok;
  logic         window_load;
  logic         miss_first;

  logic [1:0]   atom_index;
  logic         handler_expected;
  logic [31:1]  range_start;
  logic [15:0]  range_count;

  logic [1:0][29:0] slot_first;
  logic [1:0][31:0] slot_second;
  logic [1:0]       slot_single;
  logic             slot_read;
  logic [1:0]       record_count;
  logic             record_word;
  logic             record_room;
  logic             record_take;
  logic             record_done;
  logic             slot_write;

  // Gate the clock while the walker has no work
  // The fresh window term keeps one edge to copy the window hit, and enable_seen keeps the edge that clears
  // the state after the stream is disabled.
  assign clock_enable = (record_count != 2'd0)
                      | (enable ? (entry_valid | window_fresh | (state != FETCH_IDLE & state != FETCH_RUN))
                                : enable_seen);

  clock_gate u_clock_gate (
    .clk        (clk_free),
    .enable     (clock_enable),
    .test_enable(test_mode),
    .gclk       (clk)
  );

  // Select the instruction at the program counter
  // At halfword 3 the window already holds the next word and kept holds the upper half of the word before,
  // so a straddling instruction decodes without a lost cycle.
  logic [31:0] instruction;

  always_comb begin
    case (pc[2:1])
      2'd0:    instruction = window[31:0];
      2'd1:    instruction = window[47:16];
      2'd2:    instruction = window[63:32];
      default: instruction = {window[15:0], kept};
    endcase
  end

  // Classify the instruction
  logic wide;
  logic branch;
  logic jal;
  logic jalr;
  logic mret;
  logic compressed_branch;
  logic compressed_jump;
  logic compressed_jr;
  logic conditional;
  logic direct;
  logic indirect;

  assign wide              = instruction[1:0] == 2'b11;
  assign branch            = wide & instruction[6:0] == 7'b1100011 & (instruction[14] | !instruction[13]);
  assign jal               = wide & instruction[6:0] == 7'b1101111;
  assign jalr              = wide & instruction[6:0] == 7'b1100111 & instruction[14:12] == 3'b000;
  assign mret              = instruction == 32'h30200073;
  assign compressed_branch = instruction[1:0] == 2'b01 & instruction[15:14] == 2'b11;
  assign compressed_jump   = instruction[1:0] == 2'b01 & instruction[14:13] == 2'b01;
  assign compressed_jr     = instruction[1:0] == 2'b10 & instruction[15:13] == 3'b100 & instruction[11:7] != 5'd0
                           & instruction[6:2] == 5'd0;
  assign conditional       = branch | compressed_branch;
  assign direct            = jal | compressed_jump;
  assign indirect          = jalr | mret | compressed_jr;

  // Extract the branch offset
  logic [31:1] offset;

  always_comb begin
    if (wide) begin
      if (instruction[2]) begin
        offset = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21]};
      end else begin
        offset = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8]};
      end
    end else begin
      if (instruction[14]) begin
        offset = {{24{instruction[12]}}, instruction[6:5], instruction[2], instruction[11:10], instruction[4:3]};
      end else begin
        offset = {{21{instruction[12]}}, instruction[8], instruction[10:9], instruction[6], instruction[7],
                  instruction[2], instruction[11], instruction[5:3]};
      end
    end
  end

  // Add the target
  logic [31:1] target;

  assign target = pc + offset;

  // Count the sequential addresses
  logic [31:4] upper_next;
  logic [31:3] word_plus1;
  logic [31:3] word_plus2;
  logic [31:2] pair_plus1;
  logic [31:1] sequential;
  logic        advance;

  assign upper_next = pc[31:4] + 28'd1;
  assign word_plus1 = pc[3] ? {upper_next, 1'b0} : {pc[31:4], 1'b1};
  assign word_plus2 = {upper_next, pc[3]};
  assign pair_plus1 = pc[2] ? {word_plus1, 1'b0} : {pc[31:3], 1'b1};

  always_comb begin
    if (wide) begin
      sequential = {pair_plus1, pc[1]};
    end else if (pc[1]) begin
      sequential = {pair_plus1, 1'b0};
    end else begin
      sequential = {pc[31:2], 1'b1};
    end
  end

  assign advance = pc[2:1] == 2'd2 | pc[2:1] == 2'd1 & wide;

  // Decode the entry at the head
  logic kind_atoms;
  logic kind_branch;
  logic kind_exception;
  logic kind_cycles;
  logic kind_sync;
  logic kind_error;
  logic return_reached;
  logic entry_closes;
  logic range_open;
  logic range_full;
  logic atom;
  logic atom_last;

  assign kind_atoms     = entry_kind == KIND_ATOMS;
  assign kind_branch    = entry_kind == KIND_BRANCH;
  assign kind_exception = entry_kind == KIND_EXCEPTION;
  assign kind_cycles    = entry_kind == KIND_CYCLES;
  assign kind_sync      = entry_kind == KIND_SYNC;
  assign kind_error     = entry_kind == KIND_ERROR;
  assign return_reached = pc == entry_value[31:1];
  assign entry_closes   = kind_sync | kind_cycles | kind_error | kind_exception & return_reached;
  assign range_open     = range_count != 16'd0;
  assign range_full     = range_count == 16'hfffe;
  assign atom           = entry_value[{3'd0, atom_index}];
  assign atom_last      = {1'b0, atom_index} + 3'd1 == entry_code[2:0];

  // Stall on registered conditions only
  logic step_idle;
  logic step_run;

  assign window_ok   = window_fresh ? cache_hit : window_valid;
  assign record_room = record_count != 2'd2;
  assign step_idle   = state == FETCH_IDLE & enable & entry_valid & record_room;
  assign step_run    = state == FETCH_RUN & enable & entry_valid & record_room & window_ok;

  // Decide the step
  logic          retire;
  logic          jump;
  logic          jump_value;
  logic          gain_sync;
  logic          lose_sync;
  logic          range_close;
  logic          atom_step;
  logic          handler_set;
  logic          handler_clear;
  logic          write_record;
  write_select_t write_select;
  logic [3:0]    error_code;

  always_comb begin
    entry_pop     = 1'b0;
    retire        = 1'b0;
    jump          = 1'b0;
    jump_value    = 1'b0;
    gain_sync     = 1'b0;
    lose_sync     = 1'b0;
    range_close   = 1'b0;
    atom_step     = 1'b0;
    handler_set   = 1'b0;
    handler_clear = 1'b0;
    write_record  = 1'b0;
    write_select  = WRITE_RANGE;
    error_code    = entry_code[3:0];
    // Remove entries until a sync
    if (step_idle) begin
      entry_pop = 1'b1;
      if (kind_sync) begin
        write_record = 1'b1;
        write_select = WRITE_ENTRY;
        jump         = 1'b1;
        jump_value   = 1'b1;
        gain_sync    = 1'b1;
      end
    end
    if (step_run) begin
      if (handler_expected) begin
        // Take the handler address
        if (kind_branch) begin
          entry_pop     = 1'b1;
          jump          = 1'b1;
          jump_value    = 1'b1;
          handler_clear = 1'b1;
        end else begin
          write_record = 1'b1;
          write_select = WRITE_ERROR;
          error_code   = 4'd4;
          lose_sync    = 1'b1;
        end
      end else if (entry_closes) begin
        // Close the range, then act on the entry
        if (range_open) begin
          write_record = 1'b1;
          range_close  = 1'b1;
        end else begin
          entry_pop    = 1'b1;
          write_record = 1'b1;
          if (kind_error) begin
            write_select = WRITE_ERROR;
          end else begin
            write_select = WRITE_ENTRY;
          end
          jump         = kind_sync;
          jump_value   = 1'b1;
          lose_sync    = kind_error;
          handler_set  = kind_exception;
        end
      end else if (!kind_atoms & !kind_branch & !kind_exception) begin
        // Remove an entry of no defined kind
        entry_pop = 1'b1;
      end else if (conditional & !kind_atoms | indirect & !kind_branch) begin
        // Report an error of the walker's own
        // An open range is closed first. The same error is found again in the next cycle and then written.
        write_record = 1'b1;
        error_code   = conditional ? 4'd2 : 4'd3;
        if (range_open) begin
          range_close = 1'b1;
        end else begin
          write_select = WRITE_ERROR;
          lose_sync    = 1'b1;
        end
      end else begin
        // Retire the instruction
        retire       = 1'b1;
        jump         = direct | indirect | conditional & atom;
        jump_value   = indirect;
        write_record = jump | range_full;
        range_close  = jump | range_full;
        atom_step    = conditional;
        entry_pop    = indirect | conditional & atom_last;
      end
    end
  end

  // Load the fetch window
  logic advance_step;

  assign advance_step = step_run & retire & !jump & advance;

  always_comb begin
    case (state)
      FETCH_FIRST:  window_load = 1'b1;
      FETCH_SECOND: window_load = window_ok;
      FETCH_RUN:    window_load = advance_step;
      default:      window_load = 1'b0;
    endcase
  end

  // Drive the cache
  // A miss found in the second fill is the word at the program counter, any other miss the window word.
  logic [31:3] miss_word;

  assign miss_word = pc[2:1] == 2'd3 & !miss_first ? word_plus1 : pc[31:3];
  assign cache_miss = enable & state == FETCH_MISS;

  always_comb begin
    case (state)
      FETCH_FIRST:  cache_read = enable;
      FETCH_SECOND: cache_read = enable & window_ok;
      FETCH_RUN:    cache_read = jump | advance_step;
      FETCH_IDLE:   cache_read = jump;
      FETCH_REFILL: cache_read = enable & !cache_busy;
      default:      cache_read = 1'b0;
    endcase
  end

  // Choose the next fetch address
  always_comb begin
    case (state)
      FETCH_FIRST:  cache_address = {word_plus1, 3'd0};
      FETCH_SECOND: cache_address = {word_plus2, 3'd0};
      FETCH_MISS:   cache_address = {miss_word, 3'd0};
      FETCH_REFILL: cache_address = {pc[31:3], 3'd0};
      default: begin
        if (jump_value) begin
          cache_address = entry_value;
        end else if (jump) begin
          cache_address = {target, 1'b0};
        end else begin
          cache_address = {word_plus2, 3'd0};
        end
      end
    endcase
  end

  // Step the fetch state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= FETCH_IDLE;
      miss_first <= 1'b0;
    end else if (!enable) begin
      state      <= FETCH_IDLE;
      miss_first <= 1'b0;
    end else begin
      case (state)
        FETCH_IDLE: begin
          if (gain_sync) begin
            state <= FETCH_FIRST;
          end
        end
        FETCH_FIRST: begin
          if (pc[2:1] == 2'd3) begin
            state <= FETCH_SECOND;
          end else begin
            state <= FETCH_RUN;
          end
        end
        FETCH_SECOND: begin
          miss_first <= 1'b1;
          if (window_ok) begin
            state <= FETCH_RUN;
          end else begin
            state <= FETCH_MISS;
          end
        end
        FETCH_RUN: begin
          if (!window_ok) begin
            state      <= FETCH_MISS;
            miss_first <= 1'b0;
          end else if (lose_sync) begin
            state <= FETCH_IDLE;
          end else if (jump) begin
            state <= FETCH_FIRST;
          end
        end
        FETCH_MISS: begin
          state <= FETCH_REFILL;
        end
        FETCH_REFILL: begin
          if (!cache_busy) begin
            state <= FETCH_FIRST;
          end
        end
        default: begin
          state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // Register the fetch window
  // Keep a single 2:1 mux between the SRAM output and the window, because the SRAM read leaves about 1 ns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 64'd0;
      kept   <= 16'd0;
    end else if (window_load) begin
      window <= cache_word;
      kept   <= window[63:48];
    end
  end

  // Track the window hit
  // The cache registers the hit of its last lookup. Right after the window loads, that is the hit of the
  // window word, but the lookup of the next word replaces it one cycle later, so the walker keeps a copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_fresh <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      window_fresh <= window_load & enable;
      if (window_fresh) begin
        window_valid <= cache_hit;
      end
    end
  end

  // Advance the program counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= 31'd0;
    end else if (jump) begin
      pc <= jump_value ? entry_value[31:1] : target;
    end else if (retire) begin
      pc <= sequential;
    end
  end

  // Track synchronization and the head entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced           <= 1'b0;
      handler_expected <= 1'b0;
      atom_index       <= 2'd0;
      enable_seen      <= 1'b0;
    end else begin
      enable_seen <= enable;
      if (!enable | lose_sync) begin
        synced           <= 1'b0;
        handler_expected <= 1'b0;
        atom_index       <= 2'd0;
      end else begin
        if (gain_sync) begin
          synced <= 1'b1;
        end
        if (handler_set) begin
          handler_expected <= 1'b1;
        end
        if (handler_clear) begin
          handler_expected <= 1'b0;
        end
        if (entry_pop) begin
          atom_index <= 2'd0;
        end else if (atom_step) begin
          atom_index <= atom_index + 2'd1;
        end
      end
    end
  end

  // Count the range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_count <= 16'd0;
      range_start <= 31'd0;
    end else begin
      if (!enable | range_close) begin
        range_count <= 16'd0;
      end else if (retire) begin
        range_count <= range_count + 16'd1;
      end
      if (retire & !range_open) begin
        range_start <= pc;
      end
    end
  end

  // Build the record
  logic [29:0] write_first;
  logic [31:0] write_second;
  logic        write_single;
  logic [15:0] range_length;
  logic [31:1] range_origin;

  assign range_length = retire ? range_count + 16'd1 : range_count;
  assign range_origin = range_open ? range_start : pc;

  always_comb begin
    write_single = 1'b0;
    case (write_select)
      WRITE_RANGE: begin
        write_first  = {RECORD_RANGE, 12'd0, range_length};
        write_second = {range_origin, 1'b0};
      end
      WRITE_ERROR: begin
        write_first  = {RECORD_CONTROL, 1'b1, 23'd0, error_code};
        write_second = {pc, 1'b0};
      end
      default: begin
        write_second = entry_value;
        if (kind_exception) begin
          write_first = {RECORD_EXCEPTION, 20'd0, entry_code};
        end else if (kind_cycles) begin
          write_first  = {RECORD_CYCLES, entry_value[27:0]};
          write_single = 1'b1;
        end else begin
          write_first = {RECORD_CONTROL, 28'd0};
        end
      end
    endcase
  end

  // Queue the records
  assign record_valid = record_count != 2'd0;
  assign record_data  = record_word ? slot_second[slot_read] : {STREAM_ID, slot_first[slot_read]};
  assign record_last  = record_word | slot_single[slot_read];
  assign record_take  = record_valid & record_ready;
  assign record_done  = record_take & record_last;
  assign slot_write   = slot_read ^ (record_count == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_first  <= '0;
      slot_second <= '0;
      slot_single <= '0;
    end else if (write_record) begin
      slot_first[slot_write]  <= write_first;
      slot_second[slot_write] <= write_second;
      slot_single[slot_write] <= write_single;
    end
  end

  // Finish a record that has started even when the stream is disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read    <= 1'b0;
      record_count <= 2'd0;
      record_word  <= 1'b0;
    end else begin
      if (record_done) begin
        slot_read   <= !slot_read;
        record_word <= 1'b0;
      end else if (record_take) begin
        record_word <= 1'b1;
      end
      if (!enable) begin
        record_count <= {1'b0, record_valid & !record_done};
      end else begin
        record_count <= record_count + {1'b0, write_record} - {1'b0, record_done};
      end
    end
  end

  // Pulse the counters
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      retire_pulse <= 1'b0;
      error        <= 1'b0;
    end else begin
      retire_pulse <= retire;
      error        <= write_record & write_select == WRITE_ERROR;
    end
  end

endmodule
