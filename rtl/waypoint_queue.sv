// Waypoint entry queue

module waypoint_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [2:0]  in_kind,
  input  logic [31:0] in_value,
  input  logic [7:0]  in_code,
  output logic        in_ready,
  output logic        head_valid,
  output logic [2:0]  head_kind,
  output logic [31:0] head_value,
  output logic [7:0]  head_code,
  input  logic        head_pop
);

  // Size the circular buffer
  // The head register is one of the DEPTH entries.
  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER = (SLOTS > 8) ? 4 : ((SLOTS > 4) ? 3 : 2);
  localparam int WIDTH = 43;

  logic [WIDTH-1:0]   slot [SLOTS];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   stored;
  logic [WIDTH-1:0]   incoming;
  logic [WIDTH-1:0]   head;
  logic               push;
  logic               pop;
  logic               head_free;
  logic               from_slots;
  logic               from_input;
  logic               slot_push;

  // Accept into free slots
  assign in_ready = stored != (POINTER + 1)'(SLOTS);
  assign push = in_valid & in_ready;
  assign pop = head_pop & head_valid;
  assign incoming = {in_kind, in_code, in_value};

  // Refill the head register
  // It takes the oldest slot, or the input while the slots are empty.
  assign head_free = ~head_valid | pop;
  assign from_slots = head_free & (stored != '0);
  assign from_input = head_free & (stored == '0) & push;
  assign slot_push = push & ~from_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
    end else if (!enable) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= from_slots | from_input;
      if (from_slots) begin
        head <= slot[read_pointer];
      end else if (from_input) begin
        head <= incoming;
      end
    end
  end

  // Store behind the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < SLOTS; index++) begin
        slot[index] <= '0;
      end
    end else if (slot_push) begin
      slot[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else if (!enable) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (slot_push) begin
        write_pointer <= (write_pointer == POINTER'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_slots) begin
        read_pointer <= (read_pointer == POINTER'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + (POINTER + 1)'(slot_push) - (POINTER + 1)'(from_slots);
    end
  end

  // Split the head entry
  assign head_kind = head[42:40];
  assign head_code = head[39:32];
  assign head_value = head[31:0];

endmodule
