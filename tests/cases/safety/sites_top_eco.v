// =============================================================================
// sites_top_eco.v  Small top netlist with cells of a functional ECO
// =============================================================================

module ganymede_mxu (clk,
    hclk,
    hresetn,
    hwdata,
    scan_en,
    hrdata,
    res_valid);
 input clk;
 input hclk;
 input hresetn;
 input hwdata;
 input scan_en;
 output hrdata;
 output res_valid;

 wire clknet;
 wire hclknet;
 wire se;
 wire bit_n;
 wire bit_q;
 wire reset;
 wire bit_d;
 wire select_d;
 wire select_n;
 wire flip;
 wire replayed_n;
 wire replayed;
 wire report_n;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet));
 BUFx2_ASAP7_75t_R clkbuf_0_hclk (.A(hclk),
    .Y(hclknet));
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(se));

 // Fabric side: the register's output reaches both clocks, its reset only hclk
 SDFHx1_ASAP7_75t_R \u_ahb_regs.inject_bit[0]$_SDFFE_PN0P_  (.CLK(hclknet),
    .D(bit_d),
    .SE(se),
    .SI(1'b0),
    .QN(bit_n));
 INVx1_ASAP7_75t_R eco_bit_0_cell (.A(bit_n),
    .Y(bit_q));
 INVx1_ASAP7_75t_R eco_reset_cell (.A(hresetn),
    .Y(reset));
 NOR3x1_ASAP7_75t_R eco_bit_next_0_cell (.A(hwdata),
    .B(bit_q),
    .C(reset),
    .Y(bit_d));
 BUFx2_ASAP7_75t_R output2 (.A(bit_q),
    .Y(hrdata));

 // Core side: the bit's copy and the inversion of the replayed result
 NOR2x1_ASAP7_75t_R eco_select_next_0_cell (.A(bit_q),
    .B(select_n),
    .Y(select_d));
 SDFHx1_ASAP7_75t_R \u_checker.inject_select[0]$_SDFFE_PP0P_  (.CLK(clknet),
    .D(select_d),
    .SE(se),
    .SI(bit_n),
    .QN(select_n));
 INVx1_ASAP7_75t_R eco_flip_0_cell (.A(select_n),
    .Y(flip));
 SDFHx1_ASAP7_75t_R \u_checker.spare_lane.drain[0]$_DFF_P_  (.CLK(clknet),
    .D(select_d),
    .SE(se),
    .SI(select_n),
    .QN(replayed_n));
 XOR2x2_ASAP7_75t_R eco_replayed_0_cell (.A(replayed_n),
    .B(flip),
    .Y(replayed));
 SDFHx1_ASAP7_75t_R \u_checker.report_replayed[0]$_DFF_P_  (.CLK(clknet),
    .D(replayed),
    .SE(se),
    .SI(replayed_n),
    .QN(report_n));
 BUFx2_ASAP7_75t_R output3 (.A(report_n),
    .Y(res_valid));

endmodule
