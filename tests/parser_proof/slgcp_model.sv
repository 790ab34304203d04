// Behavioural model of the kit's latch clock gate with test enable, for
// the proof and for scripts/bench_bad.sh: a latch open while CLK is low,
// and an AND
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
