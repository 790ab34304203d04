// Clock phase monitor
`timescale 1ns/1ps

module phase_monitor #(
  parameter string NAME      = "",
  parameter real   PHASE_MIN = 4.2
) (
  input logic clk,
  input logic enable
);

  realtime last_change = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime shortest_high_time = 0.0;
  realtime shortest_low_time = 0.0;
  int      rises = 0;
  int      errors = 0;
  bit      armed = 1'b0;

  // Judge the phase that each change ends
  // The first change after enable only starts the count, since the phase
  // before it began unobserved.
  always @(clk) begin
    realtime phase;
    phase = $realtime - last_change;
    if (!enable) begin
      armed = 1'b0;
    end else if (clk !== 1'b0 && clk !== 1'b1) begin
      errors++;
      if (errors <= 5) $display("ERROR %0.3f ns: %s is %b", $realtime, NAME, clk);
      armed = 1'b0;
    end else begin
      if (clk === 1'b1) rises++;
      if (armed && clk === 1'b0) begin
        if (phase < shortest_high) begin
          shortest_high = phase;
          shortest_high_time = $realtime;
        end
        if (phase < PHASE_MIN) begin
          errors++;
          if (errors <= 5) $display("ERROR %0.3f ns: %s high phase of %0.3f ns", $realtime, NAME, phase);
        end
      end
      if (armed && clk === 1'b1) begin
        if (phase < shortest_low) begin
          shortest_low = phase;
          shortest_low_time = $realtime;
        end
        if (phase < PHASE_MIN) begin
          errors++;
          if (errors <= 5) $display("ERROR %0.3f ns: %s low phase of %0.3f ns", $realtime, NAME, phase);
        end
      end
      armed = 1'b1;
    end
    last_change = $realtime;
  end

  function automatic void clear();
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    rises = 0;
    errors = 0;
  endfunction

  function automatic void report();
    $display("switch: %s: %0d rising edges, shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns",
             NAME, rises, shortest_high, shortest_high_time, shortest_low, shortest_low_time);
  endfunction

endmodule
