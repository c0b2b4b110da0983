module erj_intake_output #(
  parameter int WIDTH = 563
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] in_data,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  logic data_clock;

  erj_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
    end else if (ready) begin
      valid <= 1'b0;
    end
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
      no_overwrite: assert (!(load && valid && !ready));
    end
  end

endmodule
