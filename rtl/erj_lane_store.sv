module erj_lane_store #(
  parameter int WINDOW_DEPTH = 64,
  parameter int QUEUE_DEPTH = 2,
  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // beats from the write port
  input  logic                        write_valid,
  input  logic                        write_bank,
  input  logic [ENTRY_BITS-1:0]       write_row,
  input  logic                        write_last,
  input  logic [511:0]                write_data,
  output logic                        write_accept,

  // reads and skips from the head tracker
  input  logic                        read_valid,
  input  logic                        read_bank,
  input  logic                        read_last,
  input  logic                        skip_valid,
  input  logic                        skip_bank,
  output logic [511:0]                read_data,
  output logic                        read_data_valid,
  output logic [1:0][ENTRY_BITS-1:0]  read_row,

  // entries whose last beat reached the array
  output logic [1:0]                  set_valid,
  output logic [1:0][ENTRY_BITS-1:0]  set_entry
);

  localparam int SLOT_WIDTH = 1 + ENTRY_BITS + 512;

  logic [1:0]         bank_read;
  logic [1:0]         bank_accept;
  logic               read_bank_delayed;
  logic [1:0][255:0]  low_data;
  logic [1:0][255:0]  high_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                              bank_write_valid;
    logic                              direct;
    logic                              push;
    logic                              pop;
    logic                              queue_empty;
    logic                              queue_full;
    logic                              queue_last;
    logic [ENTRY_BITS-1:0]             queue_row;
    logic [511:0]                      queue_data;
    logic [QUEUE_DEPTH-1:0]            queue_valid;
    logic [QUEUE_DEPTH*SLOT_WIDTH-1:0] queue_slots;
    logic                              ram_enable;
    logic                              ram_write;
    logic [ENTRY_BITS-1:0]             ram_row;
    logic [5:0]                        ram_address;
    logic [511:0]                      ram_write_data;
    logic                              written_last;
    logic [ENTRY_BITS-1:0]             written_row;
    int                                queued_same_entry;

    assign bank_read[bank] = read_valid & (read_bank == bank[0]);
    assign bank_write_valid = write_valid & (write_bank == bank[0]);

    // reads win, a blocked beat waits in the queue
    assign direct = bank_write_valid & queue_empty & ~bank_read[bank];
    assign pop = ~queue_empty & ~bank_read[bank];
    assign push = bank_write_valid & ~direct & (~queue_full | pop);
    assign bank_accept[bank] = direct | push;

    erj_lane_write_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (SLOT_WIDTH)
    ) u_queue (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .push        (push),
      .push_data   ({write_last, write_row, write_data}),
      .pop         (pop),
      .empty       (queue_empty),
      .full        (queue_full),
      .head_data   ({queue_last, queue_row, queue_data}),
      .entry_valid (queue_valid),
      .entry_data  (queue_slots)
    );

    assign written_last = queue_empty ? write_last : queue_last;
    assign written_row = queue_empty ? write_row : queue_row;

    assign ram_enable = bank_read[bank] | direct | pop;
    assign ram_write = ~bank_read[bank] & (direct | pop);
    assign ram_row = bank_read[bank] ? read_row[bank] : written_row;
    assign ram_address = 6'(ram_row);
    assign ram_write_data = queue_empty ? write_data : queue_data;

    // valid is set only once the last beat is in the array
    assign set_valid[bank] = (direct | pop) & written_last;
    assign set_entry[bank] = {written_row[ENTRY_BITS-1:1], bank[0]};

    erj_sram_64x256 u_low (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data[255:0]),
      .read_data  (low_data[bank])
    );

    erj_sram_64x256 u_high (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data[511:256]),
      .read_data  (high_data[bank])
    );

    // first pending row of this bank, moved on after each read or skip
    always_ff @(posedge clk) begin
      if (reset) begin
        read_row[bank] <= '0;
      end else if ((bank_read[bank] && read_last) || (skip_valid && skip_bank == bank[0])) begin
        read_row[bank] <= {read_row[bank][ENTRY_BITS-1:1] + 1'b1, 1'b0};
      end else if (bank_read[bank]) begin
        read_row[bank] <= {read_row[bank][ENTRY_BITS-1:1], 1'b1};
      end
    end

    // a beat still queued for the entry whose valid is being set
    always_comb begin
      queued_same_entry = 0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (queue_valid[slot]
            && queue_slots[slot*SLOT_WIDTH + 513 +: ENTRY_BITS - 1] == written_row[ENTRY_BITS-1:1]) begin
          queued_same_entry = queued_same_entry + 1;
        end
      end
    end

    // checks start once reset has been seen, since the partition's reset is registered
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (reset) begin
        reset_seen <= 1'b1;
      end
    end

    always @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (!(bank_read[bank] && (direct || pop)));
        assert (!set_valid[bank] || ram_write);
        assert (!set_valid[bank] || queued_same_entry == (pop ? 1 : 0));
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          assert (!(bank_read[bank] && queue_valid[slot]
                    && queue_slots[slot*SLOT_WIDTH + 512 +: ENTRY_BITS] == read_row[bank]));
        end
      end
    end
  end

  assign write_accept = bank_accept[write_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_valid;
    end
    read_bank_delayed <= read_bank;
  end

  assign read_data = read_bank_delayed ? {high_data[1], low_data[1]} : {high_data[0], low_data[0]};

endmodule
