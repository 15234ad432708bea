/* Small synthesized tile netlist with a clock-gate submodule */

(* src = "rtl/mxu_clock_gate.sv:5.8" *)
module \mxu_clock_gate$mxu_tile.input_gate (clk, enable, test_enable, gated_clk);
  input clk;
  wire clk;
  input enable;
  wire enable;
  input test_enable;
  wire test_enable;
  output gated_clk;
  wire gated_clk;
  ICGx1_ASAP7_75t_R icg (
    .CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(test_enable)
  );
endmodule

module mxu_tile(clk, in_valid, scan_en, out_valid);
  input clk;
  wire clk;
  input in_valid;
  wire in_valid;
  input scan_en;
  wire scan_en;
  output out_valid;
  wire out_valid;
  wire gated;
  wire q;
  \mxu_clock_gate$mxu_tile.input_gate  input_gate (
    .clk(clk),
    .enable(in_valid),
    .gated_clk(gated),
    .test_enable(scan_en)
  );
  \mxu_clock_gate$mxu_tile.input_gate  tap_gate (
    .clk(clk),
    .enable(in_valid),
    .gated_clk(),
    .test_enable(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \input_valid$_DFF_P_  (
    .CLK(gated),
    .D(in_valid),
    .QN(q)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(q),
    .Y(out_valid)
  );
endmodule
