`timescale 1ps/1ps

module four_state_tb;

  localparam int LANES = 4;
  localparam int CONTROLS = 2 + 6 * LANES;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic skip_reset = 1'b0;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  always begin
    #1250 hclk = 1'b1;
    #1250 hclk = 1'b0;
  end

  // outputs under check
  wire [3:0]       header_ready;
  wire [3:0]       fetch_valid;
  wire [3:0]       stream_valid;
  wire [3:0]       stream_first;
  wire [3:0]       stream_last;
  wire [3:0][5:0]  stream_empty;
  wire             ahb_hreadyout;
  wire             ahb_hresp;

  // data outputs, free to be unknown
  wire [3:0][19:0]  fetch_pointer;
  wire [3:0][511:0] stream_data;
  wire [31:0]       ahb_hrdata;

  erj dut (
    .clk                    (clk),
    .hclk                   (hclk),
    .rst_n                  (rst_n),
    .hresetn                (hresetn),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                ('0),
    .scan_out               (),

    .header0_valid          (1'b0),
    .header0_ready          (header_ready[0]),
    .header0_data           ('0),
    .header0_last           (1'b0),
    .header0_lane           (2'd0),
    .header0_tag            (8'd0),
    .header0_length         (7'd0),
    .header0_drop           (1'b0),
    .header0_pointer        (20'd0),
    .header0_payload_length (14'd0),

    .header1_valid          (1'b0),
    .header1_ready          (header_ready[1]),
    .header1_data           ('0),
    .header1_last           (1'b0),
    .header1_lane           (2'd0),
    .header1_tag            (8'd0),
    .header1_length         (7'd0),
    .header1_drop           (1'b0),
    .header1_pointer        (20'd0),
    .header1_payload_length (14'd0),

    .header2_valid          (1'b0),
    .header2_ready          (header_ready[2]),
    .header2_data           ('0),
    .header2_last           (1'b0),
    .header2_lane           (2'd0),
    .header2_tag            (8'd0),
    .header2_length         (7'd0),
    .header2_drop           (1'b0),
    .header2_pointer        (20'd0),
    .header2_payload_length (14'd0),

    .header3_valid          (1'b0),
    .header3_ready          (header_ready[3]),
    .header3_data           ('0),
    .header3_last           (1'b0),
    .header3_lane           (2'd0),
    .header3_tag            (8'd0),
    .header3_length         (7'd0),
    .header3_drop           (1'b0),
    .header3_pointer        (20'd0),
    .header3_payload_length (14'd0),

    .payload0_valid         (1'b0),
    .payload0_data          ('0),
    .fetch0_valid           (fetch_valid[0]),
    .fetch0_pointer         (fetch_pointer[0]),
    .payload1_valid         (1'b0),
    .payload1_data          ('0),
    .fetch1_valid           (fetch_valid[1]),
    .fetch1_pointer         (fetch_pointer[1]),
    .payload2_valid         (1'b0),
    .payload2_data          ('0),
    .fetch2_valid           (fetch_valid[2]),
    .fetch2_pointer         (fetch_pointer[2]),
    .payload3_valid         (1'b0),
    .payload3_data          ('0),
    .fetch3_valid           (fetch_valid[3]),
    .fetch3_pointer         (fetch_pointer[3]),

    .ahb_hsel               (1'b0),
    .ahb_haddr              (12'd0),
    .ahb_htrans             (2'd0),
    .ahb_hwrite             (1'b0),
    .ahb_hsize              (3'd2),
    .ahb_hburst             (3'd0),
    .ahb_hprot              (4'b0011),
    .ahb_hwdata             (32'd0),
    .ahb_hready             (1'b1),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),

    .stream0_valid          (stream_valid[0]),
    .stream0_data           (stream_data[0]),
    .stream0_first          (stream_first[0]),
    .stream0_last           (stream_last[0]),
    .stream0_empty          (stream_empty[0]),
    .credit0_return         (1'b0),

    .stream1_valid          (stream_valid[1]),
    .stream1_data           (stream_data[1]),
    .stream1_first          (stream_first[1]),
    .stream1_last           (stream_last[1]),
    .stream1_empty          (stream_empty[1]),
    .credit1_return         (1'b0),

    .stream2_valid          (stream_valid[2]),
    .stream2_data           (stream_data[2]),
    .stream2_first          (stream_first[2]),
    .stream2_last           (stream_last[2]),
    .stream2_empty          (stream_empty[2]),
    .credit2_return         (1'b0),

    .stream3_valid          (stream_valid[3]),
    .stream3_data           (stream_data[3]),
    .stream3_first          (stream_first[3]),
    .stream3_last           (stream_last[3]),
    .stream3_empty          (stream_empty[3]),
    .credit3_return         (1'b0)
  );

  // record of unknown outputs
  string names [CONTROLS];
  logic [5:0] first_values [CONTROLS];
  int widths [CONTROLS];
  int first_cycles [CONTROLS];
  int unknown_cycles [CONTROLS];

  function automatic void note(int index, string name, logic [5:0] value, int width, int cycle);
    names[index] = name;
    widths[index] = width;
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_cycles[index] = cycle;
        first_values[index] = value;
      end
      unknown_cycles[index] = unknown_cycles[index] + 1;
    end
  endfunction

  task automatic inspect(int cycle);
    note(0, "ahb_hreadyout", {5'd0, ahb_hreadyout}, 1, cycle);
    note(1, "ahb_hresp", {5'd0, ahb_hresp}, 1, cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      note(2 + 6 * lane, $sformatf("header%0d_ready", lane), {5'd0, header_ready[lane]}, 1, cycle);
      note(3 + 6 * lane, $sformatf("fetch%0d_valid", lane), {5'd0, fetch_valid[lane]}, 1, cycle);
      note(4 + 6 * lane, $sformatf("stream%0d_valid", lane), {5'd0, stream_valid[lane]}, 1, cycle);
      note(5 + 6 * lane, $sformatf("stream%0d_first", lane), {5'd0, stream_first[lane]}, 1, cycle);
      note(6 + 6 * lane, $sformatf("stream%0d_last", lane), {5'd0, stream_last[lane]}, 1, cycle);
      note(7 + 6 * lane, $sformatf("stream%0d_empty", lane), stream_empty[lane], 6, cycle);
    end
  endtask

  // reset with both clocks running, then idle inputs
  initial begin
    int unknown;

    skip_reset = $test$plusargs("skip_reset");
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_cycles[index] = 0;
    end

    if (!skip_reset) begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    if (skip_reset)
      $display("four_state: reset skipped");
    else
      $display("four_state: reset held for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    // sample away from the clk edge, where zero-delay gates have settled
    repeat (SETTLE_CYCLES) @(negedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      inspect(SETTLE_CYCLES + cycle);
    end

    unknown = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        unknown++;
        if (widths[index] == 1)
          $display("four_state: unknown %s = %b from cycle %0d after release, in %0d of %0d cycles",
                   names[index], first_values[index][0], first_cycles[index], unknown_cycles[index], CHECK_CYCLES);
        else
          $display("four_state: unknown %s = %b from cycle %0d after release, in %0d of %0d cycles",
                   names[index], first_values[index], first_cycles[index], unknown_cycles[index], CHECK_CYCLES);
      end
    end
    $display("four_state: %0d of %0d control outputs unknown in cycles %0d to %0d after release",
             unknown, CONTROLS, SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES - 1);
    $display("four_state result: %s", unknown == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
