// =============================================================================
// mini_top.v  Top netlist whose port paths take four edges
// =============================================================================

module mini_top (clk, feat_valid, feat_data, wgt_valid, wgt_data);
  input clk;
  input feat_valid;
  input [1:0] feat_data;
  input wgt_valid;
  input [1:0] wgt_data;
  wire beat;
  wire port_feat_valid;
  wire port_wgt_valid;
  wire [1:0] port_feat;
  wire [1:0] port_wgt;
  wire tile_valid;
  wire [1:0] tile_feat;
  wire [1:0] tile_wgt;
  DFFHQNx1_ASAP7_75t_R \port_feat_valid$_DFF_P_  (.CLK(clk), .D(feat_valid), .QN(port_feat_valid));
  DFFHQNx1_ASAP7_75t_R \port_wgt_valid$_DFF_P_  (.CLK(clk), .D(wgt_valid), .QN(port_wgt_valid));
  AND2x2_ASAP7_75t_R beat_and (.A(port_feat_valid), .B(port_wgt_valid), .Y(beat));
  DFFHQNx1_ASAP7_75t_R \tile_valid$_DFF_P_  (.CLK(clk), .D(beat), .QN(tile_valid));
  DFFHQNx1_ASAP7_75t_R \port_feat[0]$_DFF_P_  (.CLK(clk), .D(feat_data[0]), .QN(port_feat[0]));
  DFFHQNx1_ASAP7_75t_R \port_wgt[0]$_DFF_P_  (.CLK(clk), .D(wgt_data[0]), .QN(port_wgt[0]));
  DFFHQNx1_ASAP7_75t_R \tile_wgt[0]$_DFF_P_  (.CLK(clk), .D(port_wgt[0]), .QN(tile_wgt[0]));
  DFFHQNx1_ASAP7_75t_R \port_feat[1]$_DFF_P_  (.CLK(clk), .D(feat_data[1]), .QN(port_feat[1]));
  DFFHQNx1_ASAP7_75t_R \port_wgt[1]$_DFF_P_  (.CLK(clk), .D(wgt_data[1]), .QN(port_wgt[1]));
  DFFHQNx1_ASAP7_75t_R \tile_wgt[1]$_DFF_P_  (.CLK(clk), .D(port_wgt[1]), .QN(tile_wgt[1]));
  DFFHQNx1_ASAP7_75t_R \tile_feat[0]$_DFF_P_  (.CLK(clk), .D(port_feat[0]), .QN(tile_feat[0]));
  DFFHQNx1_ASAP7_75t_R \tile_feat[1]$_DFF_P_  (.CLK(clk), .D(port_feat[1]), .QN(tile_feat[1]));
  mini_tile \u_tile[0].u_tile  (.clk(clk), .in_valid(tile_valid), .in_feat({ tile_feat[1], tile_feat[0] }), .in_wgt(tile_wgt[0]), .scan_in(1'b0), .scan_out());
  mini_tile \u_tile[1].u_tile  (.clk(clk), .in_valid(tile_valid), .in_feat({ tile_feat[1], tile_feat[0] }), .in_wgt(tile_wgt[1]), .scan_in(1'b0), .scan_out());
endmodule
