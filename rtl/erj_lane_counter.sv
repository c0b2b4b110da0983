module erj_lane_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic [1:0] pending;
  logic       gated_clk;

  // counted a cycle late to keep the adder off the paths that produce the events
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 2'd0;
    end else begin
      pending <= increment;
    end
  end

  erj_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | (pending != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count <= 32'd0;
    end else begin
      count <= count + {30'd0, pending};
    end
  end

endmodule
