module erj_lane_splicer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // word from the head tracker
  input  logic         issue,
  input  logic         issue_need_cell,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic [5:0]   issue_rotation,
  input  logic [5:0]   issue_empty,
  input  logic         release_ok,
  output logic         parked,

  // cell buffer
  input  logic         cell_available,
  output logic         cell_take,
  input  logic [511:0] cell_data,

  // header beat read from the store
  input  logic         store_data_valid,
  input  logic [511:0] store_data,

  // output stream
  output logic         stream_valid,
  output logic [511:0] stream_data,
  output logic         stream_first,
  output logic         stream_last,
  output logic [5:0]   stream_empty
);

  // word waiting for its cell
  logic         wait_valid;
  logic         wait_need_cell;
  logic         wait_first;
  logic         wait_last;
  logic [5:0]   wait_rotation;
  logic [5:0]   wait_empty;
  logic         move;

  // coarse rotation stage
  logic         coarse_valid;
  logic         coarse_need_cell;
  logic         coarse_first;
  logic         coarse_last;
  logic [5:0]   coarse_rotation;
  logic [5:0]   coarse_empty;
  logic [511:0] coarse_step1;
  logic [511:0] coarse_step2;
  logic [511:0] coarse_result;
  logic [511:0] coarse_data;

  // fine rotation and merge stage
  logic         merge_valid;
  logic         merge_need_cell;
  logic         merge_first;
  logic         merge_last;
  logic [5:0]   merge_rotation;
  logic [5:0]   merge_empty;
  logic [511:0] fine_step1;
  logic [511:0] fine_step2;
  logic [511:0] fine_data;
  logic [63:0]  below_rotation;
  logic [63:0]  byte_from_tail;
  logic [511:0] merged_data;

  // header beat or the unsent tail of the previous cell
  logic [511:0] tail_data;
  logic         tail_clk;

  logic         joined_valid;
  logic [511:0] joined_data;
  logic         joined_first;
  logic         joined_last;
  logic [5:0]   joined_empty;

  // wait for the cell
  assign move = wait_valid & (~wait_need_cell | cell_available) & release_ok;
  assign cell_take = move & wait_need_cell;

  // control flops are reset so that no stream flag is unknown after a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= 1'b0;
      parked <= 1'b0;
      wait_need_cell <= 1'b0;
      wait_first <= 1'b0;
      wait_last <= 1'b0;
      wait_rotation <= 6'd0;
      wait_empty <= 6'd0;
    end else begin
      wait_valid <= issue | (wait_valid & ~move);
      parked <= wait_valid & ~move;

      // loaded whenever the stage is free, so that issue drives only the valid bit
      if (!wait_valid || move) begin
        wait_need_cell <= issue_need_cell;
        wait_first <= issue_first;
        wait_last <= issue_last;
        wait_rotation <= issue_rotation;
        wait_empty <= issue_empty;
      end
    end
  end

  // coarse rotation by whole eight-byte groups
  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid <= 1'b0;
      coarse_need_cell <= 1'b0;
      coarse_first <= 1'b0;
      coarse_last <= 1'b0;
      coarse_rotation <= 6'd0;
      coarse_empty <= 6'd0;
    end else begin
      coarse_valid <= move;
      coarse_need_cell <= wait_need_cell;
      coarse_first <= wait_first;
      coarse_last <= wait_last;
      coarse_rotation <= wait_rotation;
      coarse_empty <= wait_empty;
    end
  end

  assign coarse_step1 = coarse_rotation[3] ? {cell_data[447:0], cell_data[511:448]} : cell_data;
  assign coarse_step2 = coarse_rotation[4] ? {coarse_step1[383:0], coarse_step1[511:384]} : coarse_step1;
  assign coarse_result = coarse_rotation[5] ? {coarse_step2[255:0], coarse_step2[511:256]} : coarse_step2;

  always_ff @(posedge clk) begin
    coarse_data <= coarse_result;
  end

  // fine rotation by single bytes
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_need_cell <= 1'b0;
      merge_first <= 1'b0;
      merge_last <= 1'b0;
      merge_rotation <= 6'd0;
      merge_empty <= 6'd0;
    end else begin
      merge_valid <= coarse_valid;
      merge_need_cell <= coarse_need_cell;
      merge_first <= coarse_first;
      merge_last <= coarse_last;
      merge_rotation <= coarse_rotation;
      merge_empty <= coarse_empty;
    end
  end

  assign fine_step1 = merge_rotation[0] ? {coarse_data[503:0], coarse_data[511:504]} : coarse_data;
  assign fine_step2 = merge_rotation[1] ? {fine_step1[495:0], fine_step1[511:496]} : fine_step1;
  assign fine_data = merge_rotation[2] ? {fine_step2[479:0], fine_step2[511:480]} : fine_step2;

  // bytes below the rotation come from the tail, and a word without a cell is all tail
  assign below_rotation = ~({64{1'b1}} << merge_rotation);

  for (genvar index = 0; index < 64; index++) begin : g_byte
    assign byte_from_tail[index] = ~merge_need_cell | below_rotation[index];
    assign merged_data[index*8 +: 8] = byte_from_tail[index] ? tail_data[index*8 +: 8]
                                                              : fine_data[index*8 +: 8];
  end

  // a header beat replaces the tail, which is then never needed
  erj_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (store_data_valid | (merge_valid & merge_need_cell)),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= store_data_valid ? store_data : fine_data;
  end

  // merged word and lane output register
  always_ff @(posedge clk) begin
    if (reset) begin
      joined_valid <= 1'b0;
      joined_first <= 1'b0;
      joined_last <= 1'b0;
      joined_empty <= 6'd0;
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
      stream_last <= 1'b0;
      stream_empty <= 6'd0;
    end else begin
      joined_valid <= merge_valid;
      joined_first <= merge_first;
      joined_last <= merge_last;
      joined_empty <= merge_empty;
      stream_valid <= joined_valid;
      stream_first <= joined_first;
      stream_last <= joined_last;
      stream_empty <= joined_empty;
    end
    joined_data <= merged_data;
    stream_data <= joined_data;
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
      assert (!(issue && wait_valid && !move));
    end
  end

endmodule
