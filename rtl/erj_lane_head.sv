module erj_lane_head #(
  parameter int WINDOW_DEPTH = 64,
  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                       clk,
  input  logic                       reset,
  output logic [7:0]                 head_tag,

  // descriptor written this cycle by the write port
  input  logic                       write_valid,
  input  logic [ENTRY_BITS-1:0]      write_entry,
  input  logic                       write_drop,
  input  logic                       write_two_beats,
  input  logic [5:0]                 write_rotation,
  input  logic                       write_first_cell,
  input  logic                       write_flush,
  input  logic [8:0]                 write_body,
  input  logic [5:0]                 write_empty,

  // entries whose last beat reached the store this cycle
  input  logic [1:0]                 set_valid,
  input  logic [1:0][ENTRY_BITS-1:0] set_entry,

  // window table at head + 2
  output logic [ENTRY_BITS-1:0]      ahead_entry,
  input  logic                       ahead_valid,
  input  logic                       ahead_drop,
  input  logic                       ahead_two_beats,
  input  logic [5:0]                 ahead_rotation,
  input  logic                       ahead_first_cell,
  input  logic                       ahead_flush,
  input  logic [8:0]                 ahead_body,
  input  logic [5:0]                 ahead_empty,

  // window table at head + 3
  output logic [ENTRY_BITS-1:0]      beyond_entry,
  input  logic                       beyond_valid,
  input  logic                       beyond_drop,
  input  logic                       beyond_two_beats,
  input  logic [5:0]                 beyond_rotation,
  input  logic                       beyond_first_cell,
  input  logic                       beyond_flush,
  input  logic [8:0]                 beyond_body,
  input  logic [5:0]                 beyond_empty,

  // retire, the head and a dropped next entry
  output logic [1:0]                 clear_valid,
  output logic [1:0][ENTRY_BITS-1:0] clear_entry,
  output logic                       drop_retired,

  // flow control
  input  logic                       credit_ok,
  input  logic                       cell_arrived,
  input  logic                       parked,
  input  logic                       skip_select,

  // word issued to the splicer
  output logic                       issue,
  output logic                       issue_need_cell,
  output logic                       issue_first,
  output logic                       issue_last,
  output logic [5:0]                 issue_rotation,
  output logic [5:0]                 issue_empty,

  // store read, one cycle after the issue
  output logic                       read_valid,
  output logic                       read_bank,
  output logic                       read_last,
  output logic [ENTRY_BITS-1:0]      read_expected_row,
  output logic                       skip_valid,
  output logic                       skip_bank,

  // lookahead state for checks in the lane
  output logic                       head_valid,
  output logic                       next_valid
);

  localparam int DESCRIPTOR_BITS = 25;

  // head pointers
  logic [7:0]            head;
  logic [ENTRY_BITS-1:0] head_plus1;
  logic [ENTRY_BITS-1:0] head_plus2;
  logic [ENTRY_BITS-1:0] head_plus3;

  // descriptors as {drop, two_beats, rotation, first_cell, flush, body, empty}
  logic [DESCRIPTOR_BITS-1:0] write_descriptor;
  logic [DESCRIPTOR_BITS-1:0] ahead_descriptor;
  logic [DESCRIPTOR_BITS-1:0] beyond_descriptor;
  logic [DESCRIPTOR_BITS-1:0] next_descriptor;
  logic                       head_drop;
  logic                       next_drop;

  // packet at the head
  logic       packet_two_beats;
  logic [5:0] packet_rotation;
  logic       packet_first_cell;
  logic       packet_flush;
  logic [5:0] packet_empty;

  // word at the head, body_left counts the payload words after it
  logic       word_header;
  logic       word_beat;
  logic       word_need_cell;
  logic       word_needs_arrived_cell;
  logic       word_first;
  logic       word_last;
  logic [8:0] body_left;

  // cells arrived but not yet claimed, negative while a header waits for its first cell
  logic signed [8:0] cell_credit;
  logic              cells_nonnegative;
  logic              cells_positive;
  logic signed [8:0] credit_base;

  logic go;
  logic drop_retire;
  logic advance;
  logic claim;
  logic skip_next;

  logic set_hit_head;
  logic set_hit_plus1;
  logic set_hit_plus2;
  logic set_hit_plus3;
  logic write_hit_head;
  logic write_hit_plus1;
  logic write_hit_plus2;
  logic write_hit_plus3;
  logic late_load;

  // state after an advance
  logic [7:0]                 step_head;
  logic [ENTRY_BITS-1:0]      step_plus1;
  logic [ENTRY_BITS-1:0]      step_plus2;
  logic [ENTRY_BITS-1:0]      step_plus3;
  logic                       step_head_valid;
  logic                       step_next_valid;
  logic                       promote_write;
  logic [DESCRIPTOR_BITS-1:0] promote_read;
  logic [DESCRIPTOR_BITS-1:0] promote_descriptor;
  logic                       refill_write;
  logic [DESCRIPTOR_BITS-1:0] refill_read;
  logic [DESCRIPTOR_BITS-1:0] refill_descriptor;

  // packet that moves to the head on an advance
  logic       promote_drop;
  logic       promote_two_beats;
  logic [5:0] promote_rotation;
  logic       promote_first_cell;
  logic       promote_flush;
  logic [8:0] promote_body;
  logic [5:0] promote_empty;

  logic       step_header;
  logic       step_last;
  logic       step_need_cell;

  // hits on the lookahead entries
  assign set_hit_head = (set_valid[0] & (set_entry[0] == head[ENTRY_BITS-1:0]))
                      | (set_valid[1] & (set_entry[1] == head[ENTRY_BITS-1:0]));
  assign set_hit_plus1 = (set_valid[0] & (set_entry[0] == head_plus1))
                       | (set_valid[1] & (set_entry[1] == head_plus1));
  assign set_hit_plus2 = (set_valid[0] & (set_entry[0] == head_plus2))
                       | (set_valid[1] & (set_entry[1] == head_plus2));
  assign set_hit_plus3 = (set_valid[0] & (set_entry[0] == head_plus3))
                       | (set_valid[1] & (set_entry[1] == head_plus3));
  assign write_hit_head = write_valid & (write_entry == head[ENTRY_BITS-1:0]);
  assign write_hit_plus1 = write_valid & (write_entry == head_plus1);
  assign write_hit_plus2 = write_valid & (write_entry == head_plus2);
  assign write_hit_plus3 = write_valid & (write_entry == head_plus3);
  assign late_load = write_hit_head & ~head_valid;

  // every input of the head-advance loop is a flop, and every register behind it sees advance
  // or go only in its last multiplexer
  assign go = head_valid & ~head_drop & credit_ok & ~parked
            & (word_needs_arrived_cell ? cells_positive : cells_nonnegative);
  assign drop_retire = head_valid & head_drop;
  assign advance = drop_retire | (go & word_last);
  assign claim = go & word_need_cell;

  // An advance steps over a valid dropped next entry, unless the head is dropped itself. The
  // lane's skip_select input enables it and the top ties it low, so revision A keeps the idle
  // cycle. Revision B holds the enable high from a spare cell, which leaves the loop as timed here.
  assign skip_next = skip_select & next_valid & next_drop & ~head_drop;

  // lookahead descriptors
  assign write_descriptor = {write_drop, write_two_beats, write_rotation, write_first_cell, write_flush,
                             write_body, write_empty};
  assign ahead_descriptor = {ahead_drop, ahead_two_beats, ahead_rotation, ahead_first_cell, ahead_flush,
                             ahead_body, ahead_empty};
  assign beyond_descriptor = {beyond_drop, beyond_two_beats, beyond_rotation, beyond_first_cell, beyond_flush,
                              beyond_body, beyond_empty};
  assign next_drop = next_descriptor[DESCRIPTOR_BITS-1];

  // one entry per advance, or two over a dropped next entry
  always_comb begin
    if (skip_next) begin
      step_head = {head[7:ENTRY_BITS] + (8 - ENTRY_BITS)'(head_plus2[ENTRY_BITS-1:1] == '0), head_plus2};
      step_plus1 = head_plus3;
      step_plus2 = head_plus3 + ENTRY_BITS'(1);
      step_plus3 = head_plus3 + ENTRY_BITS'(2);
      step_head_valid = ahead_valid | set_hit_plus2;
      step_next_valid = beyond_valid | set_hit_plus3;
      promote_write = write_hit_plus2;
      promote_read = ahead_descriptor;
      refill_write = write_hit_plus3;
      refill_read = beyond_descriptor;
    end else begin
      step_head = {head[7:ENTRY_BITS] + (8 - ENTRY_BITS)'(head_plus1 == '0), head_plus1};
      step_plus1 = head_plus2;
      step_plus2 = head_plus3;
      step_plus3 = head_plus3 + ENTRY_BITS'(1);
      step_head_valid = next_valid | set_hit_plus1;
      step_next_valid = ahead_valid | set_hit_plus2;
      promote_write = write_hit_plus1;
      promote_read = next_descriptor;
      refill_write = write_hit_plus2;
      refill_read = ahead_descriptor;
    end
  end

  // a descriptor written in this cycle bypasses the registers and the reads, in the last
  // multiplexer because the write port's fields arrive late
  assign promote_descriptor = promote_write ? write_descriptor : promote_read;
  assign refill_descriptor = refill_write ? write_descriptor : refill_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 8'd0;
      head_plus1 <= ENTRY_BITS'(1);
      head_plus2 <= ENTRY_BITS'(2);
      head_plus3 <= ENTRY_BITS'(3);
    end else if (advance) begin
      head <= step_head;
      head_plus1 <= step_plus1;
      head_plus2 <= step_plus2;
      head_plus3 <= step_plus3;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= step_head_valid;
      next_valid <= step_next_valid;
    end else begin
      head_valid <= head_valid | set_hit_head;
      next_valid <= next_valid | set_hit_plus1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      next_descriptor <= refill_descriptor;
    end else if (write_hit_plus1) begin
      next_descriptor <= write_descriptor;
    end
  end

  assign {promote_drop, promote_two_beats, promote_rotation, promote_first_cell, promote_flush,
          promote_body, promote_empty} = promote_descriptor;

  // following word of the same packet
  assign step_header = word_header & ~word_beat & packet_two_beats;
  assign step_last = step_header ? (body_left == 9'd0) : (body_left == 9'd1);
  assign step_need_cell = step_header ? packet_first_cell : ~(step_last & packet_flush);

  // first word on an advance, or when the head's descriptor arrives after it became the head
  always_ff @(posedge clk) begin
    if (reset) begin
      head_drop <= 1'b0;
      word_header <= 1'b1;
      word_beat <= 1'b0;
      word_need_cell <= 1'b0;
      word_needs_arrived_cell <= 1'b0;
      word_first <= 1'b1;
      word_last <= 1'b1;
      body_left <= 9'd0;
    end else if (advance) begin
      head_drop <= promote_drop;
      word_header <= 1'b1;
      word_beat <= 1'b0;
      word_need_cell <= ~promote_two_beats & promote_first_cell;
      word_needs_arrived_cell <= 1'b0;
      word_first <= 1'b1;
      word_last <= ~promote_two_beats & (promote_body == 9'd0);
      body_left <= promote_body;
    end else if (late_load) begin
      head_drop <= write_drop;
      word_header <= 1'b1;
      word_beat <= 1'b0;
      word_need_cell <= ~write_two_beats & write_first_cell;
      word_needs_arrived_cell <= 1'b0;
      word_first <= 1'b1;
      word_last <= ~write_two_beats & (write_body == 9'd0);
      body_left <= write_body;
    end else if (go) begin
      word_header <= step_header;
      word_beat <= step_header;
      word_need_cell <= step_need_cell;
      word_needs_arrived_cell <= ~step_header & step_need_cell;
      word_first <= 1'b0;
      word_last <= step_last;
      body_left <= step_header ? body_left : body_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_two_beats <= 1'b0;
      packet_rotation <= 6'd0;
      packet_first_cell <= 1'b0;
      packet_flush <= 1'b0;
      packet_empty <= 6'd0;
    end else if (advance) begin
      packet_two_beats <= promote_two_beats;
      packet_rotation <= promote_rotation;
      packet_first_cell <= promote_first_cell;
      packet_flush <= promote_flush;
      packet_empty <= promote_empty;
    end else if (late_load) begin
      packet_two_beats <= write_two_beats;
      packet_rotation <= write_rotation;
      packet_first_cell <= write_first_cell;
      packet_flush <= write_flush;
      packet_empty <= write_empty;
    end
  end

  // cell credit, both flags precomputed so the loop sees flops only
  assign credit_base = cell_credit + {8'd0, cell_arrived};

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_credit <= 9'sd0;
      cells_nonnegative <= 1'b1;
      cells_positive <= 1'b0;
    end else begin
      cell_credit <= claim ? credit_base - 9'sd1 : credit_base;
      cells_nonnegative <= claim ? (credit_base >= 9'sd1) : (credit_base >= 9'sd0);
      cells_positive <= claim ? (credit_base >= 9'sd2) : (credit_base >= 9'sd1);
    end
  end

  // store read one cycle after the decision, and retired entries cleared a cycle late
  // to keep the table's valid bits off the head-advance loop
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      skip_valid <= 1'b0;
      clear_valid <= 2'b00;
    end else begin
      read_valid <= go & word_header;
      skip_valid <= drop_retire | (advance & skip_next);
      clear_valid <= {advance & skip_next, advance};
    end
    clear_entry <= {head_plus1, head[ENTRY_BITS-1:0]};
    read_bank <= head[0];
    read_last <= word_beat | ~packet_two_beats;
    read_expected_row <= {head[ENTRY_BITS-1:1], word_beat};
    skip_bank <= head[0] ^ skip_next;
  end

  // the dropped-header count follows the registered retire, which keeps its adder off the loop
  assign drop_retired = skip_valid;

  assign head_tag = head;
  assign ahead_entry = head_plus2;
  assign beyond_entry = head_plus3;

  assign issue = go;
  assign issue_need_cell = word_need_cell;
  assign issue_first = word_first;
  assign issue_last = word_last;
  assign issue_rotation = packet_rotation;
  assign issue_empty = word_last ? packet_empty : 6'd0;

  // checks start once reset has been seen, since the partition's reset is registered
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (head_plus1 == ENTRY_BITS'(head + 8'd1));
      assert (head_plus2 == ENTRY_BITS'(head + 8'd2));
      assert (head_plus3 == ENTRY_BITS'(head + 8'd3));
      assert (cell_credit >= -9'sd1);
      assert (cells_nonnegative == (cell_credit >= 9'sd0));
      assert (cells_positive == (cell_credit >= 9'sd1));
      assert (word_needs_arrived_cell == (word_need_cell & ~word_header));
      assert (!(advance && skip_next) || (!head_drop && next_valid && next_drop));
    end
  end

endmodule
