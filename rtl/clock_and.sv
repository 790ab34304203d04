// Clock force-off gate

module clock_and (
  input  logic clk,
  input  logic enable,
  output logic clk_out
);

  sg13g2_and2_2 u_cell (
    .A(clk),
    .B(enable),
    .X(clk_out)
  );

endmodule
