// =============================================================================
// mxu_tile.sv  Small tile that drains three words
// =============================================================================

module mxu_tile (
  input  logic clk,
  input  logic rst_n,
  input  logic drain,
  output logic out_valid
);

  logic [2:0] words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words <= '0;
    end else begin
      words <= {words[1:0], drain};
    end
  end

  assign out_valid = |words;

endmodule
