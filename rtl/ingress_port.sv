// ============================================================================
// ingress_port.sv
// Ingress MAC, end stamp, FIFO and clock-loss reset
// ============================================================================

module ingress_port #(
  parameter int SLOT_BITS = mdr_pkg::SLOT_BITS
) (
  input  logic                  rx_clk,
  input  logic [3:0]            rxd_q0,
  input  logic [3:0]            rxd_q1,
  input  logic                  ctl_q0,
  input  logic                  ctl_q1,
  input  logic                  clk,
  input  logic                  rst,
  input  logic [SLOT_BITS-1:0]  slot,
  input  logic                  inject_arm,
  input  logic [10:0]           inject_index,
  input  logic [5:0]            inject_bit_a,
  input  logic [5:0]            inject_bit_b,
  input  logic                  inject_bit_b_en,
  output logic                  inject_done,
  output logic                  sym_valid,
  output mdr_pkg::ingress_sym_t sym,
  output logic                  sym_bad,
  output logic                  ev_fifo_fixed,
  output logic                  ingress_reset,
  output logic                  rx_active
);

  localparam int QUIET_LIMIT  = mdr_pkg::CLOCK_LOSS_CYCLES;
  localparam int RX_RELEASE   = mdr_pkg::RX_RELEASE_CYCLES;
  localparam int READ_RELEASE = mdr_pkg::CLOCK_RELEASE_CYCLES;

  // The stamp, write and read pipelines below are fixed, so the shared
  // latency constants must hold exactly these values.
  if (mdr_pkg::STAMP_LAG != 0 || mdr_pkg::FIFO_WRITE_LAG != 5 ||
      mdr_pkg::FIFO_READ_LAG != 7) begin : g_latency_mismatch
    $error("ingress_port: latency constants do not match the pipeline");
  end

  // --------------------------------------------------------------------------
  // Receive clock activity
  // --------------------------------------------------------------------------
  // Activity is taken from a two-bit Gray count of rx edges. Each bit holds a
  // level for two rx cycles, longer than a tx_clk period, so no jitter around
  // the tx_clk edges can hide an edge. The count has no reset, because it must
  // show activity while the rx side is held in reset. Its initial value only
  // serves simulation.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] rx_gray = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk)
    rx_gray <= {rx_gray[0], ~rx_gray[1]};

  logic [1:0] count_seen;
  logic [1:0] count_last;

  gray_sync #(.WIDTH(2)) activity_sync (
    .clk      (clk),
    .rst      (1'b0),
    .gray_in  (rx_gray),
    .gray_out (count_seen)
  );

  always_ff @(posedge clk)
    count_last <= count_seen;

  // --------------------------------------------------------------------------
  // Ingress reset sequence
  // --------------------------------------------------------------------------
  // Both FIFO sides enter reset together and leave it rx side first, because
  // resetting one side of the FIFO while the other runs corrupts its pointers.
  logic [4:0] quiet, quiet_next;
  logic [8:0] run, run_next;
  logic       lost_next;
  logic       rx_hold;
  logic       read_hold;
  logic       writer_hold;

  // lost_next and the holds are taken from quiet and run directly rather
  // than from quiet_next and run_next, which gives the same values with
  // fewer logic levels in front of the reset flip-flops.
  always_comb begin
    if (count_seen != count_last)
      quiet_next = '0;
    else if (quiet == 5'(QUIET_LIMIT))
      quiet_next = quiet;
    else
      quiet_next = quiet + 5'd1;

    lost_next = count_seen == count_last &&
                (quiet == 5'(QUIET_LIMIT - 1) || quiet == 5'(QUIET_LIMIT));

    if (lost_next)
      run_next = '0;
    else if (run == 9'(READ_RELEASE))
      run_next = run;
    else
      run_next = run + 9'd1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      quiet       <= 5'(QUIET_LIMIT);
      run         <= '0;
      rx_hold     <= 1'b1;
      read_hold   <= 1'b1;
      writer_hold <= 1'b1;
      rx_active   <= 1'b0;
    end else begin
      quiet       <= quiet_next;
      run         <= run_next;
      rx_hold     <= lost_next || run < 9'(RX_RELEASE - 1);
      read_hold   <= lost_next || run < 9'(READ_RELEASE - 1);
      writer_hold <= lost_next || run < 9'(READ_RELEASE - 1);
      rx_active   <= !lost_next;
    end

  // The writer takes its own copy, because read_hold is an asynchronous reset
  // of the FIFO read side and the writer uses the reset synchronously.
  assign ingress_reset = writer_hold;

  // Release synchronizer
  // Asserted at once from tx_clk, which also works with rx_clk stopped.
  (* async_reg = "true" *) logic rx_rst_meta;
  (* async_reg = "true" *) logic rx_rst;

  always_ff @(posedge rx_clk or posedge rx_hold)
    if (rx_hold) begin
      rx_rst_meta <= 1'b1;
      rx_rst      <= 1'b1;
    end else begin
      rx_rst_meta <= 1'b0;
      rx_rst      <= rx_rst_meta;
    end

  // --------------------------------------------------------------------------
  // Slot counter into rx_clk
  // --------------------------------------------------------------------------
  function automatic logic [SLOT_BITS-1:0] to_binary(input logic [SLOT_BITS-1:0] gray);
    logic [SLOT_BITS-1:0] bin;
    bin[SLOT_BITS-1] = gray[SLOT_BITS-1];
    for (int i = SLOT_BITS - 2; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  logic [SLOT_BITS-1:0] slot_gray;
  logic [SLOT_BITS-1:0] slot_gray_rx;
  logic [SLOT_BITS-1:0] slot_rx;
  logic [SLOT_BITS-1:0] stamp;

  always_ff @(posedge clk)
    slot_gray <= slot ^ (slot >> 1);

  gray_sync #(.WIDTH(SLOT_BITS)) slot_sync (
    .clk      (rx_clk),
    .rst      (rx_rst),
    .gray_in  (slot_gray),
    .gray_out (slot_gray_rx)
  );

  // End stamp
  // The Gray copy trails slot by one cycle, so one is added back. The stamp
  // register holds the sample taken three edges earlier, which is the edge of
  // the last frame byte when the MAC sees RX_DV fall.
  always_ff @(posedge rx_clk) begin
    slot_rx <= to_binary(slot_gray_rx);
    stamp   <= slot_rx + SLOT_BITS'(1);
  end

  // --------------------------------------------------------------------------
  // MAC and FIFO
  // --------------------------------------------------------------------------
  logic                  mac_write;
  logic                  fifo_room;

  // The zero field is not stored
  /* verilator lint_off UNUSEDSIGNAL */
  mdr_pkg::ingress_sym_t mac_sym;
  /* verilator lint_on UNUSEDSIGNAL */

  ingress_mac #(.SLOT_BITS(SLOT_BITS)) mac (
    .clk       (rx_clk),
    .rst       (rx_rst),
    .rxd_q0    (rxd_q0),
    .rxd_q1    (rxd_q1),
    .ctl_q0    (ctl_q0),
    .ctl_q1    (ctl_q1),
    .stamp     (stamp),
    .room      (fifo_room),
    .sym_write (mac_write),
    .sym       (mac_sym)
  );

  // The FIFO holds the (36,29) codeword of {kind, status, value}
  localparam int DATA_BITS = 29;
  localparam int CODE_BITS = hamming_pkg::code_bits(DATA_BITS);
  localparam int SYN_BITS  = hamming_pkg::check_bits(DATA_BITS);

  logic [CODE_BITS-1:0] write_code;

  hamming_encoder #(.DATA_BITS(DATA_BITS)) encoder (
    .data ({mac_sym.kind, mac_sym.status, mac_sym.value}),
    .code (write_code)
  );

  // The codeword is registered before the RAM, because the encoder and the
  // route to the block RAM together missed the rx_clk goal at grade 7
  logic                 write_valid;
  logic [CODE_BITS-1:0] write_word;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) write_valid <= 1'b0;
    else        write_valid <= mac_write;

  always_ff @(posedge rx_clk)
    write_word <= write_code;

  logic                 fifo_valid;
  logic [CODE_BITS-1:0] fifo_code;

  async_fifo #(
    .WIDTH      (CODE_BITS),
    .ADDR_BITS  (9),
    .ROOM_LIMIT (500)
  ) fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (rx_rst),
    .wr_en    (write_valid),
    .wr_data  (write_word),
    .wr_room  (fifo_room),
    .rd_clk   (clk),
    .rd_rst   (read_hold),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_code)
  );

  // --------------------------------------------------------------------------
  // Injection arm
  // --------------------------------------------------------------------------
  // The fields are registered on their way in from the register file. The
  // arm is ignored for two slots after a take, until the register file's
  // clear has come back through that register.
  logic                 arm_seen;
  logic [10:0]          index_seen;
  logic [5:0]           bit_a_seen, bit_b_seen;
  logic                 bit_b_en_seen;
  logic                 done_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arm_seen  <= 1'b0;
      done_last <= 1'b0;
    end else begin
      arm_seen  <= inject_arm;
      done_last <= inject_done;
    end

  always_ff @(posedge clk) begin
    index_seen    <= inject_index;
    bit_a_seen    <= inject_bit_a;
    bit_b_seen    <= inject_bit_b;
    bit_b_en_seen <= inject_bit_b_en;
  end

  // --------------------------------------------------------------------------
  // Read register and check stage
  // --------------------------------------------------------------------------
  // The word is registered as read before any logic, because the block RAM
  // sits away from the fabric that decodes it.
  logic                 raw_valid;
  logic [CODE_BITS-1:0] raw_code;

  always_ff @(posedge clk) begin
    raw_valid <= fifo_valid;
    raw_code  <= fifo_code;
  end

  // Frame boundaries for the injection are taken from the marks as stored:
  // a DATA with the first flag, or any symbol read after an END.
  localparam int KIND_HIGH  = CODE_BITS - 1;
  localparam int KIND_LOW   = CODE_BITS - 2;
  localparam int FIRST_FLAG = 14;

  logic                 is_first, take, hit, flip;
  logic                 between, active;
  logic [10:0]          left;
  logic [SYN_BITS-1:0]  read_syndrome;
  logic                 read_parity;

  hamming_syndrome #(.DATA_BITS(DATA_BITS)) syndrome_unit (
    .code     (raw_code),
    .syndrome (read_syndrome),
    .parity   (read_parity)
  );

  assign is_first = raw_code[KIND_HIGH] ? between :
                    raw_code[KIND_LOW] && raw_code[FIRST_FLAG];
  assign take     = raw_valid && is_first && arm_seen && !inject_done && !done_last;
  assign hit      = active && left == '0;
  assign flip     = raw_valid && (take ? index_seen == '0 : hit);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      inject_done <= 1'b0;
    else
      inject_done <= take;

  // An END while counting ends the frame, so an index past it flips nothing
  always_ff @(posedge clk or posedge read_hold)
    if (read_hold) begin
      between <= 1'b1;
      active  <= 1'b0;
      left    <= '0;
    end else if (raw_valid) begin
      between <= raw_code[KIND_HIGH];
      if (take) begin
        active <= index_seen != '0 && !raw_code[KIND_HIGH];
        left   <= index_seen - 11'd1;
      end else if (active) begin
        active <= !hit && !raw_code[KIND_HIGH];
        left   <= left - 11'd1;
      end
    end

  // Flip mask and its syndrome, captured at the take. A bit number of 36 or
  // more selects no position.
  logic [CODE_BITS-1:0] flip_mask;
  logic [SYN_BITS-1:0]  flip_syndrome;
  logic                 flip_parity;
  logic                 bit_a_in, bit_b_in;

  assign bit_a_in = bit_a_seen < 6'(CODE_BITS);
  assign bit_b_in = bit_b_en_seen && bit_b_seen < 6'(CODE_BITS);

  always_ff @(posedge clk)
    if (take) begin
      for (int j = 0; j < CODE_BITS; j++)
        flip_mask[j] <= (bit_a_in && bit_a_seen == 6'(j)) ^ (bit_b_in && bit_b_seen == 6'(j));
      flip_syndrome <= (bit_a_in ? bit_a_seen : '0) ^ (bit_b_in ? bit_b_seen : '0);
      flip_parity   <= bit_a_in ^ bit_b_in;
    end

  logic                 check_valid, check_flip;
  logic [CODE_BITS-1:0] check_code;
  logic [SYN_BITS-1:0]  check_syndrome;
  logic                 check_parity;

  always_ff @(posedge clk) begin
    check_valid    <= raw_valid;
    check_flip     <= flip;
    check_code     <= raw_code;
    check_syndrome <= read_syndrome;
    check_parity   <= read_parity;
  end

  // --------------------------------------------------------------------------
  // Correction and output stage
  // --------------------------------------------------------------------------
  // The syndrome is linear, so the flipped word's syndrome is the stored
  // word's syndrome plus the mask's.
  logic [CODE_BITS-1:0] code;
  logic [SYN_BITS-1:0]  syndrome;
  logic                 parity;
  logic [DATA_BITS-1:0] data;
  logic                 corrected, uncorrectable;
  logic                 fixed;

  assign code     = check_code ^ (check_flip ? flip_mask : '0);
  assign syndrome = check_syndrome ^ (check_flip ? flip_syndrome : '0);
  assign parity   = check_parity ^ (check_flip && flip_parity);

  hamming_correct #(.DATA_BITS(DATA_BITS)) correct_unit (
    .code          (code),
    .syndrome      (syndrome),
    .parity        (parity),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // The writer sits beside its ring, far from the FIFO's block RAM, so the
  // symbol crosses the die in a slot of its own. A symbol still in these
  // stages when the ingress reset rises meets the reset in the writer and is
  // dropped. The FIFO holds its last word between symbols, so the symbol is
  // cleared here, and an uncorrectable word leaves as kind 0.
  always_ff @(posedge clk) begin
    sym_valid <= check_valid;
    sym_bad   <= check_valid && uncorrectable;
    fixed     <= check_valid && corrected;
    if (check_valid && !uncorrectable) begin
      sym.kind   <= mdr_pkg::sym_kind_e'(data[28:27]);
      sym.zero   <= '0;
      sym.status <= mdr_pkg::rx_status_e'(data[26:24]);
      sym.value  <= data[23:0];
    end else begin
      sym <= '0;
    end
  end

  // A corrected word is counted in the slot of the writer's events
  always_ff @(posedge clk or posedge rst)
    if (rst)
      ev_fifo_fixed <= 1'b0;
    else
      ev_fifo_fixed <= fixed;

endmodule
