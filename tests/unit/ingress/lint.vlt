// ============================================================================
// lint.vlt
// Lint waivers for the ingress unit lint run
// ============================================================================

`verilator_config

// The shared package declares constants that other units use
lint_off -rule UNUSEDPARAM -file "*/mdr_pkg.sv"
