module erj_lane_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] front_data;
  logic [WIDTH-1:0] back_data;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic             ready_q;
  logic             front_load;
  logic             back_load;
  logic             front_clk;
  logic             back_clk;

  assign push = in_valid & ready_q;
  assign pop = out_valid & out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // ready comes from a flop, the back entry catches the beat in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= (count_next != 2'd2);
    end
  end

  // the front entry drives the window check straight from a flop
  assign front_load = (push & ((count == 2'd0) | ((count == 2'd1) & pop))) | ((count == 2'd2) & pop);
  assign back_load = push & (count == 2'd1) & ~pop;

  erj_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  erj_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    front_data <= (count == 2'd2) ? back_data : in_data;
  end

  always_ff @(posedge back_clk) begin
    back_data <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = (count != 2'd0);
  assign out_data = front_data;

  // checks start once reset has been seen, since the partition's reset is registered
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(push && count == 2'd2));
    end
  end

endmodule
