module erj_lane_cell_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // cells from the packet buffer
  input  logic         payload_valid,
  input  logic [511:0] payload_data,
  input  logic         requests_pending,
  output logic         cell_accepted,
  output logic         cell_dropped,
  output logic [7:0]   cells_held,

  // splicer takes the oldest cell, its data follows one cycle later
  output logic         cell_available,
  input  logic         cell_take,
  output logic [511:0] cell_data
);

  logic         input_valid;
  logic [511:0] input_data;
  logic [6:0]   write_slot;
  logic [6:0]   read_slot;
  logic         read_bank;
  logic         in_input;
  logic         in_holding;
  logic         from_array;
  logic         source_array;
  logic         source_bank;

  logic [1:0]          holding_pending;
  logic [1:0][6:0]     holding_slot;
  logic [1:0][511:0]   holding_data;
  logic [1:0][511:0]   array_data;
  logic [1:0]          bank_read;
  logic                reset_seen = 1'b0;

  // payload input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= payload_valid;
    end
    input_data <= payload_data;
  end

  // a cell with no request outstanding is dropped
  assign cell_accepted = input_valid & requests_pending;
  assign cell_dropped = input_valid & ~requests_pending;

  // where the oldest cell is
  assign read_bank = read_slot[0];
  assign in_input = cell_accepted & (write_slot == read_slot);
  assign in_holding = holding_pending[read_bank] & (holding_slot[read_bank] == read_slot);
  assign from_array = ~in_input & ~in_holding;
  assign cell_available = (cells_held != 8'd0) | cell_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 7'd0;
      read_slot <= 7'd0;
      cells_held <= 8'd0;
    end else begin
      write_slot <= write_slot + {6'd0, cell_accepted};
      read_slot <= read_slot + {6'd0, cell_take};
      cells_held <= cells_held + {7'd0, cell_accepted} - {7'd0, cell_take};
    end
    source_array <= from_array;
    source_bank <= read_bank;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         drain;
    logic         load;
    logic         gated_clk;
    logic [6:0]   slot;
    logic [511:0] data;

    // reads win, the holding register writes in the next free cycle
    assign bank_read[bank] = cell_take & from_array & (read_bank == bank[0]);
    assign drain = holding_pending[bank] & ~bank_read[bank];
    assign load = cell_accepted & (write_slot[0] == bank[0]);

    always_ff @(posedge clk) begin
      if (reset) begin
        holding_pending[bank] <= 1'b0;
      end else if (load) begin
        holding_pending[bank] <= 1'b1;
      end else if (drain) begin
        holding_pending[bank] <= 1'b0;
      end
    end

    erj_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot <= write_slot;
      data <= input_data;
    end

    assign holding_slot[bank] = slot;
    assign holding_data[bank] = data;

    erj_sram_64x256 u_low (
      .clk        (clk),
      .enable     (bank_read[bank] | drain),
      .write      (drain),
      .address    (bank_read[bank] ? read_slot[6:1] : holding_slot[bank][6:1]),
      .write_data (holding_data[bank][255:0]),
      .read_data  (array_data[bank][255:0])
    );

    erj_sram_64x256 u_high (
      .clk        (clk),
      .enable     (bank_read[bank] | drain),
      .write      (drain),
      .address    (bank_read[bank] ? read_slot[6:1] : holding_slot[bank][6:1]),
      .write_data (holding_data[bank][511:256]),
      .read_data  (array_data[bank][511:256])
    );

    always @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (!(load && holding_pending[bank] && !drain));
      end
    end
  end

  // checks start once reset has been seen, since the partition's reset is registered
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // bypass from the holding register while the cell is not yet readable
  assign cell_data = source_array ? array_data[source_bank] : holding_data[source_bank];

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(cell_take && !cell_available));
      assert (cells_held <= 8'd128);
    end
  end

endmodule
