// =============================================================================
// mini_tile.v  Two-flop tile netlist for the flat timing tests
// =============================================================================

module mini_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire a_q;
  wire a_buf;
  DFFHQNx1_ASAP7_75t_R \tap_a$_DFF_P_  (.CLK(clk), .D(d), .QN(a_q));
  BUFx2_ASAP7_75t_R buffer (.A(a_q), .Y(a_buf));
  DFFHQNx1_ASAP7_75t_R \tap_b$_DFF_P_  (.CLK(clk), .D(a_buf), .QN(q));
endmodule
