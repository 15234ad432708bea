// =============================================================================
// mxu_result_merge.sv  Pair ranks and output rank of the result stream
// =============================================================================

module mxu_result_merge
  import mxu_pkg::DRAIN_WIDTH;
(
  input  logic                      clk,
  input  logic                      tile_rst_n,

  input  logic [15:0]               tile_out_valid,
  input  logic [15:0][DRAIN_WIDTH-1:0] tile_out_data,

  output logic                      res_valid,
  output logic [4*DRAIN_WIDTH-1:0]  res_data
);

  logic merge_rst_n;

  always_ff @(posedge clk) begin
    merge_rst_n <= tile_rst_n;
  end

  // ===========================================================================
  // Pair ranks
  // ===========================================================================

  // Rank 0 is west (tiles 0 to 7), rank 1 is east (tiles 8 to 15). Each rank
  // ORs its two groups slot by slot, because a tile drives zero while idle and
  // no two groups drain in the same cycle.
  logic [1:0]                      pair_valid;
  logic [1:0][4*DRAIN_WIDTH-1:0]   pair_data;

  for (genvar rank = 0; rank < 2; rank++) begin : g_pair
    logic                     any_valid;
    logic [4*DRAIN_WIDTH-1:0] merged;
    logic                     valid_q;
    logic [4*DRAIN_WIDTH-1:0] data_q;

    assign any_valid = |tile_out_valid[8*rank +: 8];

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign merged[DRAIN_WIDTH*slot +: DRAIN_WIDTH] = tile_out_data[8*rank + slot] | tile_out_data[8*rank + 4 + slot];
    end

    // The pair ranks load every cycle. A clock gate would need the tiles'
    // valids, which arrive after the tiles' own tree, ahead of its clock pin.
    always_ff @(posedge clk) begin
      valid_q <= merge_rst_n & any_valid;
      data_q  <= merged;
    end

    assign pair_valid[rank] = valid_q;
    assign pair_data[rank]  = data_q;
  end

  // ===========================================================================
  // Output rank
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!merge_rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      res_valid <= |pair_valid;
      res_data  <= pair_data[0] | pair_data[1];
    end
  end

endmodule
