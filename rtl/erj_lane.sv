module erj_lane
  import erj_pkg::*;
#(
  parameter int WINDOW_DEPTH = erj_pkg::WINDOW_DEPTH
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // headers from the intake
  input  logic                        header_valid,
  output logic                        header_ready,
  input  logic [511:0]                header_data,
  input  logic                        header_last,
  input  logic [7:0]                  header_tag,
  input  logic [6:0]                  header_length,
  input  logic                        header_drop,
  input  logic [19:0]                 header_pointer,
  input  logic [13:0]                 header_payload_length,
  output logic [7:0]                  head_tag,
  input  logic                        header_ahead,

  // packet buffer
  input  logic                        payload_valid,
  input  logic [511:0]                payload_data,
  output logic                        fetch_valid,
  output logic [19:0]                 fetch_pointer,

  // output stream
  output logic                        stream_valid,
  output logic [511:0]                stream_data,
  output logic                        stream_first,
  output logic                        stream_last,
  output logic [5:0]                  stream_empty,
  input  logic                        credit_return,

  // control and status
  input  logic                        enable,
  input  logic [7:0]                  credit_limit,
  output logic                        status_enabled,
  output logic [6:0]                  status_occupancy,
  output logic [7:0]                  status_cell_level,
  output logic [31:0]                 status_packets,
  output logic [31:0]                 status_dropped_headers,
  output logic [31:0]                 status_dropped_cells,
  input  logic                        spare_in,
  output logic                        spare_out,

  // select of revision B's long step, held low by the top in revision A
  input  logic                        skip_select
);

  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH);

  // write port
  logic [7:0]                  window_base;
  logic                        beat_valid;
  logic                        beat_bank;
  logic [ENTRY_BITS-1:0]       beat_row;
  logic                        beat_last;
  logic [511:0]                beat_data;
  logic                        beat_accept;
  logic                        entry_write;
  logic [ENTRY_BITS-1:0]       entry;
  logic                        entry_drop;
  logic                        entry_two_beats;
  logic [5:0]                  entry_rotation;
  logic                        entry_first_cell;
  logic                        entry_flush;
  logic [8:0]                  entry_body;
  logic [5:0]                  entry_empty;
  logic [19:0]                 entry_pointer;
  logic                        header_discarded;

  // store
  logic                        read_valid;
  logic                        read_bank;
  logic                        read_last;
  logic [ENTRY_BITS-1:0]       read_expected_row;
  logic                        skip_valid;
  logic                        skip_bank;
  logic [511:0]                store_data;
  logic                        store_data_valid;
  logic [1:0][ENTRY_BITS-1:0]  read_row;
  logic [1:0]                  set_valid;
  logic [1:0][ENTRY_BITS-1:0]  set_entry;

  // window table
  logic [WINDOW_DEPTH-1:0]     table_valid;
  logic [1:0]                  clear_valid;
  logic [1:0][ENTRY_BITS-1:0]  clear_entry;
  logic [ENTRY_BITS-1:0]       ahead_entry;
  logic                        ahead_valid;
  logic                        ahead_drop;
  logic                        ahead_two_beats;
  logic [5:0]                  ahead_rotation;
  logic                        ahead_first_cell;
  logic                        ahead_flush;
  logic [8:0]                  ahead_body;
  logic [5:0]                  ahead_empty;
  logic [ENTRY_BITS-1:0]       beyond_entry;
  logic                        beyond_valid;
  logic                        beyond_drop;
  logic                        beyond_two_beats;
  logic [5:0]                  beyond_rotation;
  logic                        beyond_first_cell;
  logic                        beyond_flush;
  logic [8:0]                  beyond_body;
  logic [5:0]                  beyond_empty;
  logic [ENTRY_BITS-1:0]       fetch_entry;
  logic                        fetch_entry_advance;
  logic                        fetch_entry_valid;
  logic                        fetch_entry_drop;
  logic                        fetch_entry_first_cell;
  logic                        fetch_entry_flush;
  logic [8:0]                  fetch_entry_body;
  logic [19:0]                 fetch_entry_pointer;

  // head tracker and splicer
  logic                        head_valid;
  logic                        next_valid;
  logic                        drop_retired;
  logic                        credit_ok;
  logic                        release_ok;
  logic                        parked;
  logic                        issue;
  logic                        issue_need_cell;
  logic                        issue_first;
  logic                        issue_last;
  logic [5:0]                  issue_rotation;
  logic [5:0]                  issue_empty;

  // cells
  logic                        requests_pending;
  logic                        cell_accepted;
  logic                        cell_dropped;
  logic [7:0]                  cells_held;
  logic                        cell_available;
  logic                        cell_take;
  logic [511:0]                cell_data;

  logic                        unused_inputs;

  erj_lane_write_port #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_write_port (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .header_valid          (header_valid),
    .header_ready          (header_ready),
    .header_data           (header_data),
    .header_last           (header_last),
    .header_tag            (header_tag),
    .header_length         (header_length),
    .header_drop           (header_drop),
    .header_pointer        (header_pointer),
    .header_payload_length (header_payload_length),
    .head_tag              (head_tag),
    .window_base           (window_base),
    .beat_valid            (beat_valid),
    .beat_bank             (beat_bank),
    .beat_row              (beat_row),
    .beat_last             (beat_last),
    .beat_data             (beat_data),
    .beat_accept           (beat_accept),
    .entry_write           (entry_write),
    .entry                 (entry),
    .entry_drop            (entry_drop),
    .entry_two_beats       (entry_two_beats),
    .entry_rotation        (entry_rotation),
    .entry_first_cell      (entry_first_cell),
    .entry_flush           (entry_flush),
    .entry_body            (entry_body),
    .entry_empty           (entry_empty),
    .entry_pointer         (entry_pointer),
    .header_discarded      (header_discarded)
  );

  erj_lane_store #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_store (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write_valid     (beat_valid),
    .write_bank      (beat_bank),
    .write_row       (beat_row),
    .write_last      (beat_last),
    .write_data      (beat_data),
    .write_accept    (beat_accept),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_last       (read_last),
    .skip_valid      (skip_valid),
    .skip_bank       (skip_bank),
    .read_data       (store_data),
    .read_data_valid (store_data_valid),
    .read_row        (read_row),
    .set_valid       (set_valid),
    .set_entry       (set_entry)
  );

  erj_lane_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .write_valid       (entry_write),
    .write_entry       (entry),
    .write_drop        (entry_drop),
    .write_two_beats   (entry_two_beats),
    .write_rotation    (entry_rotation),
    .write_first_cell  (entry_first_cell),
    .write_flush       (entry_flush),
    .write_body        (entry_body),
    .write_empty       (entry_empty),
    .write_pointer     (entry_pointer),
    .set_valid         (set_valid),
    .set_entry         (set_entry),
    .clear_valid       (clear_valid),
    .clear_entry       (clear_entry),
    .valid             (table_valid),
    .occupancy         (status_occupancy),
    .ahead_entry       (ahead_entry),
    .ahead_valid       (ahead_valid),
    .ahead_drop        (ahead_drop),
    .ahead_two_beats   (ahead_two_beats),
    .ahead_rotation    (ahead_rotation),
    .ahead_first_cell  (ahead_first_cell),
    .ahead_flush       (ahead_flush),
    .ahead_body        (ahead_body),
    .ahead_empty       (ahead_empty),
    .beyond_entry      (beyond_entry),
    .beyond_valid      (beyond_valid),
    .beyond_drop       (beyond_drop),
    .beyond_two_beats  (beyond_two_beats),
    .beyond_rotation   (beyond_rotation),
    .beyond_first_cell (beyond_first_cell),
    .beyond_flush      (beyond_flush),
    .beyond_body       (beyond_body),
    .beyond_empty      (beyond_empty),
    .fetch_entry       (fetch_entry),
    .fetch_advance     (fetch_entry_advance),
    .fetch_valid       (fetch_entry_valid),
    .fetch_drop        (fetch_entry_drop),
    .fetch_first_cell  (fetch_entry_first_cell),
    .fetch_flush       (fetch_entry_flush),
    .fetch_body        (fetch_entry_body),
    .fetch_pointer     (fetch_entry_pointer)
  );

  erj_lane_head #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_head (
    .clk               (clk),
    .reset             (reset),
    .head_tag          (head_tag),
    .write_valid       (entry_write),
    .write_entry       (entry),
    .write_drop        (entry_drop),
    .write_two_beats   (entry_two_beats),
    .write_rotation    (entry_rotation),
    .write_first_cell  (entry_first_cell),
    .write_flush       (entry_flush),
    .write_body        (entry_body),
    .write_empty       (entry_empty),
    .set_valid         (set_valid),
    .set_entry         (set_entry),
    .ahead_entry       (ahead_entry),
    .ahead_valid       (ahead_valid),
    .ahead_drop        (ahead_drop),
    .ahead_two_beats   (ahead_two_beats),
    .ahead_rotation    (ahead_rotation),
    .ahead_first_cell  (ahead_first_cell),
    .ahead_flush       (ahead_flush),
    .ahead_body        (ahead_body),
    .ahead_empty       (ahead_empty),
    .beyond_entry      (beyond_entry),
    .beyond_valid      (beyond_valid),
    .beyond_drop       (beyond_drop),
    .beyond_two_beats  (beyond_two_beats),
    .beyond_rotation   (beyond_rotation),
    .beyond_first_cell (beyond_first_cell),
    .beyond_flush      (beyond_flush),
    .beyond_body       (beyond_body),
    .beyond_empty      (beyond_empty),
    .clear_valid       (clear_valid),
    .clear_entry       (clear_entry),
    .drop_retired      (drop_retired),
    .credit_ok         (credit_ok),
    .cell_arrived      (cell_accepted),
    .parked            (parked),
    .skip_select       (skip_select),
    .issue             (issue),
    .issue_need_cell   (issue_need_cell),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_rotation    (issue_rotation),
    .issue_empty       (issue_empty),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_last         (read_last),
    .read_expected_row (read_expected_row),
    .skip_valid        (skip_valid),
    .skip_bank         (skip_bank),
    .head_valid        (head_valid),
    .next_valid        (next_valid)
  );

  erj_lane_fetch #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_fetch (
    .clk              (clk),
    .reset            (reset),
    .head_tag         (head_tag),
    .window_base      (window_base),
    .entry            (fetch_entry),
    .entry_advance    (fetch_entry_advance),
    .entry_valid      (fetch_entry_valid),
    .entry_drop       (fetch_entry_drop),
    .entry_first_cell (fetch_entry_first_cell),
    .entry_flush      (fetch_entry_flush),
    .entry_body       (fetch_entry_body),
    .entry_pointer    (fetch_entry_pointer),
    .cells_held       (cells_held),
    .cell_accepted    (cell_accepted),
    .requests_pending (requests_pending),
    .fetch_valid      (fetch_valid),
    .fetch_pointer    (fetch_pointer)
  );

  erj_lane_cell_buffer u_cell_buffer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .requests_pending (requests_pending),
    .cell_accepted    (cell_accepted),
    .cell_dropped     (cell_dropped),
    .cells_held       (cells_held),
    .cell_available   (cell_available),
    .cell_take        (cell_take),
    .cell_data        (cell_data)
  );

  erj_lane_splicer u_splicer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .issue            (issue),
    .issue_need_cell  (issue_need_cell),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_rotation   (issue_rotation),
    .issue_empty      (issue_empty),
    .release_ok       (release_ok),
    .parked           (parked),
    .cell_available   (cell_available),
    .cell_take        (cell_take),
    .cell_data        (cell_data),
    .store_data_valid (store_data_valid),
    .store_data       (store_data),
    .stream_valid     (stream_valid),
    .stream_data      (stream_data),
    .stream_first     (stream_first),
    .stream_last      (stream_last),
    .stream_empty     (stream_empty)
  );

  erj_lane_credit u_credit (
    .clk           (clk),
    .reset         (reset),
    .enable        (enable),
    .credit_limit  (credit_limit),
    .credit_return (credit_return),
    .issue         (issue),
    .send          (stream_valid),
    .credit_ok     (credit_ok),
    .release_ok    (release_ok),
    .enabled       (status_enabled)
  );

  // counters
  erj_lane_counter u_packets (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment ({1'b0, stream_valid & stream_last}),
    .count     (status_packets)
  );

  erj_lane_counter u_dropped_headers (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment ({1'b0, drop_retired} + {1'b0, header_discarded}),
    .count     (status_dropped_headers)
  );

  erj_lane_counter u_dropped_cells (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment ({1'b0, cell_dropped}),
    .count     (status_dropped_cells)
  );

  assign status_cell_level = cells_held;

  // scan is stitched after synthesis
  assign scan_out = '0;
  assign spare_out = 1'b0;
  assign unused_inputs = ^{test_mode, scan_in, spare_in, header_ahead};

  // checks start once reset has been seen, since the partition's reset is registered
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (head_valid == table_valid[head_tag[ENTRY_BITS-1:0]]);
      assert (next_valid == table_valid[ENTRY_BITS'(head_tag[ENTRY_BITS-1:0] + 1'b1)]);
      assert (!read_valid || read_row[read_bank] == read_expected_row);
    end
  end

endmodule
