// =============================================================================
// bench_probe_top.v  Top netlist fragment with one instrumented flop
// =============================================================================

module ganymede_mxu (clk, d);
 input clk;
 input d;

 wire _01_;
 wire _01__good;
 wire \mismatches_gray[0] ;
 wire [31:0] safety_fault = safety_fault_pkg::fault_id;

 SDFHx1_ASAP7_75t_L \u_checker.replay_buffer$_SDFFE_PP0P_  (.CLK(clk),
    .QN(_01__good),
    .D(d),
    .SE(1'b0),
    .SI(1'b0));
 DFFHQx4_ASAP7_75t_R \u_checker.inject_armed$_DFF_P_  (.CLK(clk),
    .Q(\u_checker.armed_q ),
    .D(d));
 INVx1_ASAP7_75t_R _02_ (.A(_01_),
    .Y(\mismatches_gray[0] ));
 assign _01_ = (safety_fault == 32'd3) ? 1'b0 : _01__good;
endmodule
