module erj_reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // scan bypass so that the tester controls the reset directly
  assign reset_out_n = test_mode ? reset_in_n : sync_stage2;

endmodule
