// ============================================================================
// mdr_pkg.sv
// Shared types, formats and sizes
// ============================================================================

package mdr_pkg;

  // Every importer uses only part of the package
  /* verilator lint_off UNUSEDPARAM */

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int FEEDS          = 2;
  localparam int PORTS          = 32;
  localparam int SLOT_BITS      = 24;
  localparam int RING_ADDR_BITS = 13;
  localparam int RING_WORDS     = 1 << RING_ADDR_BITS;
  localparam int BANKS_PER_FEED = 8;
  localparam int BANK_WORDS     = 1024;
  localparam int WORD_BITS      = 64;
  localparam int CODE_BITS      = 72;
  localparam int MIN_FRAME      = 64;
  localparam int MAX_FRAME      = 1522;
  localparam int MAX_WORDS      = (MAX_FRAME + 7) / 8;
  localparam int RING_ADMIT     = RING_WORDS - MAX_WORDS;
  localparam int DESC_DEPTH     = 1024;
  localparam int LEN_BITS       = 11;
  localparam int COMP_BITS      = 8;
  localparam int HOLD_BITS      = 16;
  localparam int HOLD_MIN       = 500;
  localparam int HOLD_MAX       = 50000;
  localparam int PREAMBLE_SLOTS = 8;
  localparam int GAP_SLOTS      = 12;
  localparam int FRAME_OVERHEAD = PREAMBLE_SLOTS + GAP_SLOTS;
  localparam int TAP_SPAN       = 255;

  // --------------------------------------------------------------------------
  // Fixed latencies
  // --------------------------------------------------------------------------
  // STAMP_LAG          rx_clk edges from the last byte's pin edge to the stamp sample
  // FIFO_WRITE_LAG     rx_clk edges from a byte's pin edge to its FIFO write
  // FIFO_READ_LAG      slots from the FIFO write edge to the symbol's presentation
  // DESC_HEAD_LAG      slots from a descriptor's END GOOD presented to its earliest decode outcome
  // DESC_NEXT_LAG      slots from the previous descriptor's release or drop to the outcome
  // RING_READ_LATENCY  cycles from ring read enable to read data
  // FANOUT_STAGES      register stages from playout output to a port input
  // PORT_LATENCY       slots from port input to TXD pins at compensation 255
  // POR_RELEASE_EDGES  tx_clk edges after PLL lock to slot 0
  // WRITE_COMMIT_LAG   slots from the last SCK edge of a write to its effect
  // READ_SLOT_LAG      slots from the last address bit's SCK edge to a read's slot
  // CONFIG_SEEN_LAG    slots from a port setting's effect to the port's rules
  // EPOCH_LEAD         slots from a SNAPSHOT or COMMIT write's effect to the
  //                    first slot in which a playout can advance its epoch
  // COMPLETE_LAG       slots from the last flip or port event that a request
  //                    waits for to the first slot in which it reads complete
  // COMMIT_APPLY_LAG   pin slots from a port's commit event to the first pin
  //                    slot whose rules see the committed CONFIG
  // EVENT_HOLD         slots after a take in which port events meet nothing
  //
  // CONFIG_SEEN_LAG is 9 because the egress port registers its settings
  // before it classifies them. The reference model, the top-level harness
  // and the scenarios take it from here.
  localparam int STAMP_LAG         = 0;
  localparam int FIFO_WRITE_LAG    = 5;
  localparam int FIFO_READ_LAG     = 7;
  localparam int DESC_HEAD_LAG     = 7;
  localparam int DESC_NEXT_LAG     = 1;
  localparam int RING_READ_LATENCY = 3;
  localparam int FANOUT_STAGES     = 3;
  localparam int PORT_LATENCY      = 11;
  localparam int PIPE_K            = FANOUT_STAGES + PORT_LATENCY;
  localparam int POR_RELEASE_EDGES = 6;
  localparam int WRITE_COMMIT_LAG  = 12;
  localparam int READ_SLOT_LAG     = 8;
  localparam int CONFIG_SEEN_LAG   = 9;
  localparam int EPOCH_LEAD        = 2;
  localparam int COMPLETE_LAG      = 3;

  // A port's commit event for pin slot n reaches the register file in slot
  // n - 1 and is registered there once, so CONFIG holds the committed value
  // from slot n + 1 and the rules see it CONFIG_SEEN_LAG slots later.
  localparam int COMMIT_APPLY_LAG  = 1 + CONFIG_SEEN_LAG;

  // The target epochs pass a register in the register file, the fan-out
  // tree and a register in each port before the ports compare with them. No
  // port can read an advance before pin slot S + EPOCH_LEAD + PIPE_K.
  localparam int EVENT_HOLD        = FANOUT_STAGES + 2;

  // CLOCK_LOSS_CYCLES     quiet tx_clk cycles that declare a receive clock lost
  // RX_RELEASE_CYCLES     active tx_clk cycles before the rx side leaves reset
  // CLOCK_RELEASE_CYCLES  active tx_clk cycles before the ingress reset ends
  // ACTIVITY_LAG          slots from an rx edge to its activity count
  // HOLD_DECISION_LEAD    slots from the hold sample to the playout start
  // PLAYOUT_READ_LEAD     frame bytes between a word's read and its first byte
  localparam int CLOCK_LOSS_CYCLES    = 16;
  localparam int RX_RELEASE_CYCLES    = 256;
  localparam int CLOCK_RELEASE_CYCLES = 260;
  localparam int ACTIVITY_LAG         = 2;
  localparam int HOLD_DECISION_LEAD   = 3;
  localparam int PLAYOUT_READ_LEAD    = 8;

  // MDIO_BIT_SLOTS   slots per MDC period, one bit of a management frame
  // MDIO_FIRST_RISE  slot whose opening edge raises MDC for bit 0 of the first frame
  // MDIO_LINK_LAG    slots from the MDC rise that clocks in the last register
  //                  address bit of a poll to the first slot with its link_up
  localparam int MDIO_BIT_SLOTS  = 50;
  localparam int MDIO_FIRST_RISE = 75;
  localparam int MDIO_LINK_LAG   = 925;

  // --------------------------------------------------------------------------
  // Crossing and pin report offsets
  // --------------------------------------------------------------------------
  // The crossing and pin reports bound their paths with these, and
  // spi_slave and mdio_master build the same edges from them, so a change
  // here moves the design and the reports together. The report self-test
  // counts each edge in a simulation of the two units and fails when one
  // differs from this block. The first three are clock and host figures.
  // SLOT_NS                   tx_clk period
  // SCK_PERIOD_NS             shortest SCK period the host may use
  // HOST_RESET_GAP_NS         shortest time from RESET_N rising to CS_N falling
  // SPI_WRITE_ADDRESS_EDGES   tx_clk edges from the write toggle's first capture to reg_waddr
  // SPI_WRITE_DATA_EDGES      tx_clk edges from the write toggle's first capture to reg_wdata
  // SPI_READ_ADDRESS_EDGES    tx_clk edges from the read toggle's first capture to reg_addr
  // SPI_READ_DATA_EDGES       tx_clk edges from the read toggle's first capture to read_data
  // SPI_READ_DATA_SCK_HALVES  SCK half periods from the read toggle to the MISO load
  // SPI_ARM_EDGES             tx_clk edges from a reset's end to the arm flop rising, earliest
  // MDIO_SAMPLE_LEAD          tx_clk edges from the first MDIO sample to the MDC rising register
  localparam int SLOT_NS                  = 8;
  localparam int SCK_PERIOD_NS            = 40;
  localparam int HOST_RESET_GAP_NS        = 100;
  localparam int SPI_WRITE_ADDRESS_EDGES  = 4;
  localparam int SPI_WRITE_DATA_EDGES     = 9;
  localparam int SPI_READ_ADDRESS_EDGES   = 5;
  localparam int SPI_READ_DATA_EDGES      = 22;
  localparam int SPI_READ_DATA_SCK_HALVES = 17;
  localparam int SPI_ARM_EDGES            = 3;
  localparam int MDIO_SAMPLE_LEAD         = 2;

  // --------------------------------------------------------------------------
  // Ingress symbol
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SYM_NONE    = 2'b00,
    SYM_DATA    = 2'b01,
    SYM_END     = 2'b10,
    SYM_END_ODD = 2'b11
  } sym_kind_e;

  typedef enum logic [2:0] {
    RX_GOOD     = 3'd0,
    RX_FCS_BAD  = 3'd1,
    RX_RUNT     = 3'd2,
    RX_OVERSIZE = 3'd3,
    RX_ERROR    = 3'd4
  } rx_status_e;

  typedef struct packed {
    sym_kind_e   kind;
    logic [6:0]  zero;
    rx_status_e  status;
    logic [23:0] value;
  } ingress_sym_t;

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [RING_ADDR_BITS-1:0] start;
    logic [LEN_BITS-1:0]       length;
    logic [23:0]               stamp;
  } descriptor_t;

  // --------------------------------------------------------------------------
  // Stream symbol
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       sof;
    logic       en;
    logic [7:0] data;
  } stream_sym_t;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_STATUS         = 16'h0001;
  localparam logic [15:0] REG_SLOT           = 16'h0002;
  localparam logic [15:0] REG_SCRATCH        = 16'h0003;
  localparam logic [15:0] REG_ECC_INJECT     = 16'h0004;
  localparam logic [15:0] REG_PHY_RESET      = 16'h0005;
  localparam logic [15:0] REG_LINK_STATUS0   = 16'h0006;
  localparam logic [15:0] REG_LINK_STATUS1   = 16'h0007;
  localparam logic [15:0] REG_MDIO_CMD0      = 16'h0008;
  localparam logic [15:0] REG_MDIO_DATA0     = 16'h0009;
  localparam logic [15:0] REG_MDIO_CMD1      = 16'h000A;
  localparam logic [15:0] REG_MDIO_DATA1     = 16'h000B;
  localparam logic [15:0] REG_HISTORY_INJECT = 16'h000C;
  localparam logic [15:0] REG_INGRESS_INJECT = 16'h000D;
  localparam logic [15:0] REG_DESC_INJECT    = 16'h000E;
  localparam logic [15:0] REG_TAP_INJECT     = 16'h000F;
  localparam logic [15:0] REG_SNAPSHOT       = 16'h0010;
  localparam logic [15:0] REG_SNAPSHOT_SLOT  = 16'h0011;
  localparam logic [15:0] REG_COMMIT         = 16'h0012;

  localparam logic [15:0] FEED_BASE          = 16'h0100;
  localparam int          FEED_STRIDE        = 32;
  localparam logic [4:0]  FEED_HOLD          = 5'h00;
  localparam logic [4:0]  FEED_GOOD          = 5'h01;
  localparam logic [4:0]  FEED_FCS_BAD       = 5'h02;
  localparam logic [4:0]  FEED_RUNT          = 5'h03;
  localparam logic [4:0]  FEED_OVERSIZE      = 5'h04;
  localparam logic [4:0]  FEED_RX_ERROR      = 5'h05;
  localparam logic [4:0]  FEED_CUT           = 5'h06;
  localparam logic [4:0]  FEED_OVERFLOW      = 5'h07;
  localparam logic [4:0]  FEED_RELEASED      = 5'h08;
  localparam logic [4:0]  FEED_LATE          = 5'h09;
  localparam logic [4:0]  FEED_LATE_SUM_LO   = 5'h0A;
  localparam logic [4:0]  FEED_LATE_SUM_HI   = 5'h0B;
  localparam logic [4:0]  FEED_LATE_MAX      = 5'h0C;
  localparam logic [4:0]  FEED_ECC_FIXED     = 5'h0D;
  localparam logic [4:0]  FEED_ECC_FATAL     = 5'h0E;
  localparam logic [4:0]  FEED_RING_USED     = 5'h0F;
  localparam logic [4:0]  FEED_QUEUE         = 5'h10;
  localparam logic [4:0]  FEED_FIFO_FIXED    = 5'h11;
  localparam logic [4:0]  FEED_FIFO_LOST     = 5'h12;
  localparam logic [4:0]  FEED_DESC_FIXED    = 5'h13;
  localparam logic [4:0]  FEED_DESC_LOST     = 5'h14;

  localparam logic [15:0] PORT_BASE          = 16'h0200;
  localparam int          PORT_STRIDE        = 8;
  localparam logic [2:0]  PORT_CONFIG        = 3'h0;
  localparam logic [2:0]  PORT_STATE         = 3'h1;
  localparam logic [2:0]  PORT_SENT          = 3'h2;
  localparam logic [2:0]  PORT_PASSED        = 3'h3;
  localparam logic [2:0]  PORT_LINK_FORCE    = 3'h4;
  localparam logic [2:0]  PORT_LAUNCH_ERRORS = 3'h5;
  localparam logic [2:0]  PORT_HISTORY_FIXED = 3'h6;
  localparam logic [2:0]  PORT_HISTORY_FATAL = 3'h7;

  localparam logic [4:0]  FEED_OCTETS_GOOD     = 5'h15;
  localparam logic [4:0]  FEED_OCTETS_RELEASED = 5'h16;
  localparam logic [15:0] REG_COUNTER_HIGH     = 16'h0013;
  localparam logic [15:0] OCTETS_BASE          = 16'h0300;
  localparam int          OCTETS_STRIDE        = 4;
  localparam logic [1:0]  PORT_STAGE           = 2'h0;
  localparam logic [1:0]  PORT_OCTETS_SENT     = 2'h1;

  localparam logic [31:0] DEVICE_ID          = 32'h4D44_5201;

  // --------------------------------------------------------------------------
  // CRC-32 (IEEE 802.3, reflected, polynomial 0xEDB88320)
  // --------------------------------------------------------------------------
  // Start from 32'hFFFF_FFFF. The FCS is the complement of the final value,
  // sent low byte first. Running the check over a frame including its FCS
  // leaves CRC_RESIDUE.
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
