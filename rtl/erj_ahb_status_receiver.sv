module erj_ahb_status_receiver #(
  parameter int WIDTH = 480
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,
  input  logic             request,
  output logic             acknowledge,
  input  logic [WIDTH-1:0] snapshot,
  output logic [WIDTH-1:0] status,
  output logic             status_loaded
);

  logic       request_sync;
  logic [1:0] settle_count;
  logic       settled;
  logic       load;
  logic       status_clock;

  erj_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (hclk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // settle after reset
  // the first load waits three cycles so that a request seen before the reset cannot meet a snapshot that the clk side is replacing
  assign settled = &settle_count;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // four-phase handshake
  assign load = settled && request_sync && !acknowledge;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
      status_loaded <= 1'b0;
    end else begin
      if (load) begin
        acknowledge <= 1'b1;
        status_loaded <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // status registers, masked by status_loaded until the first snapshot
  erj_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status <= snapshot;
  end

endmodule
