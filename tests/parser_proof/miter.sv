// Miter of the packet parser against a mutant of it (tests/parser_proof)
// Both copies take the same inputs. The proof asserts that their ports
// agree in every cycle; the register assertions are the induction
// invariant: every register agrees, except exception outside CAUSE and
// ADDRESS, the only states that read it, and count_low outside COUNT.

module miter (
  input logic       clk_free,
  input logic       rst_n,
  input logic       test_mode,
  input logic       enable,
  input logic       byte_valid,
  input logic [7:0] byte_data,
  input logic       entry_ready
);

  logic        take_a, take_b, valid_a, valid_b;
  logic [2:0]  kind_a, kind_b, state_a, state_b, index_a, index_b;
  logic [31:0] value_a, value_b, last_a, last_b;
  logic [7:0]  code_a, code_b, cause_a, cause_b;
  logic        exc_a, exc_b, cleared_a, cleared_b;
  logic [20:0] count_a, count_b;
  logic        started;

  parser_a u_a (
    .clk_free, .rst_n, .test_mode, .enable, .byte_valid, .byte_data,
    .byte_take(take_a), .entry_valid(valid_a), .entry_kind(kind_a),
    .entry_value(value_a), .entry_code(code_a), .entry_ready,
    .f_state(state_a), .f_index(index_a), .f_exception(exc_a), .f_cause(cause_a),
    .f_last_address(last_a), .f_count_low(count_a), .f_cleared(cleared_a)
  );

  parser_b u_b (
    .clk_free, .rst_n, .test_mode, .enable, .byte_valid, .byte_data,
    .byte_take(take_b), .entry_valid(valid_b), .entry_kind(kind_b),
    .entry_value(value_b), .entry_code(code_b), .entry_ready,
    .f_state(state_b), .f_index(index_b), .f_exception(exc_b), .f_cause(cause_b),
    .f_last_address(last_b), .f_count_low(count_b), .f_cleared(cleared_b)
  );

  // Start from a reset, as the block does
  initial assume (!rst_n);
  initial started = 1'b0;
  always @($global_clock) started <= 1'b1;

  always @* begin
    if (started) begin
      // The ports
      assert (take_a == take_b);
      assert (valid_a == valid_b);
      assert (!valid_a || (kind_a == kind_b && value_a == value_b && code_a == code_b));
      // The invariant
      assert (state_a == state_b && index_a == index_b && cause_a == cause_b);
      assert (last_a == last_b && cleared_a == cleared_b);
      assert (state_a != 3'd4 || count_a == count_b);
      assert (state_a <= 3'd5);
      assert (!(state_a == 3'd2 || state_a == 3'd3) || exc_a == exc_b);
    end
  end

endmodule
