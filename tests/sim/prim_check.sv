// ============================================================================
// prim_check.sv
// Harness top for the primitive model checks
// ============================================================================

module prim_check (
  input  logic sclk,
  input  logic d,
  input  logic d0,
  input  logic d1,
  input  logic rst,
  output logic q0,
  output logic q1,
  output logic q,
  input  logic i,
  input  logic t,
  output logic o,
  inout  wire  b,
  input  logic clki,
  output logic clkop,
  output logic clkos,
  output logic lock
);

  IDDRX1F u_iddr (.D(d), .SCLK(sclk), .RST(rst), .Q0(q0), .Q1(q1));
  ODDRX1F u_oddr (.SCLK(sclk), .RST(rst), .D0(d0), .D1(d1), .Q(q));
  BB      u_bb   (.I(i), .T(t), .O(o), .B(b));

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOS_DIV(5), .CLKOP_CPHASE(4),
            .CLKOS_CPHASE(5), .CLKOS_FPHASE(2), .CLKOS_ENABLE("ENABLED")) u_pll (
    .CLKI(clki), .CLKFB(clkop), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(clkop),
    .CLKOS(clkos), .CLKOS2(), .CLKOS3(), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB());
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
