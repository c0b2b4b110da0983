module erj_lane_write_port #(
  parameter int WINDOW_DEPTH = 64,
  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // headers from the intake
  input  logic                  header_valid,
  output logic                  header_ready,
  input  logic [511:0]          header_data,
  input  logic                  header_last,
  input  logic [7:0]            header_tag,
  input  logic [6:0]            header_length,
  input  logic                  header_drop,
  input  logic [19:0]           header_pointer,
  input  logic [13:0]           header_payload_length,

  input  logic [7:0]            head_tag,
  input  logic [7:0]            window_base,

  // beat to the store
  output logic                  beat_valid,
  output logic                  beat_bank,
  output logic [ENTRY_BITS-1:0] beat_row,
  output logic                  beat_last,
  output logic [511:0]          beat_data,
  input  logic                  beat_accept,

  // descriptor to the window table, on the first beat
  output logic                  entry_write,
  output logic [ENTRY_BITS-1:0] entry,
  output logic                  entry_drop,
  output logic                  entry_two_beats,
  output logic [5:0]            entry_rotation,
  output logic                  entry_first_cell,
  output logic                  entry_flush,
  output logic [8:0]            entry_body,
  output logic [5:0]            entry_empty,
  output logic [19:0]           entry_pointer,

  output logic                  header_discarded
);

  localparam int BEAT_WIDTH = 512 + 1 + 8 + 7 + 1 + 20 + 14;

  logic         front_valid;
  logic         front_ready;
  logic [511:0] front_data;
  logic         front_last;
  logic [7:0]   front_tag;
  logic [6:0]   front_length;
  logic         front_drop;
  logic [19:0]  front_pointer;
  logic [13:0]  front_payload_length;

  logic         first_beat;
  logic         kept_write;
  logic [7:0]   offset;
  logic [7:0]   base_offset;
  (* keep *)
  logic         out_of_window;
  logic         behind;
  logic         write;
  logic         discard;

  logic [5:0]   payload_tail;
  logic         has_payload;
  logic         full_header;
  logic [6:0]   tail_sum;
  logic         extra_cell;

  erj_lane_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (header_valid),
    .in_ready  (header_ready),
    .in_data   ({header_data, header_last, header_tag, header_length, header_drop,
                 header_pointer, header_payload_length}),
    .out_valid (front_valid),
    .out_ready (front_ready),
    .out_data  ({front_data, front_last, front_tag, front_length, front_drop,
                 front_pointer, front_payload_length})
  );

  // window check on the first beat, kept for the last
  assign offset = front_tag - head_tag;
  assign base_offset = front_tag - window_base;
  assign out_of_window = (offset >= 8'(WINDOW_DEPTH));
  assign behind = (offset >= 8'(erj_pkg::BEHIND_OFFSET));

  // the base trails the head while the fetch engine catches up, so a tag inside the
  // window by the head but not by the base waits like one ahead of the window
  assign write = front_valid & (first_beat ? (base_offset < 8'(WINDOW_DEPTH)) & ~behind : kept_write);
  assign discard = front_valid & (first_beat ? behind : ~kept_write);
  assign front_ready = discard | (write & beat_accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_beat <= 1'b1;
      kept_write <= 1'b0;
    end else if (front_ready) begin
      first_beat <= front_last;
      kept_write <= write;
    end
  end

  assign beat_valid = write;
  assign beat_bank = front_tag[0];
  assign beat_row = {front_tag[ENTRY_BITS-1:1], ~first_beat};
  assign beat_last = front_last;
  assign beat_data = front_data;

  // derived descriptor fields
  // the tail sum is length - 1 plus the payload bytes of the last cell, and its carry means that
  // the last cell spills into one more word
  assign payload_tail = front_payload_length[5:0];
  assign has_payload = (front_payload_length != 14'd0);
  assign full_header = (front_length[5:0] == 6'd63);
  assign tail_sum = {1'b0, front_length[5:0]} + {1'b0, payload_tail};
  assign extra_cell = (payload_tail != 6'd0) & (full_header | tail_sum[6]);

  assign entry_write = write & first_beat & beat_accept;
  assign entry = front_tag[ENTRY_BITS-1:0];
  assign entry_drop = front_drop;
  assign entry_two_beats = front_length[6];
  assign entry_rotation = front_length[5:0] + 6'd1;
  assign entry_first_cell = ~full_header & has_payload;
  assign entry_flush = ~full_header & has_payload & ((payload_tail == 6'd0) | tail_sum[6]);
  assign entry_body = {1'b0, front_payload_length[13:6]} + {8'd0, extra_cell};
  assign entry_empty = ~tail_sum[5:0];
  assign entry_pointer = front_pointer;

  assign header_discarded = discard & front_last;

  // checks start once reset has been seen, since the partition's reset is registered
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(write && !first_beat && front_length[6] == 1'b0));
      assert (!(front_valid && first_beat && !out_of_window && window_base == head_tag && !write));
    end
  end

endmodule
