// ============================================================================
// secded.sv
// Hsiao (72,64) SECDED encoder and decoder
// ============================================================================

// The interface fixes these module names, so none of them matches the file.
/* verilator lint_off DECLFILENAME */

package secded_pkg;

  // --------------------------------------------------------------------------
  // Check matrix
  // --------------------------------------------------------------------------
  // Byte j of the list is column j of H, and bit k of a column feeds codeword
  // bit 64 + k. The data columns are the 56 weight-3 bytes in ascending order
  // and then the eight rotations of 8'h1F, so every check bit covers 26 data
  // bits. The matrix is held flat because Icarus has no array parameters.
  localparam int CODE_BITS  = 72;
  localparam int DATA_BITS  = 64;
  localparam int CHECK_BITS = 8;

  localparam logic [8*CODE_BITS-1:0] COLUMN_LIST = {
    // data 0-7
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    // data 8-15
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    // data 16-23
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    // data 24-31
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    // data 32-39
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    // data 40-47
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    // data 48-55
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    // data 56-63
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F,
    // check 0-7
    8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80
  };

  // --------------------------------------------------------------------------
  // Rows of H
  // --------------------------------------------------------------------------
  function automatic logic [CHECK_BITS*CODE_BITS-1:0] rows();
    logic [CHECK_BITS*CODE_BITS-1:0] result;
    for (int k = CHECK_BITS - 1; k >= 0; k--)
      for (int j = 0; j < CODE_BITS; j++)
        result[CODE_BITS*k + j] = COLUMN_LIST[8*(CODE_BITS-1-j) + k];
    return result;
  endfunction

  // Row k is ROW[CODE_BITS*k +: CODE_BITS]. Rows are filled from the top, so
  // a column loop that overran would spoil a finished row instead of being
  // written over by the next one.
  localparam logic [CHECK_BITS*CODE_BITS-1:0] ROW = rows();

  function automatic logic [7:0] column(int j);
    return COLUMN_LIST[8*(CODE_BITS-1-j) +: 8];
  endfunction

endpackage

// ============================================================================
// Encoder
// ============================================================================
module secded_encoder (
  input  logic [63:0] data,
  output logic [71:0] code
);

  import secded_pkg::*;

  always_comb begin
    code[DATA_BITS-1:0] = data;
    for (int k = 0; k < CHECK_BITS; k++)
      code[DATA_BITS+k] = ^(data & ROW[CODE_BITS*k +: DATA_BITS]);
  end

endmodule

// ============================================================================
// Syndrome
// ============================================================================
module secded_syndrome (
  input  logic [71:0] code,
  output logic [7:0]  syndrome
);

  import secded_pkg::*;

  always_comb
    for (int k = 0; k < CHECK_BITS; k++)
      syndrome[k] = ^(code & ROW[CODE_BITS*k +: CODE_BITS]);

endmodule

// ============================================================================
// Correction
// ============================================================================
module secded_correct (
  input  logic [71:0] code,
  input  logic [7:0]  syndrome,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  import secded_pkg::*;

  // Column membership, COLUMN_SET[{h, l}] = 1 when {h, l} is a column
  function automatic logic [255:0] column_sets();
    logic [255:0] result = '0;
    for (int j = 0; j < CODE_BITS; j++)
      result[column(j)] = 1'b1;
    return result;
  endfunction

  localparam logic [255:0] COLUMN_SET = column_sets();

  // The nibble decodes are kept as nets so that each data bit is one LUT
  // behind them. Left to itself, synthesis merges them into deeper cones.
  (* keep *) logic [15:0] low_match;
  (* keep *) logic [15:0] high_match;
  logic [15:0] low_member;
  logic        single;

  // Every column has odd weight, so a double error leaves an even syndrome
  // that matches no column and the data bits pass through unchanged.
  always_comb begin
    for (int v = 0; v < 16; v++) begin
      low_match[v]  = syndrome[3:0] == 4'(v);
      high_match[v] = syndrome[7:4] == 4'(v);
    end

    // low_member is written as a sum of nibble compares rather than a look-up
    // in COLUMN_SET, because synthesis turns a look-up in a constant into a
    // ROM and then moves the syndrome register behind it, which puts the ROM
    // in front of that register.
    for (int v = 0; v < 16; v++) begin
      low_member[v] = 1'b0;
      for (int l = 0; l < 16; l++)
        if (COLUMN_SET[16 * v + l])
          low_member[v] |= ~|(syndrome[3:0] ^ 4'(l));
    end

    for (int i = 0; i < DATA_BITS; i++)
      data[i] = code[i] ^ (low_match[4'(column(i))] & high_match[4'(column(i) >> 4)]);

    single        = low_member[syndrome[7:4]];
    corrected     = single;
    uncorrectable = syndrome != '0 && !single;
  end

endmodule

// ============================================================================
// Decoder
// ============================================================================
module secded_decoder (
  input  logic [71:0] code,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Kept as a net so that the syndrome tree stays apart from the correction
  (* keep *) logic [7:0] syndrome;

  secded_syndrome syndrome_unit (
    .code     (code),
    .syndrome (syndrome)
  );

  secded_correct correct_unit (
    .code          (code),
    .syndrome      (syndrome),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

endmodule

/* verilator lint_on DECLFILENAME */
