/* Small synthesized top netlist */

module ganymede_mxu(clk, feat_valid, res_valid);
  input clk;
  wire clk;
  input feat_valid;
  wire feat_valid;
  output res_valid;
  wire res_valid;
  wire q;
  DFFHQNx1_ASAP7_75t_R \u_sequencer.port_feat_valid$_DFF_P_  (
    .CLK(clk),
    .D(feat_valid),
    .QN(q)
  );
  mxu_tile \u_tile[0].u_tile  (
    .clk(clk),
    .in_valid(q),
    .out_valid(res_valid)
  );
endmodule
