// =============================================================================
// ganymede_mxu.sv  Small top whose fault flag has no reset
// =============================================================================

module ganymede_mxu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feat_valid,
  input  logic [255:0] feat_data,
  input  logic         wgt_valid,
  input  logic [511:0] wgt_data,
  output logic         res_valid,
  output logic [255:0] res_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hmastlock,
  input  logic         hready,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         fault,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic [15:0] tile_out_valid;
  logic        beat;
  logic [5:0]  beat_count;
  logic        drain;

  assign beat = feat_valid & wgt_valid;

  for (genvar tile = 0; tile < 16; tile++) begin : u_tile
    mxu_tile u_tile (
      .clk       (clk),
      .rst_n     (rst_n),
      .drain     (drain),
      .out_valid (tile_out_valid[tile])
    );
  end

  // Core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      drain      <= 1'b0;
      res_valid  <= 1'b0;
    end else begin
      beat_count <= beat_count + 6'(beat);
      drain      <= beat && beat_count == 6'd63;
      res_valid  <= |tile_out_valid;
    end
  end

  assign res_data = '0;
  assign scan_out = '0;

  // Fabric side, every address outside the first four words refused
  logic request;
  logic refuse;
  logic error_second;

  assign request = hsel & hready & htrans[1];
  assign refuse  = request & (haddr[11:4] != 8'd0);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
    end else begin
      error_second <= refuse;
      hreadyout    <= ~refuse;
      hresp        <= refuse | error_second;
    end
  end

  assign hrdata = '0;

  // The flag is set by a mismatch and cleared by software, and the reset was
  // left out, so it stays X from power-up.
  always_ff @(posedge hclk) begin
    if (hsel && hwrite && haddr == 12'h010) begin
      fault <= 1'b0;
    end else if (hwdata[31] && hwrite) begin
      fault <= 1'b1;
    end
  end

endmodule
