module erj_intake
  import erj_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [INTAKE_SCAN_CHAINS-1:0] scan_in,
  output logic [INTAKE_SCAN_CHAINS-1:0] scan_out,

  // header links from the deparser pipes
  input  logic                          header0_valid,
  output logic                          header0_ready,
  input  logic [511:0]                  header0_data,
  input  logic                          header0_last,
  input  logic [1:0]                    header0_lane,
  input  logic [7:0]                    header0_tag,
  input  logic [6:0]                    header0_length,
  input  logic                          header0_drop,
  input  logic [19:0]                   header0_pointer,
  input  logic [13:0]                   header0_payload_length,

  input  logic                          header1_valid,
  output logic                          header1_ready,
  input  logic [511:0]                  header1_data,
  input  logic                          header1_last,
  input  logic [1:0]                    header1_lane,
  input  logic [7:0]                    header1_tag,
  input  logic [6:0]                    header1_length,
  input  logic                          header1_drop,
  input  logic [19:0]                   header1_pointer,
  input  logic [13:0]                   header1_payload_length,

  input  logic                          header2_valid,
  output logic                          header2_ready,
  input  logic [511:0]                  header2_data,
  input  logic                          header2_last,
  input  logic [1:0]                    header2_lane,
  input  logic [7:0]                    header2_tag,
  input  logic [6:0]                    header2_length,
  input  logic                          header2_drop,
  input  logic [19:0]                   header2_pointer,
  input  logic [13:0]                   header2_payload_length,

  input  logic                          header3_valid,
  output logic                          header3_ready,
  input  logic [511:0]                  header3_data,
  input  logic                          header3_last,
  input  logic [1:0]                    header3_lane,
  input  logic [7:0]                    header3_tag,
  input  logic [6:0]                    header3_length,
  input  logic                          header3_drop,
  input  logic [19:0]                   header3_pointer,
  input  logic [13:0]                   header3_payload_length,

  // lane outputs
  output logic                          lane0_valid,
  input  logic                          lane0_ready,
  output logic [511:0]                  lane0_data,
  output logic                          lane0_last,
  output logic [7:0]                    lane0_tag,
  output logic [6:0]                    lane0_length,
  output logic                          lane0_drop,
  output logic [19:0]                   lane0_pointer,
  output logic [13:0]                   lane0_payload_length,
  input  logic [7:0]                    lane0_head_tag,
  output logic                          lane0_header_ahead,

  output logic                          lane1_valid,
  input  logic                          lane1_ready,
  output logic [511:0]                  lane1_data,
  output logic                          lane1_last,
  output logic [7:0]                    lane1_tag,
  output logic [6:0]                    lane1_length,
  output logic                          lane1_drop,
  output logic [19:0]                   lane1_pointer,
  output logic [13:0]                   lane1_payload_length,
  input  logic [7:0]                    lane1_head_tag,
  output logic                          lane1_header_ahead,

  output logic                          lane2_valid,
  input  logic                          lane2_ready,
  output logic [511:0]                  lane2_data,
  output logic                          lane2_last,
  output logic [7:0]                    lane2_tag,
  output logic [6:0]                    lane2_length,
  output logic                          lane2_drop,
  output logic [19:0]                   lane2_pointer,
  output logic [13:0]                   lane2_payload_length,
  input  logic [7:0]                    lane2_head_tag,
  output logic                          lane2_header_ahead,

  output logic                          lane3_valid,
  input  logic                          lane3_ready,
  output logic [511:0]                  lane3_data,
  output logic                          lane3_last,
  output logic [7:0]                    lane3_tag,
  output logic [6:0]                    lane3_length,
  output logic                          lane3_drop,
  output logic [19:0]                   lane3_pointer,
  output logic [13:0]                   lane3_payload_length,
  input  logic [7:0]                    lane3_head_tag,
  output logic                          lane3_header_ahead
);

  localparam int BEAT_WIDTH = 563;
  localparam int STAGE_WIDTH = BEAT_WIDTH + 2;
  localparam int LAST_BIT = 512;
  localparam int TAG_LSB = 513;

  logic [3:0]                        pipe_valid;
  logic [3:0]                        pipe_ready;
  logic [3:0][STAGE_WIDTH-1:0]       pipe_data;
  logic [3:0]                        stage_valid;
  logic [3:0][STAGE_WIDTH-1:0]       stage_data;
  logic [3:0]                        stage_pop;
  logic [3:0][7:0]                   lane_head_tag;
  logic [3:0][7:0]                   head_tag;
  logic [3:0][3:0]                   queue_load;
  logic [3:0][3:0]                   queue_take;
  logic [3:0][3:0]                   queue_valid;
  logic [3:0][3:0]                   queue_ahead;
  logic [3:0][3:0]                   queue_last;
  logic [3:0][3:0][BEAT_WIDTH-1:0]   queue_data;
  logic [3:0][3:0]                   select;
  logic [3:0]                        output_load;
  logic [3:0]                        output_valid;
  logic [3:0]                        output_ready;
  logic [3:0][BEAT_WIDTH-1:0]        crossbar_data;
  logic [3:0][BEAT_WIDTH-1:0]        output_data;
  logic [3:0]                        header_ahead;

  // pipe inputs
  assign pipe_valid = {header3_valid, header2_valid, header1_valid, header0_valid};
  assign pipe_data[0] = {header0_lane, header0_payload_length, header0_pointer, header0_drop, header0_length, header0_tag, header0_last, header0_data};
  assign pipe_data[1] = {header1_lane, header1_payload_length, header1_pointer, header1_drop, header1_length, header1_tag, header1_last, header1_data};
  assign pipe_data[2] = {header2_lane, header2_payload_length, header2_pointer, header2_drop, header2_length, header2_tag, header2_last, header2_data};
  assign pipe_data[3] = {header3_lane, header3_payload_length, header3_pointer, header3_drop, header3_length, header3_tag, header3_last, header3_data};
  assign header0_ready = pipe_ready[0];
  assign header1_ready = pipe_ready[1];
  assign header2_ready = pipe_ready[2];
  assign header3_ready = pipe_ready[3];

  // lane heads
  assign lane_head_tag = {lane3_head_tag, lane2_head_tag, lane1_head_tag, lane0_head_tag};

  always_ff @(posedge clk) begin
    if (reset) begin
      head_tag <= '0;
    end else begin
      head_tag <= lane_head_tag;
    end
  end

  // staging and lane queues
  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
    logic [1:0] stage_lane;

    erj_intake_staging #(
      .WIDTH (STAGE_WIDTH)
    ) u_staging (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (pipe_valid[pipe]),
      .in_ready  (pipe_ready[pipe]),
      .in_data   (pipe_data[pipe]),
      .out_valid (stage_valid[pipe]),
      .out_data  (stage_data[pipe]),
      .out_pop   (stage_pop[pipe])
    );

    assign stage_lane = stage_data[pipe][STAGE_WIDTH-1-:2];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign queue_load[pipe][lane] = stage_valid[pipe] && stage_lane == 2'(lane) && (!queue_valid[pipe][lane] || queue_take[pipe][lane]);

      erj_intake_queue #(
        .WIDTH   (BEAT_WIDTH),
        .TAG_LSB (TAG_LSB)
      ) u_queue (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .load     (queue_load[pipe][lane]),
        .take     (queue_take[pipe][lane]),
        .in_data  (stage_data[pipe][BEAT_WIDTH-1:0]),
        .head_tag (head_tag[lane]),
        .valid    (queue_valid[pipe][lane]),
        .ahead    (queue_ahead[pipe][lane]),
        .data     (queue_data[pipe][lane])
      );

      assign queue_last[pipe][lane] = queue_data[pipe][lane][LAST_BIT];
    end

    // a pipe stalls only while the queue of its oldest beat is full
    assign stage_pop[pipe] = |queue_load[pipe];
  end

  // matcher and crossbar
  erj_intake_matcher u_matcher (
    .clk          (clk),
    .reset        (reset),
    .queue_valid  (queue_valid),
    .queue_ahead  (queue_ahead),
    .queue_last   (queue_last),
    .output_valid (output_valid),
    .lane_ready   (output_ready),
    .select       (select),
    .take         (queue_take),
    .output_load  (output_load)
  );

  erj_intake_crossbar #(
    .WIDTH (BEAT_WIDTH)
  ) u_crossbar (
    .queue_data (queue_data),
    .select     (select),
    .lane_data  (crossbar_data)
  );

  // lane output registers
  assign output_ready = {lane3_ready, lane2_ready, lane1_ready, lane0_ready};

  for (genvar lane = 0; lane < 4; lane++) begin : g_output
    erj_intake_output #(
      .WIDTH (BEAT_WIDTH)
    ) u_output (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .load    (output_load[lane]),
      .in_data (crossbar_data[lane]),
      .valid   (output_valid[lane]),
      .ready   (output_ready[lane]),
      .data    (output_data[lane])
    );
  end

  // headers that wait ahead of each lane's window, for the lane's out-of-window flag
  for (genvar lane = 0; lane < 4; lane++) begin : g_ahead
    logic [3:0] waiting;

    for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
      assign waiting[pipe] = queue_valid[pipe][lane] && queue_ahead[pipe][lane];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        header_ahead[lane] <= 1'b0;
      end else begin
        header_ahead[lane] <= |waiting;
      end
    end
  end

  assign {lane3_header_ahead, lane2_header_ahead, lane1_header_ahead, lane0_header_ahead} = header_ahead;

  assign lane0_valid = output_valid[0];
  assign {lane0_payload_length, lane0_pointer, lane0_drop, lane0_length, lane0_tag, lane0_last, lane0_data} = output_data[0];
  assign lane1_valid = output_valid[1];
  assign {lane1_payload_length, lane1_pointer, lane1_drop, lane1_length, lane1_tag, lane1_last, lane1_data} = output_data[1];
  assign lane2_valid = output_valid[2];
  assign {lane2_payload_length, lane2_pointer, lane2_drop, lane2_length, lane2_tag, lane2_last, lane2_data} = output_data[2];
  assign lane3_valid = output_valid[3];
  assign {lane3_payload_length, lane3_pointer, lane3_drop, lane3_length, lane3_tag, lane3_last, lane3_data} = output_data[3];

  // scan is stitched after synthesis
  assign scan_out = '0;

endmodule
