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
  output logic                        spare_out
);

endmodule
