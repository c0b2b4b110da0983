module erj_ahb_control_sender (
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            scan_en,
  input  logic            control_write,
  input  logic [3:0][8:0] control_next,
  input  logic [3:0]      flag_clear,
  output logic            request,
  input  logic            acknowledge,
  output logic [3:0][9:0] control_data
);

  logic       acknowledge_sync;
  logic [1:0] settle_count;
  logic       settled;
  logic       reset_word_pending;
  logic       pending;
  logic       clear_write;
  logic [3:0] clear_pending;
  logic       start;
  logic       hold_clock;

  erj_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // settle after reset
  // the hold register changes only after a request dropped by the reset has reached the clk side
  assign settled = &settle_count;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // four-phase handshake
  // the first handshake after reset carries the reset word, and writes that arrive meanwhile follow in the next one
  assign clear_write = |flag_clear;
  assign start = settled && !request && !acknowledge_sync && (reset_word_pending || pending || control_write || clear_write);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      reset_word_pending <= 1'b1;
      pending <= 1'b0;
      clear_pending <= 4'd0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
      if (start) begin
        reset_word_pending <= 1'b0;
      end
      if (start && !reset_word_pending) begin
        pending <= 1'b0;
      end else if (control_write || clear_write) begin
        pending <= 1'b1;
      end
      if (start && !reset_word_pending) begin
        clear_pending <= 4'd0;
      end else begin
        clear_pending <= clear_pending | flag_clear;
      end
    end
  end

  // hold register, stable while the request is up
  // a flag clear rides with the control words of every lane, which are resent unchanged
  erj_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (reset_word_pending) begin
      control_data <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        control_data[lane] <= {clear_pending[lane] | flag_clear[lane], control_next[lane]};
      end
    end
  end

endmodule
