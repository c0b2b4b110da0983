module erj_intake_matcher (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0][3:0] queue_valid,
  input  logic [3:0][3:0] queue_ahead,
  input  logic [3:0][3:0] queue_last,
  input  logic [3:0]      output_valid,
  input  logic [3:0]      lane_ready,
  output logic [3:0][3:0] select,
  output logic [3:0][3:0] take,
  output logic [3:0]      output_load
);

  // every queue feeds only its own lane, so one round-robin grant per lane output is the whole match
  // and the accept step of iSLIP is not needed (a pipe may hand beats to several lanes in one cycle)
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       locked;
    logic [1:0] lock_pipe;
    logic [1:0] pointer;
    logic [3:0] request;
    logic [3:0] grant;
    logic [1:0] grant_pipe;
    logic       grant_last;
    logic       output_free;
    logic [3:0] column_valid;
    logic [3:0] column_ahead;
    logic [3:0] column_last;

    for (genvar pipe = 0; pipe < 4; pipe++) begin : g_column
      assign column_valid[pipe] = queue_valid[pipe][lane];
      assign column_ahead[pipe] = queue_ahead[pipe][lane];
      assign column_last[pipe] = queue_last[pipe][lane];
    end

    // requests
    // a held match admits only the locked pipe, whose next beat is the same header
    always_comb begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (locked) begin
          request[pipe] = column_valid[pipe] && lock_pipe == 2'(pipe);
        end else begin
          request[pipe] = column_valid[pipe] && !column_ahead[pipe];
        end
      end
    end

    // round-robin grant
    always_comb begin
      logic       found;
      logic [1:0] candidate;
      grant = 4'b0000;
      grant_pipe = 2'd0;
      found = 1'b0;
      for (int step = 0; step < 4; step++) begin
        candidate = pointer + 2'(step);
        if (!found && request[candidate]) begin
          grant[candidate] = 1'b1;
          grant_pipe = candidate;
          found = 1'b1;
        end
      end
    end

    assign grant_last = |(grant & column_last);

    // hand over when the output register frees
    assign output_free = !output_valid[lane] || lane_ready[lane];
    assign output_load[lane] = output_free && |request;
    assign select[lane] = grant;

    for (genvar pipe = 0; pipe < 4; pipe++) begin : g_take
      assign take[pipe][lane] = output_free && grant[pipe];
    end

    // match and pointer update
    always_ff @(posedge clk) begin
      if (reset) begin
        locked <= 1'b0;
        lock_pipe <= 2'd0;
        pointer <= 2'd0;
      end else if (output_load[lane]) begin
        locked <= !grant_last;
        lock_pipe <= grant_pipe;
        if (grant_last) begin
          pointer <= grant_pipe + 2'd1;
        end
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
        grant_one_hot: assert ((grant & (grant - 4'd1)) == 4'b0000);
        match_held: assert (!(locked && output_load[lane] && grant_pipe != lock_pipe));
        window_respected: assert (!(!locked && |(grant & column_ahead)));
      end
    end
  end

endmodule
