// =============================================================================
// sites_tb.sv  Reference stuck-at of the small tile under a selected fault
// =============================================================================

module sites_tb;

  logic       clk      = 1'b0;
  logic       in_valid = 1'b0;
  logic       scan_en  = 1'b0;
  logic [1:0] in_feat  = 2'b00;
  logic [1:0] scan_in  = 2'b00;
  wire  [1:0] out_data;
  wire  [1:0] scan_out;
  int         errors   = 0;
  int         excited  = 0;

  always #5 clk = ~clk;

  for (genvar tile = 2; tile < 3; tile++) begin : u_tile
    mxu_tile u_tile (.*);
  end

  // Random stimulus
  always @(negedge clk) begin
    in_valid <= 1'($urandom);
    in_feat  <= 2'($urandom);
  end

  // Fault 1 active in this tile, then in another one
  initial begin
    repeat (4) @(posedge clk);
    if (u_tile[2].u_tile.safety_tile_index != 2) begin
      errors++;
    end

    safety_fault_pkg::fault_tile = 2;
    safety_fault_pkg::fault_id   = 1;
    repeat (40) begin
      @(posedge clk);
      #1;
      if (u_tile[2].u_tile.q1 !== 1'b1) begin
        errors++;
      end
      if (u_tile[2].u_tile.safety_excited !== (u_tile[2].u_tile.q1_good != 1'b1)) begin
        errors++;
      end
      excited += int'(u_tile[2].u_tile.safety_excited);
    end

    safety_fault_pkg::fault_tile = 1;
    repeat (10) begin
      @(posedge clk);
      #1;
      if (u_tile[2].u_tile.q1 !== u_tile[2].u_tile.q1_good || u_tile[2].u_tile.safety_excited) begin
        errors++;
      end
    end

    $display("SITES CHECK errors %0d excited %0d", errors, excited);
    $finish;
  end

endmodule
