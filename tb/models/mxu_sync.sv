// =============================================================================
// mxu_sync.sv  Synchronizer model with a seeded late first stage
// =============================================================================

module mxu_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] seen;
  realtime          changed [WIDTH];
  logic [63:0]      state;

  function automatic bit draw();
    logic [63:0] mixed;
    state += 64'h9E37_79B9_7F4A_7C15;
    mixed  = (state ^ (state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed  = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed ^= mixed >> 31;
    return mixed[0];
  endfunction

  // Each instance draws from its own stream, seeded by the run's +seed and its path
  initial begin
    int    seed;
    string path;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    path  = $sformatf("%m");
    state = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < path.len(); i++) state = (state ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
    state ^= 64'(seed) << 32;
    for (int i = 0; i < WIDTH; i++) changed[i] = -1.0;
    mxu_sync_record::present = 1'b1;
    mxu_sync_record::instances++;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== seen[i]) changed[i] = $realtime;
    end
    seen = d;
  end

  // A change on the clock edge itself is seen only after it, as in the RTL
  always @(posedge clk) begin
    logic [WIDTH-1:0] next;

    next = d;
    if (!rst_n) begin
      next = RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== stage1[i] && $realtime - changed[i] < mxu_sync_record::WINDOW_NS && draw()) begin
          next[i] = stage1[i];
          mxu_sync_record::late.push_back($realtime);
        end
      end
    end
    stage2 <= rst_n ? stage1 : RESET_VALUE;
    stage1 <= next;
  end

  assign q = stage2;

endmodule
