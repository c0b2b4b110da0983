module erj_intake_queue
  import erj_pkg::*;
#(
  parameter int WIDTH = 563,
  parameter int TAG_LSB = 513
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             load,
  input  logic             take,
  input  logic [WIDTH-1:0] in_data,
  input  logic [7:0]       head_tag,
  output logic             valid,
  output logic             ahead,
  output logic [WIDTH-1:0] data
);

  logic       data_clock;
  logic [7:0] incoming_offset;
  logic [7:0] stored_offset;
  logic       incoming_ahead;
  logic       stored_ahead;

  // beat register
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
    end else if (take) begin
      valid <= 1'b0;
    end
  end

  // ahead of the lane window
  // the flag is registered to keep the subtraction out of the matcher path
  // it uses a head two cycles old, which is safe because the head only moves forward
  assign incoming_offset = in_data[TAG_LSB+:8] - head_tag;
  assign stored_offset = data[TAG_LSB+:8] - head_tag;
  assign incoming_ahead = (incoming_offset >= 8'(WINDOW_DEPTH)) && (incoming_offset < 8'(BEHIND_OFFSET));
  assign stored_ahead = (stored_offset >= 8'(WINDOW_DEPTH)) && (stored_offset < 8'(BEHIND_OFFSET));

  always_ff @(posedge clk) begin
    ahead <= load ? incoming_ahead : stored_ahead;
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
      no_overwrite: assert (!(load && valid && !take));
      take_when_valid: assert (!(take && !valid));
    end
  end

endmodule
