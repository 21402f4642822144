// ============================================================================
// reset_gen.sv
// Power-on reset from PLL lock
// ============================================================================

module reset_gen (
  input  logic clk,
  input  logic pll_lock,
  output logic locked,
  output logic rst
);

  localparam int EDGES = mdr_pkg::POR_RELEASE_EDGES;

  // Lock synchronizer and release delay
  // Stages 0 and 1 synchronize the lock. The chain clears as soon as lock
  // drops, so rst asserts even with the clock stopped, and rst falls at the
  // EDGES-th rising edge after lock rises.
  logic [EDGES-2:0] chain;

  always_ff @(posedge clk or negedge pll_lock) begin
    if (!pll_lock) chain <= '0;
    else           chain <= {chain[EDGES-3:0], 1'b1};
  end

  always_ff @(posedge clk or negedge pll_lock) begin
    if (!pll_lock) rst <= 1'b1;
    else           rst <= !chain[EDGES-2];
  end

  assign locked = chain[1];

endmodule
