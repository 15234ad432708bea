// =============================================================================
// mini_top.v  Top netlist with two mini tiles in a row
// =============================================================================

module mini_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire launch_q;
  wire middle;
  wire last;
  DFFHQNx1_ASAP7_75t_R \launch$_DFF_P_  (.CLK(clk), .D(din), .QN(launch_q));
  mini_tile \u_tile[0].u_tile  (.clk(clk), .d(launch_q), .q(middle));
  mini_tile \u_tile[1].u_tile  (.clk(clk), .d(middle), .q(last));
  DFFHQNx1_ASAP7_75t_R \capture$_DFF_P_  (.CLK(clk), .D(last), .QN(dout));
endmodule
