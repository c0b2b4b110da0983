module erj_lane_window #(
  parameter int WINDOW_DEPTH = 64,
  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // descriptor of a header, written on its first beat
  input  logic                       write_valid,
  input  logic [ENTRY_BITS-1:0]      write_entry,
  input  logic                       write_drop,
  input  logic                       write_two_beats,
  input  logic [5:0]                 write_rotation,
  input  logic                       write_first_cell,
  input  logic                       write_flush,
  input  logic [8:0]                 write_body,
  input  logic [5:0]                 write_empty,
  input  logic [19:0]                write_pointer,

  // valid bits
  input  logic [1:0]                 set_valid,
  input  logic [1:0][ENTRY_BITS-1:0] set_entry,
  input  logic [1:0]                 clear_valid,
  input  logic [1:0][ENTRY_BITS-1:0] clear_entry,
  output logic [WINDOW_DEPTH-1:0]    valid,
  output logic [6:0]                 occupancy,

  // lookahead reads for the head tracker
  input  logic [ENTRY_BITS-1:0]      ahead_entry,
  output logic                       ahead_valid,
  output logic                       ahead_drop,
  output logic                       ahead_two_beats,
  output logic [5:0]                 ahead_rotation,
  output logic                       ahead_first_cell,
  output logic                       ahead_flush,
  output logic [8:0]                 ahead_body,
  output logic [5:0]                 ahead_empty,
  input  logic [ENTRY_BITS-1:0]      beyond_entry,
  output logic                       beyond_valid,
  output logic                       beyond_drop,
  output logic                       beyond_two_beats,
  output logic [5:0]                 beyond_rotation,
  output logic                       beyond_first_cell,
  output logic                       beyond_flush,
  output logic [8:0]                 beyond_body,
  output logic [5:0]                 beyond_empty,

  // read for the fetch engine
  input  logic [ENTRY_BITS-1:0]      fetch_entry,
  output logic                       fetch_valid,
  output logic                       fetch_drop,
  output logic                       fetch_first_cell,
  output logic                       fetch_flush,
  output logic [8:0]                 fetch_body,
  output logic [19:0]                fetch_pointer
);


  localparam int FIELD_WIDTH = 45;

  logic [FIELD_WIDTH-1:0]  write_fields;
  logic [FIELD_WIDTH-1:0]  entry_fields [WINDOW_DEPTH];
  logic [FIELD_WIDTH-1:0]  ahead_fields;
  logic [FIELD_WIDTH-1:0]  beyond_fields;
  logic [FIELD_WIDTH-1:0]  fetch_fields;
  logic [19:0]             unused_ahead_pointer;
  logic [19:0]             unused_beyond_pointer;
  logic [5:0]              unused_fetch_rotation;
  logic [5:0]              unused_fetch_empty;
  logic                    unused_fetch_two_beats;
  logic [WINDOW_DEPTH-1:0] set_mask;
  logic [WINDOW_DEPTH-1:0] clear_mask;
  logic [WINDOW_DEPTH-1:0] visible;
  logic [1:0]              set_count;
  logic [1:0]              clear_count;

  assign write_fields = {write_drop, write_two_beats, write_rotation, write_first_cell, write_flush,
                         write_body, write_empty, write_pointer};

  // descriptor fields, written once per tag
  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    logic                   load;
    logic                   gated_clk;
    logic [FIELD_WIDTH-1:0] fields;

    assign load = write_valid & (write_entry == ENTRY_BITS'(entry));

    erj_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fields <= write_fields;
    end

    assign entry_fields[entry] = fields;
    assign set_mask[entry] = (set_valid[0] & (set_entry[0] == ENTRY_BITS'(entry)))
                           | (set_valid[1] & (set_entry[1] == ENTRY_BITS'(entry)));
    assign clear_mask[entry] = (clear_valid[0] & (clear_entry[0] == ENTRY_BITS'(entry)))
                             | (clear_valid[1] & (clear_entry[1] == ENTRY_BITS'(entry)));
  end

  // valid bits and occupancy
  assign set_count = {1'b0, set_valid[0]} + {1'b0, set_valid[1]};
  assign clear_count = {1'b0, clear_valid[0]} + {1'b0, clear_valid[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      occupancy <= 7'd0;
    end else begin
      valid <= (valid & ~clear_mask) | set_mask;
      occupancy <= occupancy + {5'd0, set_count} - {5'd0, clear_count};
    end
  end

  // read ports, hiding the entry whose clear is still pending
  assign visible = valid & ~clear_mask;
  // as an and-or of decoded entries, which maps smaller than a multiplexer tree
  always_comb begin
    ahead_fields = '0;
    beyond_fields = '0;
    fetch_fields = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      ahead_fields = ahead_fields | (entry_fields[entry] & {FIELD_WIDTH{ahead_entry == ENTRY_BITS'(entry)}});
      beyond_fields = beyond_fields | (entry_fields[entry] & {FIELD_WIDTH{beyond_entry == ENTRY_BITS'(entry)}});
      fetch_fields = fetch_fields | (entry_fields[entry] & {FIELD_WIDTH{fetch_entry == ENTRY_BITS'(entry)}});
    end
  end

  assign ahead_valid = visible[ahead_entry];
  assign {ahead_drop, ahead_two_beats, ahead_rotation, ahead_first_cell, ahead_flush,
          ahead_body, ahead_empty, unused_ahead_pointer} = ahead_fields;

  assign beyond_valid = visible[beyond_entry];
  assign {beyond_drop, beyond_two_beats, beyond_rotation, beyond_first_cell, beyond_flush,
          beyond_body, beyond_empty, unused_beyond_pointer} = beyond_fields;

  assign fetch_valid = visible[fetch_entry];
  assign {fetch_drop, unused_fetch_two_beats, unused_fetch_rotation, fetch_first_cell, fetch_flush,
          fetch_body, unused_fetch_empty, fetch_pointer} = fetch_fields;

  // checks start once reset has been seen, since the partition's reset is registered
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(set_valid[0] && set_valid[1] && set_entry[0] == set_entry[1]));
      assert ((set_mask & valid) == '0);
      assert (!(clear_valid[0] && !valid[clear_entry[0]]));
      assert (!(clear_valid[1] && !valid[clear_entry[1]]));
      assert (!(clear_valid[0] && clear_valid[1] && clear_entry[0] == clear_entry[1]));
      assert (occupancy <= 7'(WINDOW_DEPTH));
    end
  end

endmodule
