// Core clock switch

module clock_switch (
  input  logic clk_live,
  input  logic clk_mem,
  input  logic sclk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_live_n,
  input  logic mode_replay,
  output logic cclk,
  output logic live_port_enable,
  output logic live_port_open,
  output logic replay_port_enable,
  output logic mode_active,
  output logic switch_busy,
  output logic live_clock
);

  typedef enum logic [2:0] {
    REPLAY,
    STOP_MEMORY,
    START_LIVE,
    LIVE,
    DRAIN_LIVE
  } state_t;

  // Put the scan clock on the live leg
  logic live_leg_clk;

  clock_mux u_live_mux (
    .clk_func (clk_live),
    .clk_test (sclk),
    .test_mode(test_mode),
    .clk_out  (live_leg_clk)
  );

  // Release resets per clock
  // The controller and both leg enables see rst_core_n only. rst_mem_n and
  // rst_live_n never reach them, so neither can cut CCLK under a running core.
  logic       rst_request_n;
  logic       rst_hold_first;
  logic       rst_held_n;
  logic [1:0] rst_delay;
  logic       rst_switch_n;
  logic       rst_activity_n;

  reset_sync u_rst_switch (
    .clk      (clk_mem),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_request_n)
  );

  reset_sync u_rst_activity (
    .clk      (live_leg_clk),
    .rst_in_n (rst_live_n),
    .test_mode(test_mode),
    .rst_out_n(rst_activity_n)
  );

  // Delay the controller's core reset by four clk_mem edges
  // A core reset hands CCLK over as a forced release does. The reset
  // request drops the live selection at the live leg synchronizer at once,
  // step 1 follows on the falling clk_mem edge after the third delay stage,
  // and the controller, step 2 and the clk_mem gate enable take the reset
  // from the fourth. The delay registers have no reset: clk_mem runs during
  // a core reset and loads them within four cycles.
  // The hold stages resolve the request, whose assertion is asynchronous to
  // clk_mem. They have no reset, and the live request ANDs both of them.
  // With the reset tied off, the reset value is left at 0: a set value is
  // mapped as a reset flip-flop between two inverters, whose stored value
  // the netlist-to-RTL comparison cannot pair with a register that has no
  // reset in the RTL.
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_rst_hold (
    .clk  (clk_mem),
    .rst_n(1'b1),
    .d    (rst_request_n),
    .q    (rst_held_n),
    .first(rst_hold_first)
  );

  always_ff @(posedge clk_mem) begin
    rst_delay <= {rst_delay[0], rst_held_n};
  end

  assign rst_switch_n = test_mode ? rst_request_n : rst_delay[1];

  // Synchronize the mode bit
  logic mode_sync;

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_mode_sync (
    .clk  (clk_mem),
    .rst_n(rst_switch_n),
    .d    (mode_replay),
    .q    (mode_sync)
  );

  // Run the switch controller
  // The controller comes out of rst_core_n with the clk_mem leg on and the
  // live leg forced off. A switch has two synchronizer delays in series: the
  // mode synchronizer, then the live leg synchronizer (replay to live) or the
  // bounded wait (live to replay).
  state_t     state;
  logic [1:0] wait_count;
  logic       select_live;
  logic       live_allow_request;
  logic       live_allow;
  logic       live_pass;
  logic       memory_keep;
  logic       memory_enable;
  logic       live_running;

  always_ff @(posedge clk_mem or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      state <= REPLAY;
      wait_count <= '0;
      select_live <= 1'b0;
      live_allow_request <= 1'b0;
      live_pass <= 1'b0;
      memory_keep <= 1'b1;
      replay_port_enable <= 1'b0;
    end else begin
      case (state)
        REPLAY: begin
          // Open the replay port
          // It opens only once the clk_mem gate is enabled, so replay_ready
          // rises on the new clock.
          replay_port_enable <= memory_enable;
          if (!mode_sync) begin
            replay_port_enable <= 1'b0;
            live_pass <= 1'b1;
            state <= STOP_MEMORY;
          end
        end

        // Shut the clk_mem leg one cycle after the replay port
        // replay_port_enable fell at the last edge, so replay_ready falls at
        // the next CCLK edge, one cycle before the gate enable clears on the
        // falling edge that follows.
        STOP_MEMORY: begin
          memory_keep <= 1'b0;
          state <= START_LIVE;
        end

        // Hand the switch to the live leg synchronizer
        // live_pass was released two cycles earlier, while select_live was
        // still 0, so the live leg leaves its clear with every register at
        // its reset value.
        START_LIVE: begin
          select_live <= 1'b1;
          live_allow_request <= 1'b1;
          state <= LIVE;
        end

        LIVE: begin
          if (mode_sync) begin
            select_live <= 1'b0;
            wait_count <= '0;
            state <= DRAIN_LIVE;
          end
        end

        // Wait for the live leg to close on its own
        // The controller does not wait for an acknowledge, so a stopped
        // clk_live is left in bounded time. Step 1 of the forced release
        // clears the latch enable of the live gate on the falling clk_mem
        // edge 2.5 cycles after select_live fell. The live gate passes its
        // last edge at most 2.5 clk_live cycles after select_live (two
        // falling edges through the synchronizer, then half a cycle), so a
        // clk_live of 100 MHz or more (118 MHz nominal) has closed by then.
        // Step 2 forces the live leg low on the next rising edge, and the
        // clk_mem leg's first rising edge comes one whole cycle after step
        // 2, so the delay of step 2 through the leg clear fits in the low
        // phase.
        DRAIN_LIVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            live_allow_request <= 1'b0;
          end
          if (wait_count == 2'd2) begin
            live_pass <= 1'b0;
            memory_keep <= 1'b1;
            state <= REPLAY;
          end
        end

        default: begin
          state <= REPLAY;
        end
      endcase
    end
  end

  // Register the clk_mem gate enable on the falling edge
  // The gate latch is transparent while clk_mem is low, so the enable takes
  // effect at the next rising edge, half a cycle after this register.
  always_ff @(negedge clk_mem or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      memory_enable <= 1'b1;
    end else begin
      memory_enable <= memory_keep;
    end
  end

  // Close the live gate latch on the falling edge: step 1
  // Step 2, live_pass, follows half a cycle later on the rising edge. A
  // clk_live that restarts during the release finds its gate latch already
  // closed. A high phase that began just before step 1 is cut by step 2,
  // 5 ns later, so it stays above 4.2 ns. live_pass low also holds the live
  // leg synchronizer clear until live is selected again.
  always_ff @(negedge clk_mem or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      live_allow <= 1'b0;
    end else begin
      live_allow <= live_allow_request & rst_delay[0];
    end
  end

  // Synchronize the live selection on falling clk_live edges
  // live_pass low clears the live leg synchronizer, so a clk_live that
  // restarts after the forced release cannot open the live gate again.
  logic leg_clear_n;
  logic live_selected;
  logic live_selected_delay;

  // In scan shift rst_core_n clears the live leg synchronizer directly.
  assign leg_clear_n = test_mode ? rst_core_n : live_pass;

  // Drop the live selection at a core reset
  // The request and every stage of its delay are ANDed. A pulse with no
  // clk_mem edge inside it releases the request on the edge at which the
  // second stage falls, and each stage rises on the edge at which the one
  // after it falls. Each term that rises therefore meets a term that has
  // been low for a whole cycle, and the AND stays low, free of hazards,
  // from the assertion until the controller is out of reset.
  logic live_request;

  assign live_request = select_live & rst_request_n & rst_hold_first & rst_held_n & rst_delay[0] & rst_switch_n;

  sync_bit #(
    .FALLING_EDGE(1'b1)
  ) u_live_sync (
    .clk  (live_leg_clk),
    .rst_n(leg_clear_n),
    .d    (live_request),
    .q    (live_selected)
  );

  always_ff @(negedge live_leg_clk or negedge leg_clear_n) begin
    if (!leg_clear_n) begin
      live_selected_delay <= 1'b0;
    end else begin
      live_selected_delay <= live_selected;
    end
  end

  // Order the live port and gate enables
  // Going off, live_port_enable falls with the synchronizer and the gate
  // enable one clk_live cycle later: live_ready falls at the next CCLK edge
  // and the first edge that the gate removes comes one cycle after it, so no
  // word that the sender sees taken is lost. Going on, the gate opens first
  // and live_port_enable follows one cycle later, so live_ready rises only on
  // clk_live.
  logic live_gate_enable;
  logic live_leg_on;

  assign live_leg_on = live_selected | live_selected_delay;
  assign live_gate_enable = live_leg_on & live_allow;
  assign live_port_enable = live_selected & live_selected_delay;

  // Qualify live transfers with the open gate
  // After a forced release off a stopped clk_live, the live ready register
  // still holds 1 at the first clk_mem edge. The live port must take no word
  // there, and it must show ready low to a clk_live that restarts after step
  // 1, so it qualifies its ready register with this signal.
  assign live_port_open = live_gate_enable;

  // Gate the live leg
  // The SCE pin (test_mode) holds the gate open in scan shift. The GATE pin
  // of this cell is a case-analysis point: 1 selects live, 0 replay.
  logic live_gated;

  clock_gate u_live_gate (
    .clk        (live_leg_clk),
    .enable     (live_gate_enable),
    .test_enable(test_mode),
    .gclk       (live_gated)
  );

  // Force the live leg low after its gate
  // Pin B of this cell is a case-analysis point: 1 in live and shift, 0 in
  // replay. It follows the live leg synchronizer, which changes on falling
  // clk_live edges while the gate output is low, and falls at once when step
  // 2 clears that synchronizer. The gate latch of a clk_live stopped high
  // still holds the enable of the last live period, so B must not follow
  // live_pass alone: a return to live would then pass the stale high level
  // into CCLK at a clk_mem edge.
  logic live_force_enable;
  logic live_leg;

  assign live_force_enable = live_leg_on | test_mode;

  clock_and u_live_force (
    .clk    (live_gated),
    .enable (live_force_enable),
    .clk_out(live_leg)
  );

  // Gate the clk_mem leg
  // test_mode holds this gate shut, so CCLK carries sclk through the live leg
  // in scan shift. The GATE pin of this cell is a case-analysis point: 1
  // selects replay, 0 live and shift.
  logic memory_gate_enable;
  logic memory_leg;

  assign memory_gate_enable = memory_enable & ~test_mode;

  clock_gate u_memory_gate (
    .clk        (clk_mem),
    .enable     (memory_gate_enable),
    .test_enable(1'b0),
    .gclk       (memory_leg)
  );

  // Merge the legs into CCLK
  // The generated clock cclk is defined at the output of this cell. There is
  // no test mux at the CCLK root.
  clock_or u_cclk_or (
    .clk_a  (live_leg),
    .clk_b  (memory_leg),
    .clk_out(cclk)
  );

  // Toggle on every clk_live cycle
  logic activity_toggle;

  always_ff @(posedge live_leg_clk or negedge rst_activity_n) begin
    if (!rst_activity_n) begin
      activity_toggle <= 1'b0;
    end else begin
      activity_toggle <= ~activity_toggle;
    end
  end

  // Detect the toggle in clk_mem
  logic       activity_seen;
  logic       activity_last;
  logic [2:0] quiet_count;
  logic [2:0] quiet_next;

  sync_bit u_activity_sync (
    .clk  (clk_mem),
    .rst_n(rst_switch_n),
    .d    (activity_toggle),
    .q    (activity_seen)
  );

  always_comb begin
    quiet_next = quiet_count;
    if (activity_seen != activity_last) begin
      quiet_next = '0;
    end else if (quiet_count != 3'd7) begin
      quiet_next = quiet_count + 3'd1;
    end
  end

  // Call clk_live stopped after seven quiet cycles
  always_ff @(posedge clk_mem or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      activity_last <= 1'b0;
      quiet_count <= 3'd7;
      live_clock <= 1'b0;
    end else begin
      activity_last <= activity_seen;
      quiet_count <= quiet_next;
      live_clock <= quiet_next != 3'd7;
    end
  end

  // Report the switch state
  sync_bit u_running_sync (
    .clk  (clk_mem),
    .rst_n(rst_switch_n),
    .d    (live_selected),
    .q    (live_running)
  );

  assign mode_active = memory_keep;

  always_ff @(posedge clk_mem or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      switch_busy <= 1'b0;
    end else begin
      switch_busy <= !((state == REPLAY && mode_sync) || (state == LIVE && !mode_sync && live_running));
    end
  end

endmodule
