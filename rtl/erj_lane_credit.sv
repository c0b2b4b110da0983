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
  logic [8:0]              committed_less;
  logic [8:0]              committed_more;
  logic [8:0]              committed_kept;
  logic [8:0]              committed_returned;
  logic                    credit_ok_kept;
  logic                    credit_ok_returned;
  logic                    release_ok_kept;
  logic                    release_ok_returned;

  // a return with nothing outstanding is ignored
  assign return_taken = credit_return & (outstanding != 9'd0);

  // A word in flight is committed at its issue and leaves the count at its
  // return. Each count and comparison below is made both for a cycle without
  // a return and for one with a return, and the return then picks one, since
  // credit_return arrives late in the cycle: through the subtract and the
  // comparison it missed setup at SS by 40.9 ps into release_ok (run
  // clock-balance). Without a return the count is committed, or committed + 1
  // on an issue; with one, committed - 1, or committed on an issue.
  assign committed_less = committed - 9'd1;
  assign committed_more = committed + 9'd1;
  assign committed_kept = issue ? committed_more : committed;
  assign committed_returned = issue ? committed : committed_less;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 9'd0;
      committed <= 9'd0;
    end else begin
      outstanding <= outstanding + {8'd0, send} - {8'd0, return_taken};
      committed <= return_taken ? committed_returned : committed_kept;
    end
  end

  // admit a word while outstanding and in-flight words stay below the limit
  assign credit_ok_kept = committed_kept < {1'b0, credit_limit};
  assign credit_ok_returned = committed_returned < {1'b0, credit_limit};
  assign release_ok_kept = committed_kept <= {1'b0, limit_issue};
  assign release_ok_returned = committed_returned <= {1'b0, limit_issue};

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_ok <= 1'b0;
      enable_issue <= 1'b0;
      limit_issue <= 8'd0;
      release_ok <= 1'b0;
      enable_output <= '0;
    end else begin
      credit_ok <= enable & (return_taken ? credit_ok_returned : credit_ok_kept);
      enable_issue <= enable;
      limit_issue <= credit_limit;
      release_ok <= enable_issue & (return_taken ? release_ok_returned : release_ok_kept);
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
