// ============================================================================
// time_base.sv
// Free-running slot counter
// ============================================================================

module time_base #(parameter int SLOT_BITS = mdr_pkg::SLOT_BITS) (
  input  logic                 clk,
  input  logic                 rst,
  output logic [SLOT_BITS-1:0] slot
);

  always_ff @(posedge clk) begin
    if (rst) slot <= '0;
    else     slot <= slot + 1'b1;
  end

endmodule
