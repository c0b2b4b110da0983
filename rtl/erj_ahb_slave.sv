module erj_ahb_slave
  import erj_pkg::*;
(
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [2:0]       ahb_hburst,
  input  logic [3:0]       ahb_hprot,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,

  output logic [3:0]       control_written,
  output logic [3:0][8:0]  control_next,
  input  logic [3:0][23:0] status_word,
  input  logic [3:0][31:0] status_packets,
  input  logic [3:0][31:0] status_dropped_headers,
  input  logic [3:0][31:0] status_dropped_cells,
  input  logic             status_loaded,
  input  logic [3:0]       out_of_window,
  output logic [3:0]       out_of_window_clear
);

  localparam logic [31:0] IDENTITY = 32'h45524A01;
  localparam logic [31:0] CONFIGURATION = {16'd0, 8'(RETURN_LATENCY), 8'(WINDOW_DEPTH)};

  logic            transfer;
  logic            lane_space;
  logic [1:0]      byte_offset;
  logic            upper_half;
  logic [3:0]      byte_select;
  logic            write_pending;
  logic            flag_write_pending;
  logic [1:0]      write_lane;
  logic [1:0]      write_bytes;
  logic [3:0][8:0] control;
  logic            control_clock;
  logic [1:0]      read_lane;
  logic [2:0]      read_index;
  logic            identity_hit;
  logic            configuration_hit;
  logic [8:0]      read_control;
  logic [31:0]     control_value;
  logic [31:0]     status_value;
  logic [23:0]     read_status;
  logic [31:0]     read_packets;
  logic [31:0]     read_dropped_headers;
  logic [31:0]     read_dropped_cells;
  logic [31:0]     read_value;

  // address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign lane_space = ahb_haddr[11:8] == 4'h1 && !ahb_haddr[7];

  assign byte_offset = ahb_haddr[1:0];
  assign upper_half = ahb_haddr[1];

  always_comb begin
    case (ahb_hsize)
      3'd0: begin
        byte_select = 4'b0001 << byte_offset;
      end
      3'd1: begin
        byte_select = upper_half ? 4'b1100 : 4'b0011;
      end
      default: begin
        byte_select = 4'b1111;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      flag_write_pending <= 1'b0;
      write_lane <= 2'd0;
      write_bytes <= 2'd0;
    end else begin
      write_pending <= transfer && ahb_hwrite && lane_space && ahb_haddr[4:2] == 3'd0;
      flag_write_pending <= transfer && ahb_hwrite && lane_space && ahb_haddr[4:2] == 3'd5;
      write_lane <= ahb_haddr[6:5];
      write_bytes <= byte_select[1:0];
    end
  end

  // control registers, written in the data phase
  for (genvar lane = 0; lane < 4; lane++) begin : g_control
    logic lane_written;
    assign lane_written = write_pending && write_lane == 2'(lane);
    assign control_written[lane] = lane_written;
    assign control_next[lane][0] = lane_written && write_bytes[0] ? ahb_hwdata[0] : control[lane][0];
    assign control_next[lane][8:1] = lane_written && write_bytes[1] ? ahb_hwdata[15:8] : control[lane][8:1];
  end

  erj_clock_gate u_control_gate (
    .clk         (hclk),
    .enable      (write_pending || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!hresetn) begin
      control <= '0;
    end else begin
      control <= control_next;
    end
  end

  // out-of-window flags, write 1 to clear, sent to clk with the next control words
  for (genvar lane = 0; lane < 4; lane++) begin : g_flag
    assign out_of_window_clear[lane] = flag_write_pending && write_lane == 2'(lane) && write_bytes[0] && ahb_hwdata[0];
  end

  // read data
  // control_next is read so that a read right after a write to the same register sees the new value
  assign read_lane = ahb_haddr[6:5];
  assign read_index = ahb_haddr[4:2];
  assign identity_hit = ahb_haddr[11:2] == 10'd0;
  assign configuration_hit = ahb_haddr[11:2] == 10'd1;
  assign read_control = control_next[read_lane];
  assign read_status = status_word[read_lane];
  assign control_value = {16'd0, read_control[8:1], 7'd0, read_control[0]};
  assign status_value = {read_status[23], 7'd0, read_status[22:15], 1'b0, read_status[14:0]};
  assign read_packets = status_packets[read_lane];
  assign read_dropped_headers = status_dropped_headers[read_lane];
  assign read_dropped_cells = status_dropped_cells[read_lane];

  always_comb begin
    read_value = 32'd0;
    if (identity_hit) begin
      read_value = IDENTITY;
    end else if (configuration_hit) begin
      read_value = CONFIGURATION;
    end else if (lane_space) begin
      case (read_index)
        3'd0: begin
          read_value = control_value;
        end
        3'd1: begin
          read_value = status_value;
        end
        3'd2: begin
          read_value = read_packets;
        end
        3'd3: begin
          read_value = read_dropped_headers;
        end
        3'd4: begin
          read_value = read_dropped_cells;
        end
        3'd5: begin
          read_value = {31'd0, out_of_window[read_lane]};
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
      if (read_index != 3'd0 && !status_loaded) begin
        read_value = 32'd0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (transfer && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // zero wait states, always okay
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
