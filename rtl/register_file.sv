// ============================================================================
// register_file.sv
// Host register map and event counter store
// ============================================================================

module register_file #(
  parameter int SLOT_BITS = mdr_pkg::SLOT_BITS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  reg_wr,
  input  logic                  reg_rd,
  input  logic [15:0]           reg_addr,
  input  logic [15:0]           reg_waddr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  input  logic                  pll_lock,
  input  logic [1:0]            rx_active,
  input  logic [SLOT_BITS-1:0]  slot,
  input  logic [1:0]            ev_good,
  input  logic [1:0][10:0]      good_length,
  input  logic [1:0]            ev_fcs_bad,
  input  logic [1:0]            ev_runt,
  input  logic [1:0]            ev_oversize,
  input  logic [1:0]            ev_rx_error,
  input  logic [1:0]            ev_cut,
  input  logic [1:0]            ev_overflow,
  input  logic [1:0]            ev_released,
  input  logic [1:0][10:0]      released_length,
  input  logic [1:0]            ev_late,
  input  logic [1:0]            ev_ecc_corrected,
  input  logic [1:0]            ev_ecc_uncorrectable,
  input  logic [1:0]            ev_fifo_fixed,
  input  logic [1:0]            ev_fifo_lost,
  input  logic [1:0]            ev_desc_fixed,
  input  logic [1:0]            ev_desc_lost,
  input  logic [1:0][23:0]      lateness,
  input  logic [1:0][13:0]      ring_used,
  input  logic [1:0][10:0]      queue_depth,
  output logic [1:0][15:0]      hold,
  output logic [1:0]            inject_arm,
  output logic [7:0]            inject_word,
  output logic [6:0]            inject_bit_a,
  output logic [6:0]            inject_bit_b,
  output logic                  inject_bit_b_en,
  input  logic [1:0]            inject_done,
  output logic [1:0]            ingress_inject_arm,
  output logic [10:0]           ingress_inject_index,
  output logic [5:0]            ingress_inject_bit_a,
  output logic [5:0]            ingress_inject_bit_b,
  output logic                  ingress_inject_bit_b_en,
  input  logic [1:0]            ingress_inject_done,
  output logic [1:0]            desc_inject_arm,
  output logic [5:0]            desc_inject_bit_a,
  output logic [5:0]            desc_inject_bit_b,
  output logic                  desc_inject_bit_b_en,
  input  logic [1:0]            desc_inject_done,
  output logic [31:0]           port_enable,
  output logic [31:0]           port_feed,
  output logic [31:0][7:0]      port_comp,
  output logic [31:0]           port_link_up,
  input  logic [31:0]           st_sending,
  input  logic [31:0]           st_pending,
  input  logic [31:0]           st_feed,
  input  logic [31:0][7:0]      st_comp,
  input  logic [31:0]           ev_sent,
  input  logic [31:0]           ev_octet,
  input  logic [31:0]           ev_passed,
  input  logic [31:0]           ev_launch_error,
  input  logic [31:0]           ev_history_fixed,
  input  logic [31:0]           ev_history_fatal,
  input  logic [31:0]           ev_snapshot,
  input  logic [31:0]           ev_commit,
  input  logic [1:0]            snapshot_flip,
  input  logic [1:0]            commit_flip,
  output logic                  snapshot_request,
  output logic                  commit_request,
  output logic [3:0]            epoch_target,
  output logic [31:0]           history_inject_arm,
  output logic [31:0]           history_inject_feed,
  output logic [31:0][10:0]     history_inject_index,
  output logic [31:0][4:0]      history_inject_bit_a,
  output logic [31:0][4:0]      history_inject_bit_b,
  output logic [31:0]           history_inject_bit_b_en,
  input  logic [31:0]           history_inject_done,
  output logic [31:0]           tap_inject_arm,
  input  logic [31:0]           tap_inject_done,
  input  logic [1:0][16:0]      mdio_link,
  output logic [15:0]           phy_reset,
  output logic [1:0]            mdio_cmd_start,
  output logic [1:0]            mdio_cmd_read,
  output logic [1:0][4:0]       mdio_cmd_phy,
  output logic [1:0][4:0]       mdio_cmd_reg,
  output logic [1:0][15:0]      mdio_cmd_wdata,
  input  logic [1:0]            mdio_cmd_busy,
  input  logic [1:0]            mdio_cmd_done,
  input  logic [1:0][15:0]      mdio_cmd_rdata
);

  import mdr_pkg::*;

  localparam int COUNTERS     = 256;
  localparam int GROUPS       = COUNTERS / 8;
  localparam int PENDING_BITS = 11;

  // Counter offsets by bit, feed registers 0x00 to 0x1F and port registers
  // 0x0 to 0x7. The lateness sum sits in flip-flops beside the store.
  localparam logic [31:0] FEED_COUNTERS = 32'h007E_63FE;
  localparam logic [7:0]  PORT_COUNTERS = 8'hEC;

  // Counter index
  //   port p, offset k of 0x0200 + 8p    8p + k
  //   port p, OCTETS_SENT                8p + 1
  //   feed f, offset o                   128f + 4o
  // The port counters leave k = 0 and 4 free in every port's eight, which
  // hold the feed counters.
  function automatic int feed_index(input int f, input logic [4:0] offset);
    return 128 * f + 4 * int'(offset);
  endfunction

  function automatic int port_index(input int p, input logic [2:0] offset);
    return 8 * p + int'(offset);
  endfunction

  function automatic int octets_index(input int p);
    return 8 * p + int'(PORT_OCTETS_SENT);
  endfunction

  // Pending count width by index, 0 where no counter sits
  function automatic int pending_width(input int i);
    logic [4:0] offset;
    offset = 5'((i / 4) % 32);
    if (i % 4 == 0) begin
      if (!FEED_COUNTERS[offset])
        return 0;
      if (offset == FEED_GOOD || offset == FEED_RELEASED || offset == FEED_LATE)
        return 3;
      if (offset == FEED_OCTETS_GOOD || offset == FEED_OCTETS_RELEASED)
        return 11;
      return 9;
    end
    case (3'(i % 8))
      PORT_SENT, PORT_PASSED, PORT_LAUNCH_ERRORS:                   return 3;
      PORT_HISTORY_FIXED, PORT_HISTORY_FATAL, 3'(PORT_OCTETS_SENT): return 9;
      default:                                                      return 0;
    endcase
  endfunction

  // Latch group by index: 0 the ingress and writer counters of both feeds,
  // 1 + f the release counters of feed f, 3 + p the counters of port p
  function automatic int latch_group(input int i);
    logic [4:0] offset;
    offset = 5'((i / 4) % 32);
    if (i % 4 != 0)
      return 3 + i / 8;
    if (offset == FEED_RELEASED || offset == FEED_LATE || offset == FEED_ECC_FIXED ||
        offset == FEED_ECC_FATAL || offset == FEED_DESC_FIXED || offset == FEED_DESC_LOST ||
        offset == FEED_OCTETS_RELEASED)
      return 1 + i / 128;
    return 0;
  endfunction

  // Bit 5 tells the feeds apart and is left to the index
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic store_address(input logic [11:0] a);
    return (a[11:8] == 4'h1 && a[7:6] == 2'b00 && FEED_COUNTERS[a[4:0]]) ||
           (a[11:8] == 4'h2 && PORT_COUNTERS[a[2:0]]) ||
           (a[11:8] == OCTETS_BASE[11:8] && !a[7] && a[1:0] == PORT_OCTETS_SENT);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef struct packed {
    logic        bit_b_en;
    logic [4:0]  bit_b;
    logic [4:0]  bit_a;
    logic [10:0] index;
    logic        feed;
  } history_fields_t;

  // ==========================================================================
  // Bus input registers
  // ==========================================================================
  // Counter addresses are decoded ahead of the register, so that stage 0 of
  // the counter store starts from flops.
  logic        read_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] port_pick;
  logic        counter_read;
  logic [7:0]  counter_index;
  logic        host_counter;
  logic [7:0]  host_index;
  logic        hold_low;
  logic        hold_high;
  logic        window;
  logic        window_feed;
  logic        snap_store_q, snap_sum_q, snap_max_q, snap_high_q, snap_feed_q;

  // The index is chosen by address bits 9 and 8, which tell the feed, port
  // and octet blocks apart, and is left unused for other addresses. The
  // snapshot window at 0x1000 and 0x2000 uses the same index.
  assign counter_read = reg_rd && reg_addr[15:12] == 4'h0 && store_address(reg_addr[11:0]);
  assign window       = reg_rd && (reg_addr[15:12] == 4'h1 || reg_addr[15:12] == 4'h2);
  assign window_feed  = window && reg_addr[11:8] == 4'h1 && reg_addr[7:6] == 2'b00;
  assign counter_index = !reg_addr[9] ? {reg_addr[5], reg_addr[4:0], 2'b00} :
                         !reg_addr[8] ? reg_addr[7:0] :
                                        {reg_addr[6:2], 3'(PORT_OCTETS_SENT)};

  always_ff @(posedge clk) begin
    read_q       <= reg_rd && !rst;
    host_counter <= counter_read && !rst;
    host_index   <= counter_index;
    addr_q       <= reg_addr;
    wdata_q      <= reg_wdata;
    snap_store_q <= window && store_address(reg_addr[11:0]) && !rst;
    snap_sum_q   <= window_feed && reg_addr[4:0] == FEED_LATE_SUM_LO && !rst;
    snap_max_q   <= window_feed && reg_addr[4:0] == FEED_LATE_MAX && !reg_addr[13] && !rst;
    snap_high_q  <= reg_addr[13];
    snap_feed_q  <= reg_addr[5];
    hold_low     <= reg_wdata < 32'(HOLD_MIN);
    hold_high    <= reg_wdata > 32'(HOLD_MAX);
    for (int p = 0; p < 32; p++)
      port_pick[p] <= reg_wdata[0] && reg_wdata[5:1] == 5'(p);
  end

  // ==========================================================================
  // Writable registers
  // ==========================================================================
  // The write address arrives 5 cycles before reg_wr and holds until the
  // next write, so the targets are decoded from it in registered stages and
  // reg_wr meets them in one LUT. The wide enable fan-out then starts from
  // flops placed where the enables are used.
  logic [31:0]       scratch;
  logic [24:0]       ecc_inject;
  logic [25:0]       ingress_inject;
  logic [14:0]       desc_inject;
  logic [28:1]       history_inject;
  logic [4:0]        tap_port;
  logic [31:0]       history_arm;
  logic [31:0]       tap_arm;
  logic [1:0][31:0]  mdio_cmd;
  logic [1:0]        mdio_done;
  logic [1:0][15:0]  hold_reg;
  logic [31:0][1:0]  link_force;
  logic [15:0]       waddr_q;
  logic              global_space, feed_space, port_space;
  logic [3:0]        global_offset;
  logic              feed_number;
  logic [4:0]        feed_offset;
  logic [31:0]       port_select;
  logic [2:0]        port_offset;
  logic              stage_space;
  logic [31:0]       stage_select;
  logic              scratch_target, ecc_target, phy_target, status_target;
  logic              history_target, ingress_target, desc_target, tap_target;
  logic [1:0]        cmd_target, hold_target, max_target;
  logic [31:0]       config_target, force_target, stage_target;
  logic              scratch_write;
  logic              ecc_write;
  logic              phy_write;
  logic              status_write;
  logic              history_write;
  logic              ingress_write;
  logic              desc_write;
  logic              tap_write;
  logic [1:0]        cmd_write;
  logic [1:0]        hold_write;
  logic [1:0]        max_clear;
  logic [31:0]       config_write;
  logic [31:0]       force_write;
  logic [31:0]       stage_write;
  logic [31:0]       commit_write, commit_enable, commit_feed, enable_set;
  logic [31:0][7:0]  commit_comp;
  logic [31:0]       staged, stage_enable, stage_feed;
  logic [31:0][7:0]  stage_comp;

  // Address fields
  always_ff @(posedge clk) begin
    waddr_q       <= reg_waddr;
    global_space  <= waddr_q[15:4] == 12'h000;
    global_offset <= waddr_q[3:0];
    feed_space    <= waddr_q[15:8] == FEED_BASE[15:8] && waddr_q[7:6] == 2'b00;
    feed_number   <= waddr_q[5];
    feed_offset   <= waddr_q[4:0];
    port_space    <= waddr_q[15:8] == PORT_BASE[15:8];
    port_offset   <= waddr_q[2:0];
    stage_space   <= waddr_q[15:8] == OCTETS_BASE[15:8] && !waddr_q[7] && waddr_q[1:0] == PORT_STAGE;
    for (int p = 0; p < 32; p++) begin
      port_select[p]  <= waddr_q[7:3] == 5'(p);
      stage_select[p] <= waddr_q[6:2] == 5'(p);
    end
  end

  // Targets
  always_ff @(posedge clk) begin
    scratch_target <= global_space && global_offset == REG_SCRATCH[3:0];
    ecc_target     <= global_space && global_offset == REG_ECC_INJECT[3:0];
    phy_target     <= global_space && global_offset == REG_PHY_RESET[3:0];
    status_target  <= global_space && global_offset == REG_STATUS[3:0];
    history_target <= global_space && global_offset == REG_HISTORY_INJECT[3:0];
    ingress_target <= global_space && global_offset == REG_INGRESS_INJECT[3:0];
    desc_target    <= global_space && global_offset == REG_DESC_INJECT[3:0];
    tap_target     <= global_space && global_offset == REG_TAP_INJECT[3:0];
    cmd_target[0]  <= global_space && global_offset == REG_MDIO_CMD0[3:0];
    cmd_target[1]  <= global_space && global_offset == REG_MDIO_CMD1[3:0];
    for (int f = 0; f < 2; f++) begin
      hold_target[f] <= feed_space && feed_number == 1'(f) && feed_offset == FEED_HOLD;
      max_target[f]  <= feed_space && feed_number == 1'(f) && feed_offset == FEED_LATE_MAX;
    end
    for (int p = 0; p < 32; p++) begin
      config_target[p] <= port_space && port_select[p] && port_offset == PORT_CONFIG;
      force_target[p]  <= port_space && port_select[p] && port_offset == PORT_LINK_FORCE;
      stage_target[p]  <= stage_space && stage_select[p];
    end
  end

  // Injection writes held
  // An injection write is applied again in the HOLD slots after its first,
  // because a done pulse in those slots belongs to an arm taken before the
  // write and must not clear the new one. Each HOLD is the lag from the
  // unit's look at the arm to its done pulse. wdata_q holds between writes.
  localparam int ECC_HOLD     = 1;  // first DATA at the writer
  localparam int INGRESS_HOLD = 2;  // first word read from the FIFO
  localparam int DESC_HOLD    = 1;  // descriptor push
  localparam int HISTORY_HOLD = 1;  // sof at the port input
  localparam int TAP_HOLD     = 4;  // two slots before the offset load

  logic [ECC_HOLD-1:0]     ecc_held;
  logic [INGRESS_HOLD-1:0] ingress_held;
  logic [DESC_HOLD-1:0]    desc_held;
  logic [HISTORY_HOLD-1:0] history_held;
  logic [TAP_HOLD-1:0]     tap_held;

  always_ff @(posedge clk)
    if (rst) begin
      ecc_held     <= '0;
      ingress_held <= '0;
      desc_held    <= '0;
      history_held <= '0;
      tap_held     <= '0;
    end else begin
      ecc_held     <= (ecc_held << 1)     | ECC_HOLD'(reg_wr && ecc_target);
      ingress_held <= (ingress_held << 1) | INGRESS_HOLD'(reg_wr && ingress_target);
      desc_held    <= (desc_held << 1)    | DESC_HOLD'(reg_wr && desc_target);
      history_held <= (history_held << 1) | HISTORY_HOLD'(reg_wr && history_target);
      tap_held     <= (tap_held << 1)     | TAP_HOLD'(reg_wr && tap_target);
    end

  // Write enables
  always_ff @(posedge clk) begin
    scratch_write <= reg_wr && scratch_target;
    ecc_write     <= reg_wr && ecc_target || ecc_held != '0;
    phy_write     <= reg_wr && phy_target;
    status_write  <= reg_wr && status_target;
    history_write <= reg_wr && history_target || history_held != '0;
    ingress_write <= reg_wr && ingress_target || ingress_held != '0;
    desc_write    <= reg_wr && desc_target || desc_held != '0;
    tap_write     <= reg_wr && tap_target || tap_held != '0;
    cmd_write     <= {2{reg_wr}} & cmd_target;
    hold_write    <= {2{reg_wr}} & hold_target;
    max_clear     <= {2{reg_wr}} & max_target;
    config_write  <= {32{reg_wr}} & config_target;
    force_write   <= {32{reg_wr}} & force_target;
    stage_write   <= {32{reg_wr}} & stage_target;
  end

  always_ff @(posedge clk) begin
    mdio_cmd_start <= '0;

    if (rst) begin
      scratch        <= '0;
      ecc_inject     <= '0;
      ingress_inject <= '0;
      desc_inject    <= '0;
      history_inject <= '0;
      tap_port       <= '0;
      phy_reset      <= '0;
      mdio_cmd       <= '0;
      mdio_done      <= '0;
      hold_reg       <= {16'(HOLD_MIN), 16'(HOLD_MIN)};
      port_enable    <= '0;
      port_feed      <= '0;
      port_comp      <= '0;
      link_force     <= '0;
    end else begin
      // Feed injection arms, cleared by their unit when used unless a held
      // write wins
      if (inject_done[ecc_inject[1]])
        ecc_inject[0] <= 1'b0;
      if (ingress_inject_done[ingress_inject[1]])
        ingress_inject[0] <= 1'b0;
      if (desc_inject_done[desc_inject[1]])
        desc_inject[0] <= 1'b0;

      // Global
      if (scratch_write) scratch        <= wdata_q;
      if (ecc_write)     ecc_inject     <= wdata_q[24:0];
      if (ingress_write) ingress_inject <= wdata_q[25:0];
      if (desc_write)    desc_inject    <= wdata_q[14:0];
      if (history_write) history_inject <= wdata_q[28:1];
      if (tap_write)     tap_port       <= wdata_q[5:1];
      if (phy_write)     phy_reset      <= wdata_q[15:0];

      // MDIO commands
      for (int b = 0; b < 2; b++) begin
        if (mdio_cmd_done[b])
          mdio_done[b] <= 1'b1;
        if (cmd_write[b]) begin
          mdio_cmd[b]       <= wdata_q & 32'h9F1F_FFFF;
          mdio_done[b]      <= 1'b0;
          mdio_cmd_start[b] <= 1'b1;
        end
      end

      // Per feed, HOLD clamped to its range
      for (int f = 0; f < 2; f++)
        if (hold_write[f])
          hold_reg[f] <= hold_low  ? 16'(HOLD_MIN) :
                         hold_high ? 16'(HOLD_MAX) : wdata_q[15:0];

      // Per port, a committed value winning over a direct write
      for (int p = 0; p < 32; p++) begin
        if (commit_write[p]) begin
          port_enable[p] <= commit_enable[p];
          port_feed[p]   <= commit_feed[p];
          port_comp[p]   <= commit_comp[p];
        end else if (config_write[p]) begin
          port_enable[p] <= wdata_q[0];
          port_feed[p]   <= wdata_q[1];
          port_comp[p]   <= wdata_q[15:8];
        end else if (enable_set[p]) begin
          port_enable[p] <= 1'b1;
        end
        if (force_write[p])
          link_force[p] <= wdata_q[1:0];
      end
    end
  end

  // Port injection arms
  // Each port has its own arm flop, which a write sets only for the port it
  // names and clears for every other, and which the port's done pulse clears.
  // A held write in the cycle of a done pulse wins, so it arms again.
  always_ff @(posedge clk)
    for (int p = 0; p < 32; p++)
      if (rst) begin
        history_arm[p] <= 1'b0;
        tap_arm[p]     <= 1'b0;
      end else begin
        if (history_write)               history_arm[p] <= port_pick[p];
        else if (history_inject_done[p]) history_arm[p] <= 1'b0;
        if (tap_write)                   tap_arm[p]     <= port_pick[p];
        else if (tap_inject_done[p])     tap_arm[p]     <= 1'b0;
      end

  // Read copies of the port arms
  // Each is set exactly while one port's arm flop is, so that the read
  // multiplexer takes a flop rather than an OR of 32 arms. The done pulses
  // come from ports all over the die, so they are gathered in groups of
  // four into flops first and a copy clears one cycle after its port's arm.
  // A clear gathered in the cycle of a write belongs to the arm before it
  // and is dropped.
  logic       history_armed, tap_armed;
  logic [7:0] history_taken, tap_taken;
  logic       history_write_q, tap_write_q;

  always_ff @(posedge clk)
    if (rst) begin
      history_taken   <= '0;
      tap_taken       <= '0;
      history_write_q <= 1'b0;
      tap_write_q     <= 1'b0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        history_taken[g] <= |(history_inject_done[4*g +: 4] & history_arm[4*g +: 4]);
        tap_taken[g]     <= |(tap_inject_done[4*g +: 4] & tap_arm[4*g +: 4]);
      end
      history_write_q <= history_write;
      tap_write_q     <= tap_write;
    end

  always_ff @(posedge clk)
    if (rst) begin
      history_armed <= 1'b0;
      tap_armed     <= 1'b0;
    end else begin
      if (history_write) history_armed <= wdata_q[0];
      else               history_armed <= history_armed && (history_write_q || history_taken == '0);
      if (tap_write)     tap_armed     <= wdata_q[0];
      else               tap_armed     <= tap_armed && (tap_write_q || tap_taken == '0);
    end

  // Port injection fields
  // Every port gets a copy of the fields, kept apart so that each copy can
  // sit beside its port as the CONFIG fields do, and only the write data
  // and strobe cross the die.
  history_fields_t [31:0] history_copy;

  (* keep *)
  always_ff @(posedge clk)
    for (int p = 0; p < 32; p++)
      if (rst)
        history_copy[p] <= '0;
      else if (history_write)
        history_copy[p] <= wdata_q[28:6];

  // Outputs
  assign hold            = hold_reg;
  assign inject_arm[0]   = ecc_inject[0] && !ecc_inject[1];
  assign inject_arm[1]   = ecc_inject[0] &&  ecc_inject[1];
  assign inject_word     = ecc_inject[9:2];
  assign inject_bit_a    = ecc_inject[16:10];
  assign inject_bit_b    = ecc_inject[23:17];
  assign inject_bit_b_en = ecc_inject[24];

  assign ingress_inject_arm[0]   = ingress_inject[0] && !ingress_inject[1];
  assign ingress_inject_arm[1]   = ingress_inject[0] &&  ingress_inject[1];
  assign ingress_inject_index    = ingress_inject[12:2];
  assign ingress_inject_bit_a    = ingress_inject[18:13];
  assign ingress_inject_bit_b    = ingress_inject[24:19];
  assign ingress_inject_bit_b_en = ingress_inject[25];

  assign desc_inject_arm[0]   = desc_inject[0] && !desc_inject[1];
  assign desc_inject_arm[1]   = desc_inject[0] &&  desc_inject[1];
  assign desc_inject_bit_a    = desc_inject[7:2];
  assign desc_inject_bit_b    = desc_inject[13:8];
  assign desc_inject_bit_b_en = desc_inject[14];

  assign history_inject_arm = history_arm;
  assign tap_inject_arm     = tap_arm;

  for (genvar p = 0; p < 32; p++) begin : g_history_fields
    assign history_inject_feed[p]     = history_copy[p].feed;
    assign history_inject_index[p]    = history_copy[p].index;
    assign history_inject_bit_a[p]    = history_copy[p].bit_a;
    assign history_inject_bit_b[p]    = history_copy[p].bit_b;
    assign history_inject_bit_b_en[p] = history_copy[p].bit_b_en;
  end

  for (genvar b = 0; b < 2; b++) begin : g_mdio_cmd
    assign mdio_cmd_read[b]  = mdio_cmd[b][31];
    assign mdio_cmd_phy[b]   = mdio_cmd[b][28:24];
    assign mdio_cmd_reg[b]   = mdio_cmd[b][20:16];
    assign mdio_cmd_wdata[b] = mdio_cmd[b][15:0];
  end

  // Port link: force down, force up, or the polled PHY state
  logic [31:0] polled_link;

  for (genvar p = 0; p < 32; p++) begin : g_link
    assign polled_link[p]  = mdio_link[p / 16][p % 16];
    assign port_link_up[p] = link_force[p] == 2'd2 || (link_force[p] != 2'd1 && polled_link[p]);
  end

  // ==========================================================================
  // Snapshot and commit requests
  // ==========================================================================
  // Kind 0 is the snapshot and kind 1 the commit. A request is taken when
  // none of its kind is in progress, or in the slot in which the one in
  // progress completes. It asks both playouts to advance their epoch and
  // clears the flip and done flags. A port's done flag is set by the event
  // that meets the request, or by a change of its active feed, which may
  // never meet the advance of either feed. st_feed and the events both
  // describe the pin slot after the one in which they arrive.
  //
  // Each port gives one event of a kind per request, at the first epoch
  // symbol that carries the request's epoch. The register file sends the
  // count of requests taken, modulo 4, to every port as its target, which
  // reaches the ports' compare EVENT_HOLD slots after the take. Events of
  // those slots may still compare with the old target, so they meet
  // nothing. An event in the slot of a change of feed meets nothing either,
  // so that the change decides whether a committing port leaves.
  //
  // A snapshot also waits for the sweep to write every latched word into
  // the write bank. Once the flips and done flags are in, the sweep makes
  // 256 visits, host reads stalling it. The last of them reaches the bank's
  // high half in the sixth cycle after it, so the read bank changes in the
  // seventh.
  if (COMPLETE_LAG != 3) begin : g_complete_check
    $error("register_file: a request completes three slots after its last flip or event");
  end
  if (EVENT_HOLD + 1 > EPOCH_LEAD + PIPE_K - 1) begin : g_hold_check
    $error("register_file: EVENT_HOLD reaches the first event that can meet a request");
  end

  logic             request_space;
  logic [1:0]       request_offset;
  logic [1:0]       kind_target, kind_write, kind_request;
  logic [1:0]       busy, refused, ready, take, refuse;
  logic [1:0][1:0]  flipped;
  logic [1:0][31:0] done, members, port_event, meets;
  logic [1:0][1:0]  target;
  logic [1:0][EVENT_HOLD-1:0] holding;
  logic [1:0][7:0]  done_group;
  logic [31:0]      feed_last, feed_change;
  logic [1:0]       read_bank;
  logic             bank_valid;
  logic [23:0]      snapshot_slot;
  logic [1:0]       gathered;
  logic [8:0]       round;

  always_ff @(posedge clk) begin
    request_space  <= waddr_q[15:2] == REG_SNAPSHOT[15:2];
    request_offset <= waddr_q[1:0];
    kind_target    <= {request_space && request_offset == REG_COMMIT[1:0],
                       request_space && request_offset == REG_SNAPSHOT[1:0]};
    kind_write     <= {2{reg_wr}} & kind_target;
    kind_request   <= {2{reg_wr && reg_wdata[0]}} & kind_target;
  end

  // Members: every port in a snapshot, the ports staged at the take in a
  // commit
  commit_control commit (
    .clk              (clk),
    .rst              (rst),
    .stage_write      (stage_write),
    .config_write     (config_write),
    .write_enable     (wdata_q[0]),
    .write_feed       (wdata_q[1]),
    .write_comp       (wdata_q[15:8]),
    .write_early      (reg_wr),
    .write_comp_early (reg_wdata[15:8]),
    .config_target    (config_target),
    .stage_target     (stage_target),
    .take             (take[1]),
    .done             (done[1]),
    .ev_commit        (meets[1]),
    .port_enable      (port_enable),
    .port_feed        (port_feed),
    .port_comp        (port_comp),
    .st_feed          (st_feed),
    .st_comp          (st_comp),
    .st_sending       (st_sending),
    .members          (members[1]),
    .commit_write     (commit_write),
    .commit_enable    (commit_enable),
    .enable_set       (enable_set),
    .commit_feed      (commit_feed),
    .commit_comp      (commit_comp),
    .staged           (staged),
    .stage_enable     (stage_enable),
    .stage_feed       (stage_feed),
    .stage_comp       (stage_comp)
  );

  assign members[0]   = 32'hFFFF_FFFF;
  assign epoch_target = {target[1], target[0]};
  assign port_event = {ev_commit, ev_snapshot};
  assign feed_change = st_feed ^ feed_last;

  always_ff @(posedge clk)
    if (rst) feed_last <= '0;
    else     feed_last <= st_feed;

  for (genvar k = 0; k < 2; k++) begin : g_request
    logic [1:0] feed_flip;

    // Target epoch, and the slots in which events still compare with the
    // old one
    always_ff @(posedge clk)
      if (rst) begin
        target[k]  <= '0;
        holding[k] <= '0;
      end else begin
        target[k]  <= target[k] + 2'(take[k]);
        holding[k] <= {holding[k][EVENT_HOLD-2:0], take[k]};
      end

    // Each port's gate reads a copy of the hold's end of its own, so that no
    // select fans out from the middle of the die to the ports' events
    for (genvar p = 0; p < 32; p++) begin : g_counting
      logic counting;

      (* keep *)
      always_ff @(posedge clk)
        if (rst) counting <= 1'b1;
        else     counting <= !take[k] && holding[k][EVENT_HOLD-2:0] == '0;

      assign meets[k][p] = port_event[k][p] & ~feed_change[p] & counting;
    end

    assign feed_flip   = k == 0 ? snapshot_flip : commit_flip;
    assign take[k]     = kind_request[k] & (!busy[k] | ready[k]);
    assign refuse[k]   = kind_request[k] & busy[k] & !ready[k];
    assign gathered[k] = &flipped[k] & &done_group[k];

    always_ff @(posedge clk)
      if (rst) begin
        busy[k]       <= 1'b0;
        refused[k]    <= 1'b0;
        ready[k]      <= 1'b0;
        flipped[k]    <= '0;
        done[k]       <= '0;
        done_group[k] <= '0;
      end else begin
        busy[k]    <= take[k] | (busy[k] & !ready[k]);
        refused[k] <= refuse[k] | (refused[k] & !(kind_write[k] & wdata_q[1]));
        flipped[k] <= take[k] ? '0 : flipped[k] | feed_flip;
        done[k]    <= take[k] ? '0 : done[k] | meets[k] | feed_change;
        for (int g = 0; g < 8; g++)
          done_group[k][g] <= &(done[k][4*g +: 4] | ~members[k][4*g +: 4]);
        if (k == 0)
          ready[k] <= !take[k] & gathered[k] & round == 9'd260;
        else
          ready[k] <= !take[k] & gathered[k];
      end
  end

  // Sweep round of the snapshot, 256 visits then the write pipeline. A take
  // clears the flip flags, so the count restarts in the slot after it.
  always_ff @(posedge clk)
    if (rst || !gathered[0])
      round <= '0;
    else if (round != 9'd260 && (round[8] || !host_counter))
      round <= round + 9'd1;

  always_ff @(posedge clk)
    if (rst) begin
      snapshot_request <= 1'b0;
      commit_request   <= 1'b0;
      read_bank        <= '0;
      bank_valid       <= 1'b0;
      snapshot_slot    <= '0;
    end else begin
      snapshot_request <= take[0];
      commit_request   <= take[1];
      read_bank        <= read_bank + 2'(busy[0] & ready[0]);
      if (busy[0] & ready[0])
        bank_valid <= 1'b1;
      if (take[0])
        snapshot_slot <= 24'(slot + 1'b1);
    end

  // Latch points
  // The writer's events reach the register file one slot after their event
  // slot, so the ingress group latches two cycles after the request's slot
  // S. A feed's release group latches in the cycle of its flip, and a
  // port's group with the event or feed change that sets its done flag.
  // Each feed and port has an armed flop, set by the take and cleared by
  // its latch, so that a latch passes one gate from its event. An event
  // that meets nothing latches the port's group too but leaves it armed, and
  // the later latch replaces that copy before the snapshot completes.
  //
  // The latch gate of a port takes a copy of feed_last of its own, so that
  // synthesis keeps the gate one LUT from the port's event and feed. With
  // the shared feed_change it put a second level in front of the counter
  // store's clear.
  logic [2:0]  take_delay;
  logic [1:0]  feed_armed;
  logic [34:0] group_latch;

  always_ff @(posedge clk)
    if (rst) begin
      take_delay <= '0;
      feed_armed <= '0;
    end else begin
      take_delay <= {take_delay[1:0], take[0]};
      feed_armed <= {2{take[0]}} | (feed_armed & ~snapshot_flip);
    end

  assign group_latch[0]   = take_delay[2];
  assign group_latch[2:1] = feed_armed & snapshot_flip;

  for (genvar p = 0; p < 32; p++) begin : g_port_latch
    logic armed, armed_gate, feed_seen;

    // The gate takes a copy of armed with a next-value LUT of its own, so
    // that the copy can sit beside the counts that the gate latches while
    // armed stays with its event logic. Both are kept, or synthesis would
    // fold them into one.
    (* keep *)
    always_ff @(posedge clk)
      if (rst) armed <= 1'b0;
      else     armed <= take[0] | (armed & ~(meets[0][p] | feed_change[p]));

    (* keep *)
    always_ff @(posedge clk)
      if (rst) armed_gate <= 1'b0;
      else     armed_gate <= take[0] | (armed_gate & ~(meets[0][p] | feed_change[p]));

    // No reset term, which would let synthesis merge the copy into
    // feed_last. The ports are held in reset at least as long, with st_feed
    // low.
    (* keep *)
    always_ff @(posedge clk)
      feed_seen <= st_feed[p];

    assign group_latch[3 + p] = armed_gate & (ev_snapshot[p] | (st_feed[p] ^ feed_seen));
  end

  // ==========================================================================
  // Lateness sum and maximum
  // ==========================================================================
  logic [1:0][63:0] lateness_sum;
  logic [1:0][23:0] lateness_max;
  logic [1:0][31:0] lateness_high;
  logic [1:0][63:0] sum_latched, sum_snapshot;
  logic [1:0][23:0] max_latched, max_snapshot;

  // Snapshot copies, latched with the release group and read from the
  // completion on
  always_ff @(posedge clk)
    for (int f = 0; f < 2; f++) begin
      if (rst) begin
        sum_latched[f]  <= '0;
        max_latched[f]  <= '0;
        sum_snapshot[f] <= '0;
        max_snapshot[f] <= '0;
      end else begin
        if (group_latch[1 + f]) begin
          sum_latched[f] <= lateness_sum[f];
          max_latched[f] <= lateness_max[f];
        end
        if (busy[0] & ready[0]) begin
          sum_snapshot[f] <= sum_latched[f];
          max_snapshot[f] <= max_latched[f];
        end
      end
    end

  always_ff @(posedge clk)
    for (int f = 0; f < 2; f++)
      if (rst) begin
        lateness_sum[f] <= '0;
        lateness_max[f] <= '0;
      end else begin
        if (ev_late[f])
          lateness_sum[f] <= lateness_sum[f] + 64'(lateness[f]);
        if (max_clear[f])
          lateness_max[f] <= '0;
        else if (ev_late[f] && lateness[f] > lateness_max[f])
          lateness_max[f] <= lateness[f];
      end

  // ==========================================================================
  // Launch error flag
  // ==========================================================================
  // One sticky flop per group of four ports, so that an event passes one
  // LUT. A launch error in the cycle of a clearing write wins.
  logic       launch_clear;
  logic [7:0] launch_seen;

  assign launch_clear = status_write && wdata_q[3];

  always_ff @(posedge clk)
    for (int g = 0; g < 8; g++)
      if (rst)
        launch_seen[g] <= 1'b0;
      else
        launch_seen[g] <= (launch_seen[g] && !launch_clear) || |ev_launch_error[4*g +: 4];

  // ==========================================================================
  // Counter store
  // ==========================================================================
  // Every event adds into a narrow pending count. A sweep visits one index
  // per cycle, reads the 64-bit live word on the block RAM's read port and
  // writes the word plus the pending count on its write port, which clears
  // the count. A host read takes the sweep's slot and returns the word plus
  // the pending count without writing anything back.
  //
  // A latch copies each pending count of its group into a frozen count and
  // marks the word as split, while the pending count goes on counting. The
  // next visit of a split word also writes the live word plus the frozen
  // count into the write bank. A latch in the cycle of its word's visit
  // freezes 0, because that visit already takes every earlier event into
  // the live word, and the bank is then written a round later.
  //
  // A pending count holds the events between two visits of its index: the
  // 256 indices of a round plus one cycle per host read in between, at most
  // 273 cycles while reads are at least 16 cycles apart (T = 256 + T / 16).
  // The SPI slave issues one read per 64 SCK periods, 320 cycles. An event
  // that can come in every cycle needs 9 bits. Frame events are at least 65
  // cycles apart (64 bytes and an END at the writer) or 84 (64 bytes,
  // preamble and gap at the playout and the pins), so at most 5 fall in 273
  // cycles, and FRAMES_PASSED gains one for each load or opening, at most two
  // in that time: 3 bits. An octet count adds at most one frame of 1,522 and
  // the frames that end or start in the rest of the interval, under 1,800:
  // 11 bits.
  //
  // Indices without a counter, and the high bits of narrow counts, leave
  // their amounts unread
  logic [COUNTERS-1:0]                   events;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNTERS-1:0][PENDING_BITS-1:0] amounts;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COUNTERS-1:0][PENDING_BITS-1:0] pending;
  logic [COUNTERS-1:0][PENDING_BITS:0]   frozen;
  logic [COUNTERS-1:0]                   visiting;

  always_comb begin
    events  = '0;
    amounts = '0;
    for (int p = 0; p < 32; p++) begin
      events[port_index(p, PORT_SENT)]          = ev_sent[p];
      events[port_index(p, PORT_PASSED)]        = ev_passed[p];
      events[port_index(p, PORT_LAUNCH_ERRORS)] = ev_launch_error[p];
      events[port_index(p, PORT_HISTORY_FIXED)] = ev_history_fixed[p];
      events[port_index(p, PORT_HISTORY_FATAL)] = ev_history_fatal[p];
      events[octets_index(p)]                   = ev_octet[p];
    end
    for (int f = 0; f < 2; f++) begin
      events[feed_index(f, FEED_GOOD)]            = ev_good[f];
      events[feed_index(f, FEED_FCS_BAD)]         = ev_fcs_bad[f];
      events[feed_index(f, FEED_RUNT)]            = ev_runt[f];
      events[feed_index(f, FEED_OVERSIZE)]        = ev_oversize[f];
      events[feed_index(f, FEED_RX_ERROR)]        = ev_rx_error[f];
      events[feed_index(f, FEED_CUT)]             = ev_cut[f];
      events[feed_index(f, FEED_OVERFLOW)]        = ev_overflow[f];
      events[feed_index(f, FEED_RELEASED)]        = ev_released[f];
      events[feed_index(f, FEED_LATE)]            = ev_late[f];
      events[feed_index(f, FEED_ECC_FIXED)]       = ev_ecc_corrected[f];
      events[feed_index(f, FEED_ECC_FATAL)]       = ev_ecc_uncorrectable[f];
      events[feed_index(f, FEED_FIFO_FIXED)]      = ev_fifo_fixed[f];
      events[feed_index(f, FEED_FIFO_LOST)]       = ev_fifo_lost[f];
      events[feed_index(f, FEED_DESC_FIXED)]      = ev_desc_fixed[f];
      events[feed_index(f, FEED_DESC_LOST)]       = ev_desc_lost[f];
      events[feed_index(f, FEED_OCTETS_GOOD)]     = ev_good[f];
      events[feed_index(f, FEED_OCTETS_RELEASED)] = ev_released[f];
    end
    for (int i = 0; i < COUNTERS; i++)
      amounts[i] = PENDING_BITS'(events[i]);
    for (int f = 0; f < 2; f++) begin
      amounts[feed_index(f, FEED_OCTETS_GOOD)]     = ev_good[f] ? good_length[f] : '0;
      amounts[feed_index(f, FEED_OCTETS_RELEASED)] = ev_released[f] ? released_length[f] : '0;
    end
  end

  // Pipeline
  // Stage 1 takes the pending count and addresses the low half of the live
  // word, stage 2 the high half. Stage 4 adds the low half, stage 5 carries
  // into the high half, and each half is written back in the stage after
  // its add, so that no carry runs through 64 bits in one cycle. A host
  // read forwards each half from the four sweep entries ahead of it, whose
  // write-back its RAM read can miss or meet on the same edge. Its high
  // half takes the forward in a stage of its own, because only COUNTER_HIGH
  // uses it, and the sweep's carry then runs from flip-flops. The low half
  // chooses among the three older entries and the RAM word a stage ahead,
  // so that only the newest entry meets the add through one LUT.
  logic [7:0]                          sweep;
  logic                                first_pass;
  logic [7:0]                          index_0;
  logic                                zero_0;
  logic [7:1][7:0]                     index;
  logic [8:1]                          valid;
  logic [8:1]                          host;
  logic [4:1]                          zero;
  logic [4:1]                          matched;
  logic [4:1]                          forward_next;
  logic [4:1]                          forward;
  logic [4:1]                          forward_high;
  logic [GROUPS-1:0]                   sweep_group, sweep_group_next;
  logic [7:0]                          sweep_low_next;
  logic [GROUPS-1:0][PENDING_BITS-1:0] snap_group;
  logic [3:0][PENDING_BITS-1:0]        snap_quarter;
  logic [PENDING_BITS-1:0]             snap_4;
  logic [31:0]                         low_q, high_q;
  logic [31:0]                         low_hold, high_hold;
  logic [31:0]                         low_rest;
  logic [31:0]                         low_base;
  logic [7:5][31:0]                    low;
  logic [5:5]                          carry;
  logic [9:6][31:0]                    high;
  logic                                host_carry;
  logic [31:0]                         host_high_base;
  logic [31:0]                         host_high;
  logic [GROUPS-1:0][PENDING_BITS:0]   frozen_pick, frozen_group;
  logic [3:0][PENDING_BITS:0]          quarter_pick;
  logic [GROUPS-1:0]                   sweep_group_2;
  logic [3:0][PENDING_BITS:0]          frozen_quarter;
  logic [PENDING_BITS:0]               frozen_4;
  logic [6:5]                          bank_write;
  logic [31:0]                         bank_low;
  logic                                bank_carry;
  logic [31:0]                         bank_high;

  // The first round after reset writes the pending count over whatever the
  // RAM held, because block RAM keeps its contents through the reset. The
  // sweep's own index always counts as ahead, so only a host read needs the
  // compare, which then starts from flops.
  assign index_0 = host_counter ? host_index : sweep;
  assign zero_0  = first_pass && (!host_counter || host_index >= sweep);

  // The sweep's index is decoded in two halves, group of eight and place in
  // the group, and a pending count clears where both are set. A host read
  // clears nothing.
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      sweep_group_next[g] = sweep[7:3] == 5'(g);
    for (int k = 0; k < 8; k++)
      sweep_low_next[k] = sweep[2:0] == 3'(k) && !host_counter;
  end

  // Each group of eight pending counts has a copy of stage 1's low index
  // bits, kept apart from the index itself, so that no select fans out
  // across the die
  logic [GROUPS-1:0][2:0] group_select;

  (* keep *)
  always_ff @(posedge clk)
    index <= {index[6:1], index_0};

  (* keep *)
  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      group_select[g] <= index_0[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep       <= '0;
      first_pass  <= 1'b1;
      valid       <= '0;
      sweep_group <= '0;
    end else begin
      if (!host_counter) begin
        sweep <= sweep + 8'd1;
        if (sweep == 8'(COUNTERS - 1))
          first_pass <= 1'b0;
      end
      sweep_group <= sweep_group_next;
      valid <= {valid[7:1], 1'b1};
    end

    host  <= {host[7:1], host_counter};
    zero  <= {zero[3:1], zero_0};

    for (int j = 1; j <= 4; j++)
      matched[j] <= index[2 + j] == index[2];
    forward      <= forward_next;
    forward_high <= forward;
    low_rest     <= forward_next[2] ? low[5] :
                    forward_next[3] ? low[6] :
                    forward_next[4] ? low[7] :
                    zero[3]         ? '0     : low_q;

    low_hold  <= zero[3] ? '0 : low_q;
    high_hold <= zero[4] ? '0 : high_q;
    {carry[5], low[5]} <= 33'(low_base) + 33'(snap_4);
    low[7:6]  <= low[6:5];
    high      <= {high[8:6], high_hold + 32'(carry[5])};

    if (forward_high[1])      host_high_base <= high[6];
    else if (forward_high[2]) host_high_base <= high[7];
    else if (forward_high[3]) host_high_base <= high[8];
    else if (forward_high[4]) host_high_base <= high[9];
    else                      host_high_base <= high_hold;
    host_carry <= carry[5];
    host_high  <= host_high_base + 32'(host_carry);

    bank_write[5]          <= frozen_4[PENDING_BITS] && valid[4] && !host[4] && !rst;
    bank_write[6]          <= bank_write[5] && !rst;
    {bank_carry, bank_low} <= 33'(low_hold) + 33'(frozen_4[PENDING_BITS-1:0]);
    bank_high              <= high_hold + 32'(bank_carry);
  end

  // Pending counts
  for (genvar i = 0; i < COUNTERS; i++) begin : g_pending
    localparam int WIDTH = pending_width(i);

    if (WIDTH > 0) begin : g_used
      localparam int GROUP = latch_group(i);

      logic [WIDTH-1:0] count, held;
      logic             visit, split;

      // The visit is decoded a cycle ahead into a flop of its own, and the
      // copy clears through its data input, because a clear through the
      // flops' reset put two LUTs and two crossings of the die in front of
      // the reset pin at speed grade 7 (run 15)
      always_ff @(posedge clk)
        if (rst) begin
          count <= '0;
          split <= 1'b0;
          visit <= 1'b0;
        end else begin
          count <= visit ? WIDTH'(amounts[i]) : count + WIDTH'(amounts[i]);
          split <= group_latch[GROUP] || (split && !visit);
          visit <= sweep_group_next[i / 8] && sweep_low_next[i % 8];
        end

      always_ff @(posedge clk)
        if (rst)
          held <= '0;
        else if (group_latch[GROUP])
          held <= count & {WIDTH{!visit}};

      assign pending[i]  = PENDING_BITS'(count);
      assign frozen[i]   = {split, PENDING_BITS'(held)};
      assign visiting[i] = visit;
    end else begin : g_unused
      assign pending[i]  = '0;
      assign frozen[i]   = '0;
      assign visiting[i] = 1'b0;
    end
  end

  // Pending count of the entry in stage 1, narrowed by registered 8:1, 8:1
  // and 4:1 stages, because one cycle is too short for a 32:1 multiplexer
  // across the die at speed grade 7
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      snap_group[g] <= pending[{5'(g), group_select[g]}];
    for (int q = 0; q < 4; q++)
      snap_quarter[q] <= snap_group[{2'(q), index[2][5:3]}];
    snap_4 <= snap_quarter[index[3][7:6]];

    frozen_group   <= frozen_pick;
    sweep_group_2  <= sweep_group;
    frozen_quarter <= quarter_pick;
    frozen_4       <= frozen_quarter[0] | frozen_quarter[1] | frozen_quarter[2] | frozen_quarter[3];
  end

  // Only sweep visits use the frozen count, so its tree ORs one-hot picks
  // by each count's own visit flop, which reads 0 for a host read. The
  // flops sit beside their counts, so the first stage takes no select from
  // the middle of the die.
  always_comb begin
    frozen_pick  = '0;
    quarter_pick = '0;
    for (int g = 0; g < GROUPS; g++)
      for (int k = 0; k < 8; k++)
        frozen_pick[g] |= {(PENDING_BITS + 1){visiting[8 * g + k]}} & frozen[8 * g + k];
    for (int g = 0; g < GROUPS; g++)
      quarter_pick[g / 8] |= {(PENDING_BITS + 1){sweep_group_2[g]}} & frozen_group[g];
  end

  always_comb
    for (int j = 1; j <= 4; j++)
      forward_next[j] = host[3] && valid[3 + j] && !host[3 + j] && matched[j];

  assign low_base = forward[1] ? low[5] : low_rest;

  // Live words
  // One block RAM of 512 x 36 holds the low halves and one the high halves,
  // each in its lower 256 words. Each read port runs every cycle and returns
  // through its output register two stages after its address.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] live_low_q, live_high_q;   // four spare bits each
  /* verilator lint_on UNUSEDSIGNAL */

  ebr_simple_dual #(.WIDTH(36)) live_low (
    .write_clk     (clk),
    .write_enable  (valid[5] && !host[5]),
    .write_addr    ({1'b0, index[5]}),
    .write_data    ({4'd0, low[5]}),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .output_enable (1'b1),
    .read_addr     ({1'b0, index[1]}),
    .read_data     (live_low_q)
  );

  ebr_simple_dual #(.WIDTH(36)) live_high (
    .write_clk     (clk),
    .write_enable  (valid[6] && !host[6]),
    .write_addr    ({1'b0, index[6]}),
    .write_data    ({4'd0, high[6]}),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .output_enable (1'b1),
    .read_addr     ({1'b0, index[2]}),
    .read_data     (live_high_q)
  );

  assign low_q  = live_low_q[31:0];
  assign high_q = live_high_q[31:0];

  // Snapshot banks
  // Two more block RAMs of 512 x 36 hold both banks, bank b in words
  // 256 b to 256 b + 255, low halves in one and high halves in the other.
  // The sweep writes the bank that is not being read, and a host read
  // addresses the read bank of its read slot.
  logic        write_select;
  logic [7:0]  snap_index_a;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] bank_low_q, bank_high_q;   // four spare bits each
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_select = !read_bank[0];

  ebr_simple_dual #(.WIDTH(36)) bank_low_ram (
    .write_clk     (clk),
    .write_enable  (bank_write[5]),
    .write_addr    ({write_select, index[5]}),
    .write_data    ({4'd0, bank_low}),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .output_enable (1'b1),
    .read_addr     ({read_bank[0], snap_index_a}),
    .read_data     (bank_low_q)
  );

  ebr_simple_dual #(.WIDTH(36)) bank_high_ram (
    .write_clk     (clk),
    .write_enable  (bank_write[6]),
    .write_addr    ({write_select, index[6]}),
    .write_data    ({4'd0, bank_high}),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .output_enable (1'b1),
    .read_addr     ({read_bank[0], snap_index_a}),
    .read_data     (bank_high_q)
  );

  // ==========================================================================
  // Read path
  // ==========================================================================
  // Every value is taken in stage b, two cycles after reg_rd, which is also
  // the cycle of the counter snapshot. reg_rdata follows in cycle 7.
  logic             read_a, read_b, read_c, read_d, read_e;
  logic             counter_a, counter_b, counter_c, counter_d, counter_e;
  // Bits 4:3 of the stage a address are taken by the port tree from addr_q
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      addr_a;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      global_select_a;
  logic [15:0][31:0] global_words;
  logic [31:0]      global_word_a;
  logic             feed_number_a;
  logic [5:0]       feed_offset_a;
  logic             global_b, high_b, feed_b;
  logic             stage_a;
  logic [3:0]       port_kind_b, port_kind_c;
  logic             port_high_b, port_high_c;
  logic [31:0]      global_word_b;
  logic [2:0]       request_select_a;
  logic [31:0]      request_word_a, request_word_b;
  logic             request_b;
  logic [31:0]      feed_word_b;
  logic [31:0]      other_c;
  logic [31:0][34:0] port_fields;
  logic [31:0]      port_word_c;
  logic [31:0]      fabric_d, fabric_e;
  logic             snap_store_a, snap_sum_a, snap_max_a, snap_high_a, snap_feed_a;
  logic             snap_store_b, snap_store_c, snap_on_b, snap_on_c;
  logic             snap_high_b, snap_high_c, snap_high_d;
  logic             snap_latch_b, snap_latch_c, snap_latch_d;
  logic [63:0]      snap_flops_b, snap_flops_c;
  logic [31:0]      snap_low_d, snap_top_d;

  logic [31:0]      sum_low;
  logic [31:0]      counter_high;

  assign sum_low = 32'(lateness_sum[feed_number_a]);

  // Global registers
  // The selection is one-hot, so that each bit is an OR of the few registers
  // that drive it rather than a 16-way multiplexer.
  always_comb begin
    global_words                             = '0;
    global_words[REG_ID[3:0]]                = DEVICE_ID;
    global_words[REG_STATUS[3:0]]            = {28'd0, |launch_seen, rx_active, pll_lock};
    global_words[REG_SLOT[3:0]]              = 32'(slot);
    global_words[REG_SCRATCH[3:0]]           = scratch;
    global_words[REG_ECC_INJECT[3:0]]        = {7'd0, ecc_inject};
    global_words[REG_PHY_RESET[3:0]]         = {16'd0, phy_reset};
    global_words[REG_LINK_STATUS0[3:0]]      = {15'd0, mdio_link[0]};
    global_words[REG_LINK_STATUS1[3:0]]      = {15'd0, mdio_link[1]};
    global_words[REG_MDIO_CMD0[3:0]]         = mdio_cmd[0];
    global_words[REG_MDIO_DATA0[3:0]]        = {mdio_cmd_busy[0], 14'd0, mdio_done[0], mdio_cmd_rdata[0]};
    global_words[REG_MDIO_CMD1[3:0]]         = mdio_cmd[1];
    global_words[REG_MDIO_DATA1[3:0]]        = {mdio_cmd_busy[1], 14'd0, mdio_done[1], mdio_cmd_rdata[1]};
    global_words[REG_HISTORY_INJECT[3:0]]    = {3'd0, history_inject, history_armed};
    global_words[REG_INGRESS_INJECT[3:0]]    = {6'd0, ingress_inject};
    global_words[REG_DESC_INJECT[3:0]]       = {17'd0, desc_inject};
    global_words[REG_TAP_INJECT[3:0]]        = {26'd0, tap_port, tap_armed};

    global_word_a = '0;
    for (int k = 0; k < 16; k++)
      global_word_a |= {32{global_select_a[k]}} & global_words[k];
  end

  // SNAPSHOT, SNAPSHOT_SLOT and COMMIT
  assign request_word_a = ({32{request_select_a[0]}} & {28'd0, read_bank, refused[0], busy[0]}) |
                          ({32{request_select_a[1]}} & {8'd0, snapshot_slot}) |
                          ({32{request_select_a[2]}} & {30'd0, refused[1], busy[1]});

  // Port status
  // The ports sit on the die edges and the read multiplexer beside the host
  // logic, so their status is registered here before it is selected.
  logic [31:0]      sending_q, pending_q, feed_q;
  logic [31:0][7:0] comp_q;

  always_ff @(posedge clk) begin
    sending_q <= st_sending;
    pending_q <= st_pending;
    feed_q    <= st_feed;
    comp_q    <= st_comp;
  end

  always_comb
    for (int p = 0; p < 32; p++)
      port_fields[p] = {staged[p], stage_comp[p], stage_feed[p], stage_enable[p],
                        link_force[p], comp_q[p], feed_q[p], pending_q[p], sending_q[p],
                        polled_link[p], port_comp[p], port_feed[p], port_enable[p]};

  // Port field tree
  // The fields are narrowed by registered 4:1, 4:1 and 2:1 stages. Each
  // group of four ports has select flops of its own, which are kept, so that
  // synthesis cannot share one select across the die and the first stage
  // can sit beside its ports. STAGE of port p sits at 0x0300 + 4p, so its
  // port number starts one address bit lower.
  logic             stage_space_q;
  logic [7:0][1:0]  quad_select;
  logic [1:0][1:0]  pair_select;
  logic [7:0][34:0] quad_fields;
  logic [1:0][34:0] pair_fields;
  logic [34:0]      port_fields_c;

  always_ff @(posedge clk)
    stage_space_q <= reg_addr[15:8] == OCTETS_BASE[15:8];

  (* keep *)
  always_ff @(posedge clk)
    for (int g = 0; g < 8; g++)
      quad_select[g] <= stage_space_q ? addr_q[3:2] : addr_q[4:3];

  (* keep *)
  always_ff @(posedge clk)
    for (int h = 0; h < 2; h++)
      pair_select[h] <= stage_a ? addr_a[5:4] : addr_a[6:5];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++)
      quad_fields[g] <= port_fields[{3'(g), quad_select[g]}];
    for (int h = 0; h < 2; h++)
      pair_fields[h] <= quad_fields[{1'(h), pair_select[h]}];
  end

  assign port_fields_c = pair_fields[port_high_c];

  // CONFIG, STATE, LINK_FORCE and STAGE, one-hot and zero for any other
  // address, so that the word is ORed with the other registers. The tree
  // carries the polled link and the force, and STATE's link bit is formed
  // from them here, so that no LUT of the tree is shared with a port's
  // link input at the die edge.
  logic link_c;

  assign link_c = port_fields_c[23:22] == 2'd2 || (port_fields_c[23:22] != 2'd1 && port_fields_c[10]);

  assign port_word_c =
    ({32{port_kind_c[0]}} & {16'd0, port_fields_c[9:2], 6'd0, port_fields_c[1:0]}) |
    ({32{port_kind_c[1]}} & {16'd0, port_fields_c[21:14], 4'd0, port_fields_c[13:11], link_c}) |
    ({32{port_kind_c[2]}} & {30'd0, port_fields_c[23:22]}) |
    ({32{port_kind_c[3]}} & {port_fields_c[34], 15'd0, port_fields_c[33:26], 6'd0, port_fields_c[25:24]});

  always_ff @(posedge clk) begin
    // Stage a
    read_a    <= read_q;
    counter_a <= host_counter;
    addr_a    <= addr_q;
    stage_a   <= stage_space_q;

    for (int k = 0; k < 16; k++)
      global_select_a[k] <= addr_q[3:0] == 4'(k);
    request_select_a <= {addr_q == REG_COMMIT, addr_q == REG_SNAPSHOT_SLOT, addr_q == REG_SNAPSHOT};

    // Feed registers by offset, one-hot
    feed_number_a <= addr_q[5];
    feed_offset_a <= {addr_q[4:0] == FEED_QUEUE,       addr_q[4:0] == FEED_RING_USED,
                      addr_q[4:0] == FEED_LATE_MAX,    addr_q[4:0] == FEED_LATE_SUM_HI,
                      addr_q[4:0] == FEED_LATE_SUM_LO, addr_q[4:0] == FEED_HOLD};

    // Stage b
    read_b        <= read_a;
    counter_b     <= counter_a;
    global_b      <= addr_a[15:4] == 12'h000;
    high_b        <= addr_a == REG_COUNTER_HIGH;
    feed_b        <= addr_a[15:8] == 8'h01 && addr_a[7:6] == 2'b00;
    port_kind_b   <= {stage_a && !addr_a[7] && addr_a[1:0] == PORT_STAGE,
                      addr_a[15:8] == PORT_BASE[15:8] && addr_a[2:0] == PORT_LINK_FORCE,
                      addr_a[15:8] == PORT_BASE[15:8] && addr_a[2:0] == PORT_STATE,
                      addr_a[15:8] == PORT_BASE[15:8] && addr_a[2:0] == PORT_CONFIG};
    port_high_b   <= stage_a ? addr_a[6] : addr_a[7];

    global_word_b <= global_word_a;
    request_b      <= addr_a[15:2] == REG_SNAPSHOT[15:2];
    request_word_b <= request_word_a;

    feed_word_b <= ({32{feed_offset_a[0]}} & {16'd0, hold_reg[feed_number_a]}) |
                   ({32{feed_offset_a[1]}} & sum_low) |
                   ({32{feed_offset_a[2]}} & lateness_high[feed_number_a]) |
                   ({32{feed_offset_a[3]}} & {8'd0, lateness_max[feed_number_a]}) |
                   ({32{feed_offset_a[4]}} & {18'd0, ring_used[feed_number_a]}) |
                   ({32{feed_offset_a[5]}} & {21'd0, queue_depth[feed_number_a]});

    // Stage c
    read_c        <= read_b;
    counter_c     <= counter_b;
    port_kind_c   <= port_kind_b;
    port_high_c   <= port_high_b;
    if (global_b)       other_c <= global_word_b;
    else if (high_b)    other_c <= counter_high;
    else if (feed_b)    other_c <= feed_word_b;
    else if (request_b) other_c <= request_word_b;
    else                other_c <= '0;

    // Stage d
    read_d    <= read_c;
    counter_d <= counter_c;
    fabric_d  <= port_word_c | other_c;

    // Stage e
    read_e    <= read_d;
    counter_e <= counter_d;
    fabric_e  <= fabric_d | (snap_high_d ? snap_top_d : snap_low_d);

    // Stage f
    if (rst)
      reg_rdata <= '0;
    else if (read_e)
      reg_rdata <= counter_e ? low[5] : fabric_e;
  end

  // Snapshot window
  // The bank address is set in stage a from flops, with the read bank of the
  // read slot, and the words leave the RAMs' output registers in stage c.
  // The lateness sum and maximum come from their snapshot flops. Every word
  // reads 0 before the first completion. Only the fabric path is 0 for
  // these addresses, so the word is ORed into it.
  always_ff @(posedge clk) begin
    // Stage a
    snap_store_a <= snap_store_q;
    snap_sum_a   <= snap_sum_q;
    snap_max_a   <= snap_max_q;
    snap_high_a  <= snap_high_q;
    snap_feed_a  <= snap_feed_q;
    snap_index_a <= host_index;

    // Stage b
    snap_on_b    <= bank_valid && (snap_store_a || snap_sum_a || snap_max_a);
    snap_store_b <= snap_store_a;
    snap_high_b  <= snap_high_a;
    snap_latch_b <= (snap_store_a || snap_sum_a) && !snap_high_a;
    snap_flops_b <= snap_sum_a ? sum_snapshot[snap_feed_a] : 64'(max_snapshot[snap_feed_a]);

    // Stage c
    snap_on_c    <= snap_on_b;
    snap_store_c <= snap_store_b;
    snap_high_c  <= snap_high_b;
    snap_latch_c <= snap_latch_b;
    snap_flops_c <= snap_flops_b;

    // Stage d
    snap_high_d  <= snap_high_c;
    snap_latch_d <= snap_latch_c && !rst;
    snap_low_d   <= !snap_on_c    ? '0 :
                    snap_store_c  ? bank_low_q[31:0] : snap_flops_c[31:0];
    snap_top_d   <= !snap_on_c    ? '0 :
                    snap_store_c  ? bank_high_q[31:0] : snap_flops_c[63:32];
  end

  // LATENESS_SUM_HI latch, loaded by a read of LATENESS_SUM_LO
  logic [1:0] late_load;

  for (genvar f = 0; f < 2; f++) begin : g_high
    always_ff @(posedge clk) begin
      late_load[f] <= read_q && addr_q[15:8] == 8'h01 && addr_q[7:6] == 2'b00 &&
                      addr_q[5] == 1'(f) && addr_q[4:0] == FEED_LATE_SUM_LO;

      if (rst)
        lateness_high[f] <= '0;
      else if (late_load[f])
        lateness_high[f] <= lateness_sum[f][63:32];
    end
  end

  // COUNTER_HIGH, the high word of the value that the last counter read
  // returned. A store counter gives it two cycles after its low word, the
  // lateness sum with its LATENESS_SUM_HI latch, and a read of a snapshot's
  // low word the high word of the same bank.
  logic counter_f, counter_g;

  always_ff @(posedge clk) begin
    counter_f <= read_e && counter_e && !rst;
    counter_g <= counter_f && !rst;

    if (rst)
      counter_high <= '0;
    else if (counter_g)
      counter_high <= host_high;
    else if (late_load != '0)
      counter_high <= late_load[1] ? lateness_sum[1][63:32] : lateness_sum[0][63:32];
    else if (snap_latch_d)
      counter_high <= snap_top_d;
  end

endmodule
