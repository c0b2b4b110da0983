module erj_lane_fetch #(
  parameter int WINDOW_DEPTH = 64,
  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [7:0]            head_tag,
  output logic [7:0]            window_base,

  // window table at the fetch entry
  output logic [ENTRY_BITS-1:0] entry,
  output logic                  entry_advance,
  input  logic                  entry_valid,
  input  logic                  entry_drop,
  input  logic                  entry_first_cell,
  input  logic                  entry_flush,
  input  logic [8:0]            entry_body,
  input  logic [19:0]           entry_pointer,

  // cell buffer
  input  logic [7:0]            cells_held,
  input  logic                  cell_accepted,
  output logic                  requests_pending,

  // packet buffer
  output logic                  fetch_valid,
  output logic [19:0]           fetch_pointer
);

  localparam int WAIT_BITS = $clog2(erj_pkg::RETURN_LATENCY + 1);

  // lookup stage
  logic [7:0]           lookup_tag;
  logic [7:0]           offset;
  logic                 behind;
  logic                 ready;
  logic [8:0]           cells;
  logic                 skip;
  logic                 load;
  logic                 advance;

  // request stage, holding one entry with cells
  logic                 held;
  logic [19:0]          held_pointer;
  logic [8:0]           held_last_index;
  logic [8:0]           cell_index;
  logic                 room;
  logic                 request;
  logic                 last_request;

  logic [7:0]           outstanding;
  logic                 request_shown;
  logic                 request_judged;
  logic [7:0]           judged_outstanding;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 started;

  // wait out cells of requests made before the reset
  assign started = (wait_count == WAIT_BITS'(erj_pkg::RETURN_LATENCY));

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
    end else if (!started) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // an entry the head already passed stays readable, because the write port keeps its slot
  assign offset = lookup_tag - head_tag;
  assign behind = offset[7];
  assign ready = behind | ((offset < 8'(WINDOW_DEPTH)) & entry_valid);
  assign cells = entry_body + {8'd0, entry_first_cell} - {8'd0, entry_flush};
  assign skip = ready & (entry_drop | (cells == 9'd0));
  assign load = ready & ~skip & (~held | last_request);
  assign advance = skip | load;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_tag <= 8'd0;
    end else if (advance) begin
      lookup_tag <= lookup_tag + 8'd1;
    end
  end

  // one request per cell while the buffer has room for every cell in flight
  assign room = ({1'b0, cells_held} + {1'b0, outstanding}) < 9'd128;
  assign request = held & started & room;
  assign last_request = request & (cell_index == held_last_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      cell_index <= 9'd0;
    end else if (load) begin
      held <= 1'b1;
      cell_index <= 9'd0;
    end else if (last_request) begin
      held <= 1'b0;
    end else if (request) begin
      cell_index <= cell_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_pointer <= entry_pointer;
      held_last_index <= cells - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding + {7'd0, request} - {7'd0, cell_accepted};
    end
  end

  // cells are judged one cycle after the pins, and a request waits for its cell only from the cycle after
  // it appears at the pins, so the count that judges them takes each request two cycles after it is made.
  // The first stage has no reset, which keeps synthesis from merging it with fetch_valid at the pin.
  always_ff @(posedge clk) begin
    request_shown <= request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_judged <= 1'b0;
      judged_outstanding <= 8'd0;
    end else begin
      request_judged <= request_shown;
      judged_outstanding <= judged_outstanding + {7'd0, request_judged} - {7'd0, cell_accepted};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_pointer <= 20'd0;
    end else begin
      fetch_valid <= request;
      if (request) begin
        fetch_pointer <= (cell_index == 9'd0) ? held_pointer : fetch_pointer + 20'd1;
      end
    end
  end

  // older of head and lookup entry, one cycle late, which only makes the window smaller
  always_ff @(posedge clk) begin
    if (reset) begin
      window_base <= 8'd0;
    end else begin
      window_base <= behind ? lookup_tag : head_tag;
    end
  end

  // the window keeps copies of the lookup entry and the next one, and follows each advance
  assign entry = lookup_tag[ENTRY_BITS-1:0];
  assign entry_advance = advance;
  assign requests_pending = (judged_outstanding != 8'd0);

  // checks start once reset has been seen, since the partition's reset is registered
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(cell_accepted && outstanding == 8'd0));
      assert (judged_outstanding <= outstanding);
      assert (!behind || offset >= 8'd192);
      assert ({1'b0, cells_held} + {1'b0, outstanding} <= 9'd128);
    end
  end

endmodule
