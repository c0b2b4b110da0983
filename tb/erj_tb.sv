module erj_tb;
  import erj_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int PIPES = 4;
  localparam int PACKETS_MAX = 16384;
  localparam int ERRORS_MAX = 20;
  // a CONTROL write is taken once 4 clk plus 3 hclk cycles have passed since rst_n rose
  localparam int CONTROL_SETTLE_CYCLES = 16;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  real period_ns = 0.943;
  real clock_high_ns;
  real clock_low_ns;
  string test_name = "workload";

  // design inputs
  logic                   header_valid [PIPES];
  logic [511:0]           header_data [PIPES];
  logic                   header_last [PIPES];
  logic [1:0]             header_lane [PIPES];
  logic [7:0]             header_tag [PIPES];
  logic [6:0]             header_length [PIPES];
  logic                   header_drop [PIPES];
  logic [19:0]            header_pointer [PIPES];
  logic [13:0]            header_payload_length [PIPES];
  logic                   payload_valid [LANES];
  logic [511:0]           payload_data [LANES];
  logic                   credit_return [LANES];
  logic                   ahb_hsel = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [2:0]             ahb_hburst = '0;
  logic [3:0]             ahb_hprot = 4'b0011;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // design outputs
  logic                   header_ready [PIPES];
  logic                   fetch_valid [LANES];
  logic [19:0]            fetch_pointer [LANES];
  logic                   stream_valid [LANES];
  logic [511:0]           stream_data [LANES];
  logic                   stream_first [LANES];
  logic                   stream_last [LANES];
  logic [5:0]             stream_empty [LANES];
  logic                   ahb_hreadyout;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  erj dut (
    .clk                    (clk),
    .hclk                   (hclk),
    .rst_n                  (rst_n),
    .hresetn                (hresetn),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .header0_valid          (header_valid[0]),
    .header0_ready          (header_ready[0]),
    .header0_data           (header_data[0]),
    .header0_last           (header_last[0]),
    .header0_lane           (header_lane[0]),
    .header0_tag            (header_tag[0]),
    .header0_length         (header_length[0]),
    .header0_drop           (header_drop[0]),
    .header0_pointer        (header_pointer[0]),
    .header0_payload_length (header_payload_length[0]),
    .header1_valid          (header_valid[1]),
    .header1_ready          (header_ready[1]),
    .header1_data           (header_data[1]),
    .header1_last           (header_last[1]),
    .header1_lane           (header_lane[1]),
    .header1_tag            (header_tag[1]),
    .header1_length         (header_length[1]),
    .header1_drop           (header_drop[1]),
    .header1_pointer        (header_pointer[1]),
    .header1_payload_length (header_payload_length[1]),
    .header2_valid          (header_valid[2]),
    .header2_ready          (header_ready[2]),
    .header2_data           (header_data[2]),
    .header2_last           (header_last[2]),
    .header2_lane           (header_lane[2]),
    .header2_tag            (header_tag[2]),
    .header2_length         (header_length[2]),
    .header2_drop           (header_drop[2]),
    .header2_pointer        (header_pointer[2]),
    .header2_payload_length (header_payload_length[2]),
    .header3_valid          (header_valid[3]),
    .header3_ready          (header_ready[3]),
    .header3_data           (header_data[3]),
    .header3_last           (header_last[3]),
    .header3_lane           (header_lane[3]),
    .header3_tag            (header_tag[3]),
    .header3_length         (header_length[3]),
    .header3_drop           (header_drop[3]),
    .header3_pointer        (header_pointer[3]),
    .header3_payload_length (header_payload_length[3]),
    .payload0_valid         (payload_valid[0]),
    .payload0_data          (payload_data[0]),
    .fetch0_valid           (fetch_valid[0]),
    .fetch0_pointer         (fetch_pointer[0]),
    .payload1_valid         (payload_valid[1]),
    .payload1_data          (payload_data[1]),
    .fetch1_valid           (fetch_valid[1]),
    .fetch1_pointer         (fetch_pointer[1]),
    .payload2_valid         (payload_valid[2]),
    .payload2_data          (payload_data[2]),
    .fetch2_valid           (fetch_valid[2]),
    .fetch2_pointer         (fetch_pointer[2]),
    .payload3_valid         (payload_valid[3]),
    .payload3_data          (payload_data[3]),
    .fetch3_valid           (fetch_valid[3]),
    .fetch3_pointer         (fetch_pointer[3]),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hburst             (ahb_hburst),
    .ahb_hprot              (ahb_hprot),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .stream0_valid          (stream_valid[0]),
    .stream0_data           (stream_data[0]),
    .stream0_first          (stream_first[0]),
    .stream0_last           (stream_last[0]),
    .stream0_empty          (stream_empty[0]),
    .credit0_return         (credit_return[0]),
    .stream1_valid          (stream_valid[1]),
    .stream1_data           (stream_data[1]),
    .stream1_first          (stream_first[1]),
    .stream1_last           (stream_last[1]),
    .stream1_empty          (stream_empty[1]),
    .credit1_return         (credit_return[1]),
    .stream2_valid          (stream_valid[2]),
    .stream2_data           (stream_data[2]),
    .stream2_first          (stream_first[2]),
    .stream2_last           (stream_last[2]),
    .stream2_empty          (stream_empty[2]),
    .credit2_return         (credit_return[2]),
    .stream3_valid          (stream_valid[3]),
    .stream3_data           (stream_data[3]),
    .stream3_first          (stream_first[3]),
    .stream3_last           (stream_last[3]),
    .stream3_empty          (stream_empty[3]),
    .credit3_return         (credit_return[3])
  );

  // packet table
  int          packet_count = 0;
  int          packet_lane [PACKETS_MAX];
  int          packet_sequence [PACKETS_MAX];
  logic [7:0]  packet_tag [PACKETS_MAX];
  int          packet_length [PACKETS_MAX];
  int          packet_payload [PACKETS_MAX];
  logic [19:0] packet_pointer [PACKETS_MAX];
  bit          packet_drop [PACKETS_MAX];
  bit          packet_stale [PACKETS_MAX];
  bit          packet_early [PACKETS_MAX];
  logic [1023:0] packet_header [PACKETS_MAX];
  bit          packet_accepted [PACKETS_MAX];
  int          packet_accepted_cycle [PACKETS_MAX];
  int          packet_cell_cycle [PACKETS_MAX];

  // lane state since the last core reset
  int          lane_order [LANES][$];
  int          lane_accepted_prefix [LANES];
  logic [19:0] lane_next_pointer [LANES];
  int          expect_position [LANES];
  int          expect_word [LANES];
  bit          expect_after_drop [LANES];
  int          fetch_position [LANES];
  int          fetch_cell [LANES];
  int          packets_done [LANES];
  int          last_done_cycle [LANES];

  // pipe senders
  int          pipe_queue [PIPES][$];
  int          pipe_release [PIPES][$];
  int          pipe_packet [PIPES];
  int          pipe_beat [PIPES];
  bit          pipe_presenting [PIPES];
  int          pipe_idle_percent [PIPES];

  // packet buffers
  int          buffer_due [LANES][$];
  logic [19:0] buffer_pointer [LANES][$];
  int          buffer_packet [LANES][$];
  int          buffer_cell [LANES][$];
  int          buffer_last_due [LANES];
  int          latency_low [LANES];
  int          latency_high [LANES];
  int          spurious_pending [LANES];
  int          old_cells_after_reset [LANES];
  int          old_cells_late [LANES];
  int          reset_release_cycle = -1;

  // stray cells
  int          stray_cycle [LANES];
  logic [511:0] stray_data [LANES];
  int          stray_sent_cycle [LANES];
  int          next_cell_latency [LANES];
  bit          request_watch [LANES];
  int          request_cycle [LANES];

  // receivers
  int          held [LANES];
  int          capacity [LANES];
  int          consume_percent [LANES];
  int          consume_allow [LANES];
  int          spurious_credits [LANES];
  int          credit_delay [LANES];
  int          credit_due [LANES][$];
  bit          words_allowed [LANES];
  int          disable_deadline [LANES];
  int          received [LANES];

  // CONTROL as written, all four lanes of which cross with every write
  bit          control_enable [LANES];
  int          control_limit [LANES];

  // next inputs, applied on the falling edge
  logic        next_header_valid [PIPES];
  logic [511:0] next_header_data [PIPES];
  logic        next_header_last [PIPES];
  logic [1:0]  next_header_lane [PIPES];
  logic [7:0]  next_header_tag [PIPES];
  logic [6:0]  next_header_length [PIPES];
  logic        next_header_drop [PIPES];
  logic [19:0] next_header_pointer [PIPES];
  logic [13:0] next_header_payload_length [PIPES];
  logic        next_payload_valid [LANES];
  logic [511:0] next_payload_data [LANES];
  logic        next_credit_return [LANES];

  // measurement
  int          cycle = 0;
  int          watchdog_cycles = 20000;
  int          watchdog_base = 0;
  int          errors = 0;
  bit          judging = 1'b0;
  bit          fabric_judging = 1'b0;
  int          window_start = -1;
  int          window_end = -1;
  int          window_words [LANES];
  int          window_gap [LANES];
  bit          latency_enable = 1'b0;
  int          latency_worst = 0;
  int          latency_samples = 0;
  bit          reference_run = 1'b0;
  int          reference_expected [LANES][$];
  logic [524:0] reference_out [16384];

  // reporting
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // loops over wide data stay rolled, because unrolled they make the bench very slow to compile

  // cell content
  function automatic logic [511:0] cell_data(input logic [19:0] pointer);
    logic [511:0] data;
    int base;
    base = int'(pointer[7:0]) + 3 * int'(pointer[15:8]) + 5 * int'(pointer[19:16]);
    for (int j = 0; j < 64; j++) begin
      /* verilator unroll_disable */
      data[8*j +: 8] = 8'((base + 11 * j) % 256);
    end
    return data;
  endfunction

  function automatic int cells_of(input int id);
    return (packet_payload[id] + 63) / 64;
  endfunction

  function automatic int words_of(input int id);
    return (packet_length[id] + packet_payload[id] + 63) / 64;
  endfunction

  function automatic logic [511:0] random_word();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      /* verilator unroll_disable */
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic logic [1023:0] random_header();
    return {random_word(), random_word()};
  endfunction

  // packet word from header bytes and consecutive cells
  function automatic logic [511:0] packet_word(input logic [1023:0] header, input int length, input int payload,
                                               input logic [19:0] pointer, input int word);
    logic [511:0] data;
    int position;
    int offset;
    logic [511:0] cell_word;
    int cell_index;
    data = '0;
    cell_index = -1;
    for (int j = 0; j < 64; j++) begin
      /* verilator unroll_disable */
      position = 64 * word + j;
      if (position < length) begin
        data[8*j +: 8] = header[8*position +: 8];
      end else if (position < length + payload) begin
        offset = position - length;
        if (offset / 64 != cell_index) begin
          cell_index = offset / 64;
          cell_word = cell_data(pointer + 20'(cell_index));
        end
        data[8*j +: 8] = cell_word[8*(offset % 64) +: 8];
      end
    end
    return data;
  endfunction

  // first differing byte below a count, or -1
  function automatic int first_difference(input logic [511:0] seen, input logic [511:0] expected, input int count);
    for (int j = 0; j < count; j++) begin
      /* verilator unroll_disable */
      if (seen[8*j +: 8] !== expected[8*j +: 8])
        return j;
    end
    return -1;
  endfunction

  // packet creation
  function automatic int new_packet(input int lane, input int length, input int payload, input bit drop);
    int id;
    id = packet_count++;
    if (id >= PACKETS_MAX)
      $fatal(1, "packet table full");
    packet_lane[id] = lane;
    packet_sequence[id] = lane_order[lane].size();
    packet_tag[id] = 8'(packet_sequence[id]);
    packet_length[id] = length;
    packet_payload[id] = payload;
    packet_pointer[id] = lane_next_pointer[lane];
    lane_next_pointer[lane] = lane_next_pointer[lane] + 20'((payload + 63) / 64);
    packet_drop[id] = drop;
    packet_stale[id] = 1'b0;
    packet_early[id] = 1'b0;
    packet_header[id] = random_header();
    packet_accepted[id] = 1'b0;
    packet_accepted_cycle[id] = -1;
    packet_cell_cycle[id] = -1;
    lane_order[lane].push_back(id);
    return id;
  endfunction

  // a header whose tag is behind the head, so it is discarded
  function automatic int new_stale(input int lane, input logic [7:0] tag, input int length, input int payload);
    int id;
    id = packet_count++;
    if (id >= PACKETS_MAX)
      $fatal(1, "packet table full");
    packet_lane[id] = lane;
    packet_sequence[id] = -1;
    packet_tag[id] = tag;
    packet_length[id] = length;
    packet_payload[id] = payload;
    packet_pointer[id] = 20'h80000 ^ lane_next_pointer[lane];
    packet_drop[id] = 1'b0;
    packet_stale[id] = 1'b1;
    packet_early[id] = 1'b0;
    packet_header[id] = random_header();
    packet_accepted[id] = 1'b0;
    packet_accepted_cycle[id] = -1;
    packet_cell_cycle[id] = -1;
    return id;
  endfunction

  function automatic int random_packet(input int lane, input int length_high, input int payload_high, input int drop_percent);
    return new_packet(lane, random_range(1, length_high), random_range(0, payload_high), chance(drop_percent));
  endfunction

  // a packet of exactly one word, with or without payload
  function automatic int one_word_packet(input int lane);
    int length;
    length = random_range(1, 64);
    return new_packet(lane, length, chance(50) ? random_range(0, 64 - length) : 0, 1'b0);
  endfunction

  task automatic send(input int pipe, input int id, input int release_cycle = 0);
    pipe_queue[pipe].push_back(id);
    pipe_release[pipe].push_back(release_cycle);
  endtask

  // present ids in key order, each on a random pipe or its lane's pipe
  task automatic send_sorted(ref longint keyed[$], input bit random_pipe);
    int id;
    keyed.sort();
    foreach (keyed[i]) begin
      id = int'(keyed[i] % longint'(PACKETS_MAX));
      send(random_pipe ? random_range(0, PIPES - 1) : packet_lane[id], id);
    end
    keyed.delete();
  endtask

  // the core side starts over after a core reset
  task automatic flush_core();
    for (int p = 0; p < PIPES; p++) begin
      pipe_queue[p].delete();
      pipe_release[p].delete();
      pipe_presenting[p] = 1'b0;
      pipe_packet[p] = -1;
      next_header_valid[p] = 1'b0;
    end
    for (int k = 0; k < LANES; k++) begin
      lane_order[k].delete();
      lane_accepted_prefix[k] = 0;
      expect_position[k] = 0;
      expect_word[k] = 0;
      expect_after_drop[k] = 1'b0;
      fetch_position[k] = 0;
      fetch_cell[k] = 0;
      packets_done[k] = 0;
      last_done_cycle[k] = -1;
      received[k] = 0;
      words_allowed[k] = 1'b0;
      disable_deadline[k] = -1;
      for (int i = 0; i < buffer_packet[k].size(); i++)
        buffer_packet[k][i] = -2;
      old_cells_after_reset[k] = 0;
      old_cells_late[k] = 0;
    end
  endtask

  function automatic bit lane_drained(input int lane);
    for (int i = expect_position[lane]; i < lane_order[lane].size(); i++)
      if (!packet_drop[lane_order[lane][i]])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit pipes_idle();
    for (int p = 0; p < PIPES; p++)
      if (pipe_queue[p].size() != 0 || pipe_presenting[p])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_drained();
    if (!pipes_idle())
      return 1'b0;
    for (int k = 0; k < LANES; k++)
      if (!lane_drained(k))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit, input string label);
    int start;
    start = cycle;
    while (!all_drained()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        for (int k = 0; k < LANES; k++)
          $display("lane %0d: %0d of %0d packets out, %0d words held, pipes idle %0d", k, expect_position[k],
                   lane_order[k].size(), held[k], pipes_idle());
        fail($sformatf("%s: traffic not drained after %0d cycles", label, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(input int id, input int limit);
    int start;
    start = cycle;
    while (!packet_accepted[id]) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("header lane %0d tag %0d not accepted after %0d cycles", packet_lane[id], packet_tag[id], limit));
        finish_run();
      end
    end
  endtask

  // AHB-Lite master
  task automatic ahb_address(input bit select, input logic [1:0] trans, input bit write, input logic [11:0] address,
                             input logic [2:0] size);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    ahb_hburst = chance(50) ? 3'd0 : 3'd1;
    ahb_hprot = 4'($urandom);
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'($urandom);
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    @(negedge hclk);
    ahb_address(1'b1, 2'b10, 1'b1, address, size);
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = data;
    @(posedge hclk);
    #0.1;
    ahb_hwdata = $urandom;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_address(1'b1, 2'b10, 1'b0, address, 3'd2);
    @(negedge hclk);
    ahb_idle();
    @(posedge hclk);
    data = ahb_hrdata;
  endtask

  // a write whose data phase overlaps the read's address phase
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_address(1'b1, 2'b10, 1'b1, address, 3'd2);
    @(negedge hclk);
    ahb_hwdata = data;
    ahb_address(1'b1, 2'b10, 1'b0, address, 3'd2);
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = $urandom;
    @(posedge hclk);
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_read_pair(input logic [11:0] first_address, input logic [11:0] second_address,
                               output logic [31:0] first_data, output logic [31:0] second_data);
    @(negedge hclk);
    ahb_address(1'b1, 2'b10, 1'b0, first_address, 3'd2);
    @(negedge hclk);
    ahb_address(1'b1, 2'b10, 1'b0, second_address, 3'd2);
    @(posedge hclk);
    first_data = ahb_hrdata;
    @(negedge hclk);
    ahb_idle();
    @(posedge hclk);
    second_data = ahb_hrdata;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string label);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", label, address, value,
                     expected, mask));
  endtask

  function automatic logic [11:0] lane_register(input int lane, input int offset);
    return 12'(32'h100 + 32'h20 * lane + offset);
  endfunction

  // The receiver holds as many words as the limit allows. A lower limit binds it only once the
  // handshake has carried it across. Unused CONTROL bits carry noise.
  task automatic set_control(input int lane, input bit enable, input int limit);
    bit lowered;
    control_enable[lane] = enable;
    control_limit[lane] = limit;
    for (int k = 0; k < LANES; k++) begin
      if (control_enable[k]) begin
        words_allowed[k] = 1'b1;
        disable_deadline[k] = -1;
      end
      if (control_limit[k] > capacity[k])
        capacity[k] = control_limit[k];
    end
    ahb_write(lane_register(lane, 0), {16'($urandom), 8'(limit), 7'($urandom), enable});
    lowered = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (!control_enable[k] && words_allowed[k]) begin
        words_allowed[k] = 1'b0;
        disable_deadline[k] = cycle + 64;
      end
      lowered |= control_limit[k] < capacity[k];
    end
    if (lowered) begin
      wait_cycles(64);
      for (int k = 0; k < LANES; k++)
        capacity[k] = control_limit[k];
    end
  endtask

  task automatic settle_status();
    wait_cycles(150);
  endtask

  task automatic check_counters(input int lane, input int packets, input int dropped_headers, input int dropped_cells,
                                input string label);
    check_register(lane_register(lane, 8), packets, '1, $sformatf("%s lane %0d PACKETS", label, lane));
    check_register(lane_register(lane, 12), dropped_headers, '1, $sformatf("%s lane %0d DROPPED_HEADERS", label, lane));
    check_register(lane_register(lane, 16), dropped_cells, '1, $sformatf("%s lane %0d DROPPED_CELLS", label, lane));
  endtask

  function automatic int dropped_in_order(input int lane);
    int count;
    count = 0;
    foreach (lane_order[lane][i])
      count += packet_drop[lane_order[lane][i]];
    return count;
  endfunction

  // PACKETS of every lane from the end of a core reset, the old count until the reset state arrives
  task automatic read_packets_after_core_reset(input int old_packets [LANES], input int sweeps);
    logic [31:0] value;
    bit reset_seen [LANES];
    string seen [LANES];
    for (int k = 0; k < LANES; k++) begin
      reset_seen[k] = 1'b0;
      seen[k] = "";
    end
    for (int sweep = 0; sweep < sweeps; sweep++)
      for (int k = 0; k < LANES; k++) begin
        ahb_read(lane_register(k, 8), value);
        seen[k] = {seen[k], $sformatf(" %0d", value)};
        if (value == 0)
          reset_seen[k] = 1'b1;
        else if (int'(value) != old_packets[k] || reset_seen[k])
          fail($sformatf("core reset: lane %0d PACKETS reads%s, expected %0d until the reset state, then 0", k,
                         seen[k], old_packets[k]));
      end
    for (int k = 0; k < LANES; k++)
      $display("core reset: lane %0d PACKETS reads%s", k, seen[k]);
  endtask

  // PACKETS of every lane from the end of a fabric reset, 0 until the first snapshot
  task automatic read_packets_after_fabric_reset(input int old_packets [LANES], input int sweeps);
    logic [31:0] value;
    int last [LANES];
    string seen [LANES];
    for (int k = 0; k < LANES; k++) begin
      last[k] = 0;
      seen[k] = "";
    end
    for (int sweep = 0; sweep < sweeps; sweep++)
      for (int k = 0; k < LANES; k++) begin
        ahb_read(lane_register(k, 8), value);
        seen[k] = {seen[k], $sformatf(" %0d", value)};
        if (value == 0 ? last[k] != 0 : (int'(value) < old_packets[k] || int'(value) < last[k]
                                         || int'(value) > packets_done[k]))
          fail($sformatf("fabric reset: lane %0d PACKETS reads%s, expected 0 until a snapshot, then %0d to %0d", k,
                         seen[k], old_packets[k] > last[k] ? old_packets[k] : last[k], packets_done[k]));
        last[k] = int'(value);
      end
    for (int k = 0; k < LANES; k++)
      $display("fabric reset: lane %0d PACKETS reads%s", k, seen[k]);
  endtask

  // clocks
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clock_high_ns = (period_ps / 2) / 1000.0;
    clock_low_ns = (period_ps - period_ps / 2) / 1000.0;
    #0.2;
    forever begin
      #(clock_low_ns);
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #0.7;
    forever begin
      #1.25;
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
    end
  end

  // inputs change on the falling edge, away from every sampling edge
  always @(negedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      header_valid[p] <= next_header_valid[p];
      header_data[p] <= next_header_data[p];
      header_last[p] <= next_header_last[p];
      header_lane[p] <= next_header_lane[p];
      header_tag[p] <= next_header_tag[p];
      header_length[p] <= next_header_length[p];
      header_drop[p] <= next_header_drop[p];
      header_pointer[p] <= next_header_pointer[p];
      header_payload_length[p] <= next_header_payload_length[p];
    end
    for (int k = 0; k < LANES; k++) begin
      payload_valid[k] <= next_payload_valid[k];
      payload_data[k] <= next_payload_data[k];
      credit_return[k] <= next_credit_return[k];
    end
  end

  // stream monitor and scoreboard
  task automatic check_word(input int lane);
    int id;
    int words;
    int total;
    int start;
    logic [511:0] expected;
    logic [5:0] empty;
    int difference;

    assert (rst_n)
      else fail($sformatf("lane %0d stream word while rst_n is low", lane));
    if (!words_allowed[lane] && (disable_deadline[lane] < 0 || cycle > disable_deadline[lane]))
      fail($sformatf("lane %0d stream word while the lane is disabled", lane));
    if (held[lane] >= capacity[lane])
      fail($sformatf("lane %0d receiver overrun: %0d words held, credit limit %0d", lane, held[lane], capacity[lane]));
    held[lane]++;
    received[lane]++;
    if (cycle >= window_start && cycle < window_end) begin
      if (window_words[lane] < cycle - window_start && window_gap[lane] < 0)
        window_gap[lane] = window_start + window_words[lane];
      window_words[lane]++;
    end

    while (expect_position[lane] < lane_order[lane].size() && packet_drop[lane_order[lane][expect_position[lane]]]) begin
      expect_position[lane]++;
      expect_after_drop[lane] = 1'b1;
    end
    if (expect_position[lane] >= lane_order[lane].size()) begin
      fail($sformatf("lane %0d unexpected word, first %0b last %0b, data[63:0] 0x%016h", lane, stream_first[lane],
                     stream_last[lane], stream_data[lane][63:0]));
      return;
    end
    id = lane_order[lane][expect_position[lane]];
    words = words_of(id);
    total = packet_length[id] + packet_payload[id];
    expected = packet_word(packet_header[id], packet_length[id], packet_payload[id], packet_pointer[id],
                           expect_word[lane]);
    empty = (expect_word[lane] == words - 1) ? 6'(64 * words - total) : 6'd0;

    if (stream_first[lane] !== (expect_word[lane] == 0) || stream_last[lane] !== (expect_word[lane] == words - 1)
        || stream_empty[lane] !== empty)
      fail($sformatf("lane %0d tag %0d word %0d of %0d: first %0b last %0b empty %0d, expected %0b %0b %0d", lane,
                     packet_tag[id], expect_word[lane], words, stream_first[lane], stream_last[lane],
                     stream_empty[lane], expect_word[lane] == 0, expect_word[lane] == words - 1, empty));
    difference = first_difference(stream_data[lane], expected,
                                  total - 64 * expect_word[lane] < 64 ? total - 64 * expect_word[lane] : 64);
    if (difference >= 0)
      fail($sformatf("lane %0d tag %0d (L %0d P %0d) word %0d byte %0d is 0x%02h, expected 0x%02h", lane,
                     packet_tag[id], packet_length[id], packet_payload[id], expect_word[lane], difference,
                     stream_data[lane][8*difference +: 8], expected[8*difference +: 8]));

    if (reference_run)
      check_reference_word(lane);

    // latency of a packet that meets an idle lane
    if (expect_word[lane] == 0 && latency_enable) begin
      start = packet_accepted_cycle[id];
      if (packet_length[id] < 64 && packet_payload[id] > 0 && packet_cell_cycle[id] > start)
        start = packet_cell_cycle[id];
      if (!expect_after_drop[lane] && last_done_cycle[lane] <= start && start >= 0) begin
        latency_samples++;
        if (cycle - start > latency_worst)
          latency_worst = cycle - start;
      end
    end

    expect_word[lane]++;
    if (expect_word[lane] == words) begin
      expect_word[lane] = 0;
      expect_position[lane]++;
      expect_after_drop[lane] = 1'b0;
      packets_done[lane]++;
      last_done_cycle[lane] = cycle;
    end
  endtask

  task automatic check_reference_word(input int lane);
    logic [524:0] line;
    int total;
    int index;
    int difference;
    if (reference_expected[lane].size() == 0) begin
      fail($sformatf("lane %0d word beyond the reference output", lane));
      return;
    end
    index = reference_expected[lane].pop_front();
    line = reference_out[index];
    if (stream_first[lane] !== line[519] || stream_last[lane] !== line[518] || stream_empty[lane] !== line[517:512])
      fail($sformatf("lane %0d reference line %0d: first %0b last %0b empty %0d, expected %0b %0b %0d", lane, index,
                     stream_first[lane], stream_last[lane], stream_empty[lane], line[519], line[518], line[517:512]));
    total = line[518] ? 64 - int'(line[517:512]) : 64;
    difference = first_difference(stream_data[lane], line[511:0], total);
    if (difference >= 0)
      fail($sformatf("lane %0d reference line %0d byte %0d is 0x%02h, expected 0x%02h", lane, index, difference,
                     stream_data[lane][8*difference +: 8], line[8*difference +: 8]));
  endtask

  // fetch requests in tag order, cells of dropped headers never
  task automatic check_fetch(input int lane);
    int id;
    int latency;
    int due;
    assert (rst_n)
      else fail($sformatf("lane %0d fetch request while rst_n is low", lane));
    assert (!$isunknown(fetch_pointer[lane]))
      else fail($sformatf("lane %0d fetch pointer unknown", lane));
    while (fetch_position[lane] < lane_order[lane].size()
           && (packet_drop[lane_order[lane][fetch_position[lane]]] || cells_of(lane_order[lane][fetch_position[lane]]) == 0))
      fetch_position[lane]++;
    id = -1;
    if (fetch_position[lane] >= lane_order[lane].size()) begin
      fail($sformatf("lane %0d unexpected fetch of pointer 0x%05h", lane, fetch_pointer[lane]));
    end else begin
      id = lane_order[lane][fetch_position[lane]];
      if (fetch_pointer[lane] !== packet_pointer[id] + 20'(fetch_cell[lane]))
        fail($sformatf("lane %0d fetch of pointer 0x%05h, expected 0x%05h (tag %0d cell %0d)", lane,
                       fetch_pointer[lane], packet_pointer[id] + 20'(fetch_cell[lane]), packet_tag[id],
                       fetch_cell[lane]));
      assert (packet_accepted[id])
        else fail($sformatf("lane %0d fetch for tag %0d before its header was accepted", lane, packet_tag[id]));
    end
    buffer_pointer[lane].push_back(fetch_pointer[lane]);
    buffer_packet[lane].push_back(id);
    buffer_cell[lane].push_back(fetch_cell[lane]);
    // a stray cell still to come would meet this request, so it is dropped
    if (request_watch[lane]) begin
      request_watch[lane] = 1'b0;
      request_cycle[lane] = cycle;
      stray_cycle[lane] = -1;
    end
    latency = buffer_last_due[lane] == 0 ? RETURN_LATENCY : random_range(latency_low[lane], latency_high[lane]);
    if (next_cell_latency[lane] > 0) begin
      latency = next_cell_latency[lane];
      next_cell_latency[lane] = 0;
    end
    due = cycle + latency;
    if (due <= buffer_last_due[lane])
      due = buffer_last_due[lane] + 1;
    buffer_due[lane].push_back(due);
    buffer_last_due[lane] = due;
    if (id >= 0) begin
      fetch_cell[lane]++;
      if (fetch_cell[lane] == cells_of(id)) begin
        fetch_cell[lane] = 0;
        fetch_position[lane]++;
      end
    end
  endtask

  // packet buffer answering requests in order
  task automatic drive_payload(input int lane);
    int id;
    next_payload_valid[lane] = 1'b0;
    next_payload_data[lane] = {16{$urandom}};
    if (buffer_due[lane].size() != 0 && buffer_due[lane][0] == cycle + 1) begin
      void'(buffer_due[lane].pop_front());
      next_payload_valid[lane] = 1'b1;
      next_payload_data[lane] = cell_data(buffer_pointer[lane].pop_front());
      id = buffer_packet[lane].pop_front();
      if (buffer_cell[lane].pop_front() == 0 && id >= 0)
        packet_cell_cycle[id] = cycle + 1;
      // Cells of requests from before a core reset are dropped. Those arriving more than 8 cycles after
      // rst_n rises must also be counted, as the reset has passed the synchronizer and registers by then.
      if (id == -2 && reset_release_cycle >= 0 && cycle + 1 >= reset_release_cycle) begin
        old_cells_after_reset[lane]++;
        if (cycle + 1 > reset_release_cycle + 8)
          old_cells_late[lane]++;
      end
      if (stray_cycle[lane] == cycle + 1) begin
        fail($sformatf("lane %0d stray cell meets a requested cell, not sent", lane));
        stray_cycle[lane] = -1;
      end
    end else if (stray_cycle[lane] == cycle + 1) begin
      stray_cycle[lane] = -1;
      stray_sent_cycle[lane] = cycle + 1;
      next_payload_valid[lane] = 1'b1;
      next_payload_data[lane] = stray_data[lane];
    end else if (spurious_pending[lane] > 0 && buffer_due[lane].size() == 0) begin
      spurious_pending[lane]--;
      next_payload_valid[lane] = 1'b1;
      next_payload_data[lane] = random_word();
    end
  endtask

  // header senders
  task automatic drive_header(input int pipe);
    int id;
    int lane;
    bit ready;

    ready = header_ready[pipe];
    assert (!judging || rst_n || ready !== 1'b1)
      else fail($sformatf("pipe %0d header ready while rst_n is low", pipe));
    if (pipe_presenting[pipe] && ready && rst_n) begin
      id = pipe_packet[pipe];
      pipe_presenting[pipe] = 1'b0;
      if (pipe_beat[pipe] == (packet_length[id] > 64 ? 1 : 0)) begin
        packet_accepted[id] = 1'b1;
        packet_accepted_cycle[id] = cycle;
        pipe_packet[pipe] = -1;
        lane = packet_lane[id];
        while (lane_accepted_prefix[lane] < lane_order[lane].size()
               && packet_accepted[lane_order[lane][lane_accepted_prefix[lane]]])
          lane_accepted_prefix[lane]++;
      end else begin
        pipe_beat[pipe]++;
      end
    end

    if (!pipe_presenting[pipe] && rst_n) begin
      if (pipe_packet[pipe] >= 0) begin
        if (!chance(pipe_idle_percent[pipe]))
          pipe_presenting[pipe] = 1'b1;
      end else if (pipe_queue[pipe].size() != 0 && pipe_release[pipe][0] <= cycle) begin
        id = pipe_queue[pipe][0];
        lane = packet_lane[id];
        if ((packet_stale[id] || packet_early[id] || packet_sequence[id] < lane_accepted_prefix[lane] + WINDOW_DEPTH)
            && !chance(pipe_idle_percent[pipe])) begin
          void'(pipe_queue[pipe].pop_front());
          void'(pipe_release[pipe].pop_front());
          pipe_packet[pipe] = id;
          pipe_beat[pipe] = 0;
          pipe_presenting[pipe] = 1'b1;
        end
      end
    end

    // unused fields carry noise
    next_header_valid[pipe] = pipe_presenting[pipe];
    if (pipe_presenting[pipe]) begin
      id = pipe_packet[pipe];
      next_header_data[pipe] = packet_header[id][512*pipe_beat[pipe] +: 512];
      next_header_last[pipe] = pipe_beat[pipe] == (packet_length[id] > 64 ? 1 : 0);
      next_header_lane[pipe] = 2'(packet_lane[id]);
      next_header_tag[pipe] = packet_tag[id];
      next_header_length[pipe] = 7'(packet_length[id] - 1);
      next_header_drop[pipe] = packet_drop[id];
      next_header_pointer[pipe] = packet_pointer[id];
      next_header_payload_length[pipe] = 14'(packet_payload[id]);
    end else begin
      next_header_data[pipe] = {16{$urandom}};
      {next_header_last[pipe], next_header_lane[pipe], next_header_tag[pipe], next_header_length[pipe]} = 18'($urandom);
      {next_header_drop[pipe], next_header_pointer[pipe], next_header_payload_length[pipe]} = 35'({$urandom, $urandom});
    end
  endtask

  // receiver returning a credit per word consumed
  task automatic drive_credit(input int lane);
    next_credit_return[lane] = 1'b0;
    if (spurious_credits[lane] > 0 && held[lane] == 0) begin
      spurious_credits[lane]--;
      next_credit_return[lane] = 1'b1;
    end else if (held[lane] > 0 && consume_allow[lane] != 0 && chance(consume_percent[lane])) begin
      held[lane]--;
      if (consume_allow[lane] > 0)
        consume_allow[lane]--;
      if (credit_delay[lane] == 0)
        next_credit_return[lane] = 1'b1;
      else
        credit_due[lane].push_back(cycle + credit_delay[lane]);
    end
    if (!next_credit_return[lane] && credit_due[lane].size() != 0 && credit_due[lane][0] <= cycle + 1) begin
      void'(credit_due[lane].pop_front());
      next_credit_return[lane] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle - watchdog_base > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_run();
    end

    // interface rules
    if (judging) begin
      for (int p = 0; p < PIPES; p++)
        assert (!$isunknown(header_ready[p]))
          else fail($sformatf("pipe %0d header ready unknown", p));
      for (int k = 0; k < LANES; k++) begin
        assert (!$isunknown({fetch_valid[k], stream_valid[k]}))
          else fail($sformatf("lane %0d fetch or stream valid unknown", k));
        assert (stream_valid[k] !== 1'b1 || !$isunknown({stream_first[k], stream_last[k], stream_empty[k]}))
          else fail($sformatf("lane %0d stream control unknown", k));
        if (disable_deadline[k] >= 0 && cycle > disable_deadline[k] && !words_allowed[k])
          disable_deadline[k] = -1;
      end
    end

    for (int k = 0; k < LANES; k++) begin
      /* verilator unroll_disable */
      if (judging && stream_valid[k] === 1'b1)
        check_word(k);
      if (judging && fetch_valid[k] === 1'b1)
        check_fetch(k);
      drive_payload(k);
      drive_credit(k);
    end
    for (int p = 0; p < PIPES; p++) begin
      /* verilator unroll_disable */
      drive_header(p);
    end
  end

  always @(posedge hclk) begin
    assert (!fabric_judging || !hresetn || (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
      else fail($sformatf("AHB hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // core reset, asserted and released between clock edges
  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    reset_release_cycle = -1;
    flush_core();
    repeat (low_cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    reset_release_cycle = cycle + 1;
  endtask

  task automatic initial_reset();
    for (int p = 0; p < PIPES; p++) begin
      pipe_packet[p] = -1;
      pipe_presenting[p] = 1'b0;
      pipe_idle_percent[p] = 0;
      next_header_valid[p] = 1'b0;
      next_header_data[p] = '0;
      {next_header_last[p], next_header_lane[p], next_header_tag[p], next_header_length[p]} = '0;
      {next_header_drop[p], next_header_pointer[p], next_header_payload_length[p]} = '0;
      header_valid[p] = 1'b0;
    end
    for (int k = 0; k < LANES; k++) begin
      lane_next_pointer[k] = 20'(32'hfffc0 + 32'h41000 * k);
      latency_low[k] = 1;
      latency_high[k] = RETURN_LATENCY;
      buffer_last_due[k] = 0;
      spurious_pending[k] = 0;
      stray_cycle[k] = -1;
      stray_sent_cycle[k] = -1;
      next_cell_latency[k] = 0;
      request_watch[k] = 1'b0;
      request_cycle[k] = -1;
      held[k] = 0;
      capacity[k] = 0;
      consume_percent[k] = 100;
      consume_allow[k] = -1;
      spurious_credits[k] = 0;
      credit_delay[k] = 0;
      received[k] = 0;
      control_enable[k] = 1'b0;
      control_limit[k] = 0;
      window_words[k] = 0;
      next_payload_valid[k] = 1'b0;
      next_payload_data[k] = '0;
      next_credit_return[k] = 1'b0;
      payload_valid[k] = 1'b0;
      credit_return[k] = 1'b0;
    end
    flush_core();
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge clk);
    judging = 1'b1;
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_judging = 1'b1;
    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    wait_cycles(CONTROL_SETTLE_CYCLES);
  endtask

  // The first cell of a run takes RETURN_LATENCY and later ones at most 8 cycles less, so the lag that the first
  // sets covers the fetch engine's wait at out-of-order tags and a lane at full rate never waits for the buffer.
  task automatic fast_buffer();
    for (int k = 0; k < LANES; k++)
      latency_high[k] = RETURN_LATENCY - 8;
  endtask

  task automatic enable_all(input int limit);
    for (int k = 0; k < LANES; k++)
      set_control(k, 1'b1, limit);
  endtask

  task automatic print_window(input string figure, input bit minimum_only);
    int lowest;
    int sum;
    int span;
    span = window_end - window_start;
    lowest = 1 << 30;
    sum = 0;
    for (int k = 0; k < LANES; k++) begin
      $display("lane %0d: %0d words in %0d cycles", k, window_words[k], span);
      sum += window_words[k];
      if (window_words[k] < lowest)
        lowest = window_words[k];
    end
    if (minimum_only)
      $display("FIGURE %s %0d", figure, lowest * 1000 / span);
    else
      $display("FIGURE %s %0d", figure, sum * 1000 / (span * LANES));
  endtask

  task automatic check_window(input string label);
    int span;
    span = window_end - window_start;
    for (int k = 0; k < LANES; k++)
      if (window_words[k] * 1000 / span < 1000)
        fail($sformatf("%s: lane %0d sent %0d words in %0d cycles from cycle %0d, below 1000 per 1000, first gap at cycle %0d",
                       label, k, window_words[k], span, window_start, window_gap[k]));
  endtask

  task automatic open_window(input int start, input int length);
    window_start = start;
    window_end = start + length;
    for (int k = 0; k < LANES; k++) begin
      window_words[k] = 0;
      window_gap[k] = -1;
    end
  endtask

  // sustained traffic and latency
  task automatic test_workload();
    longint keyed[$];
    int id;
    int words [LANES];
    int start;
    int sent [LANES];
    int gap [LANES];

    watchdog_cycles = 9000;
    fast_buffer();
    enable_all(255);
    wait_cycles(40);
    for (int k = 0; k < LANES; k++) begin
      words[k] = 0;
      while (words[k] < 2600) begin
        id = new_packet(k, random_range(1, 128), random_range(64, 640), 1'b0);
        keyed.push_back(longint'(words[k] + random_range(0, 40)) * PACKETS_MAX + id);
        words[k] += words_of(id);
      end
    end
    start = cycle;
    send_sorted(keyed, 1'b1);
    open_window(start + 300, 2000);
    wait_drained(6000, "workload");
    print_window("words_per_kcycle", 1'b1);

    // one packet at a time per lane, so each meets an idle lane
    latency_enable = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      sent[k] = 0;
      gap[k] = 0;
    end
    while (sent[0] + sent[1] + sent[2] + sent[3] < 4 * 16 || !all_drained()) begin
      @(negedge clk);
      for (int k = 0; k < LANES; k++)
        if (sent[k] < 16 && lane_drained(k) && pipe_queue[k].size() == 0 && !pipe_presenting[k]) begin
          if (gap[k] > 0) begin
            gap[k]--;
          end else begin
            case (sent[k] % 4)
              0: id = new_packet(k, random_range(1, 63), random_range(1, 300), 1'b0);
              1: id = new_packet(k, random_range(65, 128), random_range(0, 300), 1'b0);
              2: id = new_packet(k, random_range(1, 128), 0, 1'b0);
              default: id = new_packet(k, 64, random_range(1, 200), 1'b0);
            endcase
            send(k, id);
            sent[k]++;
            gap[k] = random_range(0, 6);
          end
        end
      if (cycle - watchdog_base > watchdog_cycles - 100) begin
        fail("latency phase did not finish");
        finish_run();
      end
    end
    $display("latency samples %0d", latency_samples);
    $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  // one-word packets to uniformly random lanes
  task automatic test_random_lanes();
    int id;
    int start;
    watchdog_cycles = 6000;
    fast_buffer();
    enable_all(255);
    wait_cycles(40);
    start = cycle;
    for (int i = 0; i < 1300; i++)
      for (int p = 0; p < PIPES; p++) begin
        id = one_word_packet(random_range(0, LANES - 1));
        send(p, id);
      end
    open_window(start + 200, 1000);
    wait_drained(5000, "random lanes");
    print_window("intake_words_per_kcycle", 1'b0);
  endtask

  // pipe p to lane p, one-beat headers back to back
  task automatic test_fixed_lanes();
    int id;
    int start;
    watchdog_cycles = 5000;
    fast_buffer();
    enable_all(255);
    wait_cycles(40);
    start = cycle;
    for (int i = 0; i < 1200; i++)
      for (int k = 0; k < LANES; k++) begin
        id = one_word_packet(k);
        send(k, id);
      end
    open_window(start + 100, 1000);
    wait_drained(3000, "fixed lanes");
    print_window("fixed_lanes_words_per_kcycle", 1'b1);
    check_window("fixed lanes");
  endtask

  // tags out of order within the window
  task automatic test_out_of_order();
    longint keyed[$];
    int ids [LANES][8];
    int start;
    int order [8] = '{0, 2, 4, 6, 1, 3, 5, 7};
    watchdog_cycles = 7000;
    fast_buffer();
    enable_all(255);
    wait_cycles(40);

    // one-word packets, 0 2 4 6 1 3 5 7
    start = cycle;
    for (int block = 0; block < 128; block++)
      for (int k = 0; k < LANES; k++) begin
        for (int i = 0; i < 8; i++)
          ids[k][i] = one_word_packet(k);
        for (int i = 0; i < 8; i++)
          send(k, ids[k][order[i]]);
      end
    open_window(start + 100, 800);
    wait_drained(3000, "out of order one-word");
    print_window("out_of_order_words_per_kcycle", 1'b1);
    check_window("out of order one-word");
    for (int k = 0; k < LANES; k++)
      latency_high[k] = RETURN_LATENCY;

    // any sizes, shuffled within the window over all pipes
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 150; i++)
        keyed.push_back(longint'(i + random_range(0, 50)) * PACKETS_MAX + random_packet(k, 128, 200, 0));
    send_sorted(keyed, 1'b1);
    for (int p = 0; p < PIPES; p++)
      pipe_idle_percent[p] = 20;
    wait_drained(3000, "out of order");

    // neighbouring tags swapped
    for (int p = 0; p < PIPES; p++)
      pipe_idle_percent[p] = 0;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 60; i++)
        keyed.push_back(longint'(i + ((i % 3 == 0) ? 2 : 0)) * PACKETS_MAX + random_packet(k, 128, 64, 0));
    send_sorted(keyed, 1'b0);
    wait_drained(2000, "swapped pairs");
  endtask

  // header beats meet reads of their bank
  task automatic test_bank_conflict();
    int id;
    int pattern;
    int previous;
    watchdog_cycles = 7000;
    enable_all(255);
    wait_cycles(40);

    // a full lap of two-beat headers leaves the head at 10 and old beats in every row
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 256 + 10; i++)
        send(k, new_packet(k, random_range(65, 128), 0, 1'b0));
    wait_drained(1500, "bank conflict lap");
    settle_status();
    for (int k = 0; k < LANES; k++)
      check_register(lane_register(k, 4), 32'h8000_000a, '1, "bank conflict STATUS at head 10");

    // tags 10 (two beats), 11 (one beat), 12 (two beats) back to back
    for (int k = 0; k < LANES; k++) begin
      send(k, new_packet(k, random_range(65, 128), 0, 1'b0));
      send(k, new_packet(k, random_range(1, 64), 0, 1'b0));
      send(k, new_packet(k, random_range(65, 128), 0, 1'b0));
    end
    wait_drained(200, "tags 10 to 12");

    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < LANES; k++) begin
        consume_percent[k] = round == 0 ? 100 : 80;
        previous = -1;
        for (int i = 0; i < 330; i++) begin
          pattern = i % 6;
          case (pattern)
            0, 2: id = new_packet(k, random_range(65, 128), chance(50) ? 0 : random_range(1, 64), 1'b0);
            1: id = new_packet(k, random_range(1, 64), 0, 1'b0);
            3: id = new_packet(k, random_range(65, 128), random_range(0, 128), 1'b0);
            default: id = new_packet(k, random_range(1, 128), chance(50) ? 0 : random_range(1, 64), 1'b0);
          endcase
          // every fifth pair goes out swapped
          if (round == 1 && i % 5 == 1 && previous < 0) begin
            previous = id;
          end else begin
            send(k, id);
            if (previous >= 0) begin
              send(k, previous);
              previous = -1;
            end
          end
        end
        if (previous >= 0)
          send(k, previous);
      end
      wait_drained(3000, $sformatf("bank conflict round %0d", round));
    end
    settle_status();
    for (int k = 0; k < LANES; k++)
      check_counters(k, packets_done[k], 0, 0, "bank conflict");
  endtask

  // full window, ahead of the window, stale tags
  task automatic test_window();
    longint keyed[$];
    int id;
    int late;
    int ahead;
    logic [31:0] status;
    int head;
    int base;
    int taken;
    int highest;
    int dropped;
    int rest[$];
    int lane;
    int ahead_pipe;
    int late_pipe;
    int sent [LANES];
    int base_tag [LANES];
    watchdog_cycles = 30000;

    // full window behind a stalled head in every lane, tags past it wait
    for (int k = 0; k < LANES; k++) begin
      set_control(k, 1'b1, 26);
      consume_percent[k] = 0;
    end
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 26; i++)
        send(k, one_word_packet(k));
    // a pipe holds tags in its order, so none inside the window may follow one past it
    for (int k = 0; k < LANES; k++)
      for (int i = 26; i < 26 + 64 + 20; i++)
        keyed.push_back(longint'(i < 90 ? i + random_range(0, 20) : 200 + i) * PACKETS_MAX
                        + new_packet(k, (i % 3 == 0 || i >= 26 + 62) ? random_range(65, 128) : random_range(1, 64),
                                     random_range(64, 300), 1'b0));
    send_sorted(keyed, 1'b1);
    wait_cycles(700);
    settle_status();
    for (int k = 0; k < LANES; k++) begin
      if (received[k] != 26)
        fail($sformatf("window: lane %0d sent %0d words with a credit limit of 26", k, received[k]));
      ahb_read(lane_register(k, 4), status);
      head = int'(status[7:0]);
      $display("window: lane %0d stalled with head %0d, occupancy %0d, cell level %0d", k, head, status[14:8],
               status[23:16]);

      // more cells wait behind the head than the cell buffer holds
      if (status[23:16] > 8'd128 || status[23:16] < 8'd120)
        fail($sformatf("window: lane %0d cell level %0d with more than 128 cells waiting", k, status[23:16]));
      if (head < 26)
        fail($sformatf("window: lane %0d head %0d after 26 packets left", k, head));
      else if (int'(status[14:8]) != (110 - head < 64 ? 110 - head : 64))
        fail($sformatf("window: lane %0d occupancy %0d with head %0d and tags up to 109 sent", k, status[14:8], head));
    end
    for (int k = 0; k < LANES; k++) begin
      consume_percent[k] = 100;
      set_control(k, 1'b1, 64);
    end
    wait_drained(2000, "full window");

    // the head's header comes late on one pipe while the tag 64 past it waits on another
    // Every lane and every pipe takes the held-back header. Tag 1 goes ahead of it on the
    // same pipe, so the queue it loads into last held a tag inside the window.
    for (int k = 1; k < LANES; k++)
      set_control(k, 1'b1, 255);
    for (int round = 0; round < 16; round++) begin
      lane = round % LANES;
      ahead_pipe = (round / LANES + lane) % PIPES;
      late_pipe = (ahead_pipe + 1) % PIPES;
      late = new_packet(lane, random_range(1, 64), 0, 1'b0);
      send(ahead_pipe, new_packet(lane, random_range(1, 64), 0, 1'b0));
      for (int i = 2; i < 64; i++)
        send((late_pipe + 1 + i % 2) % PIPES, new_packet(lane, random_range(1, 64),
                                                         chance(30) ? random_range(1, 20) : 0, 1'b0));
      send(ahead_pipe, new_packet(lane, random_range(1, 128), random_range(0, 64), 1'b0));
      for (int i = 65; i < 70; i++)
        send(ahead_pipe, new_packet(lane, random_range(1, 64), 0, 1'b0));
      send(late_pipe, late, cycle + 24);
      wait_drained(1500, $sformatf("head header behind an ahead header, lane %0d pipe %0d", lane, ahead_pipe));
    end

    // A header ahead of the window loads into a pipe's queue for a disabled lane, right behind an
    // in-window tag of the same lane, and must not hold up the lane's headers on the other pipes.
    // It is one beat, because a second beat would wait at the pins and stall that pipe for every lane.
    for (int round = 0; round < PIPES; round++) begin
      for (int k = 0; k < LANES; k++) begin
        set_control(k, 1'b0, 255);
        base_tag[k] = lane_order[k].size();
      end
      for (int k = 0; k < LANES; k++) begin
        send((k + round + 1) % PIPES, new_packet(k, random_range(1, 64), random_range(0, 64), 1'b0));
        send((k + round) % PIPES, new_packet(k, random_range(1, 64), random_range(0, 64), 1'b0));
      end
      wait_cycles(40);
      for (int k = 0; k < LANES; k++) begin
        for (int i = 2; i < 64; i++)
          rest.push_back(new_packet(k, random_range(1, 128), random_range(0, 64), 1'b0));
        send((k + round) % PIPES, new_packet(k, random_range(1, 64), random_range(0, 64), 1'b0));
      end
      wait_cycles(30);
      for (int k = 0; k < LANES; k++)
        for (int i = 2; i < 40; i++)
          send((k + round + 1 + i % 3) % PIPES, lane_order[k][base_tag[k] + i]);
      wait_cycles(300);
      for (int k = 0; k < LANES; k++)
        if (lane_accepted_prefix[k] < base_tag[k] + 40)
          fail($sformatf("window: lane %0d headers on other pipes held up by an ahead header on pipe %0d", k,
                         (k + round) % PIPES));
      for (int k = 0; k < LANES; k++) begin
        for (int i = 40; i < 64; i++)
          send((k + i) % PIPES, lane_order[k][base_tag[k] + i]);
        set_control(k, 1'b1, 255);
      end
      rest.delete();
      wait_drained(1500, $sformatf("ahead header on a disabled lane, round %0d", round));
    end

    // every lane's head waits at each of its 64 entries for a header with payload
    for (int k = 0; k < LANES; k++)
      sent[k] = 0;
    while (sent[0] + sent[1] + sent[2] + sent[3] < LANES * WINDOW_DEPTH || !all_drained()) begin
      @(negedge clk);
      for (int k = 0; k < LANES; k++)
        if (sent[k] < WINDOW_DEPTH && lane_drained(k)) begin
          send((k + sent[k]) % PIPES, new_packet(k, random_range(1, 128), random_range(1, 200), 1'b0));
          sent[k]++;
        end
      if (cycle - watchdog_base > watchdog_cycles - 100) begin
        for (int k = 0; k < LANES; k++)
          if (!lane_drained(k))
            fail($sformatf("window: lane %0d stuck with its head waiting at tag %0d", k,
                           packet_tag[lane_order[k][expect_position[k]]]));
        finish_run();
      end
    end

    // stale and repeated tags behind the head
    set_control(2, 1'b1, 255);
    base = lane_order[2].size();
    for (int i = 0; i < 100; i++)
      send(random_range(0, 3), random_packet(2, 128, 128, 0));
    wait_drained(1500, "before stale tags");
    wait_cycles(20);
    send(1, new_stale(2, 8'(base + 99), 40, 100));
    send(2, new_stale(2, 8'(base + 50), 100, 0));
    send(3, new_stale(2, 8'(base + 36), 10, 64));
    send(0, new_stale(2, 8'(base + 99), 128, 300));
    // tag 36 lies exactly at the behind boundary while the head is at 100
    wait_cycles(40);
    if (!pipes_idle())
      fail("stale tags not accepted");
    for (int i = 100; i < 120; i++)
      send(i % 4, random_packet(2, 128, 128, 0));
    wait_drained(1500, "after stale tags");
    settle_status();
    check_counters(2, packets_done[2], 4, 0, "stale tags");
    check_register(lane_register(2, 4), {24'h80_0000, 8'(base + 120)}, 32'h80ff_ffff, "stale tags STATUS");

    // a trickle of credit moves the head past two-beat headers at the window edge
    set_control(3, 1'b1, 20);
    consume_percent[3] = 0;
    for (int i = 0; i < 20; i++)
      send(3, one_word_packet(3));
    wait_cycles(100);
    for (int i = 20; i < 20 + 80; i++)
      send(i % 4, new_packet(3, (i >= 20 + 60) ? random_range(65, 128) : random_range(1, 128), random_range(0, 64),
                             1'b0));
    wait_cycles(100);
    consume_percent[3] = 12;
    wait_drained(3000, "window edge trickle");
    consume_percent[3] = 100;

    // window full and three headers ahead of it in every pipe, with lane 0 disabled
    settle_status();
    ahb_read(lane_register(0, 12), status);
    dropped = int'(status);
    set_control(0, 1'b0, 64);
    base = lane_order[0].size();
    for (int i = 0; i < WINDOW_DEPTH; i++)
      send(0, random_packet(0, 128, 300, 0));
    for (int p = 0; p < PIPES; p++)
      for (int i = 0; i < 3; i++)
        send(p, new_packet(0, random_range(1, 64), random_range(0, 200), 1'b0));
    wait_cycles(300);
    if (!pipes_idle())
      fail("window: headers ahead of a full window not taken at the pins");

    // the highest tag that the sender rule allows now waits at pipe 0
    taken = lane_accepted_prefix[0] - base;
    highest = taken - 1 + WINDOW_DEPTH;
    for (int i = taken; i < highest; i++)
      rest.push_back(random_packet(0, 128, 200, 0));
    send(0, new_packet(0, random_range(1, 128), random_range(0, 200), 1'b0));
    for (int i = 0; i < 12; i++)
      rest.push_back(random_packet(0, 128, 200, 0));
    wait_cycles(20);
    $display("window: %0d tags taken with lane 0 disabled, offset %0d waits at pipe 0", taken, highest);
    if (!pipe_presenting[0] || header_ready[0] !== 1'b0)
      fail($sformatf("window: offset %0d not waiting at pipe 0", highest));
    set_control(0, 1'b1, 255);
    foreach (rest[i])
      send(1 + i % 3, rest[i]);
    rest.delete();
    wait_drained(2000, "sender rule limit");
    settle_status();
    check_counters(0, packets_done[0], dropped, 0, "sender rule limit");

    // offset BEHIND_OFFSET is discarded, one less waits
    wait_cycles(20);
    send(1, new_stale(0, 8'(lane_order[0].size() + BEHIND_OFFSET), random_range(1, 128), 64));
    base = lane_order[0].size();
    for (int i = 0; i < BEHIND_OFFSET; i++)
      id = one_word_packet(0);
    packet_early[id] = 1'b1;
    send(0, id);
    wait_cycles(100);
    if (!pipes_idle())
      fail($sformatf("window: offsets %0d and %0d not taken", BEHIND_OFFSET, BEHIND_OFFSET - 1));
    settle_status();
    check_counters(0, packets_done[0], dropped + 1, 0, "behind boundary");
    check_register(lane_register(0, 4), {24'h80_0000, 8'(base)}, 32'h80ff_ffff, "behind boundary STATUS");
    for (int i = 0; i < BEHIND_OFFSET - 1; i++)
      send(1 + i % 3, lane_order[0][base + i]);
    wait_drained(1500, "one below the behind boundary");
    settle_status();
    check_counters(0, packets_done[0], dropped + 1, 0, "one below the behind boundary");

    // one-beat headers for one lane wait in every pipe, so round-robin grants keep the pipes' counts together
    for (lane = 0; lane < LANES; lane++) begin
      base = lane_order[lane].size();
      for (int i = 0; i < 15 * PIPES; i++)
        send(i % PIPES, new_packet(lane, random_range(1, 64), 0, 1'b0));
      while (pipe_queue[0].size() != 0 && pipe_queue[1].size() != 0 && pipe_queue[2].size() != 0
             && pipe_queue[3].size() != 0) begin
        @(negedge clk);
        for (int p = 0; p < PIPES; p++)
          sent[p] = 0;
        for (int i = 0; i < 15 * PIPES; i++)
          sent[i % PIPES] += packet_accepted[lane_order[lane][base + i]];
        if (sent.max()[0] - sent.min()[0] > 5) begin
          fail($sformatf("window: lane %0d headers taken per pipe %0d %0d %0d %0d with every pipe waiting", lane,
                         sent[0], sent[1], sent[2], sent[3]));
          break;
        end
      end
      wait_drained(1500, $sformatf("every pipe waiting for lane %0d", lane));
    end

    // stale tags from every pipe at once, so some wait in their queues
    for (lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 4; i++)
        for (int p = 0; p < PIPES; p++)
          send(p, new_stale(lane, 8'(lane_order[lane].size() + BEHIND_OFFSET + (i == 0 ? 0 : 4 * i + p)),
                            random_range(1, 128), 0));
      wait_cycles(60);
      if (!pipes_idle())
        fail($sformatf("window: stale tags of lane %0d meeting in every pipe not accepted", lane));
    end

    // offset BEHIND_OFFSET - 1 waits on every pipe of every lane, against a head of either parity
    for (int step = 0; step < 2 * PIPES; step++) begin
      for (int k = 0; k < LANES; k++) begin
        base_tag[k] = lane_order[k].size();
        for (int i = 0; i <= BEHIND_OFFSET; i++)
          id = one_word_packet(k);
        id = lane_order[k][base_tag[k] + BEHIND_OFFSET - 1];
        packet_early[id] = 1'b1;
        send((step / 2 + k) % PIPES, id);
      end
      wait_cycles(30);
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i <= BEHIND_OFFSET; i++)
          if (i != BEHIND_OFFSET - 1)
            send((step / 2 + k + 1 + i % 3) % PIPES, lane_order[k][base_tag[k] + i]);
      wait_drained(3000, $sformatf("offset %0d waiting, step %0d", BEHIND_OFFSET - 1, step));
    end
  endtask

  // dropped headers retire without output or fetches
  task automatic test_drop();
    longint keyed[$];
    int id;
    watchdog_cycles = 7000;
    enable_all(32);
    for (int k = 0; k < LANES; k++)
      consume_percent[k] = 75;
    wait_cycles(40);
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 260; i++) begin
        if (i == 0 || (i >= 40 && i < 46) || (i >= 250))
          id = new_packet(k, random_range(1, 128), random_range(0, 300), 1'b1);
        else
          id = random_packet(k, 128, 300, 30);
        keyed.push_back(longint'(i + random_range(0, 30)) * PACKETS_MAX + id);
      end
    end
    send_sorted(keyed, 1'b1);
    for (int p = 0; p < PIPES; p++)
      pipe_idle_percent[p] = 10;
    wait_drained(5000, "drop");

    // the largest payload, once dropped and once sent
    for (int k = 0; k < LANES; k++) begin
      send(k, new_packet(k, 128, 16383, 1'b1));
      send(k, new_packet(k, random_range(1, 128), 16383, 1'b0));
    end
    wait_drained(2000, "largest payload");

    // the largest payload ahead of 70 packets of one cell each
    for (int k = 0; k < LANES; k++) begin
      consume_percent[k] = 100;
      set_control(k, 1'b1, 255);
    end
    for (int k = 0; k < LANES; k++) begin
      send(k, new_packet(k, random_range(1, 128), 16383, 1'b0));
      for (int i = 1; i <= 70; i++)
        send(k, new_packet(k, random_range(1, 64), random_range(1, 64), 1'b0));
    end
    wait_drained(2000, "largest payload ahead of one-cell packets");

    // a lane whose every header is dropped for a while
    for (int i = 0; i < 40; i++)
      send(1, new_packet(1, random_range(1, 128), random_range(0, 200), 1'b1));
    for (int i = 0; i < 5; i++)
      send(1, random_packet(1, 128, 200, 0));
    wait_drained(1000, "drop run");
    settle_status();
    for (int k = 0; k < LANES; k++) begin
      check_counters(k, packets_done[k], dropped_in_order(k), 0, "drop");
      if (packets_done[k] != lane_order[k].size() - dropped_in_order(k))
        fail($sformatf("drop: lane %0d delivered %0d packets", k, packets_done[k]));
    end
  endtask

  task automatic expect_received(input int lane, input int count, input string label);
    if (received[lane] != count)
      fail($sformatf("%s: lane %0d received %0d words, expected exactly %0d", label, lane, received[lane], count));
  endtask

  // credit limit, zero credit, disable with words outstanding
  task automatic test_credits();
    int late_limit [LANES] = '{1, 4, 16, 64};
    int waiting;
    int release_cycle;
    watchdog_cycles = 12000;

    // returns with nothing outstanding are ignored
    for (int k = 0; k < LANES; k++)
      spurious_credits[k] = 10;
    wait_cycles(20);
    for (int k = 0; k < LANES; k++) begin
      consume_percent[k] = 0;
      for (int i = 0; i < 120; i++)
        send(k, one_word_packet(k));
    end

    // disabled after reset, then the limit alone, then enable
    wait_cycles(200);
    for (int k = 0; k < LANES; k++)
      expect_received(k, 0, "after reset");
    settle_status();
    check_register(lane_register(0, 4), 32'h0000_0000, 32'h8000_0000, "disabled lane 0 STATUS");
    set_control(0, 1'b0, 8);
    wait_cycles(150);
    expect_received(0, 0, "limit without enable");
    check_register(lane_register(0, 0), 32'h0000_0800, 32'h0000_ff01, "lane 0 CONTROL");
    set_control(0, 1'b1, 8);

    // zero credit on lane 1
    set_control(1, 1'b1, 0);

    // lane 2 fills its receiver, lane 3 a large limit
    set_control(2, 1'b1, 16);
    set_control(3, 1'b1, 100);
    wait_cycles(200);
    expect_received(0, 8, "limit 8");
    expect_received(1, 0, "zero credit");
    expect_received(2, 16, "limit 16");
    expect_received(3, 100, "limit 100");

    // credit back a few words at a time
    consume_percent[0] = 100;
    consume_allow[0] = 3;
    consume_percent[3] = 100;
    consume_allow[3] = 7;
    wait_cycles(100);
    expect_received(0, 11, "three credits");
    expect_received(3, 107, "seven credits");
    consume_allow[0] = -1;
    consume_percent[0] = 50;
    consume_allow[3] = -1;
    consume_percent[3] = 30;
    set_control(1, 1'b1, 4);
    consume_percent[1] = 50;

    // disable lane 2 with 16 words held, return them all, enable again
    set_control(2, 1'b0, 16);
    wait_cycles(80);
    consume_percent[2] = 100;
    wait_cycles(60);
    consume_percent[2] = 0;
    set_control(2, 1'b1, 16);
    wait_cycles(150);
    expect_received(2, 32, "re-enabled after all credits returned");

    // disable with 16 held, return 6, enable with 10 still outstanding
    set_control(2, 1'b0, 16);
    wait_cycles(80);
    consume_percent[2] = 100;
    consume_allow[2] = 6;
    wait_cycles(60);
    consume_percent[2] = 0;
    consume_allow[2] = -1;
    set_control(2, 1'b1, 16);
    wait_cycles(150);
    expect_received(2, 38, "re-enabled with 10 outstanding");

    // limit lowered to 2 with 16 outstanding, then 12 credits that leave 4
    set_control(2, 1'b1, 2);
    consume_percent[2] = 100;
    consume_allow[2] = 12;
    wait_cycles(60);
    expect_received(2, 38, "limit lowered below the words outstanding");
    consume_allow[2] = -1;
    consume_percent[2] = 60;

    // single credit in lane 3; in lane 2 a limit that is no multiple of
    // eight, so that credit returns meet counts whose low bits decide the
    // comparison with the limit
    set_control(3, 1'b1, 1);
    set_control(2, 1'b1, 5);
    wait_cycles(40);
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 60; i++)
        send(k, random_packet(k, 128, 300, 0));
    wait_drained(5000, "credits");
    wait_cycles(50);
    settle_status();
    for (int k = 0; k < LANES; k++)
      check_counters(k, packets_done[k], 0, 0, "credits");

    // core reset with credits on the way back
    for (int k = 0; k < LANES; k++) begin
      credit_delay[k] = 48 + 16 * k;
      consume_percent[k] = 100;
      set_control(k, 1'b1, late_limit[k]);
    end
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 80; i++)
        send(k, random_packet(k, 128, 300, 0));
    wait_cycles(200);
    waiting = 0;
    for (int attempt = 0; attempt < 200 && waiting < LANES; attempt++) begin
      wait_cycles(1);
      waiting = 0;
      for (int k = 0; k < LANES; k++)
        waiting += credit_due[k].size() != 0 && !lane_drained(k);
    end
    if (waiting < LANES)
      fail("credits: no moment with credits to come in every lane");
    core_reset(2);
    release_cycle = cycle;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 40; i++)
        send(k, random_packet(k, 128, 300, 0));

    // re-enabled only once the receiver is empty and every late credit is in
    for (int k = 0; k < LANES; k++)
      while (held[k] != 0 || credit_due[k].size() != 0)
        wait_cycles(1);
    $display("credits: last late credit %0d cycles after the reset", cycle - release_cycle);
    for (int k = 0; k < LANES; k++)
      consume_percent[k] = 0;
    for (int k = 0; k < LANES; k++)
      set_control(k, 1'b1, late_limit[k]);
    wait_cycles(200);
    for (int k = 0; k < LANES; k++)
      expect_received(k, late_limit[k], "re-enabled after late credits");
    for (int k = 0; k < LANES; k++) begin
      consume_percent[k] = 100;
      credit_delay[k] = 0;
    end
    wait_drained(3000, "after late credits");
    settle_status();
    for (int k = 0; k < LANES; k++) begin
      check_register(lane_register(k, 8), packets_done[k], '1, "late credits PACKETS");
      check_register(lane_register(k, 12), 0, '1, "late credits DROPPED_HEADERS");
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic test_core_reset();
    longint keyed[$];
    logic [31:0] value;
    int first [LANES];
    int release_cycle;
    int outstanding;
    int old_packets [LANES];
    realtime snapshot_due;
    watchdog_cycles = 14000;
    enable_all(64);
    for (int k = 0; k < LANES; k++) begin
      consume_percent[k] = 70;
      latency_low[k] = 20;
    end
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 200; i++)
          keyed.push_back(longint'(i + random_range(0, 30)) * PACKETS_MAX + random_packet(k, 128, 500, 5));
      send_sorted(keyed, 1'b1);
      wait_cycles(round == 0 ? 300 : 457);

      // reset with fetches outstanding in every lane
      outstanding = 0;
      for (int attempt = 0; attempt < 200 && outstanding < LANES; attempt++) begin
        wait_cycles(1);
        outstanding = 0;
        for (int k = 0; k < LANES; k++)
          outstanding += buffer_due[k].size() > 4;
      end
      if (outstanding < LANES)
        fail("core reset: no moment with fetches outstanding in every lane");
      // In the first round a CONTROL write lands while rst_n is low. Its request is still high when the
      // reset ends, so the core side must ignore it and every lane stays disabled.
      if (round == 0) begin
        fork
          core_reset(12);
          begin
            #1.0;
            ahb_write(lane_register(0, 0), 32'h0000_3001);
            control_enable[0] = 1'b1;
            control_limit[0] = 8'h30;
          end
        join
      end else begin
        core_reset(1);
      end
      release_cycle = cycle;

      // tag 0 offered in the first cycle after the release
      for (int k = 0; k < LANES; k++) begin
        first[k] = new_packet(k, random_range(1, 63), random_range(1, 200), 1'b0);
        send((k + round) % PIPES, first[k]);
      end
      for (int p = 0; p < PIPES; p++)
        drive_header(p);
      for (int k = 0; k < LANES; k++)
        for (int i = 1; i < 30; i++)
          send(random_range(0, 3), random_packet(k, 128, 200, 0));

      // nothing fetched for RETURN_LATENCY cycles, nothing sent until CONTROL is written
      while (cycle < release_cycle + RETURN_LATENCY) begin
        @(posedge clk);
        for (int k = 0; k < LANES; k++)
          if (fetch_valid[k] === 1'b1)
            fail($sformatf("core reset: lane %0d fetch %0d cycles after reset", k, cycle - release_cycle));
      end
      for (int k = 0; k < LANES; k++)
        wait_accepted(first[k], 200);
      for (int k = 0; k < LANES; k++)
        while (held[k] != 0)
          wait_cycles(1);
      wait_cycles(120);
      check_register(lane_register(0, 0), round == 0 ? 32'h0000_3001 : 32'h0000_4001, 32'h0000_ff01,
                     "CONTROL across a core reset");
      settle_status();
      for (int k = 0; k < LANES; k++) begin
        ahb_read(lane_register(k, 16), value);
        if (int'(value) < old_cells_late[k] || int'(value) > old_cells_after_reset[k])
          fail($sformatf("core reset: lane %0d DROPPED_CELLS %0d, expected %0d to %0d", k, value, old_cells_late[k],
                         old_cells_after_reset[k]));
        $display("core reset: lane %0d dropped %0d old cells", k, value);
        check_register(lane_register(k, 8), 0, '1, "core reset PACKETS");
        check_register(lane_register(k, 12), 0, '1, "core reset DROPPED_HEADERS");
        check_register(lane_register(k, 4), 0, 32'h8000_0000, "core reset STATUS enabled");
      end
      enable_all(64);
      wait_drained(4000, $sformatf("after core reset %0d", round));
    end

    // a one-cycle reset right after a fetch, whose cell comes back RETURN_LATENCY cycles after it, once per lane
    for (int k = 0; k < LANES; k++)
      consume_percent[k] = 100;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 2 + k; i++)
          send((k + i) % PIPES, random_packet(k, 128, 200, 0));
      wait_drained(1000, "before a one-cycle reset");
      for (int k = 0; k < LANES; k++)
        while (held[k] != 0)
          wait_cycles(1);
      settle_status();
      for (int k = 0; k < LANES; k++) begin
        check_register(lane_register(k, 8), packets_done[k], '1, "before a one-cycle reset PACKETS");
        old_packets[k] = packets_done[k];
      end

      latency_low[lane] = RETURN_LATENCY;
      latency_high[lane] = RETURN_LATENCY;
      send((lane + 3) % PIPES, new_packet(lane, random_range(1, 63), random_range(1, 64), 1'b0));
      while (fetch_valid[lane] !== 1'b1) begin
        @(negedge clk);
        if (cycle - watchdog_base > watchdog_cycles - 100) begin
          fail($sformatf("core reset: no lane %0d fetch before the one-cycle reset", lane));
          finish_run();
        end
      end
      core_reset(1);
      release_cycle = cycle;
      first[lane] = new_packet(lane, random_range(1, 63), random_range(65, 300), 1'b0);
      send(lane, first[lane]);
      drive_header(lane);
      fork
        read_packets_after_core_reset(old_packets, 5);
        while (cycle < release_cycle + RETURN_LATENCY) begin
          @(posedge clk);
          if (fetch_valid[lane] === 1'b1)
            fail($sformatf("core reset: lane %0d fetch %0d cycles after a one-cycle reset", lane,
                           cycle - release_cycle));
        end
      join
      wait_accepted(first[lane], 200);
      wait_cycles(120);
      enable_all(64);
      wait_drained(1000, "after a one-cycle reset");
      if (old_cells_late[lane] != 1)
        fail($sformatf("core reset: %0d old cells returned late to lane %0d after the one-cycle reset, expected 1",
                       old_cells_late[lane], lane));
      settle_status();
      for (int k = 0; k < LANES; k++)
        check_counters(k, k == lane ? 1 : 0, 0, k == lane ? 1 : 0, $sformatf("one-cycle reset of lane %0d", lane));
      latency_low[lane] = 1;
    end

    // rst_n low between two clk edges while lane 0 fetches, and a stray cell before the first snapshot
    latency_low[0] = RETURN_LATENCY;
    send(0, new_packet(0, random_range(1, 63), 1024, 1'b0));
    while (fetch_valid[0] !== 1'b1) begin
      @(negedge clk);
      if (cycle - watchdog_base > watchdog_cycles - 100) begin
        fail("core reset: no lane 0 fetch before the short reset");
        finish_run();
      end
    end
    core_reset(0);
    release_cycle = cycle;
    stray_cycle[0] = reset_release_cycle + 13;
    stray_data[0] = random_word();
    fork
      while (cycle < release_cycle + RETURN_LATENCY) begin
        @(posedge clk);
        for (int k = 0; k < LANES; k++)
          if (fetch_valid[k] === 1'b1)
            fail($sformatf("core reset: lane %0d fetch %0d cycles after a short reset", k, cycle - release_cycle));
      end
      begin
        // the first snapshot is taken at the 19th clk edge and read from 3 hclk cycles later
        wait (cycle == reset_release_cycle + 18);
        snapshot_due = $realtime + 7.5;
        while ($realtime + 3.75 < snapshot_due)
          @(negedge hclk);
        ahb_read(lane_register(0, 16), value);
        if (value != 1)
          fail($sformatf("core reset: lane 0 DROPPED_CELLS reads %0d in the first snapshot, expected 1 for the stray cell",
                         value));
      end
    join
    if (stray_sent_cycle[0] != reset_release_cycle + 13)
      fail("core reset: stray cell not sent after the short reset");
    wait_cycles(40);
    settle_status();
    check_register(lane_register(0, 16), 1 + old_cells_after_reset[0], '1, "short reset DROPPED_CELLS");
    latency_low[0] = 1;
    enable_all(64);
    for (int i = 0; i < 8; i++)
      send(i % PIPES, random_packet(0, 128, 500, 0));
    wait_drained(1000, "after a short reset");
  endtask

  // hresetn alone in mid-traffic
  task automatic test_fabric_reset();
    longint keyed[$];
    logic [31:0] value;
    int old_packets [LANES];
    watchdog_cycles = 9000;
    enable_all(32);
    for (int k = 0; k < LANES; k++)
      consume_percent[k] = 60;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 200; i++)
        keyed.push_back(longint'(i + random_range(0, 30)) * PACKETS_MAX + random_packet(k, 128, 300, 5));
    send_sorted(keyed, 1'b1);
    wait_cycles(300);
    for (int k = 0; k < LANES; k++) begin
      ahb_read(lane_register(k, 8), value);
      old_packets[k] = int'(value);
    end

    // reset, and a write in the first cycle after its release
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    ahb_address(1'b1, 2'b10, 1'b1, lane_register(0, 0), 3'd2);
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = 32'h0000_3300;
    @(posedge hclk);
    for (int k = 0; k < LANES; k++) begin
      control_enable[k] = 1'b0;
      control_limit[k] = k == 0 ? 8'h33 : 0;
      words_allowed[k] = 1'b0;
      disable_deadline[k] = cycle + 64;
    end
    read_packets_after_fabric_reset(old_packets, 4);
    check_register(lane_register(0, 0), 32'h0000_3300, 32'h0000_ff01, "write in the first cycle after hresetn");
    for (int k = 1; k < LANES; k++)
      check_register(lane_register(k, 0), 0, 32'h0000_ff01, "CONTROL after hresetn");

    // lanes stay disabled while credits come back
    wait_cycles(64);
    for (int k = 0; k < LANES; k++)
      consume_percent[k] = 100;
    wait_cycles(200);
    settle_status();
    for (int k = 0; k < LANES; k++)
      check_register(lane_register(k, 4), 0, 32'h8000_0000, "ENABLED after hresetn");
    for (int k = 0; k < LANES; k++)
      consume_percent[k] = 60;
    enable_all(32);
    wait_drained(6000, "after fabric reset");
    settle_status();
    for (int k = 0; k < LANES; k++)
      check_counters(k, packets_done[k], dropped_in_order(k), 0, "after fabric reset");
  endtask

  // every register
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] second;
    int id;
    int cells;
    logic [11:0] unmapped [9] = '{12'h008, 12'h00c, 12'h010, 12'h0fc, 12'h180, 12'h1fc, 12'h200, 12'h800, 12'hffc};
    watchdog_cycles = 12000;
    settle_status();

    // reset values
    check_register(12'h000, 32'h4552_4a01, '1, "ID");
    check_register(12'h004, 32'(RETURN_LATENCY) << 8 | 32'(WINDOW_DEPTH), '1, "CONFIG");
    ahb_read_pair(12'h000, 12'h004, value, second);
    if (value != 32'h4552_4a01 || second != (32'(RETURN_LATENCY) << 8 | 32'(WINDOW_DEPTH)))
      fail($sformatf("back-to-back reads of ID and CONFIG return 0x%08h and 0x%08h", value, second));
    for (int k = 0; k < LANES; k++)
      for (int offset = 0; offset < 32; offset += 4)
        check_register(lane_register(k, offset), 0, offset == 0 ? 32'h0000_ff01 : '1, "reset value");
    foreach (unmapped[i])
      check_register(unmapped[i], 0, '1, "unmapped");

    // read and write, whole words
    for (int k = 0; k < LANES; k++) begin
      ahb_write(lane_register(k, 0), 32'hffff_ff00 | k);
      check_register(lane_register(k, 0), 32'h0000_ff00 | k, 32'h0000_ff01, "CONTROL word write");
    end
    for (int k = 0; k < LANES; k++) begin
      ahb_write_read(lane_register(k, 0), {16'h0, 8'(17 * k + 3), 8'h01}, value);
      if ((value & 32'h0000_ff01) != {16'h0, 8'(17 * k + 3), 8'h01})
        fail($sformatf("read after write: lane %0d CONTROL 0x%08h", k, value));
    end
    for (int k = 0; k < LANES; k++)
      check_register(lane_register(k, 0), {16'h0, 8'(17 * k + 3), 8'h01}, 32'h0000_ff01, "CONTROL holds");

    // byte and halfword writes, other byte lanes carry noise
    ahb_write(lane_register(1, 1), {16'($urandom), 8'h5a, 8'($urandom)}, 3'd0);
    check_register(lane_register(1, 0), 32'h0000_5a01, 32'h0000_ff01, "byte 1 write");
    ahb_write(lane_register(1, 0), {24'hffffff, 8'h00}, 3'd0);
    check_register(lane_register(1, 0), 32'h0000_5a00, 32'h0000_ff01, "byte 0 write");
    ahb_write(lane_register(1, 2), 32'hffff_ffff, 3'd0);
    ahb_write(lane_register(1, 3), 32'hffff_ffff, 3'd0);
    check_register(lane_register(1, 0), 32'h0000_5a00, 32'h0000_ff01, "bytes 2 and 3 write");
    ahb_write(lane_register(1, 0), 32'hffff_3c01, 3'd1);
    check_register(lane_register(1, 0), 32'h0000_3c01, 32'h0000_ff01, "halfword 0 write");
    ahb_write(lane_register(1, 2), 32'hbeef_1234, 3'd1);
    check_register(lane_register(1, 0), 32'h0000_3c01, 32'h0000_ff01, "halfword 2 write");

    // read-only and unmapped writes are ignored
    ahb_write(12'h000, 32'h1234_5678);
    ahb_write(12'h004, 32'hffff_ffff);
    check_register(12'h000, 32'h4552_4a01, '1, "ID after write");
    check_register(12'h004, 32'(RETURN_LATENCY) << 8 | 32'(WINDOW_DEPTH), '1, "CONFIG after write");
    for (int offset = 4; offset < 32; offset += 4) begin
      ahb_read(lane_register(2, offset), value);
      ahb_write(lane_register(2, offset), ~value);
      check_register(lane_register(2, offset), value, '1, "read-only after write");
    end
    foreach (unmapped[i])
      ahb_write(unmapped[i], 32'hffff_ffff);
    foreach (unmapped[i])
      check_register(unmapped[i], 0, '1, "unmapped after write");

    // transfers that are not taken
    for (int k = 0; k < LANES; k++)
      ahb_write(lane_register(k, 0), 0);
    for (int variant = 0; variant < 4; variant++) begin
      @(negedge hclk);
      ahb_address(variant != 0, variant == 1 ? 2'b00 : (variant == 2 ? 2'b01 : 2'b10), 1'b1, lane_register(3, 0),
                  3'd2);
      ahb_hready = variant != 3;
      @(negedge hclk);
      ahb_idle();
      ahb_hready = 1'b1;
      ahb_hwdata = 32'h0000_7701;
      @(posedge hclk);
      check_register(lane_register(3, 0), 0, 32'h0000_ff01, $sformatf("transfer not taken, case %0d", variant));
    end
    @(negedge hclk);
    ahb_address(1'b1, 2'b11, 1'b1, lane_register(3, 0), 3'd2);
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = 32'h0000_7700;
    @(posedge hclk);
    check_register(lane_register(3, 0), 32'h0000_7700, 32'h0000_ff01, "SEQ transfer taken");
    ahb_write(lane_register(3, 0), 0);

    // lane 0 counters with dropped and stale headers
    set_control(0, 1'b1, 255);
    for (int i = 0; i < 10; i++)
      send(i % 4, new_packet(0, random_range(1, 128), random_range(0, 200), i == 2 || i == 5 || i == 9));
    wait_drained(1000, "registers lane 0");
    wait_cycles(40);
    send(1, new_stale(0, 8'd3, 20, 20));
    send(2, new_stale(0, 8'd250, 70, 0));
    wait_cycles(60);
    settle_status();
    check_counters(0, 7, 5, 0, "registers");
    check_register(lane_register(0, 4), 32'h8000_000a, '1, "lane 0 STATUS");

    // lane 1 disabled with tags 1 to 10 waiting for tag 0
    set_control(1, 1'b0, 255);
    id = new_packet(1, 100, 0, 1'b0);
    cells = 0;
    for (int i = 1; i <= 10; i++)
      cells += cells_of(new_packet(1, random_range(1, 128), random_range(0, 500), 1'b0));
    for (int i = 1; i <= 10; i++)
      send(i % 4, lane_order[1][i]);
    wait_cycles(100);
    settle_status();
    check_register(lane_register(1, 4), 32'h0000_0a00, '1, "lane 1 STATUS, head missing");
    send(0, id);
    wait_cycles(250);
    settle_status();
    ahb_read(lane_register(1, 4), value);
    $display("registers: lane 1 STATUS 0x%08h with %0d cells fetched", value, cells);
    if (value[7:0] > 8'd1 || value[14:8] < 7'd10 || value[14:8] > 7'd11 || value[31] !== 1'b0 || value[30:24] != 0
        || int'(value[23:16]) > cells || int'(value[23:16]) < cells - 2)
      fail($sformatf("lane 1 STATUS 0x%08h with the head held and %0d cells fetched", value, cells));
    set_control(1, 1'b1, 255);
    wait_drained(1000, "registers lane 1");

    // lane 2 cells with no request outstanding
    spurious_pending[2] = 3;
    wait_cycles(20);
    set_control(3, 1'b1, 1);
    settle_status();
    check_counters(2, 0, 0, 3, "spurious cells");
    check_counters(1, 11, 0, 0, "lane 1 after release");
    check_register(lane_register(1, 4), 32'h8000_000b, '1, "lane 1 STATUS after release");
    check_register(lane_register(3, 4), 32'h8000_0000, '1, "lane 3 STATUS enabled");

    // OUT_OF_WINDOW reads 0 in revision A, and a write of 1 resends the control words unchanged
    check_register(lane_register(0, 20), 0, '1, "OUT_OF_WINDOW after stale tags");
    ahb_write(lane_register(0, 20), 32'h0000_0001);
    settle_status();
    check_register(lane_register(0, 20), 0, '1, "OUT_OF_WINDOW after writing 1");
    check_register(lane_register(1, 4), 32'h8000_000b, '1, "lane 1 STATUS after writing OUT_OF_WINDOW");
    check_register(lane_register(3, 4), 32'h8000_0000, '1, "lane 3 STATUS after writing OUT_OF_WINDOW");
  endtask

  // replay of the reference model's cases
  logic [567:0] reference_in [PACKETS_MAX];

  task automatic test_reference();
    logic [31:0] counts [0:1];
    int handle;
    int beat_count;
    int word_count;
    int pipe_lines [PIPES][$];
    int lane_max [LANES];
    logic [511:0] first_beat [PIPES];
    bit first_beat_waiting [PIPES];
    int id;
    int sequence_number;
    int offset;
    int lane;
    int pipe;
    logic [567:0] line;
    bit present;
    int by_sequence [LANES][int];
    watchdog_cycles = 9000;

    present = 1'b0;
    beat_count = 0;
    word_count = 0;
    handle = $fopen("tests/cases/reference_count.hex", "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh("tests/cases/reference_count.hex", counts);
      beat_count = int'(counts[0]);
      word_count = int'(counts[1]);
      if (beat_count > 0 && beat_count <= PACKETS_MAX && word_count <= 16384) begin
        $readmemh("tests/cases/reference_in.hex", reference_in, 0, beat_count - 1);
        $readmemh("tests/cases/reference_out.hex", reference_out, 0, word_count - 1);
        present = reference_in[0][567:564] != 4'hf;
      end else begin
        fail($sformatf("reference: counts %0d beats and %0d words out of range", beat_count, word_count));
      end
    end

    if (present) begin
      $display("reference: %0d header beats, %0d words", beat_count, word_count);
      reference_run = 1'b1;
      for (int k = 0; k < LANES; k++)
        lane_max[k] = -1;
      for (int p = 0; p < PIPES; p++)
        first_beat_waiting[p] = 1'b0;
      for (int i = 0; i < beat_count; i++) begin
        line = reference_in[i];
        pipe = int'(line[566:565]);
        if (!line[562]) begin
          first_beat[pipe] = line[511:0];
          first_beat_waiting[pipe] = 1'b1;
          continue;
        end
        lane = int'(line[564:563]);

        // sequence number nearest the lane's highest so far
        offset = int'(8'(line[561:554] - 8'(lane_max[lane] + 1)));
        sequence_number = lane_max[lane] + 1 + offset - (offset >= 128 ? 256 : 0);
        id = packet_count++;
        packet_lane[id] = lane;
        packet_sequence[id] = sequence_number;
        packet_tag[id] = line[561:554];
        packet_length[id] = int'(line[553:547]) + 1;
        packet_drop[id] = line[546];
        packet_pointer[id] = line[545:526];
        packet_payload[id] = int'(line[525:512]);
        packet_header[id] = first_beat_waiting[pipe] ? {line[511:0], first_beat[pipe]} : {random_word(), line[511:0]};
        first_beat_waiting[pipe] = 1'b0;
        packet_stale[id] = sequence_number < 0 || by_sequence[lane].exists(sequence_number);
        packet_early[id] = 1'b0;
        packet_accepted[id] = 1'b0;
        packet_accepted_cycle[id] = -1;
        packet_cell_cycle[id] = -1;
        if (!packet_stale[id]) begin
          by_sequence[lane][sequence_number] = id;
          if (sequence_number > lane_max[lane])
            lane_max[lane] = sequence_number;
        end
        pipe_lines[pipe].push_back(id);
      end
      for (int k = 0; k < LANES; k++)
        for (int s = 0; s <= lane_max[k]; s++)
          if (by_sequence[k].exists(s)) begin
            lane_order[k].push_back(by_sequence[k][s]);
          end else begin
            fail($sformatf("reference: lane %0d has no header for sequence_number %0d", k, s));
            finish_run();
          end
      for (int i = 0; i < word_count; i++)
        reference_expected[int'(reference_out[i][521:520])].push_back(i);
    end else begin
      // the reference files are absent, so a fixed set of cases stands in
      $display("reference: no reference files, fixed cases instead");
      id = new_packet(0, 3, 2, 1'b0);
      packet_header[id][23:0] = 24'hccbbaa;
      packet_pointer[id] = 20'h00010;
      id = new_packet(0, 64, 64, 1'b0);
      id = new_packet(0, 65, 63, 1'b0);
      id = new_packet(0, 128, 16383, 1'b0);
      id = new_packet(1, 1, 0, 1'b0);
      id = new_packet(1, 128, 0, 1'b1);
      id = new_packet(1, 127, 1, 1'b0);
      id = new_packet(1, 63, 1, 1'b0);
      for (int k = 2; k < LANES; k++)
        for (int i = 0; i < 40; i++)
          id = new_packet(k, 1 + (37 * i + 11 * k) % 128, (97 * i + 5 * k) % 700, i % 7 == 3);
      for (int k = 0; k < LANES; k++) begin
        lane_next_pointer[k] = 20'hffff0;
        foreach (lane_order[k][i]) begin
          if (!(k == 0 && i == 0)) begin
            packet_pointer[lane_order[k][i]] = lane_next_pointer[k];
            lane_next_pointer[k] += 20'(cells_of(lane_order[k][i]));
          end
        end
      end
      for (int k = 0; k < LANES; k++)
        foreach (lane_order[k][i])
          pipe_lines[(k + i) % PIPES].push_back(lane_order[k][i]);
    end

    enable_all(255);
    wait_cycles(40);
    for (int p = 0; p < PIPES; p++)
      foreach (pipe_lines[p][i])
        send(p, pipe_lines[p][i]);

    // first word of the first fixed case, spelled out
    if (!present) begin
      while (received[0] == 0) begin
        @(posedge clk);
        if (stream_valid[0] === 1'b1 && judging) begin
          if (stream_data[0][39:0] !== 40'h1b10ccbbaa || stream_empty[0] !== 6'd59 || stream_last[0] !== 1'b1)
            fail($sformatf("reference: first word 0x%010h empty %0d, expected 0x1b10ccbbaa empty 59",
                           stream_data[0][39:0], stream_empty[0]));
        end
        if (cycle - watchdog_base > watchdog_cycles - 100)
          break;
      end
    end
    wait_drained(7000, "reference");
    for (int k = 0; k < LANES; k++)
      if (reference_run && reference_expected[k].size() != 0)
        fail($sformatf("reference: lane %0d missing %0d words", k, reference_expected[k].size()));
  endtask

  // core reset, then one lane's CONTROL or OUT_OF_WINDOW written
  task automatic reset_then_write(input bit own_write, input string name);
    int start;
    int release_cycle;
    bit starts;
    string register_name;
    if (own_write)
      register_name = "CONTROL";
    else
      register_name = "OUT_OF_WINDOW";
    watchdog_cycles = 12000;
    for (int k = 0; k < LANES; k++)
      set_control(k, 1'b1, 6);
    for (int a = 0; a < LANES; a++) begin
      // every receiver fills
      for (int k = 0; k < LANES; k++) begin
        consume_percent[k] = 0;
        for (int i = 0; i < 6 + a; i++)
          send((k + i + a) % PIPES, random_packet(k, 128, 300, 0));
      end
      start = cycle;
      while (held[0] < 6 || held[1] < 6 || held[2] < 6 || held[3] < 6) begin
        wait_cycles(1);
        if (cycle - start > 1000) begin
          fail($sformatf("%s: receivers hold %0d %0d %0d %0d words, not 6 each", name, held[0], held[1], held[2],
                         held[3]));
          finish_run();
        end
      end
      wait_cycles(random_range(0, 20));
      core_reset(2);
      release_cycle = cycle;

      // packets wait in every lane, lane a's receiver empties
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 4; i++)
          send((k + i) % PIPES, random_packet(k, 128, 300, 0));
      consume_percent[a] = 100;
      wait_cycles(120);
      for (int k = 0; k < LANES; k++)
        check_register(lane_register(k, 0), 32'h0000_0601, 32'h0000_ff01, $sformatf("%s: CONTROL after a core reset",
                                                                                     name));
      if (held[a] != 0 || credit_due[a].size() != 0)
        fail($sformatf("%s: lane %0d receiver holds %0d words after the reset", name, a, held[a]));
      for (int k = 0; k < LANES; k++)
        expect_received(k, 0, $sformatf("%s: after a core reset, before any write", name));

      // at least 100 cycles after the release
      $display("%s: lane %0d written %0d cycles after the release, receivers hold %0d %0d %0d %0d words", name, a,
               cycle - release_cycle, held[0], held[1], held[2], held[3]);
      if (own_write) begin
        words_allowed[a] = 1'b1;
        disable_deadline[a] = -1;
        ahb_write(lane_register(a, 0), 32'h0000_0601);
      end else begin
        ahb_write(lane_register(a, 20), 32'h0000_0001);
      end
      wait_cycles(200);
      for (int k = 0; k < LANES; k++) begin
        starts = own_write && k == a;
        if (starts && received[k] == 0)
          fail($sformatf("%s: lane %0d sent nothing after a write of its CONTROL", name, k));
        if (!starts)
          expect_received(k, 0, $sformatf("%s: after a write of lane %0d's %s", name, a, register_name));
      end
      settle_status();
      for (int k = 0; k < LANES; k++)
        check_register(lane_register(k, 4), (own_write && k == a) ? 32'h8000_0000 : 0, 32'h8000_0000,
                       $sformatf("%s: lane %0d STATUS ENABLED after a write of lane %0d", name, k, a));

      // drain every lane
      for (int k = 0; k < LANES; k++)
        consume_percent[k] = 100;
      for (int k = 0; k < LANES; k++)
        while (held[k] != 0)
          wait_cycles(1);
      for (int k = 0; k < LANES; k++)
        set_control(k, 1'b1, 6);
      wait_drained(2000, $sformatf("%s: lane %0d", name, a));
    end
  endtask

  task automatic test_reset_enable();
    reset_then_write(1'b1, "reset_enable");
  endtask

  task automatic test_reset_flag_clear();
    reset_then_write(1'b0, "reset_flag_clear");
  endtask

  // model a control write
  task automatic control_model(input int lane, input bit enable);
    control_enable[lane] = enable;
    control_limit[lane] = 8;
    capacity[lane] = 8;
    if (enable) begin
      words_allowed[lane] = 1'b1;
      disable_deadline[lane] = -1;
    end else if (words_allowed[lane]) begin
      words_allowed[lane] = 1'b0;
      disable_deadline[lane] = cycle + 64;
    end
  endtask

  // control writes around a core reset
  task automatic test_reset_control();
    int pairs [8][2] = '{'{0, 1}, '{1, 0}, '{2, 3}, '{3, 2}, '{0, 3}, '{1, 2}, '{2, 0}, '{3, 1}};
    int a;
    int b;
    int delay;
    int low;
    bit while_low;
    bit both;
    int release_cycle;
    string label;
    watchdog_cycles = 40000;
    for (int k = 0; k < LANES; k++) begin
      consume_percent[k] = 100;
      capacity[k] = 8;
    end
    for (int round = 0; round < 48; round++) begin
      a = pairs[round % 8][0];
      b = pairs[round % 8][1];
      while_low = round >= 40;
      both = !while_low || round % 2 == 0;
      delay = round % 12;
      low = while_low ? 16 + round % 8 : 1 + (3 * round) % 8;
      if (while_low && both)
        label = $sformatf("reset_control round %0d: lanes %0d then %0d written while rst_n is low for %0d cycles", round,
                          a, b, low);
      else if (while_low)
        label = $sformatf("reset_control round %0d: lane %0d written while rst_n is low for %0d cycles", round, a, low);
      else
        label = $sformatf("reset_control round %0d: lanes %0d then %0d written, rst_n low %0d cycles after for %0d",
                          round, a, b, delay, low);

      if (while_low) begin
        fork
          core_reset(low);
          begin
            wait (rst_n === 1'b0);
            ahb_write(lane_register(a, 0), 32'h0000_0801);
            if (both)
              ahb_write(lane_register(b, 0), 32'h0000_0801);
            if (rst_n !== 1'b0)
              fail($sformatf("%s: the writes ended after the release", label));
          end
        join
      end else begin
        // the first write may reach its lane before the reset, which disables it again
        control_model(a, 1'b1);
        control_model(b, 1'b1);
        ahb_write(lane_register(a, 0), 32'h0000_0801);
        ahb_write(lane_register(b, 0), 32'h0000_0801);
        repeat (delay) @(posedge clk);
        core_reset(low);
      end
      release_cycle = cycle;
      control_enable[a] = 1'b1;
      if (both)
        control_enable[b] = 1'b1;

      // packets wait in both lanes, which stay disabled
      for (int i = 0; i < 3; i++) begin
        send((a + i) % PIPES, random_packet(a, 128, 200, 0));
        send((b + i + 1) % PIPES, random_packet(b, 128, 200, 0));
      end
      wait_cycles(140);
      check_register(lane_register(a, 0), 32'h0000_0801, 32'h0000_ff01, {label, ", CONTROL of the first"});
      if (both)
        check_register(lane_register(b, 0), 32'h0000_0801, 32'h0000_ff01, {label, ", CONTROL of the second"});
      expect_received(a, 0, $sformatf("%s, %0d cycles after the release with no further write", label,
                                      cycle - release_cycle));
      expect_received(b, 0, $sformatf("%s, %0d cycles after the release with no further write", label,
                                      cycle - release_cycle));

      // write again, then disable
      control_model(a, 1'b1);
      control_model(b, 1'b1);
      ahb_write(lane_register(a, 0), 32'h0000_0801);
      ahb_write(lane_register(b, 0), 32'h0000_0801);
      wait_drained(1000, {label, ", then written again"});
      control_model(a, 1'b0);
      control_model(b, 1'b0);
      ahb_write(lane_register(a, 0), 32'h0000_0800);
      ahb_write(lane_register(b, 0), 32'h0000_0800);
      control_enable[a] = 1'b0;
      control_enable[b] = 1'b0;
      while (held[a] != 0 || held[b] != 0)
        wait_cycles(1);
      wait_cycles(30);
    end
  endtask

  // stray cells ahead of a request
  task automatic test_stray_cell();
    int lead [LANES][2];
    bit placed [LANES][7];
    int strays [LANES];
    int payloads [6] = '{1, 64, 65, 130, 192, 200};
    int id;
    int beats;
    int stray_lead;
    int release_at;
    int offset;
    int round;
    watchdog_cycles = 20000;
    enable_all(255);
    for (int k = 0; k < LANES; k++) begin
      strays[k] = 0;
      lead[k][0] = -1;
      lead[k][1] = -1;
      for (int i = 0; i < 7; i++)
        placed[k][i] = 1'b0;
    end
    round = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int target = 0; target < 7; target++)
        for (int attempt = 0; attempt < 4 && !placed[lane][target]; attempt++) begin
          beats = 1 + (target + lane + attempt) % 2;
          stray_lead = lead[lane][beats - 1] < 0 ? -1 : target;

          // the lane idle, with no request outstanding
          while (!lane_drained(lane) || !pipes_idle() || buffer_due[lane].size() != 0)
            wait_cycles(1);
          wait_cycles(4);
          id = new_packet(lane, beats == 1 ? random_range(1, 64) : random_range(65, 128),
                          payloads[(5 * lane + target + attempt + round) % 6], 1'b0);
          round++;
          release_at = cycle + 8;
          send(lane, id, release_at);
          request_watch[lane] = 1'b1;
          request_cycle[lane] = -1;
          next_cell_latency[lane] = 4;
          stray_sent_cycle[lane] = -1;
          if (stray_lead >= 0) begin
            stray_cycle[lane] = release_at + lead[lane][beats - 1] - stray_lead;
            stray_data[lane] = ~cell_data(packet_pointer[id]);
          end
          wait_drained(600, $sformatf("stray cell lane %0d", lane));
          stray_cycle[lane] = -1;
          request_watch[lane] = 1'b0;
          if (request_cycle[lane] < 0) begin
            fail($sformatf("stray_cell: lane %0d tag %0d with %0d cells made no request", lane, packet_tag[id],
                           cells_of(id)));
            continue;
          end
          lead[lane][beats - 1] = request_cycle[lane] - release_at;
          if (stray_sent_cycle[lane] >= 0) begin
            offset = request_cycle[lane] - stray_sent_cycle[lane];
            strays[lane]++;
            if (offset <= 6)
              placed[lane][offset] = 1'b1;
            $display("stray_cell: lane %0d tag %0d (L %0d P %0d) stray cell in cycle %0d, request in cycle %0d, lead %0d",
                     lane, packet_tag[id], packet_length[id], packet_payload[id], stray_sent_cycle[lane],
                     request_cycle[lane], offset);
          end
          if (stray_lead < 0)
            attempt--;
        end

    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 7; i++)
        if (!placed[k][i])
          fail($sformatf("stray_cell: no stray cell placed %0d cycles before a lane %0d request", i, k));
    settle_status();
    for (int k = 0; k < LANES; k++)
      check_counters(k, packets_done[k], 0, strays[k], "stray_cell");
  endtask

  // test selection, one process per test; +test=A+B runs both in one run, since the bench holds twelve runs
  string test_list [$];
  string current_test = "";
  int test_index = -1;
  bit test_finished = 1'b0;

  function automatic bit known_test(input string name);
    return name inside {"workload", "random_lanes", "fixed_lanes", "out_of_order", "bank_conflict", "window", "drop",
                        "credits", "core_reset", "fabric_reset", "registers", "reference", "reset_enable",
                        "reset_flag_clear", "reset_control", "stray_cell"};
  endfunction

  // settle and reset between tests
  task automatic restart_run();
    int start;
    start = cycle;
    for (int k = 0; k < LANES; k++) begin
      consume_percent[k] = 100;
      consume_allow[k] = -1;
    end
    while (held[0] + held[1] + held[2] + held[3] != 0 || credit_due[0].size() + credit_due[1].size()
           + credit_due[2].size() + credit_due[3].size() != 0 || buffer_due[0].size() + buffer_due[1].size()
           + buffer_due[2].size() + buffer_due[3].size() != 0) begin
      wait_cycles(1);
      if (cycle - start > 2000) begin
        fail("receivers, credits or cells not settled between tests");
        finish_run();
      end
    end
    wait_cycles(10);
    latency_enable = 1'b0;
    reference_run = 1'b0;
    window_start = -1;
    window_end = -1;
    reset_release_cycle = -1;
    initial_reset();
  endtask

  initial begin
    int from;
    void'($value$plusargs("test=%s", test_name));
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        test_list.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (test_list[i])
      if (!known_test(test_list[i])) begin
        fail($sformatf("unknown test %s", test_list[i]));
        finish_run();
      end
    initial_reset();
    foreach (test_list[i]) begin
      if (i > 0)
        restart_run();
      watchdog_base = cycle;
      current_test = test_list[i];
      test_finished = 1'b0;
      test_index = i;
      wait (test_finished);

      // every test ends drained and quiet
      wait_drained(2000, {"end of ", current_test});
      wait_cycles(50);
      for (int k = 0; k < LANES; k++)
        if (lane_order[k].size() != 0 && packets_done[k] == 0)
          fail($sformatf("lane %0d delivered nothing", k));
      $display("run %s: %0d cycles, packets %0d %0d %0d %0d", current_test, cycle - watchdog_base, packets_done[0],
               packets_done[1], packets_done[2], packets_done[3]);
    end
    finish_run();
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "workload") begin
        test_workload();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "random_lanes") begin
        test_random_lanes();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "fixed_lanes") begin
        test_fixed_lanes();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "out_of_order") begin
        test_out_of_order();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "bank_conflict") begin
        test_bank_conflict();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "window") begin
        test_window();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "drop") begin
        test_drop();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "credits") begin
        test_credits();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "core_reset") begin
        test_core_reset();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "fabric_reset") begin
        test_fabric_reset();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "registers") begin
        test_registers();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "reference") begin
        test_reference();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "reset_enable") begin
        test_reset_enable();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "reset_flag_clear") begin
        test_reset_flag_clear();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "reset_control") begin
        test_reset_control();
        test_finished = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(test_index);
      if (current_test == "stray_cell") begin
        test_stray_cell();
        test_finished = 1'b1;
      end
    end
  end

endmodule
