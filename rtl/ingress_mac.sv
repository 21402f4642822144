// ============================================================================
// ingress_mac.sv
// RGMII receive MAC with FCS and length checks
// ============================================================================

module ingress_mac #(
  parameter int SLOT_BITS = mdr_pkg::SLOT_BITS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            rxd_q0,
  input  logic [3:0]            rxd_q1,
  input  logic                  ctl_q0,
  input  logic                  ctl_q1,
  input  logic [SLOT_BITS-1:0]  stamp,
  input  logic                  room,
  output logic                  sym_write,
  output mdr_pkg::ingress_sym_t sym
);

  import mdr_pkg::*;

  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD      = 8'hD5;

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE_SEEN,
    FRAME,
    DISCARD
  } state_e;

  // --------------------------------------------------------------------------
  // Byte capture
  // --------------------------------------------------------------------------
  // Left out of the reset so that the MAC sees the true RX_DV in its first
  // cycle after a reset and does not take a burst already in progress.
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  always_ff @(posedge clk) begin
    rx_byte <= {rxd_q1, rxd_q0};
    rx_dv   <= ctl_q0;
    rx_er   <= ctl_q0 ^ ctl_q1;
  end

  // --------------------------------------------------------------------------
  // Burst state
  // --------------------------------------------------------------------------
  state_e      state, state_next;
  logic [10:0] length;
  logic        length_zero, length_runt, length_max;
  logic [31:0] crc;
  logic        error_seen;

  logic        write_next;
  sym_kind_e   kind_next;
  rx_status_e  status_next;
  rx_status_e  end_status;

  always_comb begin
    if (error_seen)
      end_status = RX_ERROR;
    else if (length_runt)
      end_status = RX_RUNT;
    else if (crc != CRC_RESIDUE)
      end_status = RX_FCS_BAD;
    else
      end_status = RX_GOOD;
  end

  always_comb begin
    state_next  = state;
    write_next  = 1'b0;
    kind_next   = SYM_DATA;
    status_next = RX_GOOD;

    case (state)
      WAIT_IDLE:
        if (!rx_dv)
          state_next = IDLE;

      IDLE, PREAMBLE_SEEN:
        if (!rx_dv)
          state_next = IDLE;
        else if (rx_byte == PREAMBLE)
          state_next = PREAMBLE_SEEN;
        else if (rx_byte == SFD)
          state_next = FRAME;
        else
          state_next = DISCARD;

      FRAME:
        if (!rx_dv) begin
          // An empty frame needs room like the first byte of any other
          write_next  = !length_zero || room;
          kind_next   = SYM_END;
          status_next = end_status;
          state_next  = IDLE;
        end else if (length_max) begin
          write_next  = 1'b1;
          kind_next   = SYM_END;
          status_next = RX_OVERSIZE;
          if (error_seen || rx_er)
            status_next = RX_ERROR;
          state_next  = DISCARD;
        end else if (!room) begin
          // FIFO overrun can only follow a clock far outside its tolerance.
          // The frame is cut with RX_ERROR, or dropped unseen at its start.
          write_next  = !length_zero;
          kind_next   = SYM_END;
          status_next = RX_ERROR;
          state_next  = DISCARD;
        end else begin
          write_next  = 1'b1;
        end

      default:
        if (!rx_dv)
          state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      state <= WAIT_IDLE;
    else
      state <= state_next;

  // Frame accumulators. The length compares are kept as flags beside the
  // length, each set from the count before the increment, so the symbol
  // logic starts from flip-flops. length never passes MAX_FRAME, because the
  // state leaves FRAME there.
  if (MIN_FRAME < 2 || MAX_FRAME < MIN_FRAME) begin : g_length_check
    $error("ingress_mac length flags assume 2 <= MIN_FRAME <= MAX_FRAME");
  end

  always_ff @(posedge clk) begin
    if (state != FRAME) begin
      length      <= '0;
      length_zero <= 1'b1;
      length_runt <= 1'b1;
      length_max  <= 1'b0;
      crc         <= CRC_INIT;
      error_seen  <= 1'b0;
    end else if (rx_dv) begin
      length      <= length + 11'd1;
      length_zero <= 1'b0;
      length_runt <= length < 11'(MIN_FRAME - 1);
      length_max  <= length == 11'(MAX_FRAME - 1);
      crc         <= crc32_byte(crc, rx_byte);
      error_seen  <= error_seen | rx_er;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol register
  // --------------------------------------------------------------------------
  // The frame parity is the count of END symbols written since the reset,
  // modulo 2. DATA symbols carry it in value bit 8 and the first DATA of a
  // frame is flagged in bit 9, END symbols carry it in the low kind bit. The
  // writer uses both marks to resynchronize after an uncorrectable FIFO word.
  logic parity;
  logic first_byte;

  assign first_byte = length_zero;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sym_write <= 1'b0;
      parity    <= 1'b0;
    end else begin
      sym_write <= write_next;
      if (write_next && kind_next == SYM_END)
        parity <= ~parity;
    end

  always_ff @(posedge clk) begin
    if (kind_next == SYM_END && parity)
      sym.kind <= SYM_END_ODD;
    else
      sym.kind <= kind_next;
    sym.zero   <= '0;
    sym.status <= status_next;
    sym.value  <= kind_next == SYM_END ? 24'(stamp) : {14'd0, first_byte, parity, rx_byte};
  end

endmodule
