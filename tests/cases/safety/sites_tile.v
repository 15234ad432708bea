// =============================================================================
// sites_tile.v  Small tile netlist for unit assignment
// =============================================================================

module mxu_tile (clk,
    in_valid,
    scan_en,
    in_feat,
    out_data,
    scan_in,
    scan_out);
 input clk;
 input in_valid;
 input scan_en;
 input [1:0] in_feat;
 output [1:0] out_data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire clknet;
 wire gclk;
 wire se_buf;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire n10;
 wire n11;
 wire n13;
 wire hold_net;
 wire tie_low;

 BUFx2_ASAP7_75t_R input1 (.A(in_feat[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet));
 BUFx2_ASAP7_75t_R input2 (.A(scan_en),
    .Y(se_buf));
 ICGx1_ASAP7_75t_R \g_lane[0].lane_unit/accumulator_gate/icg  (.CLK(clknet),
    .ENA(in_valid),
    .SE(se_buf),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \input_line[0]$_DFF_P_  (.CLK(clknet),
    .D(net1),
    .SE(se_buf),
    .SI(scan_in[0]),
    .QN(q0));
 INVx1_ASAP7_75t_R _10_ (.A(q0),
    .Y(n10));
 SDFHx1_ASAP7_75t_R \g_lane[0].lane_unit/accumulator[0]$_DFF_P_  (.CLK(gclk),
    .D(n10),
    .SE(se_buf),
    .SI(q0),
    .QN(q1));
 SDFHx1_ASAP7_75t_R \g_lane[0].lane_unit/accumulator[1]$_DFF_P_  (.CLK(gclk),
    .D(n10),
    .SE(se_buf),
    .SI(q1),
    .QN(q2));
 AND2x2_ASAP7_75t_R _11_ (.A(n10),
    .B(q2),
    .Y(n11));
 BUFx2_ASAP7_75t_R hold7 (.A(q2),
    .Y(hold_net));
 SDFHx1_ASAP7_75t_R \out_data[0]$_DFF_P_  (.CLK(clknet),
    .D(n11),
    .SE(se_buf),
    .SI(hold_net),
    .QN(q3));
 NAND2xp5_ASAP7_75t_R _13_ (.A(net1),
    .B(in_valid),
    .Y(n13));
 SDFHx1_ASAP7_75t_R \input_line[1]$_DFF_P_  (.CLK(clknet),
    .D(n13),
    .SE(se_buf),
    .SI(q3),
    .QN(q4));
 SDFHx1_ASAP7_75t_R \drain_word[0]$_DFF_P_  (.CLK(clknet),
    .D(n13),
    .SE(se_buf),
    .SI(q4),
    .QN(q5));
 BUFx2_ASAP7_75t_R output3 (.A(q3),
    .Y(out_data[0]));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q5),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R _12_ (.L(tie_low));
 INVx1_ASAP7_75t_R clkload0 (.A(clknet));
 assign out_data[1] = tie_low;
 assign scan_out[1] = scan_in[1];
endmodule
