// Image cache

module image_cache #(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        read,
  input  logic        miss,
  input  logic [31:0] address,
  output logic [63:0] word,
  output logic        hit,
  output logic        busy,

  output logic        miss_valid,
  output logic [25:0] miss_line,
  input  logic        miss_ready,
  input  logic        fill_valid,
  input  logic [1:0]  fill_stream,
  input  logic [63:0] fill_data,
  input  logic        fill_last,
  output logic        miss_pulse
);

  typedef enum logic [1:0] {
    CACHE_IDLE,
    CACHE_REQUEST,
    CACHE_FILL
  } cache_state_t;

  cache_state_t state;
  logic [31:6]  line;
  logic [63:0]  line_valid;
  logic [2:0]   beat;
  logic         filling;
  logic         beat_write;
  logic         line_done;
  logic [63:0]  tag_word;
  logic [8:0]   data_address;
  logic [5:0]   tag_address;

  assign filling    = state == CACHE_FILL;
  assign beat_write = filling & fill_valid & fill_stream == 2'(STREAM);
  assign line_done  = beat_write & fill_last;

  // Address the line being filled, else the lookup
  assign data_address = filling ? {line[11:6], beat} : address[11:3];
  assign tag_address  = filling ? line[11:6] : address[11:6];

  // Read the data and the tag
  sram_1p_512x64 u_data (
    .clk       (clk),
    .read      (read),
    .write     (beat_write),
    .address   (data_address),
    .write_data(fill_data),
    .read_data (word)
  );

  sram_1p_64x64 u_tag (
    .clk       (clk),
    .read      (read),
    .write     (line_done),
    .address   (tag_address),
    .write_data({44'd0, line[31:12]}),
    .read_data (tag_word)
  );

  // Register the line of each lookup and miss
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= 26'd0;
    end else if (read | miss) begin
      line <= address[31:6];
    end
  end

  // Compare the tag and register the hit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= tag_word[19:0] == line[31:12] & line_valid[line[11:6]];
    end
  end

  // Clear the valid bits while the stream is disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 64'd0;
    end else if (!enable) begin
      line_valid <= 64'd0;
    end else if (line_done) begin
      line_valid[line[11:6]] <= 1'b1;
    end
  end

  // Request and fill the line
  // The request is held back while the stream is disabled, so that no line is asked for after the refill
  // engine has dropped the stream.
  assign busy       = state != CACHE_IDLE;
  assign miss_valid = enable & state == CACHE_REQUEST;
  assign miss_line  = line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= CACHE_IDLE;
      beat       <= 3'd0;
      miss_pulse <= 1'b0;
    end else begin
      miss_pulse <= 1'b0;
      if (!enable) begin
        state <= CACHE_IDLE;
      end else begin
        case (state)
          CACHE_IDLE: begin
            if (miss) begin
              state      <= CACHE_REQUEST;
              miss_pulse <= 1'b1;
            end
          end
          CACHE_REQUEST: begin
            if (miss_ready) begin
              state <= CACHE_FILL;
              beat  <= 3'd0;
            end
          end
          CACHE_FILL: begin
            if (beat_write) begin
              beat <= beat + 3'd1;
            end
            if (line_done) begin
              state <= CACHE_IDLE;
            end
          end
          default: begin
            state <= CACHE_IDLE;
          end
        endcase
      end
    end
  end

endmodule
