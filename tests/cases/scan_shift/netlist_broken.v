module scan_case (clk,
    data_in,
    data_out,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input data_in;
 output data_out;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire first_qn;
 wire first_buffered;
 wire second_qn;
 wire third_qn;
 wire fourth_qn;
 wire fifth_qn;
 wire sixth_qn;
 wire mixed;

 TAPCELL_ASAP7_75t_L tap_0 ();
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk),
    .ENA(data_in),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_first.value[0]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(first_qn));
 BUFx2_ASAP7_75t_R chain_buffer (.A(first_qn),
    .Y(first_buffered));
 SDFHx1_ASAP7_75t_L \u_first.value[1]$_DFF_P_  (.CLK(clk),
    .D(first_qn),
    .SE(scan_en),
    .SI(first_buffered),
    .QN(second_qn));
 SDFHx1_ASAP7_75t_L \u_first.value[2]$_DFF_P_  (.CLK(clk),
    .D(mixed),
    .SE(scan_en),
    .SI(second_qn),
    .QN(third_qn));
 NAND2xp5_ASAP7_75t_SL mix (.A(second_qn),
    .B(fifth_qn),
    .Y(mixed));
 SDFHx1_ASAP7_75t_L \u_second.held$_DFFE_PP_  (.CLK(gated_clk),
    .D(third_qn),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(fourth_qn));
 SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(fourth_qn),
    .QN(fifth_qn));
 SDFHx1_ASAP7_75t_L \u_second.sync_stage2$_DFF_P_  (.CLK(gated_clk),
    .D(fourth_qn),
    .SE(scan_en),
    .SI(fourth_qn),
    .QN(sixth_qn));
 assign scan_out[0] = third_qn;
 assign scan_out[1] = sixth_qn;
 assign data_out = sixth_qn;
endmodule
