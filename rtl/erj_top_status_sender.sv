module erj_top_status_sender #(
  parameter int WIDTH = 480
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status,
  output logic             request,
  input  logic             acknowledge,
  output logic [WIDTH-1:0] snapshot
);

  logic       acknowledge_sync;
  logic [3:0] settle_count;
  logic       settled;
  logic       capture;
  logic       snapshot_clock;

  erj_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // settle after reset
  // the first capture waits 15 cycles so that a request dropped by the reset has reached the hclk side, which may otherwise load a changing snapshot
  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // four-phase handshake
  assign capture = settled && !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // snapshot held while the request is up
  erj_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= status;
  end

endmodule
