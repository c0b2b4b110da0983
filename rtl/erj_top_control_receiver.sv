module erj_top_control_receiver (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            request,
  output logic            acknowledge,
  input  logic [3:0][9:0] control_data,
  output logic [3:0]      enable,
  output logic [3:0][7:0] credit_limit,
  output logic [3:0]      flag_clear
);

  logic            request_sync;
  logic            armed;
  logic            load;
  logic            loaded;
  logic            control_clock;
  logic [3:0][9:0] control_word;

  erj_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // four-phase handshake
  // a request already high when reset ends is acknowledged but not loaded, so a write in flight across a core reset is dropped
  assign load = request_sync && !acknowledge && armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (request_sync && !acknowledge) begin
        acknowledge <= 1'b1;
      end else if (!request_sync && acknowledge) begin
        acknowledge <= 1'b0;
      end
      if (!request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // control words
  erj_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      control_word <= '0;
    end else begin
      control_word <= control_data;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign enable[lane] = control_word[lane][0];
    assign credit_limit[lane] = control_word[lane][8:1];
  end

  // a flag clear is one cycle wide, in the cycle after the words load
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      flag_clear <= 4'd0;
    end else begin
      loaded <= load;
      for (int lane = 0; lane < 4; lane++) begin
        flag_clear[lane] <= loaded && control_word[lane][9];
      end
    end
  end

endmodule
