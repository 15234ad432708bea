// =============================================================================
// mini_tile.v  Tile netlist with an input register and a tap register
// =============================================================================

module \mini_window$mini_tile.window (line, taps);
  input [1:0] line;
  output [1:0] taps;
  BUFx2_ASAP7_75t_R \low  (.A(line[0]), .Y(taps[0]));
  INVx1_ASAP7_75t_R \high  (.A(line[1]), .Y(taps[1]));
endmodule

module mini_tile (clk, in_valid, in_feat, in_wgt, scan_in, scan_out);
  input clk;
  input in_valid;
  input [1:0] in_feat;
  input in_wgt;
  input scan_in;
  output scan_out;
  wire input_valid;
  wire [1:0] input_line;
  wire input_weight;
  wire [1:0] window_taps;
  wire input_clk;
  wire \tap_valid_q ;
  wire \tap_weights_q ;
  ICGx1_ASAP7_75t_R input_gate (.CLK(clk), .ENA(in_valid), .SE(scan_in), .GCLK(input_clk));
  DFFHQNx1_ASAP7_75t_R \input_valid$_DFF_P_  (.CLK(clk), .D(in_valid), .QN(input_valid));
  DFFHQNx1_ASAP7_75t_R \input_line[0]$_DFF_P_  (.CLK(input_clk), .D(in_feat[0]), .QN(input_line[0]));
  DFFHQNx1_ASAP7_75t_R \input_line[1]$_DFF_P_  (.CLK(input_clk), .D(in_feat[1]), .QN(input_line[1]));
  SDFHx1_ASAP7_75t_R \input_weights[0]$_DFF_P_  (.CLK(input_clk), .D(in_wgt), .SE(scan_in), .SI(in_valid), .QN(input_weight));
  \mini_window$mini_tile.window  window_network (.line(input_line), .taps(window_taps));
  DFFHQNx1_ASAP7_75t_R \tap_valid$_DFF_P_  (.CLK(clk), .D(input_valid), .QN(\tap_valid_q ));
  DFFHQNx1_ASAP7_75t_R \tap_features[0]$_DFF_P_  (.CLK(clk), .D(window_taps[0]), .QN(scan_out));
  DFFHQNx1_ASAP7_75t_R \tap_features[1]$_DFF_P_  (.CLK(clk), .D(window_taps[1]), .QN());
  DFFHQNx1_ASAP7_75t_R \tap_weights[0]$_DFF_P_  (.CLK(clk), .D(input_weight), .QN(\tap_weights_q ));
endmodule
