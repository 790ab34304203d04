// Functional models of three kit cells that the RTL instantiates
// Written from the function statements of the kit's sg13g2 standard cell
// Liberty, without delays, for scripts/bench_bad.sh. The fourth, the clock
// gate sg13g2_slgcp_1, is tests/parser_proof/slgcp_model.sv.
`timescale 1ns/1ps

module sg13g2_and2_2 (output wire X, input wire A, input wire B);
  assign X = A & B;
endmodule

module sg13g2_or2_2 (output wire X, input wire A, input wire B);
  assign X = A | B;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
