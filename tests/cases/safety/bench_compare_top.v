// =============================================================================
// bench_compare_top.v  Top netlist fragment with compare cells of two bits
// =============================================================================

module ganymede_mxu (clk, drained, replayed, match);
 input clk;
 input [7:0] drained;
 input [7:0] replayed;
 output match;

 wire \u_checker.replayed[5] ;
 wire \u_checker.replayed[6] ;
 wire _102_;
 wire _104_;
 wire _105_;
 wire _107_;
 wire _109_;

 // Bit 5 reaches its compare through a repeater, bit 6 has two compares
 INVx1_ASAP7_75t_R _201_ (.A(replayed[5]),
    .Y(\u_checker.replayed[5] ));
 BUFx2_ASAP7_75t_R _202_ (.A(\u_checker.replayed[5] ),
    .Y(_102_));
 XNOR2xp5_ASAP7_75t_R _205_ (.A(_102_),
    .B(drained[5]),
    .Y(_104_));
 DFFHQNx1_ASAP7_75t_R \u_checker.report_replayed[5]$_DFF_P_  (.CLK(clk),
    .D(\u_checker.replayed[5] ),
    .QN(_105_));
 INVx1_ASAP7_75t_R _203_ (.A(replayed[6]),
    .Y(\u_checker.replayed[6] ));
 XNOR2xp5_ASAP7_75t_R _206_ (.A(\u_checker.replayed[6] ),
    .B(drained[6]),
    .Y(_107_));
 XOR2xp5_ASAP7_75t_R _207_ (.A(\u_checker.replayed[6] ),
    .B(drained[6]),
    .Y(_109_));
 AND3x1_ASAP7_75t_R _208_ (.A(_104_),
    .B(_107_),
    .C(_109_),
    .Y(match));
endmodule
