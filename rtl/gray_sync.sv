// ============================================================================
// gray_sync.sv
// Two-flop synchronizer for Gray-coded buses
// ============================================================================

module gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  (* async_reg = "true", keep *) logic [WIDTH-1:0] meta;
  (* async_reg = "true", keep *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta   <= '0;
      stable <= '0;
    end else begin
      meta   <= gray_in;
      stable <= meta;
    end

  assign gray_out = stable;

endmodule
