// Two-register synchronizer

module sync_bit #(
  parameter bit RESET_VALUE  = 1'b0,
  parameter bit FALLING_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q,
  output logic first
);

  // The first stage is an output too, for a user that ANDs every stage.
  // It is its own port, so that the netlist keeps the register's name.

  // Sample on the clock edge that the parameter selects
  if (FALLING_EDGE) begin : g_falling
    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first <= d;
        q <= first;
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first <= d;
        q <= first;
      end
    end
  end

endmodule
