// Program-trace decompressor top

module ptd #(
  parameter int WAYPOINT_DEPTH = 4
) (
  input  logic        clk_live,
  input  logic        clk_mem,
  input  logic        hclk,
  input  logic        sclk,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,
  input  logic        rst_host_n,
  input  logic        rst_live_n,

  input  logic [31:0] live_data,
  input  logic        live_valid,
  output logic        live_ready,

  input  logic [31:0] replay_data,
  input  logic        replay_valid,
  output logic        replay_ready,

  output logic        refill_req_valid,
  input  logic        refill_req_ready,
  output logic [1:0]  refill_req_stream,
  output logic [25:0] refill_req_line,
  input  logic        refill_rsp_valid,
  output logic        refill_rsp_ready,
  input  logic [63:0] refill_rsp_data,
  input  logic        refill_rsp_last,

  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STREAMS = 4;

  // Clock roots
  logic clk_mem_root;
  logic hclk_root;
  logic cclk;

  clock_mux u_clk_mem_mux (
    .clk_func (clk_mem),
    .clk_test (sclk),
    .test_mode(test_mode),
    .clk_out  (clk_mem_root)
  );

  clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (sclk),
    .test_mode(test_mode),
    .clk_out  (hclk_root)
  );

  // Clock switch
  logic mode_replay;
  logic mode_active;
  logic switch_busy;
  logic live_clock;
  logic live_port_enable;
  logic live_port_open;
  logic replay_port_enable;

  clock_switch u_clock_switch (
    .clk_live          (clk_live),
    .clk_mem           (clk_mem_root),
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

  // Reset release per domain
  logic rst_cclk_n;
  logic rst_mem_side_n;

  reset_sync u_rst_cclk (
    .clk      (cclk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_cclk_n)
  );

  reset_sync u_rst_mem_side (
    .clk      (clk_mem_root),
    .rst_in_n (rst_mem_n),
    .test_mode(test_mode),
    .rst_out_n(rst_mem_side_n)
  );

  // Configuration and status in CCLK
  logic [STREAMS-1:0] stream_enable;
  logic [STREAMS-1:0] stream_synced;
  logic [STREAMS-1:0] stream_error;
  logic [STREAMS-1:0] retire_pulse;
  logic [STREAMS-1:0] miss_pulse;
  logic               input_word_pulse;
  logic               record_word_pulse;

  // Trace input and byte queues
  logic [31:0] word_data;
  logic        word_valid;
  logic        word_accept;

  trace_in u_trace_in (
    .clk               (cclk),
    .rst_n             (rst_cclk_n),
    .test_mode         (test_mode),
    .live_port_enable  (live_port_enable),
    .live_port_open    (live_port_open),
    .replay_port_enable(replay_port_enable),
    .stream_enable     (stream_enable),
    .live_data         (live_data),
    .live_valid        (live_valid),
    .live_ready        (live_ready),
    .replay_data       (replay_data),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .word_data         (word_data),
    .word_valid        (word_valid),
    .word_accept       (word_accept),
    .input_word_pulse  (input_word_pulse)
  );

  // Deformatter to byte queue
  logic                      queue_write;
  logic [1:0]                queue_write_stream;
  logic [31:0]               queue_write_data;
  logic [STREAMS-1:0]        queue_full;
  logic [STREAMS-1:0][23:0]  pack_bytes;
  logic [STREAMS-1:0][1:0]   pack_count;
  logic [STREAMS-1:0]        pack_take;
  logic [STREAMS-1:0]        queue_flush;

  deformatter u_deformatter (
    .clk_free          (cclk),
    .rst_n             (rst_cclk_n),
    .test_mode         (test_mode),
    .stream_enable     (stream_enable),
    .word_data         (word_data),
    .word_valid        (word_valid),
    .word_accept       (word_accept),
    .queue_full        (queue_full),
    .queue_write       (queue_write),
    .queue_write_stream(queue_write_stream),
    .queue_write_data  (queue_write_data),
    .pack_bytes        (pack_bytes),
    .pack_count        (pack_count),
    .pack_take         (pack_take),
    .queue_flush       (queue_flush)
  );

  // Byte queue to parsers
  logic [STREAMS-1:0]        byte_valid;
  logic [STREAMS-1:0][7:0]   byte_data;
  logic [STREAMS-1:0]        byte_take;

  byte_queue u_byte_queue (
    .clk               (cclk),
    .rst_n             (rst_cclk_n),
    .queue_write       (queue_write),
    .queue_write_stream(queue_write_stream),
    .queue_write_data  (queue_write_data),
    .queue_full        (queue_full),
    .queue_flush       (queue_flush),
    .pack_bytes        (pack_bytes),
    .pack_count        (pack_count),
    .pack_take         (pack_take),
    .byte_valid        (byte_valid),
    .byte_data         (byte_data),
    .byte_take         (byte_take)
  );

  // Refill engine
  logic [STREAMS-1:0]        miss_valid;
  logic [STREAMS-1:0][25:0]  miss_line;
  logic [STREAMS-1:0]        miss_ready;
  logic                      fill_valid;
  logic [1:0]                fill_stream;
  logic [63:0]               fill_data;
  logic                      fill_last;

  refill_engine u_refill_engine (
    .cclk            (cclk),
    .rst_cclk_n      (rst_cclk_n),
    .clk_mem         (clk_mem_root),
    .rst_mem_side_n  (rst_mem_side_n),
    .stream_enable   (stream_enable),
    .miss_valid      (miss_valid),
    .miss_line       (miss_line),
    .miss_ready      (miss_ready),
    .fill_valid      (fill_valid),
    .fill_stream     (fill_stream),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .refill_req_valid (refill_req_valid),
    .refill_req_ready (refill_req_ready),
    .refill_req_stream(refill_req_stream),
    .refill_req_line  (refill_req_line),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_ready (refill_rsp_ready),
    .refill_rsp_data  (refill_rsp_data),
    .refill_rsp_last  (refill_rsp_last)
  );

  // Streams
  logic [STREAMS-1:0]        record_valid;
  logic [STREAMS-1:0][31:0]  record_data;
  logic [STREAMS-1:0]        record_last;
  logic [STREAMS-1:0]        record_ready;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : u_stream
    logic        entry_valid;
    logic [2:0]  entry_kind;
    logic [31:0] entry_value;
    logic [7:0]  entry_code;
    logic        entry_pop;
    logic        parse_valid;
    logic [2:0]  parse_kind;
    logic [31:0] parse_value;
    logic [7:0]  parse_code;
    logic        parse_ready;

    packet_parser u_parser (
      .clk_free    (cclk),
      .rst_n       (rst_cclk_n),
      .test_mode   (test_mode),
      .enable      (stream_enable[stream]),
      .byte_valid  (byte_valid[stream]),
      .byte_data   (byte_data[stream]),
      .byte_take   (byte_take[stream]),
      .entry_valid (parse_valid),
      .entry_kind  (parse_kind),
      .entry_value (parse_value),
      .entry_code  (parse_code),
      .entry_ready (parse_ready)
    );

    waypoint_queue #(
      .DEPTH(WAYPOINT_DEPTH)
    ) u_waypoints (
      .clk        (cclk),
      .rst_n      (rst_cclk_n),
      .enable     (stream_enable[stream]),
      .in_valid   (parse_valid),
      .in_kind    (parse_kind),
      .in_value   (parse_value),
      .in_code    (parse_code),
      .in_ready   (parse_ready),
      .head_valid (entry_valid),
      .head_kind  (entry_kind),
      .head_value (entry_value),
      .head_code  (entry_code),
      .head_pop   (entry_pop)
    );

    logic        cache_read;
    logic [31:0] cache_address;
    logic [63:0] cache_word;
    logic        cache_hit;
    logic        cache_busy;
    logic        cache_miss;

    opcode_walker #(
      .STREAM(stream)
    ) u_walker (
      .clk_free      (cclk),
      .rst_n         (rst_cclk_n),
      .test_mode     (test_mode),
      .enable        (stream_enable[stream]),
      .entry_valid   (entry_valid),
      .entry_kind    (entry_kind),
      .entry_value   (entry_value),
      .entry_code    (entry_code),
      .entry_pop     (entry_pop),
      .cache_read    (cache_read),
      .cache_miss    (cache_miss),
      .cache_address (cache_address),
      .cache_word    (cache_word),
      .cache_hit     (cache_hit),
      .cache_busy    (cache_busy),
      .record_valid  (record_valid[stream]),
      .record_data   (record_data[stream]),
      .record_last   (record_last[stream]),
      .record_ready  (record_ready[stream]),
      .synced        (stream_synced[stream]),
      .error         (stream_error[stream]),
      .retire_pulse  (retire_pulse[stream])
    );

    image_cache #(
      .STREAM(stream)
    ) u_cache (
      .clk          (cclk),
      .rst_n        (rst_cclk_n),
      .enable       (stream_enable[stream]),
      .read         (cache_read),
      .miss         (cache_miss),
      .address      (cache_address),
      .word         (cache_word),
      .hit          (cache_hit),
      .busy         (cache_busy),
      .miss_valid   (miss_valid[stream]),
      .miss_line    (miss_line[stream]),
      .miss_ready   (miss_ready[stream]),
      .fill_valid   (fill_valid),
      .fill_stream  (fill_stream),
      .fill_data    (fill_data),
      .fill_last    (fill_last),
      .miss_pulse   (miss_pulse[stream])
    );
  end

  // Record merge and FIFO
  logic        fifo_write;
  logic [31:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_write_reset;

  record_builder u_record_builder (
    .clk              (cclk),
    .rst_n            (rst_cclk_n),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_last      (record_last),
    .record_ready     (record_ready),
    .fifo_write       (fifo_write),
    .fifo_write_data  (fifo_write_data),
    .fifo_full        (fifo_full),
    .fifo_write_reset (fifo_write_reset),
    .record_word_pulse(record_word_pulse)
  );

  record_fifo u_record_fifo (
    .cclk            (cclk),
    .hclk            (hclk_root),
    .rst_core_n      (rst_core_n),
    .rst_host_n      (rst_host_n),
    .rst_cclk_n      (rst_cclk_n),
    .test_mode       (test_mode),
    .write           (fifo_write),
    .write_data      (fifo_write_data),
    .full            (fifo_full),
    .write_reset     (fifo_write_reset),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready)
  );

  // Register port
  register_port u_register_port (
    .hclk              (hclk_root),
    .cclk              (cclk),
    .rst_core_n        (rst_core_n),
    .rst_host_n        (rst_host_n),
    .rst_cclk_n        (rst_cclk_n),
    .test_mode         (test_mode),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .mode_replay       (mode_replay),
    .mode_active       (mode_active),
    .switch_busy       (switch_busy),
    .live_clock        (live_clock),
    .stream_enable     (stream_enable),
    .stream_synced     (stream_synced),
    .stream_error      (stream_error),
    .retire_pulse      (retire_pulse),
    .miss_pulse        (miss_pulse),
    .input_word_pulse  (input_word_pulse),
    .record_word_pulse (record_word_pulse)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
