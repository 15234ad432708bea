// =============================================================================
// bench_compare_top.v  Top netlist fragment with compare cells of four bits
// =============================================================================

module ganymede_mxu (clk, drained, replayed, flip, match);
 input clk;
 input [9:0] drained;
 input [9:0] replayed;
 input flip;
 output match;

 wire \u_checker.replayed[5] ;
 wire \u_checker.replayed[6] ;
 wire _102_;
 wire _104_;
 wire _105_;
 wire _107_;
 wire _109_;
 wire \u_checker.replayed[8] ;
 wire \u_checker.replayed_final[9] ;
 wire eco_replayed_8;
 wire _111_;
 wire _113_;
 wire _115_;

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

 // Bit 8 passes the injection XOR of a functional ECO first, and bit 9 has
 // the net of the replayed result after injection
 INVx1_ASAP7_75t_R _209_ (.A(replayed[8]),
    .Y(\u_checker.replayed[8] ));
 XOR2x2_ASAP7_75t_R eco_replayed_8_cell (.A(\u_checker.replayed[8] ),
    .B(flip),
    .Y(eco_replayed_8));
 XNOR2xp5_ASAP7_75t_R _210_ (.A(eco_replayed_8),
    .B(drained[8]),
    .Y(_111_));
 XOR2xp5_ASAP7_75t_R _211_ (.A(replayed[9]),
    .B(flip),
    .Y(\u_checker.replayed_final[9] ));
 XNOR2xp5_ASAP7_75t_R _212_ (.A(\u_checker.replayed_final[9] ),
    .B(drained[9]),
    .Y(_113_));
 AND2x2_ASAP7_75t_R _213_ (.A(_111_),
    .B(_113_),
    .Y(_115_));
 AND4x1_ASAP7_75t_R _208_ (.A(_104_),
    .B(_107_),
    .C(_109_),
    .D(_115_),
    .Y(match));
endmodule
