module erj_top_control_receiver (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             request,
  output logic             acknowledge,
  input  logic [3:0][10:0] control_data,
  output logic             notice,
  input  logic             notice_acknowledge,
  output logic [3:0]       enable,
  output logic [3:0][7:0]  credit_limit,
  output logic [3:0]       flag_clear
);

  logic             request_sync;
  logic             notice_acknowledge_sync;
  logic             ready;
  logic             armed;
  logic             load;
  logic             loaded;
  logic             word_clock;
  logic [3:0][10:0] control_word;
  logic [3:0][8:0]  lane_control;

  erj_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  erj_synchronizer #(
    .WIDTH (1)
  ) u_notice_acknowledge_sync (
    .clk      (clk),
    .data_in  (notice_acknowledge),
    .data_out (notice_acknowledge_sync)
  );

  // core reset notice
  // after a core reset the hclk side is told to drop its unsent writes, and nothing is loaded until it has
  // answered, so a write made before the reset never reaches a lane
  always_ff @(posedge clk) begin
    if (reset) begin
      notice <= 1'b0;
      ready <= 1'b0;
    end else if (!notice && !ready && !notice_acknowledge_sync) begin
      notice <= 1'b1;
    end else if (notice && notice_acknowledge_sync) begin
      notice <= 1'b0;
      ready <= 1'b1;
    end
  end

  // four-phase handshake
  // a request is loaded only if it rose after the notice was answered, so one already in flight or queued
  // behind it across a core reset is acknowledged and dropped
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
      if (!request_sync && ready) begin
        armed <= 1'b1;
      end
    end
  end

  // handshake words
  erj_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    control_word <= control_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

  // lane controls, each taken only from a word that carries its write mark
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_clock;

    erj_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((loaded && control_word[lane][10]) || reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (reset) begin
        lane_control[lane] <= 9'd0;
      end else begin
        lane_control[lane] <= control_word[lane][8:0];
      end
    end

    assign enable[lane] = lane_control[lane][0];
    assign credit_limit[lane] = lane_control[lane][8:1];
  end

  // a flag clear is one cycle wide, in the cycle after the words load
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_clear <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        flag_clear[lane] <= loaded && control_word[lane][9];
      end
    end
  end

endmodule
