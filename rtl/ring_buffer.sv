// ============================================================================
// ring_buffer.sv
// One feed's ring, eight banks of 1,024 x 72
// ============================================================================

module ring_buffer (
  input  logic        clk,
  input  logic        we,
  input  logic [12:0] waddr,
  input  logic [71:0] wdata,
  input  logic        re,
  input  logic [12:0] raddr,
  output logic [71:0] rdata
);

  localparam int BANKS       = 8;
  localparam int BANK_BITS   = 10;
  localparam int SLICES      = 4;
  localparam int SLICE_WIDTH = 18;

  logic [BANKS-1:0][71:0] bank_read;
  logic [BANKS-1:0][71:0] bank_out;
  logic [2:0]             bank_select [2];

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // Each bank is written as four 1,024 x 18 memories so that every slice maps
  // onto one DP16KD in its 1,024 x 18 mode. The writer and the playout never
  // touch the same word in one cycle, so the read value on a collision is left
  // undefined.
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic bank_write, bank_read_enable;

    assign bank_write       = we && waddr[12:BANK_BITS] == 3'(b);
    assign bank_read_enable = re && raddr[12:BANK_BITS] == 3'(b);

    for (genvar s = 0; s < SLICES; s++) begin : slice
      (* no_rw_check *)
      logic [SLICE_WIDTH-1:0] memory [1 << BANK_BITS];

      always_ff @(posedge clk)
        if (bank_write)
          memory[waddr[BANK_BITS-1:0]] <= wdata[SLICE_WIDTH*s +: SLICE_WIDTH];

      always_ff @(posedge clk)
        if (bank_read_enable)
          bank_read[b][SLICE_WIDTH*s +: SLICE_WIDTH] <= memory[raddr[BANK_BITS-1:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Bank output registers and mux
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    bank_out       <= bank_read;
    bank_select[0] <= raddr[12:BANK_BITS];
    bank_select[1] <= bank_select[0];
    rdata          <= bank_out[bank_select[1]];
  end

endmodule
