`verilator_config
// ============================================================================
// lint.vlt
// Lint waivers outside the design sources
// ============================================================================

// Yosys primitive library
lint_off -file "*/yosys/ecp5/cells_bb.v"

// Package constants also serve the model and the testbench
lint_off -rule UNUSEDPARAM -file "*rtl/mdr_pkg.sv"

// Primitive model named after the primitive
lint_off -rule DECLFILENAME -file "*flow/lint_pads.sv"
