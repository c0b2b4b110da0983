module erj_ahb_control_sender (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,
  input  logic [3:0]       control_written,
  input  logic [3:0][8:0]  control_next,
  input  logic [3:0]       flag_clear,
  output logic             request,
  input  logic             acknowledge,
  output logic [3:0][10:0] control_data,
  input  logic             notice,
  output logic             notice_acknowledge
);

  logic       acknowledge_sync;
  logic       notice_sync;
  logic [1:0] settle_count;
  logic       settled;
  logic       reset_word_pending;
  logic       pending;
  logic       notice_start;
  logic       new_write;
  logic [3:0] written_pending;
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

  erj_synchronizer #(
    .WIDTH (1)
  ) u_notice_sync (
    .clk      (hclk),
    .data_in  (notice),
    .data_out (notice_sync)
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

  // core reset notice
  // when the clk side reports a core reset, the writes and clears not yet sent are dropped, so that no lane
  // is enabled by a write made before the reset, and no handshake starts until the notice falls
  assign notice_start = notice_sync && !notice_acknowledge;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      notice_acknowledge <= 1'b0;
    end else begin
      notice_acknowledge <= notice_sync;
    end
  end

  // four-phase handshake
  // the first handshake after reset carries the reset word, and writes that arrive meanwhile follow in the next one
  assign new_write = |control_written || |flag_clear;
  assign start = settled && !notice_sync && !request && !acknowledge_sync && (reset_word_pending || pending || new_write);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      reset_word_pending <= 1'b1;
      pending <= 1'b0;
      written_pending <= 4'd0;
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
      if (notice_start || (start && !reset_word_pending)) begin
        pending <= 1'b0;
        written_pending <= 4'd0;
        clear_pending <= 4'd0;
      end else begin
        pending <= pending || new_write;
        written_pending <= written_pending | control_written;
        clear_pending <= clear_pending | flag_clear;
      end
    end
  end

  // hold register, stable while the request is up
  // each lane's word carries a mark of whether that lane's CONTROL was written, and the clk side loads only marked words
  erj_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (reset_word_pending) begin
        control_data[lane] <= {1'b1, 1'b0, 9'd0};
      end else begin
        control_data[lane] <= {written_pending[lane] | control_written[lane], clear_pending[lane] | flag_clear[lane],
                               control_next[lane]};
      end
    end
  end

endmodule
