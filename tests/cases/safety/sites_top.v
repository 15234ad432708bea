// =============================================================================
// sites_top.v  Small top netlist with one tile instance
// =============================================================================

module ganymede_mxu (clk,
    feat_valid,
    scan_en,
    res_valid,
    fault);
 input clk;
 input feat_valid;
 input scan_en;
 output res_valid;
 output fault;

 wire clknet;
 wire se;
 wire n1;
 wire n20;
 wire q_port;
 wire q_west;
 wire q_merge;
 wire q_fault;
 wire tile_valid;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet));
 BUFx2_ASAP7_75t_R input6 (.A(scan_en),
    .Y(se));
 BUFx2_ASAP7_75t_R input5 (.A(feat_valid),
    .Y(n1));
 SDFHx1_ASAP7_75t_R \u_sequencer.port_feat_valid$_DFF_P_  (.CLK(clknet),
    .D(n1),
    .SE(se),
    .SI(q_fault),
    .QN(q_port));
 INVx1_ASAP7_75t_R _20_ (.A(q_port),
    .Y(n20));
 SDFHx1_ASAP7_75t_R \u_sequencer.west_valid$_DFF_P_  (.CLK(clknet),
    .D(n20),
    .SE(se),
    .SI(q_port),
    .QN(q_west));
 mxu_tile \u_tile[0].u_tile  (.clk(clknet),
    .in_valid(n20),
    .scan_en(se),
    .out_valid(tile_valid));
 SDFHx1_ASAP7_75t_R \u_result_merge.g_pair[0].data_q[0]$_DFF_P_  (.CLK(clknet),
    .D(tile_valid),
    .SE(se),
    .SI(q_west),
    .QN(q_merge));
 BUFx2_ASAP7_75t_R output9 (.A(q_merge),
    .Y(res_valid));
 SDFHx1_ASAP7_75t_R \u_ahb_regs.fault$_DFF_P_  (.CLK(clknet),
    .D(q_merge),
    .SE(se),
    .SI(q_merge),
    .QN(q_fault));
 BUFx2_ASAP7_75t_R output10 (.A(q_fault),
    .Y(fault));
endmodule
