// Trace word input

module trace_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        live_port_enable,
  input  logic        live_port_open,
  input  logic        replay_port_enable,
  input  logic [3:0]  stream_enable,
  input  logic [31:0] live_data,
  input  logic        live_valid,
  output logic        live_ready,
  input  logic [31:0] replay_data,
  input  logic        replay_valid,
  output logic        replay_ready,
  output logic [31:0] word_data,
  output logic        word_valid,
  input  logic        word_accept,
  output logic        input_word_pulse
);

  logic [31:0] incoming;
  logic        take;
  logic        pop;
  logic        head_free;
  logic [31:0] spare_data;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [31:0] incoming_kept;
  logic [31:0] head_kept;
  logic [31:0] spare_kept;

  // Clear the byte count of a disabled stream's word
  // A word follows the STREAM_EN in force when the port takes it, and a
  // word still waiting here when its stream is disabled is dropped too.
  // With count 0 the deformatter passes the word on without a byte, so a
  // disable or an enable that overtakes a waiting word cannot move its
  // bytes into the stream's next enable.
  function automatic logic [31:0] keep_enabled(logic [31:0] word, logic [3:0] enable);
    keep_enabled = word;
    if (!enable[word[31:30]]) begin
      keep_enabled[25:24] = 2'd0;
    end
  endfunction

  // Mask the idle port
  // The idle port's inputs are asynchronous to CCLK. Its ready register is 0 and gates them off.
  assign incoming = (live_data & {32{live_ready}}) | (replay_data & {32{replay_ready}});
  assign take = (live_valid & live_ready) | (replay_valid & replay_ready);
  assign incoming_kept = keep_enabled(incoming, stream_enable);
  assign head_kept = keep_enabled(word_data, stream_enable);
  assign spare_kept = keep_enabled(spare_data, stream_enable);

  // Hand the head word on
  assign pop = word_valid & word_accept;
  assign head_free = ~word_valid | pop;

  // Park a stalled word
  // Ready is a register, so a word can still arrive in the cycle after the head stalls. The spare slot takes it.
  assign spare_valid_next = ~head_free & (spare_valid | take);

  // Load head and spare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_valid <= 1'b0;
      spare_data <= '0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        word_valid <= spare_valid | take;
        if (spare_valid) begin
          word_data <= spare_kept;
        end else if (take) begin
          word_data <= incoming_kept;
        end
      end else begin
        word_data <= head_kept;
      end
      if (!head_free && take) begin
        spare_data <= incoming_kept;
      end else begin
        spare_data <= spare_kept;
      end
      spare_valid <= spare_valid_next;
    end
  end

  // Drive ready per port enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_ready <= 1'b0;
      input_word_pulse <= 1'b0;
    end else begin
      replay_ready <= replay_port_enable & ~spare_valid_next;
      input_word_pulse <= take;
    end
  end

  // Clear the live ready with the live gate
  // After the clock switch shuts a stopped clk_live leg by force, no clk_live
  // edge will clear the ready register, and it would still hold 1 at the
  // first clk_mem edge. live_port_open falls with the forced shut and clears
  // the register at once, so no word is taken at that edge and a clk_live
  // that restarts sees ready low. In every other case live_port_open falls
  // after live_port_enable, when the register is already 0, and it rises on
  // a falling clk_live edge, half a cycle ahead of the next CCLK edge, so
  // live_ready stays a plain register output for the port budget.
  logic live_ready_clear_n;

  assign live_ready_clear_n = rst_n & (live_port_open | test_mode);

  always_ff @(posedge clk or negedge live_ready_clear_n) begin
    if (!live_ready_clear_n) begin
      live_ready <= 1'b0;
    end else begin
      live_ready <= live_port_enable & ~spare_valid_next;
    end
  end

endmodule
