`timescale 1ps/1ps

module revb_lane_tb;

  localparam int CYCLES = 4000;
  localparam int RESET_CYCLES = 12;
  localparam int SECOND_RESET = 2000;
  localparam int RETURN_DELAY = 12;
  localparam int CREDITS = 24;

  logic clk = 1'b0;
  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // inputs, shared
  logic         reset;
  logic         header_valid;
  logic [511:0] header_data;
  logic         header_last;
  logic [7:0]   header_tag;
  logic [6:0]   header_length;
  logic         header_drop;
  logic [19:0]  header_pointer;
  logic [13:0]  header_payload_length;
  logic         payload_valid;
  logic [511:0] payload_data;
  logic         credit_return;
  logic         enable;
  logic [7:0]   credit_limit;
  logic         spare_in;
  logic         header_ahead;
  logic         skip_select;
  logic [11:0]  scan_in;

  // outputs of the RTL
  wire rtl_header_ready;
  wire [7:0] rtl_head_tag;
  wire rtl_fetch_valid;
  wire [19:0] rtl_fetch_pointer;
  wire rtl_stream_valid;
  wire [511:0] rtl_stream_data;
  wire rtl_stream_first;
  wire rtl_stream_last;
  wire [5:0] rtl_stream_empty;
  wire rtl_status_enabled;
  wire [6:0] rtl_status_occupancy;
  wire [7:0] rtl_status_cell_level;
  wire [31:0] rtl_status_packets;
  wire [31:0] rtl_status_dropped_headers;
  wire [31:0] rtl_status_dropped_cells;
  wire rtl_spare_out;

  // outputs of the gate netlist
  wire gates_header_ready;
  wire [7:0] gates_head_tag;
  wire gates_fetch_valid;
  wire [19:0] gates_fetch_pointer;
  wire gates_stream_valid;
  wire [511:0] gates_stream_data;
  wire gates_stream_first;
  wire gates_stream_last;
  wire [5:0] gates_stream_empty;
  wire gates_status_enabled;
  wire [6:0] gates_status_occupancy;
  wire [7:0] gates_status_cell_level;
  wire [31:0] gates_status_packets;
  wire [31:0] gates_status_dropped_headers;
  wire [31:0] gates_status_dropped_cells;
  wire gates_spare_out;

  erj_lane rtl_lane (
    .clk (clk), .reset (reset), .scan_en (1'b0), .test_mode (1'b0), .scan_in (scan_in), .scan_out (),
    .header_valid (header_valid), .header_data (header_data), .header_last (header_last),
    .header_tag (header_tag), .header_length (header_length), .header_drop (header_drop),
    .header_pointer (header_pointer), .header_payload_length (header_payload_length),
    .payload_valid (payload_valid), .payload_data (payload_data), .credit_return (credit_return),
    .enable (enable), .credit_limit (credit_limit), .spare_in (spare_in), .header_ahead (header_ahead), .skip_select (skip_select),
    .header_ready (rtl_header_ready), .head_tag (rtl_head_tag), .fetch_valid (rtl_fetch_valid),
    .fetch_pointer (rtl_fetch_pointer), .stream_valid (rtl_stream_valid), .stream_data (rtl_stream_data),
    .stream_first (rtl_stream_first), .stream_last (rtl_stream_last), .stream_empty (rtl_stream_empty),
    .status_enabled (rtl_status_enabled), .status_occupancy (rtl_status_occupancy),
    .status_cell_level (rtl_status_cell_level), .status_packets (rtl_status_packets),
    .status_dropped_headers (rtl_status_dropped_headers), .status_dropped_cells (rtl_status_dropped_cells),
    .spare_out (rtl_spare_out)
  );

  erj_lane_gates gate_lane (
    .clk (clk), .reset (reset), .scan_en (1'b0), .test_mode (1'b0), .scan_in (scan_in), .scan_out (),
    .header_valid (header_valid), .header_data (header_data), .header_last (header_last),
    .header_tag (header_tag), .header_length (header_length), .header_drop (header_drop),
    .header_pointer (header_pointer), .header_payload_length (header_payload_length),
    .payload_valid (payload_valid), .payload_data (payload_data), .credit_return (credit_return),
    .enable (enable), .credit_limit (credit_limit), .spare_in (spare_in), .header_ahead (header_ahead), .skip_select (skip_select),
    .header_ready (gates_header_ready), .head_tag (gates_head_tag), .fetch_valid (gates_fetch_valid),
    .fetch_pointer (gates_fetch_pointer), .stream_valid (gates_stream_valid),
    .stream_data (gates_stream_data), .stream_first (gates_stream_first), .stream_last (gates_stream_last),
    .stream_empty (gates_stream_empty), .status_enabled (gates_status_enabled),
    .status_occupancy (gates_status_occupancy), .status_cell_level (gates_status_cell_level),
    .status_packets (gates_status_packets), .status_dropped_headers (gates_status_dropped_headers),
    .status_dropped_cells (gates_status_dropped_cells), .spare_out (gates_spare_out)
  );

  // header beats in tag order, with drops, two-beat headers, payloads and stale tags
  typedef struct packed {
    logic [7:0]  tag;
    logic [6:0]  length;
    logic        drop;
    logic        last;
    logic [13:0] payload_length;
  } beat_t;

  logic [$bits(beat_t)-1:0] beats[$];
  beat_t front;
  logic [7:0] next_tag;
  int cycle;
  int compared;
  int mismatches;
  int unknown;
  int long_steps;
  int flag_sets;
  int stale_sent;
  logic [RETURN_DELAY-1:0] fetches;
  int credits_owed;
  logic taken;

  task automatic add_packet();
    beat_t beat;
    bit stale;
    stale = ($urandom_range(99) < 4);
    beat.tag = stale ? rtl_head_tag - 8'd30 : next_tag;
    beat.drop = ($urandom_range(99) < 45);
    beat.length = ($urandom_range(99) < 30) ? 7'(64 + $urandom_range(63)) : 7'($urandom_range(63));
    beat.payload_length = ($urandom_range(99) < 40) ? 14'($urandom_range(300)) : 14'd0;
    if (stale)
      stale_sent++;
    else
      next_tag++;
    if (beat.length[6]) begin
      beat.last = 1'b0;
      beats.push_back(beat);
    end
    beat.last = 1'b1;
    beats.push_back(beat);
  endtask

  function automatic int differ(input logic [511:0] expected, input logic [511:0] actual, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (expected[bit_index] !== 1'bx && expected[bit_index] !== actual[bit_index])
        return (actual[bit_index] === 1'bx) ? 2 : 1;
    end
    return 0;
  endfunction

  task automatic check(input string name, input logic [511:0] expected, input logic [511:0] actual, input int width);
    int result;
    result = differ(expected, actual, width);
    if (result == 1) begin
      mismatches++;
      if (mismatches <= 20)
        $display("revb_lane: cycle %0d %s rtl %0h gates %0h", cycle, name, expected, actual);
    end else if (result == 2) begin
      unknown++;
      if (unknown <= 5)
        $display("revb_lane: cycle %0d %s unknown in the gates, rtl %0h", cycle, name, expected);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    reset = 1'b1;
    header_valid = 1'b0;
    header_data = '0;
    header_last = 1'b0;
    header_tag = '0;
    header_length = '0;
    header_drop = 1'b0;
    header_pointer = '0;
    header_payload_length = '0;
    payload_valid = 1'b0;
    payload_data = '0;
    credit_return = 1'b0;
    enable = 1'b0;
    credit_limit = 8'(CREDITS);
    spare_in = 1'b0;
    header_ahead = 1'b0;
    skip_select = 1'b0;
    scan_in = '0;
    next_tag = 8'd0;
    fetches = '0;
    credits_owed = 0;
    taken = 1'b0;
    compared = 0;
    mismatches = 0;
    unknown = 0;
    long_steps = 0;
    flag_sets = 0;
    stale_sent = 0;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // outputs after the previous edge
      if (!reset && cycle > RESET_CYCLES + 2) begin
        compared++;
        check("header_ready", rtl_header_ready, gates_header_ready, 1);
        check("head_tag", rtl_head_tag, gates_head_tag, 8);
        check("fetch_valid", rtl_fetch_valid, gates_fetch_valid, 1);
        if (rtl_fetch_valid === 1'b1)
          check("fetch_pointer", rtl_fetch_pointer, gates_fetch_pointer, 20);
        check("stream_valid", rtl_stream_valid, gates_stream_valid, 1);
        if (rtl_stream_valid === 1'b1) begin
          check("stream_data", rtl_stream_data, gates_stream_data, 512);
          check("stream_first", rtl_stream_first, gates_stream_first, 1);
          check("stream_last", rtl_stream_last, gates_stream_last, 1);
          check("stream_empty", rtl_stream_empty, gates_stream_empty, 6);
        end
        check("status_enabled", rtl_status_enabled, gates_status_enabled, 1);
        check("status_occupancy", rtl_status_occupancy, gates_status_occupancy, 7);
        check("status_cell_level", rtl_status_cell_level, gates_status_cell_level, 8);
        check("status_packets", rtl_status_packets, gates_status_packets, 32);
        check("status_dropped_headers", rtl_status_dropped_headers, gates_status_dropped_headers, 32);
        check("status_dropped_cells", rtl_status_dropped_cells, gates_status_dropped_cells, 32);
        check("spare_out", rtl_spare_out, gates_spare_out, 1);
      end
      if (rtl_lane.u_head.advance === 1'b1 && rtl_lane.u_head.skip_next === 1'b1)
        long_steps++;
      if (mismatches + unknown >= 40)
        break;

      // a second reset while the flag may be set
      reset = (cycle < RESET_CYCLES) || (cycle >= SECOND_RESET && cycle < SECOND_RESET + 3);
      if (reset) begin
        beats.delete();
        header_valid = 1'b0;
        fetches = '0;
        credits_owed = 0;
        taken = 1'b0;
        continue;
      end
      enable = 1'b1;

      // The header link holds a beat until it is taken, and the two beats of a header come
      // back to back. Ready is registered, so its value now is the one that the next edge sees.
      if (taken)
        void'(beats.pop_front());
      while (beats.size() < 4)
        add_packet();
      header_valid = (taken && !header_last) || (header_valid && !taken) || ($urandom_range(99) < 85);
      front = beats[0];
      header_tag = front.tag;
      header_length = front.length;
      header_drop = front.drop;
      header_last = front.last;
      header_payload_length = front.payload_length;
      if (taken || !header_valid)
        header_pointer = 20'($urandom);
      if (taken || !header_valid)
        for (int word = 0; word < 16; word++)
          header_data[32 * word +: 32] = $urandom;
      taken = header_valid && rtl_header_ready === 1'b1;

      // cells return a fixed time after their fetch, and credits a random time after a word
      fetches = {fetches[RETURN_DELAY-2:0], rtl_fetch_valid === 1'b1};
      payload_valid = fetches[RETURN_DELAY-1];
      for (int word = 0; word < 16; word++)
        payload_data[32 * word +: 32] = $urandom;
      if (rtl_stream_valid === 1'b1)
        credits_owed++;
      credit_return = (credits_owed > 0) && ($urandom_range(99) < 70);
      if (credit_return)
        credits_owed--;

      // the flag's clear, a header waiting ahead in the intake, and the select that revision B leaves unread
      if (rtl_spare_out === 1'b1 && !spare_in)
        flag_sets++;
      spare_in = ($urandom_range(99) < 3);
      header_ahead = ($urandom_range(99) < 2);
      skip_select = $urandom_range(1);
      scan_in = 12'($urandom);
    end

    $display("revb_lane: %0d cycles compared, %0d mismatches, %0d unknown in the gates", compared, mismatches, unknown);
    $display("revb_lane: %0d long steps, %0d cycles with the flag set, %0d stale headers, %0d packets",
             long_steps, flag_sets, stale_sent, rtl_status_packets);
    if (mismatches > 0 || unknown > 0)
      $display("revb_lane result: FAIL");
    else if (long_steps == 0 || flag_sets == 0)
      $display("revb_lane result: UNEXERCISED");
    else
      $display("revb_lane result: PASS");
    $finish;
  end

endmodule
