module erj_top_east_register (
  input  logic         clk,
  input  logic         reset,

  input  logic         lane_valid,
  input  logic [511:0] lane_data,
  input  logic         lane_first,
  input  logic         lane_last,
  input  logic [5:0]   lane_empty,
  output logic         stream_valid,
  output logic [511:0] stream_data,
  output logic         stream_first,
  output logic         stream_last,
  output logic [5:0]   stream_empty,

  input  logic         credit_return,
  output logic         lane_credit_return
);

  // stream output register
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= lane_data;
    stream_first <= lane_first;
    stream_last <= lane_last;
    stream_empty <= lane_empty;
  end

  // credit input register
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_credit_return <= 1'b0;
    end else begin
      lane_credit_return <= credit_return;
    end
  end

endmodule
