module erj
  import erj_pkg::*;
(
  input  logic                   clk,
  input  logic                   hclk,
  input  logic                   rst_n,
  input  logic                   hresetn,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // header links
  input  logic                   header0_valid,
  output logic                   header0_ready,
  input  logic [511:0]           header0_data,
  input  logic                   header0_last,
  input  logic [1:0]             header0_lane,
  input  logic [7:0]             header0_tag,
  input  logic [6:0]             header0_length,
  input  logic                   header0_drop,
  input  logic [19:0]            header0_pointer,
  input  logic [13:0]            header0_payload_length,

  input  logic                   header1_valid,
  output logic                   header1_ready,
  input  logic [511:0]           header1_data,
  input  logic                   header1_last,
  input  logic [1:0]             header1_lane,
  input  logic [7:0]             header1_tag,
  input  logic [6:0]             header1_length,
  input  logic                   header1_drop,
  input  logic [19:0]            header1_pointer,
  input  logic [13:0]            header1_payload_length,

  input  logic                   header2_valid,
  output logic                   header2_ready,
  input  logic [511:0]           header2_data,
  input  logic                   header2_last,
  input  logic [1:0]             header2_lane,
  input  logic [7:0]             header2_tag,
  input  logic [6:0]             header2_length,
  input  logic                   header2_drop,
  input  logic [19:0]            header2_pointer,
  input  logic [13:0]            header2_payload_length,

  input  logic                   header3_valid,
  output logic                   header3_ready,
  input  logic [511:0]           header3_data,
  input  logic                   header3_last,
  input  logic [1:0]             header3_lane,
  input  logic [7:0]             header3_tag,
  input  logic [6:0]             header3_length,
  input  logic                   header3_drop,
  input  logic [19:0]            header3_pointer,
  input  logic [13:0]            header3_payload_length,

  // payload return and fetch requests
  input  logic                   payload0_valid,
  input  logic [511:0]           payload0_data,
  output logic                   fetch0_valid,
  output logic [19:0]            fetch0_pointer,
  input  logic                   payload1_valid,
  input  logic [511:0]           payload1_data,
  output logic                   fetch1_valid,
  output logic [19:0]            fetch1_pointer,
  input  logic                   payload2_valid,
  input  logic [511:0]           payload2_data,
  output logic                   fetch2_valid,
  output logic [19:0]            fetch2_pointer,
  input  logic                   payload3_valid,
  input  logic [511:0]           payload3_data,
  output logic                   fetch3_valid,
  output logic [19:0]            fetch3_pointer,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // output streams and credits
  output logic                   stream0_valid,
  output logic [511:0]           stream0_data,
  output logic                   stream0_first,
  output logic                   stream0_last,
  output logic [5:0]             stream0_empty,
  input  logic                   credit0_return,

  output logic                   stream1_valid,
  output logic [511:0]           stream1_data,
  output logic                   stream1_first,
  output logic                   stream1_last,
  output logic [5:0]             stream1_empty,
  input  logic                   credit1_return,

  output logic                   stream2_valid,
  output logic [511:0]           stream2_data,
  output logic                   stream2_first,
  output logic                   stream2_last,
  output logic [5:0]             stream2_empty,
  input  logic                   credit2_return,

  output logic                   stream3_valid,
  output logic [511:0]           stream3_data,
  output logic                   stream3_first,
  output logic                   stream3_last,
  output logic [5:0]             stream3_empty,
  input  logic                   credit3_return
);

  localparam int STATUS_WIDTH = 121;

  logic                         core_reset_n;
  logic                         west_reset_n;
  logic [3:0]                   lane_reset;
  logic                         intake_reset;
  logic                         top_reset;
  logic [3:0]                   intake_header_ready;
  logic [3:0]                   lane_header_valid;
  logic [3:0]                   lane_header_ready;
  logic [3:0][511:0]            lane_header_data;
  logic [3:0]                   lane_header_last;
  logic [3:0][7:0]              lane_header_tag;
  logic [3:0][6:0]              lane_header_length;
  logic [3:0]                   lane_header_drop;
  logic [3:0][19:0]             lane_header_pointer;
  logic [3:0][13:0]             lane_header_payload_length;
  logic [3:0][7:0]              lane_head_tag;
  logic [3:0]                   lane_header_ahead;
  logic [3:0]                   lane_fetch_valid;
  logic [3:0]                   lane_stream_valid;
  logic [3:0][511:0]            lane_stream_data;
  logic [3:0]                   lane_stream_first;
  logic [3:0]                   lane_stream_last;
  logic [3:0][5:0]              lane_stream_empty;
  logic [3:0]                   lane_credit_return;
  logic [3:0]                   east_valid;
  logic [3:0]                   lane_enable;
  logic [3:0][7:0]              lane_credit_limit;
  logic [3:0]                   lane_status_enabled;
  logic [3:0][6:0]              lane_status_occupancy;
  logic [3:0][7:0]              lane_status_cell_level;
  logic [3:0][31:0]             lane_status_packets;
  logic [3:0][31:0]             lane_status_dropped_headers;
  logic [3:0][31:0]             lane_status_dropped_cells;
  logic [3:0]                   lane_spare_in;
  logic [3:0]                   lane_spare_out;
  logic [3:0]                   lane_skip_select;
  logic [3:0][STATUS_WIDTH-1:0] lane_status;
  logic [3:0][STATUS_WIDTH-1:0] status_snapshot;
  logic                         status_request;
  logic                         status_acknowledge;
  logic [3:0][STATUS_WIDTH-1:0] fabric_status;
  logic                         fabric_status_loaded;
  logic [3:0][23:0]             fabric_status_word;
  logic [3:0][31:0]             fabric_status_packets;
  logic [3:0][31:0]             fabric_status_dropped_headers;
  logic [3:0][31:0]             fabric_status_dropped_cells;
  logic [3:0]                   fabric_out_of_window;
  logic [3:0]                   out_of_window_clear;
  logic [3:0]                   control_written;
  logic [3:0][8:0]              control_next;
  logic [3:0][10:0]             control_data;
  logic                         control_notice;
  logic                         control_notice_acknowledge;
  logic                         control_request;
  logic                         control_acknowledge;

  // core reset
  erj_reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // A second synchronizer stands at the west edge for the west outputs, which lie too far from the
  // top region for one cycle. The two may release a cycle apart; either order is safe because the
  // partitions hold their ready and valid outputs low while in reset.
  erj_reset_synchronizer u_west_reset_synchronizer (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (west_reset_n)
  );

  // one reset register per partition, placed at its pin
  always_ff @(posedge clk) begin
    lane_reset <= {4{!core_reset_n}};
    intake_reset <= !core_reset_n;
    top_reset <= !core_reset_n;
  end

  // ready and valid outputs fall with rst_n
  assign header0_ready = intake_header_ready[0] && west_reset_n;
  assign header1_ready = intake_header_ready[1] && west_reset_n;
  assign header2_ready = intake_header_ready[2] && west_reset_n;
  assign header3_ready = intake_header_ready[3] && west_reset_n;
  assign fetch0_valid = lane_fetch_valid[0] && west_reset_n;
  assign fetch1_valid = lane_fetch_valid[1] && west_reset_n;
  assign fetch2_valid = lane_fetch_valid[2] && west_reset_n;
  assign fetch3_valid = lane_fetch_valid[3] && west_reset_n;
  assign stream0_valid = east_valid[0] && core_reset_n;
  assign stream1_valid = east_valid[1] && core_reset_n;
  assign stream2_valid = east_valid[2] && core_reset_n;
  assign stream3_valid = east_valid[3] && core_reset_n;

  // intake
  erj_intake u_intake (
    .clk                    (clk),
    .reset                  (intake_reset),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[4*LANE_SCAN_CHAINS+:INTAKE_SCAN_CHAINS]),
    .scan_out               (scan_out[4*LANE_SCAN_CHAINS+:INTAKE_SCAN_CHAINS]),
    .header0_valid          (header0_valid),
    .header0_ready          (intake_header_ready[0]),
    .header0_data           (header0_data),
    .header0_last           (header0_last),
    .header0_lane           (header0_lane),
    .header0_tag            (header0_tag),
    .header0_length         (header0_length),
    .header0_drop           (header0_drop),
    .header0_pointer        (header0_pointer),
    .header0_payload_length (header0_payload_length),
    .header1_valid          (header1_valid),
    .header1_ready          (intake_header_ready[1]),
    .header1_data           (header1_data),
    .header1_last           (header1_last),
    .header1_lane           (header1_lane),
    .header1_tag            (header1_tag),
    .header1_length         (header1_length),
    .header1_drop           (header1_drop),
    .header1_pointer        (header1_pointer),
    .header1_payload_length (header1_payload_length),
    .header2_valid          (header2_valid),
    .header2_ready          (intake_header_ready[2]),
    .header2_data           (header2_data),
    .header2_last           (header2_last),
    .header2_lane           (header2_lane),
    .header2_tag            (header2_tag),
    .header2_length         (header2_length),
    .header2_drop           (header2_drop),
    .header2_pointer        (header2_pointer),
    .header2_payload_length (header2_payload_length),
    .header3_valid          (header3_valid),
    .header3_ready          (intake_header_ready[3]),
    .header3_data           (header3_data),
    .header3_last           (header3_last),
    .header3_lane           (header3_lane),
    .header3_tag            (header3_tag),
    .header3_length         (header3_length),
    .header3_drop           (header3_drop),
    .header3_pointer        (header3_pointer),
    .header3_payload_length (header3_payload_length),
    .lane0_valid            (lane_header_valid[0]),
    .lane0_ready            (lane_header_ready[0]),
    .lane0_data             (lane_header_data[0]),
    .lane0_last             (lane_header_last[0]),
    .lane0_tag              (lane_header_tag[0]),
    .lane0_length           (lane_header_length[0]),
    .lane0_drop             (lane_header_drop[0]),
    .lane0_pointer          (lane_header_pointer[0]),
    .lane0_payload_length   (lane_header_payload_length[0]),
    .lane0_head_tag         (lane_head_tag[0]),
    .lane0_header_ahead     (lane_header_ahead[0]),
    .lane1_valid            (lane_header_valid[1]),
    .lane1_ready            (lane_header_ready[1]),
    .lane1_data             (lane_header_data[1]),
    .lane1_last             (lane_header_last[1]),
    .lane1_tag              (lane_header_tag[1]),
    .lane1_length           (lane_header_length[1]),
    .lane1_drop             (lane_header_drop[1]),
    .lane1_pointer          (lane_header_pointer[1]),
    .lane1_payload_length   (lane_header_payload_length[1]),
    .lane1_head_tag         (lane_head_tag[1]),
    .lane1_header_ahead     (lane_header_ahead[1]),
    .lane2_valid            (lane_header_valid[2]),
    .lane2_ready            (lane_header_ready[2]),
    .lane2_data             (lane_header_data[2]),
    .lane2_last             (lane_header_last[2]),
    .lane2_tag              (lane_header_tag[2]),
    .lane2_length           (lane_header_length[2]),
    .lane2_drop             (lane_header_drop[2]),
    .lane2_pointer          (lane_header_pointer[2]),
    .lane2_payload_length   (lane_header_payload_length[2]),
    .lane2_head_tag         (lane_head_tag[2]),
    .lane2_header_ahead     (lane_header_ahead[2]),
    .lane3_valid            (lane_header_valid[3]),
    .lane3_ready            (lane_header_ready[3]),
    .lane3_data             (lane_header_data[3]),
    .lane3_last             (lane_header_last[3]),
    .lane3_tag              (lane_header_tag[3]),
    .lane3_length           (lane_header_length[3]),
    .lane3_drop             (lane_header_drop[3]),
    .lane3_pointer          (lane_header_pointer[3]),
    .lane3_payload_length   (lane_header_payload_length[3]),
    .lane3_head_tag         (lane_head_tag[3]),
    .lane3_header_ahead     (lane_header_ahead[3])
  );

  // lanes

  erj_lane u_lane0 (
    .clk                    (clk),
    .reset                  (lane_reset[0]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[0*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .scan_out               (scan_out[0*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .header_valid           (lane_header_valid[0]),
    .header_ready           (lane_header_ready[0]),
    .header_data            (lane_header_data[0]),
    .header_last            (lane_header_last[0]),
    .header_tag             (lane_header_tag[0]),
    .header_length          (lane_header_length[0]),
    .header_drop            (lane_header_drop[0]),
    .header_pointer         (lane_header_pointer[0]),
    .header_payload_length  (lane_header_payload_length[0]),
    .head_tag               (lane_head_tag[0]),
    .header_ahead           (lane_header_ahead[0]),
    .payload_valid          (payload0_valid),
    .payload_data           (payload0_data),
    .fetch_valid            (lane_fetch_valid[0]),
    .fetch_pointer          (fetch0_pointer),
    .stream_valid           (lane_stream_valid[0]),
    .stream_data            (lane_stream_data[0]),
    .stream_first           (lane_stream_first[0]),
    .stream_last            (lane_stream_last[0]),
    .stream_empty           (lane_stream_empty[0]),
    .credit_return          (lane_credit_return[0]),
    .enable                 (lane_enable[0]),
    .credit_limit           (lane_credit_limit[0]),
    .status_enabled         (lane_status_enabled[0]),
    .status_occupancy       (lane_status_occupancy[0]),
    .status_cell_level      (lane_status_cell_level[0]),
    .status_packets         (lane_status_packets[0]),
    .status_dropped_headers (lane_status_dropped_headers[0]),
    .status_dropped_cells   (lane_status_dropped_cells[0]),
    .spare_in               (lane_spare_in[0]),
    .spare_out              (lane_spare_out[0]),
    .skip_select            (lane_skip_select[0])
  );

  erj_lane u_lane1 (
    .clk                    (clk),
    .reset                  (lane_reset[1]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[1*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .scan_out               (scan_out[1*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .header_valid           (lane_header_valid[1]),
    .header_ready           (lane_header_ready[1]),
    .header_data            (lane_header_data[1]),
    .header_last            (lane_header_last[1]),
    .header_tag             (lane_header_tag[1]),
    .header_length          (lane_header_length[1]),
    .header_drop            (lane_header_drop[1]),
    .header_pointer         (lane_header_pointer[1]),
    .header_payload_length  (lane_header_payload_length[1]),
    .head_tag               (lane_head_tag[1]),
    .header_ahead           (lane_header_ahead[1]),
    .payload_valid          (payload1_valid),
    .payload_data           (payload1_data),
    .fetch_valid            (lane_fetch_valid[1]),
    .fetch_pointer          (fetch1_pointer),
    .stream_valid           (lane_stream_valid[1]),
    .stream_data            (lane_stream_data[1]),
    .stream_first           (lane_stream_first[1]),
    .stream_last            (lane_stream_last[1]),
    .stream_empty           (lane_stream_empty[1]),
    .credit_return          (lane_credit_return[1]),
    .enable                 (lane_enable[1]),
    .credit_limit           (lane_credit_limit[1]),
    .status_enabled         (lane_status_enabled[1]),
    .status_occupancy       (lane_status_occupancy[1]),
    .status_cell_level      (lane_status_cell_level[1]),
    .status_packets         (lane_status_packets[1]),
    .status_dropped_headers (lane_status_dropped_headers[1]),
    .status_dropped_cells   (lane_status_dropped_cells[1]),
    .spare_in               (lane_spare_in[1]),
    .spare_out              (lane_spare_out[1]),
    .skip_select            (lane_skip_select[1])
  );

  erj_lane u_lane2 (
    .clk                    (clk),
    .reset                  (lane_reset[2]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[2*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .scan_out               (scan_out[2*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .header_valid           (lane_header_valid[2]),
    .header_ready           (lane_header_ready[2]),
    .header_data            (lane_header_data[2]),
    .header_last            (lane_header_last[2]),
    .header_tag             (lane_header_tag[2]),
    .header_length          (lane_header_length[2]),
    .header_drop            (lane_header_drop[2]),
    .header_pointer         (lane_header_pointer[2]),
    .header_payload_length  (lane_header_payload_length[2]),
    .head_tag               (lane_head_tag[2]),
    .header_ahead           (lane_header_ahead[2]),
    .payload_valid          (payload2_valid),
    .payload_data           (payload2_data),
    .fetch_valid            (lane_fetch_valid[2]),
    .fetch_pointer          (fetch2_pointer),
    .stream_valid           (lane_stream_valid[2]),
    .stream_data            (lane_stream_data[2]),
    .stream_first           (lane_stream_first[2]),
    .stream_last            (lane_stream_last[2]),
    .stream_empty           (lane_stream_empty[2]),
    .credit_return          (lane_credit_return[2]),
    .enable                 (lane_enable[2]),
    .credit_limit           (lane_credit_limit[2]),
    .status_enabled         (lane_status_enabled[2]),
    .status_occupancy       (lane_status_occupancy[2]),
    .status_cell_level      (lane_status_cell_level[2]),
    .status_packets         (lane_status_packets[2]),
    .status_dropped_headers (lane_status_dropped_headers[2]),
    .status_dropped_cells   (lane_status_dropped_cells[2]),
    .spare_in               (lane_spare_in[2]),
    .spare_out              (lane_spare_out[2]),
    .skip_select            (lane_skip_select[2])
  );

  erj_lane u_lane3 (
    .clk                    (clk),
    .reset                  (lane_reset[3]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[3*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .scan_out               (scan_out[3*LANE_SCAN_CHAINS+:LANE_SCAN_CHAINS]),
    .header_valid           (lane_header_valid[3]),
    .header_ready           (lane_header_ready[3]),
    .header_data            (lane_header_data[3]),
    .header_last            (lane_header_last[3]),
    .header_tag             (lane_header_tag[3]),
    .header_length          (lane_header_length[3]),
    .header_drop            (lane_header_drop[3]),
    .header_pointer         (lane_header_pointer[3]),
    .header_payload_length  (lane_header_payload_length[3]),
    .head_tag               (lane_head_tag[3]),
    .header_ahead           (lane_header_ahead[3]),
    .payload_valid          (payload3_valid),
    .payload_data           (payload3_data),
    .fetch_valid            (lane_fetch_valid[3]),
    .fetch_pointer          (fetch3_pointer),
    .stream_valid           (lane_stream_valid[3]),
    .stream_data            (lane_stream_data[3]),
    .stream_first           (lane_stream_first[3]),
    .stream_last            (lane_stream_last[3]),
    .stream_empty           (lane_stream_empty[3]),
    .credit_return          (lane_credit_return[3]),
    .enable                 (lane_enable[3]),
    .credit_limit           (lane_credit_limit[3]),
    .status_enabled         (lane_status_enabled[3]),
    .status_occupancy       (lane_status_occupancy[3]),
    .status_cell_level      (lane_status_cell_level[3]),
    .status_packets         (lane_status_packets[3]),
    .status_dropped_headers (lane_status_dropped_headers[3]),
    .status_dropped_cells   (lane_status_dropped_cells[3]),
    .spare_in               (lane_spare_in[3]),
    .spare_out              (lane_spare_out[3]),
    .skip_select            (lane_skip_select[3])
  );

  // east output and credit registers

  erj_top_east_register u_east0 (
    .clk                (clk),
    .reset              (top_reset),
    .lane_valid         (lane_stream_valid[0]),
    .lane_data          (lane_stream_data[0]),
    .lane_first         (lane_stream_first[0]),
    .lane_last          (lane_stream_last[0]),
    .lane_empty         (lane_stream_empty[0]),
    .stream_valid       (east_valid[0]),
    .stream_data        (stream0_data),
    .stream_first       (stream0_first),
    .stream_last        (stream0_last),
    .stream_empty       (stream0_empty),
    .credit_return      (credit0_return),
    .lane_credit_return (lane_credit_return[0])
  );

  erj_top_east_register u_east1 (
    .clk                (clk),
    .reset              (top_reset),
    .lane_valid         (lane_stream_valid[1]),
    .lane_data          (lane_stream_data[1]),
    .lane_first         (lane_stream_first[1]),
    .lane_last          (lane_stream_last[1]),
    .lane_empty         (lane_stream_empty[1]),
    .stream_valid       (east_valid[1]),
    .stream_data        (stream1_data),
    .stream_first       (stream1_first),
    .stream_last        (stream1_last),
    .stream_empty       (stream1_empty),
    .credit_return      (credit1_return),
    .lane_credit_return (lane_credit_return[1])
  );

  erj_top_east_register u_east2 (
    .clk                (clk),
    .reset              (top_reset),
    .lane_valid         (lane_stream_valid[2]),
    .lane_data          (lane_stream_data[2]),
    .lane_first         (lane_stream_first[2]),
    .lane_last          (lane_stream_last[2]),
    .lane_empty         (lane_stream_empty[2]),
    .stream_valid       (east_valid[2]),
    .stream_data        (stream2_data),
    .stream_first       (stream2_first),
    .stream_last        (stream2_last),
    .stream_empty       (stream2_empty),
    .credit_return      (credit2_return),
    .lane_credit_return (lane_credit_return[2])
  );

  erj_top_east_register u_east3 (
    .clk                (clk),
    .reset              (top_reset),
    .lane_valid         (lane_stream_valid[3]),
    .lane_data          (lane_stream_data[3]),
    .lane_first         (lane_stream_first[3]),
    .lane_last          (lane_stream_last[3]),
    .lane_empty         (lane_stream_empty[3]),
    .stream_valid       (east_valid[3]),
    .stream_data        (stream3_data),
    .stream_first       (stream3_first),
    .stream_last        (stream3_last),
    .stream_empty       (stream3_empty),
    .credit_return      (credit3_return),
    .lane_credit_return (lane_credit_return[3])
  );

  // top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:4*LANE_SCAN_CHAINS+INTAKE_SCAN_CHAINS] = '0;

  // Revision A holds each lane's long-step select low, from a tie cell of its own so that no
  // constant net runs between lanes. Revision B rewires the select inside the lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_skip_tie
    erj_tie_low u_tie (
      .low (lane_skip_select[lane])
    );
  end

  // status, clk to hclk
  for (genvar lane = 0; lane < 4; lane++) begin : g_status
    assign lane_status[lane] = {lane_spare_out[lane], lane_status_dropped_cells[lane], lane_status_dropped_headers[lane],
                                lane_status_packets[lane], lane_status_enabled[lane], lane_status_cell_level[lane],
                                lane_status_occupancy[lane], lane_head_tag[lane]};
    assign {fabric_out_of_window[lane], fabric_status_dropped_cells[lane], fabric_status_dropped_headers[lane],
            fabric_status_packets[lane], fabric_status_word[lane]} = fabric_status[lane];
  end

  erj_top_status_sender #(
    .WIDTH (4 * STATUS_WIDTH)
  ) u_status_sender (
    .clk         (clk),
    .reset       (top_reset),
    .scan_en     (scan_en),
    .status      (lane_status),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .snapshot    (status_snapshot)
  );

  erj_ahb_status_receiver #(
    .WIDTH (4 * STATUS_WIDTH)
  ) u_status_receiver (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .request       (status_request),
    .acknowledge   (status_acknowledge),
    .snapshot      (status_snapshot),
    .status        (fabric_status),
    .status_loaded (fabric_status_loaded)
  );

  // control, hclk to clk
  erj_ahb_control_sender u_control_sender (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .control_written    (control_written),
    .control_next       (control_next),
    .flag_clear         (out_of_window_clear),
    .request            (control_request),
    .acknowledge        (control_acknowledge),
    .control_data       (control_data),
    .notice             (control_notice),
    .notice_acknowledge (control_notice_acknowledge)
  );

  erj_top_control_receiver u_control_receiver (
    .clk                (clk),
    .reset              (top_reset),
    .scan_en            (scan_en),
    .request            (control_request),
    .acknowledge        (control_acknowledge),
    .control_data       (control_data),
    .notice             (control_notice),
    .notice_acknowledge (control_notice_acknowledge),
    .enable             (lane_enable),
    .credit_limit       (lane_credit_limit),
    .flag_clear         (lane_spare_in)
  );

  // registers
  erj_ahb_slave u_ahb_slave (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .scan_en                (scan_en),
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
    .control_written        (control_written),
    .control_next           (control_next),
    .status_word            (fabric_status_word),
    .status_packets         (fabric_status_packets),
    .status_dropped_headers (fabric_status_dropped_headers),
    .status_dropped_cells   (fabric_status_dropped_cells),
    .status_loaded          (fabric_status_loaded),
    .out_of_window          (fabric_out_of_window),
    .out_of_window_clear    (out_of_window_clear)
  );

endmodule
