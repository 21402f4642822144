// ============================================================================
// tb_secded.sv
// Exhaustive single and double error testbench for SECDED
// ============================================================================

module tb_secded;

  import secded_pkg::*;

  localparam int WORDS   = 12;
  localparam int SINGLES = CODE_BITS;
  localparam int DOUBLES = CODE_BITS * (CODE_BITS - 1) / 2;

  logic [63:0] data;
  logic [71:0] code;
  logic [71:0] received;
  logic [63:0] decoded;
  logic        corrected;
  logic        uncorrectable;

  secded_encoder encoder (
    .data (data),
    .code (code)
  );

  secded_decoder decoder (
    .code          (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  int errors;
  int table_checks;
  int clean_checks;
  int single_checks;
  int double_checks;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %s", message);
  endtask

  // --------------------------------------------------------------------------
  // Check matrix properties
  // --------------------------------------------------------------------------
  task automatic check_matrix();
    for (int j = 0; j < CODE_BITS; j++) begin
      if ($countones(column(j)) % 2 != 1)
        fail($sformatf("matrix: column %0d (%02h) has even weight", j, column(j)));
      if (j < DATA_BITS && $countones(column(j)) < 3)
        fail($sformatf("matrix: data column %0d (%02h) has weight below 3", j, column(j)));
      if (j >= DATA_BITS && column(j) != 8'(1 << (j - DATA_BITS)))
        fail($sformatf("matrix: check column %0d is %02h", j, column(j)));
      for (int k = 0; k < j; k++)
        if (column(j) == column(k))
          fail($sformatf("matrix: columns %0d and %0d are equal", k, j));
      table_checks++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Encoder against the matrix
  // --------------------------------------------------------------------------
  task automatic check_encoder_columns();
    data = '0;
    #1;
    if (code != '0)
      fail($sformatf("encoder: zero word encodes to %018h", code));
    for (int i = 0; i < DATA_BITS; i++) begin
      data = 64'd1 << i;
      #1;
      if (code[71:64] != column(i))
        fail($sformatf("encoder: data bit %0d gives check %02h, column is %02h",
                       i, code[71:64], column(i)));
      table_checks++;
    end
  endtask

  // --------------------------------------------------------------------------
  // One data word, every single and double flip
  // --------------------------------------------------------------------------
  task automatic check_word(input logic [63:0] value);
    logic [71:0] clean;
    logic [71:0] flipped;

    data = value;
    #1;
    clean    = code;
    received = clean;
    #1;
    if (decoded != value || corrected || uncorrectable)
      fail($sformatf("clean %016h: data %016h corrected %0b uncorrectable %0b",
                     value, decoded, corrected, uncorrectable));
    clean_checks++;

    for (int j = 0; j < CODE_BITS; j++) begin
      received = clean ^ (72'd1 << j);
      #1;
      if (decoded != value || !corrected || uncorrectable)
        fail($sformatf("single %016h bit %0d: data %016h corrected %0b uncorrectable %0b",
                       value, j, decoded, corrected, uncorrectable));
      single_checks++;
    end

    for (int j = 0; j < CODE_BITS; j++)
      for (int k = j + 1; k < CODE_BITS; k++) begin
        flipped  = clean ^ (72'd1 << j) ^ (72'd1 << k);
        received = flipped;
        #1;
        if (decoded != flipped[63:0] || corrected || !uncorrectable)
          fail($sformatf("double %016h bits %0d,%0d: data %016h corrected %0b uncorrectable %0b",
                         value, j, k, decoded, corrected, uncorrectable));
        double_checks++;
      end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [63:0] words [WORDS];

  initial begin
    errors        = 0;
    table_checks  = 0;
    clean_checks  = 0;
    single_checks = 0;
    double_checks = 0;

    words[0] = 64'h0000_0000_0000_0000;
    words[1] = 64'hFFFF_FFFF_FFFF_FFFF;
    words[2] = 64'h5555_5555_5555_5555;
    words[3] = 64'h0123_4567_89AB_CDEF;
    for (int w = 4; w < WORDS; w++)
      words[w] = {$urandom, $urandom};

    check_matrix();
    check_encoder_columns();
    for (int w = 0; w < WORDS; w++)
      check_word(words[w]);

    // Counting the cases run guards against a loop that silently skipped work.
    if (table_checks != CODE_BITS + DATA_BITS || clean_checks != WORDS
        || single_checks != WORDS * SINGLES || double_checks != WORDS * DOUBLES)
      fail($sformatf("case count: table %0d clean %0d single %0d double %0d",
                     table_checks, clean_checks, single_checks, double_checks));

    $display("secded: %0d words, %0d single and %0d double flips, %0d errors",
             clean_checks, single_checks, double_checks, errors);
    if (errors != 0)
      $fatal(1, "secded: FAILED");
    $display("secded: PASSED");
    $finish;
  end

endmodule
