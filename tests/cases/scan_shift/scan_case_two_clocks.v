// =============================================================================
// scan_case_two_clocks.v  Shift case with one chain on each clock
// =============================================================================

module scan_case (clk,
    hclk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire low;
 wire chain0_1;
 wire chain0_2;
 wire chain0_2_buffered;
 wire chain1_1;
 wire [2:0] state;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TIELOx1_ASAP7_75t_R tie_0 (.L(low));
 ICGx1_ASAP7_75t_R gate_0 (.CLK(hclk),
    .ENA(low),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \first[0]$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(chain0_1),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_R \first[1]$_DFF_P_  (.CLK(clk),
    .D(chain0_1),
    .QN(chain0_2),
    .SE(scan_en),
    .SI(chain0_1));
 BUFx2_ASAP7_75t_R hold_0 (.A(chain0_2),
    .Y(chain0_2_buffered));
 SDFHx3_ASAP7_75t_SL \first[2]$_DFF_P_  (.CLK(clk),
    .D(chain0_2),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(chain0_2_buffered));
 SDFHx1_ASAP7_75t_R \gated[0]$_DFF_P_  (.CLK(gated_clk),
    .D(data),
    .QN(chain1_1),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx4_ASAP7_75t_L \gated[1]$_DFF_P_  (.CLK(gated_clk),
    .D(chain1_1),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(chain1_1));
endmodule
