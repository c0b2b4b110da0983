module erj_intake_staging #(
  parameter int WIDTH = 565
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [1:0]       entry_load;
  logic [1:0]       entry_clock;
  logic [WIDTH-1:0] entry0_data;
  logic [WIDTH-1:0] entry1_data;
  logic             push;

  // entry registers
  // in_valid is kept off the load enable because it arrives late at the pin, so the free entry loads every cycle
  assign entry_load[0] = in_ready && !write_pointer;
  assign entry_load[1] = in_ready && write_pointer;

  erj_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_load[0]),
    .test_enable (scan_en),
    .gated_clk   (entry_clock[0])
  );

  erj_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_load[1]),
    .test_enable (scan_en),
    .gated_clk   (entry_clock[1])
  );

  always_ff @(posedge entry_clock[0]) begin
    entry0_data <= in_data;
  end

  always_ff @(posedge entry_clock[1]) begin
    entry1_data <= in_data;
  end

  // occupancy
  assign push = in_valid && in_ready;

  always_comb begin
    entry_valid_next = entry_valid;
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
    if (out_pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ out_pop;
      in_ready <= !(&entry_valid_next);
    end
  end

  // oldest beat
  assign out_valid = entry_valid[read_pointer];
  assign out_data = read_pointer ? entry1_data : entry0_data;

  // checks start once reset has been seen, since the partition's reset is registered
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      pop_when_empty: assert (!(out_pop && !out_valid));
      ready_only_with_space: assert (!(in_ready && &entry_valid));
    end
  end

endmodule
