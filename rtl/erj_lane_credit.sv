module erj_lane_credit (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic [7:0] credit_limit,
  input  logic       credit_return,
  input  logic       issue,
  input  logic       send,
  output logic       credit_ok,
  output logic       release_ok,
  output logic       enabled
);

  // words leave five cycles after their issue, so the output sees the control five cycles late,
  // and a word held for its first cell is released only under the control it will leave with
  localparam int OUTPUT_DELAY = 5;

  logic                    enable_issue;
  logic [7:0]              limit_issue;
  logic [OUTPUT_DELAY-1:0] enable_output;
  logic [8:0]              outstanding;
  logic [8:0]              committed;
  logic                    return_taken;
  logic [8:0]              committed_base;
  logic [8:0]              committed_after;

  // a return with nothing outstanding is ignored
  assign return_taken = credit_return & (outstanding != 9'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 9'd0;
      committed <= 9'd0;
    end else begin
      outstanding <= outstanding + {8'd0, send} - {8'd0, return_taken};
      committed <= issue ? committed_after : committed_base;
    end
  end

  // admit a word while outstanding and in-flight words stay below the limit
  assign committed_base = committed - {8'd0, return_taken};
  assign committed_after = committed_base + 9'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_ok <= 1'b0;
      enable_issue <= 1'b0;
      limit_issue <= 8'd0;
      release_ok <= 1'b0;
      enable_output <= '0;
    end else begin
      credit_ok <= enable & (issue ? (committed_after < {1'b0, credit_limit})
                                   : (committed_base < {1'b0, credit_limit}));
      enable_issue <= enable;
      limit_issue <= credit_limit;
      release_ok <= enable_issue & (issue ? (committed_after <= {1'b0, limit_issue})
                                          : (committed_base <= {1'b0, limit_issue}));
      enable_output <= {enable_output[OUTPUT_DELAY-2:0], enable_issue};
    end
  end

  assign enabled = enable_output[OUTPUT_DELAY-1];

  // checks start once reset has been seen, since the partition's reset is registered
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (committed >= outstanding);
      assert (!(issue && !credit_ok));
    end
  end

endmodule
