module erj_lane_write_queue #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   empty,
  output logic                   full,
  output logic [WIDTH-1:0]       head_data,
  output logic [DEPTH-1:0]       entry_valid,
  output logic [DEPTH*WIDTH-1:0] entry_data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        slot_data [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));
  assign head_data = slot_data[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
    end
  end

  // slots are loaded only by a push, so they are gated instead of held by a multiplexer
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    erj_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign slot_data[slot] = data;
    assign entry_valid[slot] = (COUNT_BITS'((slot + DEPTH - int'(read_pointer)) % DEPTH) < count);
    assign entry_data[slot*WIDTH +: WIDTH] = slot_data[slot];
  end

  // checks start once reset has been seen, since the partition's reset is registered
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(pop && empty));
      assert (!(push && full && !pop));
    end
  end

endmodule
