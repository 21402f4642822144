// ============================================================================
// lint_pads.sv
// Bidirectional pad model for lint
// ============================================================================

// The yosys blackbox library has no BB, because yosys maps it from its own
// I/O cells, so lint reads this model instead.
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
