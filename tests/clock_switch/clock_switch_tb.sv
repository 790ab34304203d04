// Clock switch unit bench
`timescale 1ns/1ps

module clock_switch_tb;

  // Set the clocks and limits
  localparam real LIVE_PERIOD = 8.474;
  localparam real LIVE_SLOWEST_PERIOD = 9.524;
  localparam real MEMORY_PERIOD = 10.0;
  localparam real HOST_PERIOD = 8.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real PHASE_MIN = 4.2;
  localparam real SWITCH_LIMIT = 8.0 * MEMORY_PERIOD;
  localparam real SETTLE = 0.001;
  localparam real NEVER = -1.0e9;
  localparam int  ERRORS_SHOWN = 20;
  localparam int  HANDOVER_EDGE = 5;
  localparam int  PORT_EDGE = 7;

  // Name sources and switch cases
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_LIVE = 1;
  localparam int SOURCE_MEMORY = 2;

  localparam int CASE_TO_LIVE = 0;
  localparam int CASE_TO_REPLAY = 1;
  localparam int CASE_STOPPED_HIGH = 2;
  localparam int CASE_STOPPED_LOW = 3;
  localparam int CASE_RESTART = 4;
  localparam int CASE_BEFORE_LIVE_CLOCK = 5;
  localparam int CASE_AFTER_CORE_RESET = 6;
  localparam int CASES = 7;

  localparam int STOP_IN_REPLAY = 0;
  localparam int STOP_IN_LIVE = 1;
  localparam int STOP_AFTER_RESET = 2;

  localparam int RESET_REPLAY = 0;
  localparam int RESET_LIVE_RUNNING = 1;
  localparam int RESET_STOPPED_HIGH = 2;
  localparam int RESET_STOPPED_LOW = 3;
  localparam int RESET_TO_LIVE = 4;
  localparam int RESET_TO_REPLAY = 5;
  localparam int RESET_KINDS = 6;

  // Drive the switch
  logic clk_live = 1'b0;
  logic clk_mem = 1'b0;
  logic hclk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_live_n = 1'b0;
  logic mode_replay = 1'b1;
  wire  cclk;
  wire  live_port_enable;
  wire  live_port_open;
  wire  replay_port_enable;
  wire  mode_active;
  wire  switch_busy;
  wire  live_clock;

  // rst_mem_n has no pin on the clock switch: the top connects only
  // rst_core_n and rst_live_n to it, so rst_mem_n cannot reach CCLK and
  // only rst_live_n is asserted alone here.
  clock_switch dut (
    .clk_live          (clk_live),
    .clk_mem           (clk_mem),
    .sclk              (sclk),
    .test_mode         (test_mode),
    .rst_core_n        (rst_core_n),
    .rst_live_n        (rst_live_n),
    .mode_replay       (mode_replay),
    .cclk              (cclk),
    .live_port_enable  (live_port_enable),
    .live_port_open    (live_port_open),
    .replay_port_enable(replay_port_enable),
    .mode_active       (mode_active),
    .switch_busy       (switch_busy),
    .live_clock        (live_clock)
  );

  // Count errors
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Draw numbers from the seed
  int seed_given = 1;
  int seed;

  function automatic real draw(input real low, input real high);
    return $dist_uniform(seed, int'(low * 1000.0), int'(high * 1000.0)) / 1000.0;
  endfunction

  // Set the reset stages' clock-to-output delays
  // The build adds them to its copy of the RTL: request_delay to the reset
  // synchronizers, hold_delay to the hold stages and the clk_mem
  // synchronizers, and stage_delay to the delay stages. Each is a
  // flip-flop's own 0.15 ns plus the lateness of its clk_mem leaf, up to the
  // 0.6 ns skew limit, so terms of the live request that change on one
  // clk_mem edge change up to 0.6 ns apart.
  localparam real OUTPUT_DELAY_MIN = 0.15;
  localparam real OUTPUT_DELAY_MAX = 0.75;

  real request_delay = OUTPUT_DELAY_MIN;
  real hold_delay = OUTPUT_DELAY_MIN;
  real stage_delay = OUTPUT_DELAY_MIN;

  // Run clk_live with stop and restart
  // A restart toggles clk_live at once, so the restart edge falls at the
  // moment that the test draws.
  real live_half = LIVE_PERIOD / 2.0;
  bit  live_run = 1'b1;

  task automatic run_live_clock();
    forever begin
      wait (live_run);
      clk_live = ~clk_live;
      #(live_half);
    end
  endtask

  task automatic stop_live(input logic level);
    while (clk_live !== level) begin
      @(clk_live);
    end
    live_run = 1'b0;
  endtask

  task automatic start_live();
    live_run = 1'b1;
  endtask

  // Keep values before each edge
  logic live_port_enable_before;
  logic replay_port_enable_before;
  logic live_ready_before;
  logic replay_ready_before;

  always @(live_port_enable) live_port_enable_before <= #(SETTLE) live_port_enable;
  always @(replay_port_enable) replay_port_enable_before <= #(SETTLE) replay_port_enable;

  // Record source and leg edges
  realtime live_edge = NEVER;
  realtime memory_edge = NEVER;
  realtime live_leg_edge = NEVER;
  realtime memory_leg_edge = NEVER;
  realtime cclk_rise = NEVER;
  int      cclk_source = SOURCE_NONE;
  bit      measuring = 1'b0;

  int      live_rises = 0;
  int      memory_rises = 0;

  always @(posedge clk_live) begin
    live_edge = $realtime;
    live_rises++;
  end

  always @(posedge clk_mem) begin
    memory_edge = $realtime;
    memory_rises++;
  end

  always @(posedge dut.live_leg) begin
    live_leg_edge = $realtime;
    cclk_rise = $realtime;
    cclk_source = SOURCE_LIVE;
    if (measuring && live_edge != $realtime) begin
      fail("CCLK rose from the live leg away from a clk_live edge");
    end
    if (measuring && replay_port_enable_before !== 1'b0) begin
      fail("replay_port_enable high at a CCLK edge from clk_live");
    end
  end

  // Keep the live selection dropped through a core reset
  // From the fall of the reset request until the controller leaves reset,
  // live_request and the first stage of the live leg synchronizer must not
  // rise, not even for the difference of two delays. The live gate passes
  // its last clk_live edge at most two and a half clk_live cycles after the
  // request falls.
  bit      request_watch = 1'b0;
  realtime request_fall = NEVER;
  realtime request_live_period = LIVE_PERIOD;
  int      request_watches = 0;
  int      live_request_rises = 0;
  int      live_sync_rises = 0;
  int      late_live_edges = 0;

  always @(negedge dut.rst_request_n) begin
    if (rst_core_n === 1'b0) begin
      request_watch = 1'b1;
      request_fall = $realtime;
      request_live_period = 2.0 * live_half;
      request_watches++;
    end
  end

  always @(posedge dut.rst_switch_n) request_watch = 1'b0;

  always @(posedge dut.live_request) begin
    if (measuring && request_watch) begin
      live_request_rises++;
      fail($sformatf("live_request rose %0.3f ns after the reset request fell, before the controller left reset",
                     $realtime - request_fall));
    end
  end

  always @(posedge dut.u_live_sync.first) begin
    if (measuring && request_watch) begin
      live_sync_rises++;
      fail("first stage of the live leg synchronizer took a live request during a core reset");
    end
  end

  always @(posedge dut.live_leg) begin
    if (measuring && request_watch && $realtime - request_fall > 2.5 * request_live_period + SETTLE) begin
      late_live_edges++;
      fail($sformatf("clk_live edge reached CCLK %0.3f ns after the reset request fell, in the hand-over",
                     $realtime - request_fall));
    end
  end

  // Hand CCLK from the live leg to the clk_mem leg a whole cycle apart
  // The forced release runs on clk_mem registers, which sit on the clk_mem
  // tree of the layout. The clk_mem leg's first edge therefore comes at
  // least one clk_mem cycle after the live leg fell, so that the delay of
  // step 2 through the leg clear fits in the CCLK low phase (PTD
  // specification, Clock switch). In a core reset step 2 comes from the
  // second delay stage, so the live leg falls up to that stage's delay after
  // the edge.
  realtime live_leg_fall = NEVER;
  int      handover_checks = 0;

  always @(negedge dut.live_leg) live_leg_fall = $realtime;

  always @(posedge dut.memory_leg) begin
    if (measuring && cclk_source == SOURCE_LIVE) begin
      handover_checks++;
      if ($realtime - live_leg_fall < MEMORY_PERIOD - (request_watch ? stage_delay : 0.0) - SETTLE) begin
        fail($sformatf("clk_mem leg rose %0.3f ns after the live leg fell, less than one clk_mem cycle",
                       $realtime - live_leg_fall));
      end
    end
  end

  always @(posedge dut.memory_leg) begin
    memory_leg_edge = $realtime;
    cclk_rise = $realtime;
    cclk_source = SOURCE_MEMORY;
    if (measuring && memory_edge != $realtime) begin
      fail("CCLK rose from the clk_mem leg away from a clk_mem edge");
    end
    if (measuring && live_port_enable_before !== 1'b0) begin
      fail("live_port_enable high at a CCLK edge from clk_mem");
    end
  end

  // Keep the legs apart
  always @(posedge dut.live_leg or posedge dut.memory_leg) begin
    #(SETTLE);
    if (measuring && dut.live_leg === 1'b1 && dut.memory_leg === 1'b1) begin
      fail("live and clk_mem legs high together");
    end
  end

  // Measure every CCLK phase
  realtime cclk_change = NEVER;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  bit      case_watch = 1'b0;
  realtime case_shortest_high = 1.0e9;
  realtime case_shortest_low = 1.0e9;

  always @(cclk) begin
    realtime phase;
    phase = $realtime - cclk_change;
    if (measuring) begin
      if (cclk !== 1'b0 && cclk !== 1'b1) begin
        fail($sformatf("CCLK is %b", cclk));
      end else if (cclk === 1'b0) begin
        if (phase < shortest_high) shortest_high = phase;
        if (case_watch && phase < case_shortest_high) case_shortest_high = phase;
        if (phase < PHASE_MIN) fail($sformatf("CCLK high phase of %0.3f ns", phase));
      end else begin
        if (phase < shortest_low) shortest_low = phase;
        if (case_watch && phase < case_shortest_low) case_shortest_low = phase;
        if (phase < PHASE_MIN) fail($sformatf("CCLK low phase of %0.3f ns", phase));
      end
    end
    cclk_change = $realtime;
  end

  // Model the trace input ready
  // The trace input registers each port enable on CCLK, and live_port_open
  // low clears its live ready register at once, as the unit interfaces
  // state.
  logic replay_ready;
  logic live_ready;
  logic live_ready_clear_n;

  assign live_ready_clear_n = rst_core_n & live_port_open;

  always_ff @(posedge cclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      replay_ready <= 1'b0;
    end else begin
      replay_ready <= replay_port_enable;
    end
  end

  always_ff @(posedge cclk or negedge live_ready_clear_n) begin
    if (!live_ready_clear_n) begin
      live_ready <= 1'b0;
    end else begin
      live_ready <= live_port_enable;
    end
  end

  always @(live_ready) live_ready_before <= #(SETTLE) live_ready;
  always @(replay_ready) replay_ready_before <= #(SETTLE) replay_ready;

  // Capture every word seen taken
  int live_words_seen = 0;
  int replay_words_seen = 0;

  always @(posedge clk_live) begin
    realtime edge_time;
    logic    ready_seen;
    edge_time = $realtime;
    ready_seen = live_ready_before;
    #(SETTLE);
    if (measuring && ready_seen === 1'b1) begin
      live_words_seen++;
      if (live_leg_edge != edge_time) fail("live word seen taken at a clk_live edge that CCLK did not pass");
    end
  end

  always @(posedge clk_mem) begin
    realtime edge_time;
    logic    ready_seen;
    edge_time = $realtime;
    ready_seen = replay_ready_before;
    #(SETTLE);
    if (measuring && ready_seen === 1'b1) begin
      replay_words_seen++;
      if (memory_leg_edge != edge_time) fail("replay word seen taken at a clk_mem edge that CCLK did not pass");
    end
  end

  // Refuse words from the other clock
  always @(posedge cclk) begin
    logic live_seen;
    logic replay_seen;
    live_seen = live_ready_before;
    replay_seen = replay_ready_before;
    #(SETTLE);
    if (measuring && live_seen === 1'b1 && cclk_source != SOURCE_LIVE) begin
      fail("live_ready high at a CCLK edge from clk_mem");
    end
    if (measuring && replay_seen === 1'b1 && cclk_source != SOURCE_MEMORY) begin
      fail("replay_ready high at a CCLK edge from clk_live");
    end
  end

  // Check the closing port enable
  // A port enable must fall at least one passed edge before its gate stops,
  // so that the ready register falls on its own clock. The live leg is held
  // to this only while clk_live runs through the switch. After a forced
  // release, live_port_open holds live_ready low, which the sender checks
  // cover.
  bit      live_steady = 1'b0;
  bit      live_closing = 1'b0;
  bit      memory_closing = 1'b0;
  realtime live_enable_fall = NEVER;
  realtime replay_enable_fall = NEVER;
  realtime live_passed = NEVER;
  realtime memory_passed = NEVER;
  int      live_removed = 0;
  int      memory_removed = 0;
  int      live_close_checks = 0;
  int      replay_close_checks = 0;

  always @(negedge live_port_enable) begin
    live_enable_fall = $realtime;
    live_closing = 1'b1;
  end

  always @(negedge replay_port_enable) begin
    replay_enable_fall = $realtime;
    memory_closing = 1'b1;
  end

  always @(posedge clk_live) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SETTLE);
    if (live_leg_edge == edge_time) begin
      live_passed = edge_time;
    end else if (measuring) begin
      live_removed++;
      if (live_closing && live_steady) begin
        live_close_checks++;
        if (!(live_passed > live_enable_fall)) begin
          fail("live gate stopped without a passed clk_live edge after live_port_enable fell");
        end
      end
      live_closing = 1'b0;
    end
  end

  always @(posedge clk_mem) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SETTLE);
    if (memory_leg_edge == edge_time) begin
      memory_passed = edge_time;
    end else if (measuring) begin
      memory_removed++;
      if (memory_closing) begin
        replay_close_checks++;
        if (!(memory_passed > replay_enable_fall)) begin
          fail("clk_mem gate shut without a passed clk_mem edge after replay_port_enable fell");
        end
      end
      memory_closing = 1'b0;
    end
  end

  // Check the opening port enable
  int live_open_checks = 0;
  int replay_open_checks = 0;

  always @(posedge live_port_enable) begin
    if (measuring) begin
      live_open_checks++;
      if (!(live_leg_edge > memory_leg_edge)) begin
        fail("live_port_enable rose before the live gate passed an edge");
      end
    end
  end

  always @(posedge replay_port_enable) begin
    if (measuring) begin
      replay_open_checks++;
      if (!(memory_leg_edge > live_leg_edge)) begin
        fail("replay_port_enable rose before the clk_mem gate passed an edge");
      end
    end
  end

  // Follow CCLK through a core reset
  // The clk_mem leg must carry CCLK from the fifth rising clk_mem edge after
  // rst_core_n falls, or from the first in replay mode, and pass every
  // clk_mem edge after that until the watch ends.
  bit      reset_watch = 1'b0;
  realtime reset_fall = NEVER;
  realtime reset_rise = NEVER;
  int      rises_at_fall = 0;
  int      kept_from = 1;
  realtime memory_after_fall = NEVER;
  int      memory_after_fall_index = 0;
  realtime cclk_after_rise = NEVER;
  int      reset_edge_checks = 0;

  always @(posedge clk_mem) begin
    realtime edge_time;
    int      index;
    edge_time = $realtime;
    #(SETTLE);
    index = memory_rises - rises_at_fall;
    if (measuring && reset_watch && index >= kept_from) begin
      reset_edge_checks++;
      if (memory_leg_edge != edge_time) begin
        fail($sformatf("rising clk_mem edge %0d after rst_core_n fell did not reach CCLK", index));
      end
    end
  end

  always @(posedge dut.memory_leg) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SETTLE);
    if (reset_watch && memory_after_fall == NEVER && edge_time > reset_fall) begin
      memory_after_fall = edge_time;
      memory_after_fall_index = memory_rises - rises_at_fall;
    end
  end

  always @(posedge cclk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SETTLE);
    if (reset_watch && reset_rise != NEVER && cclk_after_rise == NEVER && edge_time > reset_rise) begin
      cclk_after_rise = edge_time;
    end
  end

  // Keep a reset change off clk_mem edges
  // The bench counts clk_mem edges from the change, so the reset request,
  // which follows rst_core_n after the reset synchronizer's delay, must not
  // meet an edge.
  task automatic clear_memory_edge();
    realtime since;
    since = $realtime - memory_edge;
    if (since < 2.0 * SETTLE) begin
      #(4.0 * SETTLE);
    end else if (MEMORY_PERIOD - since < OUTPUT_DELAY_MAX + 2.0 * SETTLE) begin
      #(MEMORY_PERIOD - since + 4.0 * SETTLE);
    end
  endtask

  // Time switches from the write
  // The register port writes CTRL at the HCLK edge that sees the request,
  // so the mode input changes on an HCLK edge here.
  realtime worst_switch [CASES];
  int      switch_count [CASES];
  realtime write_time;

  task automatic write_mode(input logic replay);
    @(posedge hclk);
    mode_replay <= replay;
    write_time = $realtime;
  endtask

  task automatic switch_mode(input logic replay, input int kind);
    int      target;
    realtime elapsed;
    bit      done;
    write_mode(replay);
    target = replay ? SOURCE_MEMORY : SOURCE_LIVE;
    done = 1'b0;
    fork
      begin
        forever begin
          @(posedge cclk);
          #(SETTLE);
          if (cclk_source == target && cclk_rise > write_time) begin
            done = 1'b1;
            break;
          end
        end
      end
      begin
        #(3.0 * SWITCH_LIMIT);
      end
    join_any
    disable fork;
    switch_count[kind]++;
    if (!done) begin
      fail($sformatf("switch to %s did not complete", replay ? "replay" : "live"));
      return;
    end
    elapsed = cclk_rise - write_time;
    if (elapsed > worst_switch[kind]) worst_switch[kind] = elapsed;
    if (elapsed > SWITCH_LIMIT) begin
      fail($sformatf("switch to %s took %0.3f ns", replay ? "replay" : "live", elapsed));
    end
  endtask

  // Count removed source edges
  task automatic expect_no_removed(input int source, input int removed_before, input string where);
    int removed_now;
    removed_now = source == SOURCE_LIVE ? live_removed : memory_removed;
    if (removed_now != removed_before) begin
      fail($sformatf("%s: %0d %s edges did not reach CCLK", where, removed_now - removed_before,
                     source == SOURCE_LIVE ? "clk_live" : "clk_mem"));
    end
  endtask

  // Print a case's worst switch
  task automatic report_case(input string name, input int kind);
    $display("  %s: %0d switches, worst %0.3f ns (%0.2f clk_mem cycles, limit %0.1f)", name, switch_count[kind],
             worst_switch[kind], worst_switch[kind] / MEMORY_PERIOD, SWITCH_LIMIT / MEMORY_PERIOD);
  endtask

  // Time a switch to live whose clk_live starts after the write
  // The switch cannot finish before clk_live runs, so its time counts from
  // the write or from the first clk_live edge, whichever comes later.
  localparam int START_KINDS = 3;

  // Start clk_live a few ns after the write, during the switch, or after
  // the clk_mem leg has shut
  function automatic real start_earliest(input int kind);
    return kind == 0 ? 0.0 : kind == 1 ? 10.0 : 100.0;
  endfunction

  function automatic real start_latest(input int kind);
    return kind == 0 ? 10.0 : kind == 1 ? 80.0 : 250.0;
  endfunction

  realtime worst_from_start [START_KINDS];
  realtime worst_from_write [START_KINDS];
  int      fewest_rises [START_KINDS];
  int      most_rises [START_KINDS];

  task automatic switch_before_live_clock(input realtime start_delay, input int start_kind);
    realtime start_time;
    realtime origin;
    realtime elapsed;
    int      rises_before;
    bit      done;
    write_mode(1'b0);
    start_time = write_time + start_delay;
    done = 1'b0;
    fork
      begin
        #(start_delay);
        rises_before = live_rises;
        start_live();
      end
      begin
        fork
          begin
            forever begin
              @(posedge cclk);
              #(SETTLE);
              if (cclk_source == SOURCE_LIVE && cclk_rise > write_time) begin
                done = 1'b1;
                break;
              end
            end
          end
          begin
            #(start_delay + 3.0 * SWITCH_LIMIT);
          end
        join_any
        disable fork;
      end
    join
    switch_count[CASE_BEFORE_LIVE_CLOCK]++;
    if (!done) begin
      fail("switch to live before clk_live started did not complete");
      return;
    end
    origin = start_time > write_time ? start_time : write_time;
    elapsed = cclk_rise - origin;
    if (elapsed > worst_from_start[start_kind]) worst_from_start[start_kind] = elapsed;
    if (cclk_rise - write_time > worst_from_write[start_kind]) worst_from_write[start_kind] = cclk_rise - write_time;
    if (live_rises - rises_before < fewest_rises[start_kind]) fewest_rises[start_kind] = live_rises - rises_before;
    if (live_rises - rises_before > most_rises[start_kind]) most_rises[start_kind] = live_rises - rises_before;
    if (elapsed > SWITCH_LIMIT) begin
      fail($sformatf("switch to live took %0.3f ns from the later of the write and the clk_live start", elapsed));
    end
  endtask

  // Name the core reset kinds
  function automatic string reset_kind_name(input int kind);
    case (kind)
      RESET_REPLAY: return "replay mode, clk_live running";
      RESET_LIVE_RUNNING: return "live mode, clk_live running";
      RESET_STOPPED_HIGH: return "live mode, clk_live stopped high";
      RESET_STOPPED_LOW: return "live mode, clk_live stopped low";
      RESET_TO_LIVE: return "during a switch to live";
      default: return "during a switch to replay";
    endcase
  endfunction

  localparam int RESET_TRIALS = 24 * RESET_KINDS;
  localparam real SHORT_PULSE_MIN = 2.0;
  localparam real SHORT_PULSE_MAX = 30.0;
  localparam real LONG_PULSE_MIN = 40.0;
  localparam real LONG_PULSE_MAX = 200.0;

  int      reset_count [RESET_KINDS];
  int      short_count [RESET_KINDS];
  int      first_index_low [RESET_KINDS];
  int      first_index_high [RESET_KINDS];
  realtime worst_to_memory [RESET_KINDS];
  int      falls_live_high = 0;
  int      falls_live_low = 0;
  int      release_checks = 0;
  realtime worst_release = 0.0;
  int      early_releases = 0;
  realtime worst_early_release = 0.0;
  int      port_checks = 0;
  int      port_misses = 0;

  // Choose the reset stages' delays
  // The first six sets take every order of three delays 0.3 ns apart, the
  // seventh gives the three one delay, and the last draws each.
  localparam int  DELAY_SETS = 8;
  localparam int  DELAY_DRAWN = DELAY_SETS - 1;
  localparam real DELAY_STEP = 0.3;

  task automatic set_delays(input int index);
    real low;
    real middle;
    real high;
    low = OUTPUT_DELAY_MIN;
    middle = OUTPUT_DELAY_MIN + DELAY_STEP;
    high = OUTPUT_DELAY_MIN + 2.0 * DELAY_STEP;
    case (index)
      0: begin
        request_delay = low;
        hold_delay = middle;
        stage_delay = high;
      end
      1: begin
        request_delay = low;
        hold_delay = high;
        stage_delay = middle;
      end
      2: begin
        request_delay = middle;
        hold_delay = low;
        stage_delay = high;
      end
      3: begin
        request_delay = middle;
        hold_delay = high;
        stage_delay = low;
      end
      4: begin
        request_delay = high;
        hold_delay = low;
        stage_delay = middle;
      end
      5: begin
        request_delay = high;
        hold_delay = middle;
        stage_delay = low;
      end
      6: begin
        request_delay = middle;
        hold_delay = middle;
        stage_delay = middle;
      end
      default: begin
        request_delay = draw(OUTPUT_DELAY_MIN, OUTPUT_DELAY_MAX);
        hold_delay = draw(OUTPUT_DELAY_MIN, OUTPUT_DELAY_MAX);
        stage_delay = draw(OUTPUT_DELAY_MIN, OUTPUT_DELAY_MAX);
      end
    endcase
  endtask

  // Follow a short core reset with the delays
  // Each term change must come its register's delay after the clk_mem edge,
  // which shows that the build added the delays.
  localparam int  PULSE_TRIALS = 2 * 3 * 3 * DELAY_SETS;
  localparam int  INSIDE_NONE = 0;
  localparam int  INSIDE_ONE = 1;
  localparam int  INSIDE_MORE = 2;
  localparam real TIME_MATCH = 0.002;

  bit      pulse_trial = 1'b0;
  realtime live_target = NEVER;
  int      aligned_falls = 0;
  int      delay_checks = 0;
  int      pulse_count [3];
  realtime request_rise_time;
  realtime held_fall_time;
  realtime held_rise_time;
  realtime switch_fall_time;

  task automatic check_delay(input string term, input real modelled);
    delay_checks++;
    if ($realtime - memory_edge - modelled > TIME_MATCH || modelled - ($realtime - memory_edge) > TIME_MATCH) begin
      fail($sformatf("%s changed %0.3f ns after its clk_mem edge, not the modelled %0.3f ns", term,
                     $realtime - memory_edge, modelled));
    end
  endtask

  always @(posedge dut.rst_request_n) begin
    if (pulse_trial) begin
      request_rise_time = $realtime;
      check_delay("reset request", request_delay);
    end
  end

  always @(dut.rst_held_n) begin
    if (pulse_trial) begin
      if (dut.rst_held_n === 1'b0) held_fall_time = $realtime;
      if (dut.rst_held_n === 1'b1) held_rise_time = $realtime;
      check_delay("second hold stage", hold_delay);
    end
  end

  always @(negedge dut.rst_switch_n) begin
    if (pulse_trial) begin
      switch_fall_time = $realtime;
      check_delay("second delay stage", stage_delay);
    end
  end

  always @(negedge clk_live) begin
    if (pulse_trial && $realtime > live_target - TIME_MATCH && $realtime < live_target + TIME_MATCH) begin
      aligned_falls++;
    end
  end

  int      trial;
  int      errors_before_case;
  realtime memory_offset;
  realtime host_offset;
  realtime live_offset;

  initial begin
    for (int kind = 0; kind < CASES; kind++) begin
      worst_switch[kind] = 0.0;
      switch_count[kind] = 0;
    end
    void'($value$plusargs("seed=%d", seed_given));
    seed = seed_given * 7919 + 12345;

    // Start clocks at seed phases
    // The clk_mem phase steps by 3.7 ns for each seed, so that each seed
    // meets hclk at another set of offsets.
    memory_offset = (seed_given * 3700 % 10000) / 1000.0;
    host_offset = draw(0.0, HOST_PERIOD);
    live_offset = draw(0.0, LIVE_PERIOD);
    $display("clock_switch: seed %0d, clk_mem phase %0.3f ns, hclk phase %0.3f ns, clk_live phase %0.3f ns",
             seed_given, memory_offset, host_offset, live_offset);
    set_delays(DELAY_DRAWN);
    $display("clock_switch: clock-to-output delays: reset request %0.3f ns, hold stages %0.3f ns, delay stages %0.3f ns",
             request_delay, hold_delay, stage_delay);
    fork
      begin
        #(memory_offset);
        forever #(MEMORY_PERIOD / 2.0) clk_mem = ~clk_mem;
      end
      begin
        #(host_offset);
        forever #(HOST_PERIOD / 2.0) hclk = ~hclk;
      end
      begin
        #(live_offset);
        run_live_clock();
      end
      forever #(SCAN_PERIOD / 2.0) sclk = ~sclk;
    join_none

    // Come out of reset in replay
    #(12.0 * MEMORY_PERIOD);
    rst_live_n = 1'b1;
    rst_core_n = 1'b1;
    #(10.0 * MEMORY_PERIOD);
    measuring = 1'b1;
    #(4.0 * MEMORY_PERIOD);
    if (cclk_source != SOURCE_MEMORY || replay_port_enable !== 1'b1 || live_port_enable !== 1'b0) begin
      fail("not in replay after rst_core_n");
    end

    // Switch with clk_live running
    // clk_live runs at 118 MHz, at 105 MHz (the slowest for the handshake)
    // and in between.
    $display("clock_switch: live and replay with clk_live running");
    live_steady = 1'b1;
    for (trial = 0; trial < 60; trial++) begin
      case (trial % 3)
        0: live_half = LIVE_PERIOD / 2.0;
        1: live_half = LIVE_SLOWEST_PERIOD / 2.0;
        default: live_half = (LIVE_PERIOD + LIVE_SLOWEST_PERIOD) / 4.0;
      endcase
      #(draw(0.0, 20.0));
      switch_mode(1'b0, CASE_TO_LIVE);
      #(draw(20.0, 200.0));
      switch_mode(1'b1, CASE_TO_REPLAY);
      #(draw(20.0, 100.0));
    end
    live_steady = 1'b0;
    live_half = LIVE_PERIOD / 2.0;
    report_case("replay to live", CASE_TO_LIVE);
    report_case("live to replay, clk_live running", CASE_TO_REPLAY);
    $display("  closing port enable checked at %0d live and %0d replay gate stops", live_close_checks, replay_close_checks);

    // Leave a stopped clk_live
    $display("clock_switch: live to replay off a stopped clk_live");
    for (trial = 0; trial < 80; trial++) begin
      switch_mode(1'b0, CASE_TO_LIVE);
      #(draw(20.0, 100.0));
      stop_live(trial % 2 == 0);
      #(draw(0.0, 100.0));
      switch_mode(1'b1, trial % 2 == 0 ? CASE_STOPPED_HIGH : CASE_STOPPED_LOW);
      #(draw(0.0, 50.0));
      start_live();
      #(draw(20.0, 60.0));
    end
    report_case("live to replay, clk_live stopped high", CASE_STOPPED_HIGH);
    report_case("live to replay, clk_live stopped low", CASE_STOPPED_LOW);

    // Restart clk_live during release
    // Half of the restarts fall in the window of the release steps, which
    // come from three to seven clk_mem cycles after the write.
    $display("clock_switch: clk_live restarting during the forced release");
    for (trial = 0; trial < 300; trial++) begin
      realtime restart_delay;
      switch_mode(1'b0, CASE_TO_LIVE);
      #(draw(20.0, 60.0));
      stop_live(trial % 2 == 0);
      #(draw(0.0, 40.0));
      restart_delay = trial % 4 < 2 ? draw(0.0, 90.0) : draw(3.0 * MEMORY_PERIOD, 7.0 * MEMORY_PERIOD);
      fork
        switch_mode(1'b1, CASE_RESTART);
        begin
          #(restart_delay);
          start_live();
        end
      join
      #(draw(30.0, 80.0));
    end
    report_case("live to replay, clk_live restarting", CASE_RESTART);
    $display("  shortest CCLK phase so far: high %0.3f ns, low %0.3f ns", shortest_high, shortest_low);

    // Return to live while clk_live is stopped
    // The live gate latch of a clk_live stopped high still holds the enable
    // of the last live period. The return must pass no part of that level
    // into CCLK, and the live leg starts only after clk_live restarts.
    $display("clock_switch: return to live while clk_live is stopped");
    for (trial = 0; trial < 40; trial++) begin
      switch_mode(1'b0, CASE_TO_LIVE);
      #(draw(20.0, 60.0));
      stop_live(trial % 2 == 0);
      #(draw(0.0, 40.0));
      switch_mode(1'b1, trial % 2 == 0 ? CASE_STOPPED_HIGH : CASE_STOPPED_LOW);
      #(draw(20.0, 100.0));
      write_mode(1'b0);
      #(draw(2.0 * SWITCH_LIMIT, 3.0 * SWITCH_LIMIT));
      start_live();
      #(SWITCH_LIMIT);
      if (cclk_source != SOURCE_LIVE || $realtime - cclk_rise > MEMORY_PERIOD) begin
        fail("CCLK not from clk_live after it restarted in live mode");
      end
      switch_mode(1'b1, CASE_TO_REPLAY);
      #(draw(20.0, 60.0));
    end
    $display("  shortest CCLK phase so far: high %0.3f ns, low %0.3f ns", shortest_high, shortest_low);

    // Assert rst_live_n alone in both modes
    // CCLK must keep every edge of its source, and the active port stays open.
    $display("clock_switch: rst_live_n alone");
    live_steady = 1'b1;
    for (trial = 0; trial < 20; trial++) begin
      int      source;
      int      removed_before;
      realtime hold;
      logic    replay;
      replay = trial % 2;
      if (mode_replay !== replay) begin
        switch_mode(replay, replay ? CASE_TO_REPLAY : CASE_TO_LIVE);
      end
      #(draw(20.0, 60.0));
      source = replay ? SOURCE_MEMORY : SOURCE_LIVE;
      removed_before = source == SOURCE_LIVE ? live_removed : memory_removed;
      hold = draw(1.0, 200.0);
      fork
        begin
          #(draw(0.0, 10.0));
          rst_live_n = 1'b0;
          #(hold);
          rst_live_n = 1'b1;
        end
        begin
          fork
            @(negedge live_port_enable);
            @(negedge replay_port_enable);
            #(hold + 120.0);
          join_any
          disable fork;
        end
      join
      if ((replay ? replay_port_enable : live_port_enable) !== 1'b1) begin
        fail("rst_live_n closed the active port");
      end
      if (cclk_source != source || $realtime - cclk_rise > MEMORY_PERIOD) begin
        fail("rst_live_n stopped CCLK or moved it off its source");
      end
      expect_no_removed(source, removed_before, "rst_live_n");
      #(draw(20.0, 60.0));
    end

    // Write MODE during a switch
    // The second write takes effect once the first switch has completed, so
    // CCLK must run from the last written source within two switch limits.
    $display("clock_switch: mode written again during a switch");
    for (trial = 0; trial < 12; trial++) begin
      logic start_replay;
      start_replay = trial % 2;
      if (mode_replay !== start_replay) begin
        switch_mode(start_replay, start_replay ? CASE_TO_REPLAY : CASE_TO_LIVE);
      end
      #(draw(20.0, 60.0));
      write_mode(!start_replay);
      repeat (trial / 2 + 1) @(posedge hclk);
      write_mode(start_replay);
      #(2.0 * SWITCH_LIMIT);
      if (cclk_source != (start_replay ? SOURCE_MEMORY : SOURCE_LIVE) || $realtime - cclk_rise > MEMORY_PERIOD) begin
        fail("CCLK not from the last written source after a write during a switch");
      end
      #(draw(20.0, 60.0));
    end
    live_steady = 1'b0;

    // Switch to live before clk_live has clocked the live leg
    // rst_core_n is released while clk_live is stopped, or clk_live stops
    // within one cycle of the release, so the live leg's reset synchronizer
    // is still clear when the host writes MODE. clk_live stopped in live
    // mode leaves a stale level in the live gate latch when it stopped high.
    // clk_live runs at 118 MHz and at 105 MHz.
    $display("clock_switch: live requested before clk_live has run since rst_core_n");
    for (int kind = 0; kind < START_KINDS; kind++) begin
      worst_from_start[kind] = 0.0;
      worst_from_write[kind] = 0.0;
      fewest_rises[kind] = 1000;
      most_rises[kind] = 0;
    end
    errors_before_case = errors;
    case_watch = 1'b1;
    for (trial = 0; trial < 72; trial++) begin
      logic    level;
      int      history;
      int      start_kind;
      realtime start_delay;
      level = trial % 2 == 0;
      history = trial / 2 % 3;
      start_kind = trial / 6 % START_KINDS;
      live_half = trial / 18 % 2 == 0 ? LIVE_PERIOD / 2.0 : LIVE_SLOWEST_PERIOD / 2.0;

      // Stop clk_live and return to replay
      if (history == STOP_IN_LIVE) begin
        if (mode_replay !== 1'b0) begin
          switch_mode(1'b0, CASE_TO_LIVE);
        end
        #(draw(20.0, 60.0));
        stop_live(level);
        #(draw(0.0, 40.0));
        switch_mode(1'b1, level ? CASE_STOPPED_HIGH : CASE_STOPPED_LOW);
      end else begin
        if (mode_replay !== 1'b1) begin
          switch_mode(1'b1, CASE_TO_REPLAY);
        end
        #(draw(20.0, 60.0));
        if (history == STOP_IN_REPLAY) begin
          stop_live(level);
        end
      end
      #(draw(20.0, 60.0));

      // Reset the core, which puts CTRL back to replay
      rst_core_n = 1'b0;
      rst_live_n = 1'b0;
      mode_replay = 1'b1;
      #(draw(20.0, 100.0));
      rst_core_n = 1'b1;
      rst_live_n = 1'b1;
      if (history == STOP_AFTER_RESET) begin
        #(draw(0.0, 4.0));
        stop_live(level);
      end
      // The controller leaves reset on the sixth clk_mem edge and opens the replay port on the seventh.
      #(draw(8.0, 14.0) * MEMORY_PERIOD);
      if (cclk_source != SOURCE_MEMORY || replay_port_enable !== 1'b1 || live_port_enable !== 1'b0) begin
        fail("not in replay after rst_core_n");
      end

      // Request live, then start clk_live
      start_delay = draw(start_earliest(start_kind), start_latest(start_kind));
      switch_before_live_clock(start_delay, start_kind);
      #(draw(20.0, 60.0));
      if (cclk_source != SOURCE_LIVE || $realtime - cclk_rise > MEMORY_PERIOD || live_port_enable !== 1'b1) begin
        fail("CCLK not from clk_live, or the live port shut, after the switch");
      end
    end
    case_watch = 1'b0;
    live_half = LIVE_PERIOD / 2.0;
    for (int kind = 0; kind < START_KINDS; kind++) begin
      $display("  clk_live started %0.0f to %0.0f ns after the write: worst %0.3f ns from the start (%0.2f clk_mem cycles,",
               start_earliest(kind), start_latest(kind), worst_from_start[kind], worst_from_start[kind] / MEMORY_PERIOD);
      $display("    limit %0.1f), %0.3f ns from the write, first CCLK edge at clk_live rising edge %0d to %0d",
               SWITCH_LIMIT / MEMORY_PERIOD, worst_from_write[kind], fewest_rises[kind], most_rises[kind]);
    end
    $display("  %0d switches, shortest CCLK phase: high %0.3f ns, low %0.3f ns, %0d errors",
             switch_count[CASE_BEFORE_LIVE_CLOCK], case_shortest_high, case_shortest_low, errors - errors_before_case);

    // Assert rst_core_n in both modes and during switches
    // CTRL returns to replay with rst_core_n. Each kind alternates short
    // and long pulses and clk_live at 118 MHz and at 105 MHz, and a
    // stopped clk_live is also reset during the switch to replay that
    // leaves it.
    $display("clock_switch: rst_core_n in live and replay mode and during switches");
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      reset_count[kind] = 0;
      short_count[kind] = 0;
      first_index_low[kind] = 1000;
      first_index_high[kind] = 0;
      worst_to_memory[kind] = 0.0;
    end
    errors_before_case = errors;
    case_shortest_high = 1.0e9;
    case_shortest_low = 1.0e9;
    case_watch = 1'b1;
    for (trial = 0; trial < RESET_TRIALS; trial++) begin
      int  kind;
      bit  short_pulse;
      bit  in_switch;
      bit  next_edge_kept;
      real pulse;
      kind = trial % RESET_KINDS;
      short_pulse = trial / RESET_KINDS % 2 == 0;
      live_half = trial / (2 * RESET_KINDS) % 2 == 0 ? LIVE_PERIOD / 2.0 : LIVE_SLOWEST_PERIOD / 2.0;
      in_switch = kind == RESET_TO_LIVE || kind == RESET_TO_REPLAY
                  || ((kind == RESET_STOPPED_HIGH || kind == RESET_STOPPED_LOW) && trial / (4 * RESET_KINDS) % 2 == 1);

      // Set the mode
      if (kind == RESET_REPLAY || kind == RESET_TO_LIVE) begin
        if (mode_replay !== 1'b1) begin
          switch_mode(1'b1, CASE_TO_REPLAY);
        end
      end else if (mode_replay !== 1'b0) begin
        switch_mode(1'b0, CASE_TO_LIVE);
      end
      #(draw(20.0, 60.0));

      // Stop clk_live in live mode
      if (kind == RESET_STOPPED_HIGH || kind == RESET_STOPPED_LOW) begin
        stop_live(kind == RESET_STOPPED_HIGH);
        #(draw(0.0, 40.0));
      end

      // Draw the reset time
      // A reset during a switch falls anywhere in the eight cycles after
      // the write, at least 0.1 ns after it so that it overrides the write.
      if (in_switch) begin
        write_mode(kind == RESET_TO_LIVE ? 1'b0 : 1'b1);
        #(draw(0.1, SWITCH_LIMIT));
      end else if (live_run) begin
        @(posedge clk_live);
        #(draw(0.0, 2.0 * live_half));
      end
      clear_memory_edge();
      if (live_run && clk_live === 1'b1) falls_live_high++;
      if (live_run && clk_live === 1'b0) falls_live_low++;

      // Reset the core, which puts CTRL back to replay
      rst_core_n = 1'b0;
      mode_replay = 1'b1;
      reset_fall = $realtime;
      reset_rise = NEVER;
      rises_at_fall = memory_rises;
      kept_from = kind == RESET_REPLAY ? 1 : HANDOVER_EDGE;
      memory_after_fall = NEVER;
      cclk_after_rise = NEVER;
      reset_watch = 1'b1;
      pulse = short_pulse ? draw(SHORT_PULSE_MIN, SHORT_PULSE_MAX) : draw(LONG_PULSE_MIN, LONG_PULSE_MAX);
      #(pulse);
      clear_memory_edge();
      rst_core_n = 1'b1;
      reset_rise = $realtime;
      next_edge_kept = memory_rises - rises_at_fall + 1 >= kept_from;
      reset_count[kind]++;
      if (short_pulse) short_count[kind]++;

      // Check the replay port at the seventh clk_mem edge
      repeat (PORT_EDGE) @(posedge clk_mem);
      #(SETTLE);
      port_checks++;
      if (replay_port_enable !== 1'b1) begin
        port_misses++;
        fail($sformatf("replay_port_enable not 1 at rising clk_mem edge %0d after rst_core_n rose", PORT_EDGE));
      end

      // Measure the handover and the release
      // During a switch a clk_mem edge before the fifth may be missing, so a
      // release ahead of that edge is held to the handover limit only.
      if (memory_after_fall == NEVER) begin
        fail("no CCLK edge from the clk_mem leg after rst_core_n fell");
      end else begin
        if (memory_after_fall - reset_fall > worst_to_memory[kind]) begin
          worst_to_memory[kind] = memory_after_fall - reset_fall;
        end
        if (memory_after_fall_index < first_index_low[kind]) first_index_low[kind] = memory_after_fall_index;
        if (memory_after_fall_index > first_index_high[kind]) first_index_high[kind] = memory_after_fall_index;
      end
      if (cclk_after_rise == NEVER) begin
        fail("no CCLK edge after rst_core_n rose");
      end else if (next_edge_kept) begin
        release_checks++;
        if (cclk_after_rise - reset_rise > worst_release) worst_release = cclk_after_rise - reset_rise;
        if (cclk_after_rise - reset_rise > MEMORY_PERIOD + SETTLE) begin
          fail($sformatf("first CCLK edge %0.3f ns after rst_core_n rose, more than one clk_mem cycle",
                         cclk_after_rise - reset_rise));
        end
      end else begin
        early_releases++;
        if (cclk_after_rise - reset_rise > worst_early_release) worst_early_release = cclk_after_rise - reset_rise;
      end
      reset_watch = 1'b0;

      // Switch to live in the first cycle after the release
      start_live();
      switch_mode(1'b0, CASE_AFTER_CORE_RESET);
      #(draw(20.0, 60.0));
    end
    case_watch = 1'b0;
    live_half = LIVE_PERIOD / 2.0;
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      $display("  %s: %0d resets (%0d short, %0d long), first CCLK edge from clk_mem", reset_kind_name(kind),
               reset_count[kind], short_count[kind], reset_count[kind] - short_count[kind]);
      $display("    at rising clk_mem edge %0d to %0d after rst_core_n fell (limit %0d), worst %0.3f ns (%0.2f cycles)",
               first_index_low[kind], first_index_high[kind], HANDOVER_EDGE, worst_to_memory[kind],
               worst_to_memory[kind] / MEMORY_PERIOD);
    end
    $display("  pulses %0.0f to %0.0f ns (short) and %0.0f to %0.0f ns (long), %0d falls in the clk_live high phase",
             SHORT_PULSE_MIN, SHORT_PULSE_MAX, LONG_PULSE_MIN, LONG_PULSE_MAX, falls_live_high);
    $display("    and %0d in the low phase", falls_live_low);
    $display("  release on clk_mem: first CCLK edge at most %0.3f ns after rst_core_n rose (%0d releases, limit %0.1f)",
             worst_release, release_checks, MEMORY_PERIOD);
    $display("  release before clk_mem edge %0d: first CCLK edge at most %0.3f ns after rst_core_n rose",
             HANDOVER_EDGE, worst_early_release);
    $display("    (%0d releases)", early_releases);
    $display("  replay_port_enable 1 at rising clk_mem edge %0d after %0d of %0d releases, %0d clk_mem edges",
             PORT_EDGE, port_checks - port_misses, port_checks, reset_edge_checks);
    $display("    followed through CCLK");
    report_case("replay to live after rst_core_n", CASE_AFTER_CORE_RESET);
    $display("  %0d resets, shortest CCLK phase: high %0.3f ns, low %0.3f ns, %0d errors", RESET_TRIALS,
             case_shortest_high, case_shortest_low, errors - errors_before_case);

    // Pulse rst_core_n in live mode with the delays
    // Each trial takes a set of delays, a place in the clk_mem cycle and no,
    // one or several clk_mem edges inside the pulse. Before the pulse it
    // moves clk_live so that a falling edge comes between the delays of two
    // terms of live_request that a pulse with no edge inside changes on one
    // clk_mem edge: the request and the second hold stage on the second
    // rising edge after the release, or, where the request is the later of
    // the two, the second hold stage and the second delay stage two edges
    // later. clk_live runs at 118 MHz and at 105 MHz. The first trial holds
    // rst_core_n low for 2 ns from 3 ns after a clk_mem edge (from 408 to
    // 410 ns with clk_mem rising at 405 ns).
    $display("clock_switch: short rst_core_n in live mode with clock-to-output delays");
    for (int kind = 0; kind < 3; kind++) begin
      pulse_count[kind] = 0;
    end
    errors_before_case = errors;
    case_shortest_high = 1.0e9;
    case_shortest_low = 1.0e9;
    case_watch = 1'b1;
    for (trial = 0; trial < PULSE_TRIALS; trial++) begin
      int      pulse_kind;
      int      place;
      int      edges_inside;
      real     offset;
      real     width;
      realtime first_edge;
      realtime pulse_start;
      realtime release_edge;
      realtime request_edge;
      realtime restart;
      bit      released;
      pulse_kind = trial / DELAY_SETS % 3;
      place = trial / (3 * DELAY_SETS) % 3;
      live_half = trial / (9 * DELAY_SETS) == 0 ? LIVE_PERIOD / 2.0 : LIVE_SLOWEST_PERIOD / 2.0;

      // Go to live
      if (mode_replay !== 1'b0) begin
        switch_mode(1'b0, CASE_TO_LIVE);
      end
      #(draw(20.0, 60.0));

      // Place the pulse in the clk_mem cycle
      // The fall stays the longest delay clear of the next edge, so that the
      // reset request meets no edge either.
      set_delays(trial % DELAY_SETS);
      if (pulse_kind == INSIDE_NONE) begin
        offset = draw(0.2 + place * 2.5, 0.2 + (place + 1) * 2.5);
        width = draw(2.0, MEMORY_PERIOD - 0.2 - offset);
        edges_inside = 0;
      end else begin
        offset = draw(0.2 + place * 2.9, 0.2 + (place + 1) * 2.9);
        edges_inside = pulse_kind == INSIDE_ONE ? 1 : $dist_uniform(seed, 2, 4);
        width = MEMORY_PERIOD - offset + (edges_inside - 1) * MEMORY_PERIOD + draw(0.2, MEMORY_PERIOD - 0.2);
      end
      if (trial == 0) begin
        offset = 3.0;
        width = 2.0;
      end
      first_edge = memory_edge + MEMORY_PERIOD * $ceil(($realtime - memory_edge + 6.0 * live_half) / MEMORY_PERIOD);
      pulse_start = first_edge + offset;
      release_edge = first_edge + MEMORY_PERIOD * $ceil((offset + width) / MEMORY_PERIOD);
      request_edge = release_edge + MEMORY_PERIOD;

      // Choose the falling clk_live edge
      if (request_delay >= hold_delay && hold_delay < stage_delay) begin
        live_target = request_edge + 2.0 * MEMORY_PERIOD + (hold_delay + stage_delay) / 2.0;
      end else begin
        live_target = request_edge + (request_delay + hold_delay) / 2.0;
      end

      // Move clk_live onto it
      // clk_live stays high from a rising edge until the restart, for less
      // than two cycles, which only lengthens a CCLK high phase.
      @(posedge clk_live);
      live_run = 1'b0;
      restart = live_target - 2.0 * live_half * $floor((live_target - $realtime - live_half) / (2.0 * live_half));
      if (restart >= pulse_start) begin
        fail("clk_live restart placed after the pulse start");
      end
      #(restart - $realtime);
      start_live();

      // Pulse rst_core_n, which puts CTRL back to replay
      #(pulse_start - $realtime);
      request_rise_time = NEVER;
      held_fall_time = NEVER;
      held_rise_time = NEVER;
      switch_fall_time = NEVER;
      pulse_trial = 1'b1;
      rst_core_n = 1'b0;
      mode_replay = 1'b1;
      #(width);
      rst_core_n = 1'b1;

      // Wait for the controller to leave reset
      released = 1'b0;
      fork
        begin
          @(posedge dut.rst_switch_n);
          released = 1'b1;
        end
        #(12.0 * MEMORY_PERIOD);
      join_any
      disable fork;
      repeat (2) @(posedge clk_mem);
      #(SETTLE);
      pulse_trial = 1'b0;
      pulse_count[pulse_kind]++;
      if (!released) begin
        fail("switch controller still in reset 12 clk_mem cycles after a short rst_core_n");
      end
      if (cclk_source != SOURCE_MEMORY || replay_port_enable !== 1'b1 || live_port_enable !== 1'b0) begin
        fail("not in replay after a short rst_core_n");
      end
      if (trial == 0) begin
        $display("  2 ns pulse: clk_mem rising at %0.3f ns and every 10 ns, rst_core_n low from %0.3f to %0.3f ns,",
                 first_edge, pulse_start, pulse_start + width);
        $display("    delays %0.2f, %0.2f and %0.2f ns, reset request rose at %0.3f ns, second hold stage fell at %0.3f",
                 request_delay, hold_delay, stage_delay, request_rise_time, held_fall_time);
        $display("    and rose at %0.3f ns, second delay stage fell at %0.3f ns, clk_live fell at %0.3f ns, %0d errors",
                 held_rise_time, switch_fall_time, live_target, errors - errors_before_case);
      end
      #(draw(20.0, 60.0));
    end
    case_watch = 1'b0;
    live_half = LIVE_PERIOD / 2.0;
    $display("  %0d pulses with no clk_mem edge inside, %0d with one and %0d with two to four, %0d term delays",
             pulse_count[INSIDE_NONE], pulse_count[INSIDE_ONE], pulse_count[INSIDE_MORE], delay_checks);
    $display("    measured, clk_live falling at the chosen point in %0d of %0d pulses", aligned_falls, PULSE_TRIALS);
    $display("  %0d pulses, shortest CCLK phase: high %0.3f ns, low %0.3f ns, %0d errors", PULSE_TRIALS,
             case_shortest_high, case_shortest_low, errors - errors_before_case);
    if (aligned_falls != PULSE_TRIALS) begin
      fail($sformatf("clk_live fell at the chosen point in %0d of %0d pulses", aligned_falls, PULSE_TRIALS));
    end
    if (delay_checks < 4 * PULSE_TRIALS) begin
      fail($sformatf("%0d term delays measured in %0d pulses, at least 4 each expected", delay_checks,
                     PULSE_TRIALS));
    end

    // Report
    $display("clock_switch: %0d core resets watched from the reset request until the controller left reset:",
             request_watches);
    $display("  live_request rose %0d times, the live leg synchronizer took it %0d times, %0d late clk_live edges",
             live_request_rises, live_sync_rises, late_live_edges);
    $display("clock_switch: %0d removed clk_live edges and %0d removed clk_mem edges checked", live_removed,
             memory_removed);
    $display("clock_switch: new port enable checked at %0d live and %0d replay openings", live_open_checks,
             replay_open_checks);
    $display("clock_switch: words seen taken and captured: live %0d, replay %0d", live_words_seen,
             replay_words_seen);
    $display("clock_switch: shortest CCLK phase: high %0.3f ns, low %0.3f ns (limit %0.1f)", shortest_high,
             shortest_low, PHASE_MIN);
    $display("clock_switch: %0d handovers from the live leg to the clk_mem leg checked for a whole clk_mem cycle",
             handover_checks);
    if (switch_count[CASE_TO_LIVE] == 0 || switch_count[CASE_STOPPED_HIGH] == 0 || switch_count[CASE_STOPPED_LOW] == 0
        || switch_count[CASE_RESTART] == 0 || switch_count[CASE_BEFORE_LIVE_CLOCK] == 0 || live_close_checks == 0
        || replay_close_checks == 0 || live_open_checks == 0 || replay_open_checks == 0 || handover_checks == 0
        || switch_count[CASE_AFTER_CORE_RESET] == 0 || release_checks == 0 || early_releases == 0 || port_checks == 0
        || reset_edge_checks == 0 || falls_live_high == 0 || falls_live_low == 0 || request_watches == 0
        || pulse_count[INSIDE_NONE] == 0 || pulse_count[INSIDE_ONE] == 0 || pulse_count[INSIDE_MORE] == 0) begin
      fail("a check never ran");
    end
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      if (short_count[kind] == 0 || reset_count[kind] - short_count[kind] == 0 || first_index_high[kind] == 0) begin
        fail($sformatf("a check never ran: rst_core_n %s", reset_kind_name(kind)));
      end
    end
    if (errors == 0) begin
      $display("PASS clock_switch seed %0d", seed_given);
    end else begin
      $display("FAIL clock_switch seed %0d: %0d errors", seed_given, errors);
    end
    $finish;
  end

endmodule
