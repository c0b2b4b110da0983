module erj_intake_crossbar #(
  parameter int WIDTH = 563
) (
  input  logic [3:0][3:0][WIDTH-1:0] queue_data,
  input  logic [3:0][3:0]            select,
  output logic [3:0][WIDTH-1:0]      lane_data
);

  // one-hot and-or mux, alike in every bit column
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_data[lane] = (queue_data[0][lane] & {WIDTH{select[lane][0]}})
                           | (queue_data[1][lane] & {WIDTH{select[lane][1]}})
                           | (queue_data[2][lane] & {WIDTH{select[lane][2]}})
                           | (queue_data[3][lane] & {WIDTH{select[lane][3]}});
  end

endmodule
