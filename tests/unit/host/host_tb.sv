// ============================================================================
// host_tb.sv
// Host interface unit testbench
// ============================================================================

`timescale 1ps / 1ps

module host_tb;

  import mdr_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // tx_clk edges fall on even picoseconds and every SCK and RESET_N edge on
  // an odd one, so S(t) is never ambiguous. Every other frame runs SCK at
  // exactly 25 MHz, the others a little slower, so that the SCK phase also
  // drifts against tx_clk within a frame.
  localparam time TX_HALF     = 4000;
  localparam time SCK_HALF    = 20000;
  localparam time CS_SETUP    = 20000;
  localparam time CS_HOLD     = 20000;
  localparam time CS_IDLE     = 60000;
  localparam time RESET_PULSE = 100000;
  localparam time RESET_GAP   = 100000;
  localparam time PHY_DELAY   = 280000;
  localparam int  EVENTS      = 222;
  localparam int  COUNTS      = EVENTS + 4;
  localparam int  LAG         = WRITE_COMMIT_LAG;
  localparam int  POLL_CYCLES = 17 * 65 * 50;

  string fault = "";
  int    errors = 0;
  int    check_count [string];
  int    error_count [string];
  int    reached [string];

  function automatic void check(input string group, input bit ok, input string what);
    if (!check_count.exists(group)) begin
      check_count[group] = 0;
      error_count[group] = 0;
    end
    check_count[group]++;
    if (!ok) begin
      error_count[group]++;
      errors++;
      if (errors <= 30)
        $display("%0t ERROR [%s] %s", $time, group, what);
    end
  endfunction

  // ==========================================================================
  // Clock, resets and slot
  // ==========================================================================
  logic                 clk        = 1'b0;
  logic                 rst        = 1'b1;
  logic                 rst_direct = 1'b1;
  logic [SLOT_BITS-1:0] slot       = '0;
  longint               cycle      = 0;

  always #(TX_HALF) clk = !clk;

  always @(posedge clk) begin
    slot  <= rst ? '0 : slot + 1'b1;
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Stimulus signals
  // ==========================================================================
  logic             spi_sck  = 1'b0;
  logic             spi_cs_n = 1'b1;
  logic             spi_mosi = 1'b0;
  logic             reset_n  = 1'b0;
  logic             spi_miso;
  logic             spi_miso_oe;
  logic             pll_lock  = 1'b1;
  logic [1:0]       rx_active = 2'b00;
  logic [1:0][23:0] lateness;
  logic [1:0][13:0] ring_used   = '0;
  logic [1:0][10:0] queue_depth = '0;
  logic [31:0]      st_sending  = '0;
  logic [31:0]      st_pending  = '0;
  logic [31:0]      st_feed     = '0;
  logic [31:0][7:0] st_comp     = '0;
  logic [1:0]       inject_done = '0;
  logic [1:0]       ingress_done = '0;
  logic [1:0]       desc_done    = '0;
  logic [31:0]      history_done = '0;
  logic [31:0]      tap_done     = '0;

  logic [1:0]       ev_good, ev_fcs_bad, ev_runt, ev_oversize, ev_rx_error, ev_cut;
  logic [1:0]       ev_overflow, ev_released, ev_late, ev_ecc_corrected, ev_ecc_uncorrectable;
  logic [1:0]       ev_fifo_fixed, ev_fifo_lost, ev_desc_fixed, ev_desc_lost;
  logic [31:0]      ev_sent, ev_passed, ev_launch_error, ev_history_fixed, ev_history_fatal;
  logic [31:0]      ev_octet;
  logic [1:0][10:0] good_length     = '0;
  logic [1:0][10:0] released_length = '0;

  logic [1:0][15:0] hold;
  logic [1:0]       inject_arm;
  logic [7:0]       inject_word;
  logic [6:0]       inject_bit_a, inject_bit_b;
  logic             inject_bit_b_en;
  logic [31:0]      port_enable, port_feed, port_link_up;
  logic [31:0][7:0] port_comp;
  logic [1:0]       mdc, mdio_out, mdio_oe, mdio_in;
  logic [15:0]      phy_rst_n;
  logic [1:0]       ingress_arm, desc_arm;
  logic [10:0]      ingress_index;
  logic [5:0]       ingress_bit_a, ingress_bit_b, desc_bit_a, desc_bit_b;
  logic             ingress_bit_b_en, desc_bit_b_en;
  logic [31:0]      history_arm, history_feed, history_bit_b_en, tap_arm;
  logic [31:0][10:0] history_index;
  logic [31:0][4:0] history_bit_a, history_bit_b;
  logic [3:0]       epoch_target;

  // ==========================================================================
  // Events
  // ==========================================================================
  // Event e is port e/2 (sent, passed) below 64, then eleven per feed in
  // register order, four upset counters per feed from 86, three per port
  // (offsets 5 to 7) from 94 and OCTETS_SENT per port from 190. Each has its
  // own rate in 1/256 per cycle. Directed events are counted by the model,
  // extra ones are not. Counters from 222 have no event of their own:
  // OCTETS_GOOD and OCTETS_RELEASED of feed f at 222 + 2f and 223 + 2f add
  // the length that comes with FRAMES_GOOD and FRAMES_RELEASED.
  //
  // Frame events keep the spacing of frames, which the narrow pending counts
  // of the store rely on: 65 cycles for FRAMES_GOOD, whose length is at most
  // one less than the cycles since the last, L + 20 after a release of L
  // bytes, and 84 for the other frame counters.
  localparam int FEED_NEW  = 86;
  localparam int PORT_NEW  = 94;
  localparam int OCTET_NEW = 190;
  localparam int LENGTH_NEW = EVENTS;

  logic [EVENTS-1:0] ev_intended = '0;
  int                ev_spacing [EVENTS];
  int                ev_since [EVENTS];
  logic [10:0]       length_directed [2][2];
  logic [EVENTS-1:0] ev_directed = '0;
  logic [EVENTS-1:0] ev_extra    = '0;
  logic [EVENTS-1:0] ev_counted;
  logic [EVENTS-1:0] ev_applied;
  logic [1:0][23:0]  late_intended = '0;
  logic [1:0][23:0]  late_extra    = '0;
  logic [15:0]       ev_addr [COUNTS];
  int                ev_rate [EVENTS];
  int                ev_of_addr [int];
  bit                events_on    = 1'b0;
  bit                levels_on    = 1'b0;
  int                late_max_bits = 24;

  localparam logic [4:0] FEED_EVENT_OFFSET [11] = '{
    5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h06, 5'h07, 5'h08, 5'h09, 5'h0D, 5'h0E};

  initial begin
    for (int p = 0; p < 32; p++) begin
      ev_addr[2*p]     = 16'h0200 + 16'(8*p) + 16'h2;
      ev_addr[2*p + 1] = 16'h0200 + 16'(8*p) + 16'h3;
    end
    for (int f = 0; f < 2; f++)
      for (int k = 0; k < 11; k++)
        ev_addr[64 + 11*f + k] = 16'h0100 + 16'(32*f) + 16'(FEED_EVENT_OFFSET[k]);
    for (int f = 0; f < 2; f++)
      for (int k = 0; k < 4; k++)
        ev_addr[FEED_NEW + 4*f + k] = 16'h0100 + 16'(32*f) + 16'h11 + 16'(k);
    for (int p = 0; p < 32; p++)
      for (int k = 0; k < 3; k++)
        ev_addr[PORT_NEW + 3*p + k] = 16'h0200 + 16'(8*p) + 16'h5 + 16'(k);
    for (int p = 0; p < 32; p++)
      ev_addr[OCTET_NEW + p] = 16'h0300 + 16'(4*p) + 16'h1;
    for (int f = 0; f < 2; f++) begin
      ev_addr[LENGTH_NEW + 2*f]     = 16'h0115 + 16'(32*f);
      ev_addr[LENGTH_NEW + 2*f + 1] = 16'h0116 + 16'(32*f);
      length_directed[f][0] = 11'd64;
      length_directed[f][1] = 11'd64;
    end
    for (int e = 0; e < COUNTS; e++)
      ev_of_addr[int'(ev_addr[e])] = e;
    for (int e = 0; e < EVENTS; e++) begin
      ev_spacing[e] = frame_event(e) ? 84 : 1;
      ev_since[e]   = 1 << 20;
      if (e == 64 || e == 75)
        ev_spacing[e] = 65;
      case (e % 5)
        0:       ev_rate[e] = 256;
        1:       ev_rate[e] = 128;
        2:       ev_rate[e] = 16;
        3:       ev_rate[e] = 1;
        default: ev_rate[e] = 0;
      endcase
    end
  end

  // Frame events, counted in frames and limited to the frame rate
  function automatic bit frame_event(input int e);
    if (e < 64)
      return 1'b1;
    if (e < FEED_NEW)
      return (e - 64) % 11 inside {0, 7, 8};
    if (e >= PORT_NEW && e < OCTET_NEW)
      return (e - PORT_NEW) % 3 == 0;
    return 1'b0;
  endfunction

  assign ev_counted = ev_intended | ev_directed;
  assign ev_applied = ev_counted | ev_extra;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      ev_sent[p]   = ev_applied[2*p];
      ev_passed[p] = ev_applied[2*p + 1];
    end
    for (int f = 0; f < 2; f++) begin
      ev_good[f]              = ev_applied[64 + 11*f + 0];
      ev_fcs_bad[f]           = ev_applied[64 + 11*f + 1];
      ev_runt[f]              = ev_applied[64 + 11*f + 2];
      ev_oversize[f]          = ev_applied[64 + 11*f + 3];
      ev_rx_error[f]          = ev_applied[64 + 11*f + 4];
      ev_cut[f]               = ev_applied[64 + 11*f + 5];
      ev_overflow[f]          = ev_applied[64 + 11*f + 6];
      ev_released[f]          = ev_applied[64 + 11*f + 7];
      ev_late[f]              = ev_applied[64 + 11*f + 8];
      ev_ecc_corrected[f]     = ev_applied[64 + 11*f + 9];
      ev_ecc_uncorrectable[f] = ev_applied[64 + 11*f + 10];
      lateness[f]             = late_intended[f] + late_extra[f];
      ev_fifo_fixed[f]        = ev_applied[FEED_NEW + 4*f + 0];
      ev_fifo_lost[f]         = ev_applied[FEED_NEW + 4*f + 1];
      ev_desc_fixed[f]        = ev_applied[FEED_NEW + 4*f + 2];
      ev_desc_lost[f]         = ev_applied[FEED_NEW + 4*f + 3];
    end
    for (int p = 0; p < 32; p++) begin
      ev_launch_error[p]  = ev_applied[PORT_NEW + 3*p + 0];
      ev_history_fixed[p] = ev_applied[PORT_NEW + 3*p + 1];
      ev_history_fatal[p] = ev_applied[PORT_NEW + 3*p + 2];
      ev_octet[p]         = ev_applied[OCTET_NEW + p];
    end
  end

  // The register file registers port status before selecting it, so a read
  // shows the status of one slot earlier than its other level inputs.
  logic [31:0]      st_sending_prev = '0;
  logic [31:0]      st_pending_prev = '0;
  logic [31:0]      st_feed_prev    = '0;
  logic [31:0][7:0] st_comp_prev    = '0;

  // Commit events and flips, driven by the commit test alone
  logic [31:0] ev_commit_tb   = '0;
  logic [1:0]  commit_flip_tb = '0;

  // Event and level drivers
  int good_gap [2];
  bit short_releases = 1'b0;

  always @(negedge clk) begin
    st_sending_prev = st_sending;
    st_pending_prev = st_pending;
    st_feed_prev    = st_feed;
    st_comp_prev    = st_comp;
    for (int f = 0; f < 2; f++)
      good_gap[f] = ev_since[64 + 11*f + 0];
    for (int e = 0; e < EVENTS; e++) begin
      ev_intended[e] = events_on && !rst && ev_since[e] >= ev_spacing[e] &&
                       ($urandom_range(255) < ev_rate[e]);
      ev_since[e]    = ev_intended[e] || ev_directed[e] || ev_extra[e] ? 1 : ev_since[e] + 1;
    end
    for (int f = 0; f < 2; f++) begin
      if (ev_intended[64 + 11*f + 0])
        good_length[f] = 11'($urandom_range(64, good_gap[f] > 1523 ? 1522 : good_gap[f] - 1));
      else
        good_length[f] = length_directed[f][0];
      if (ev_intended[64 + 11*f + 7]) begin
        released_length[f] = short_releases ? 11'd64 : 11'($urandom_range(64, 1522));
        ev_spacing[64 + 11*f + 7] = int'(released_length[f]) + 20;
      end else begin
        released_length[f] = length_directed[f][1];
      end
    end
    for (int f = 0; f < 2; f++)
      late_intended[f] = 24'($urandom) & 24'((1 << late_max_bits) - 1);
    if (levels_on && $urandom_range(7) == 0) begin
      rx_active   = 2'($urandom);
      pll_lock    = $urandom_range(7) != 0;
      ring_used   = {14'($urandom), 14'($urandom)};
      queue_depth = {11'($urandom), 11'($urandom)};
      st_sending  = $urandom;
      st_pending  = $urandom;
      st_feed     = $urandom;
      for (int p = 0; p < 32; p++)
        st_comp[p] = 8'($urandom);
    end
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================
  host_unit dut (
    .clk, .rst,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe, .reset_n,
    .pll_lock, .rx_active, .slot,
    .ev_good, .good_length, .ev_fcs_bad, .ev_runt, .ev_oversize, .ev_rx_error, .ev_cut,
    .ev_overflow, .ev_released, .released_length, .ev_late, .ev_ecc_corrected,
    .ev_ecc_uncorrectable,
    .ev_fifo_fixed, .ev_fifo_lost, .ev_desc_fixed, .ev_desc_lost,
    .lateness, .ring_used, .queue_depth,
    .hold,
    .inject_arm, .inject_word, .inject_bit_a, .inject_bit_b, .inject_bit_b_en,
    .inject_done,
    .ingress_inject_arm(ingress_arm), .ingress_inject_index(ingress_index),
    .ingress_inject_bit_a(ingress_bit_a), .ingress_inject_bit_b(ingress_bit_b),
    .ingress_inject_bit_b_en(ingress_bit_b_en), .ingress_inject_done(ingress_done),
    .desc_inject_arm(desc_arm), .desc_inject_bit_a(desc_bit_a), .desc_inject_bit_b(desc_bit_b),
    .desc_inject_bit_b_en(desc_bit_b_en), .desc_inject_done(desc_done),
    .port_enable, .port_feed, .port_comp, .port_link_up,
    .st_sending, .st_pending, .st_feed, .st_comp,
    .ev_sent, .ev_octet, .ev_passed, .ev_launch_error, .ev_history_fixed, .ev_history_fatal,
    .ev_snapshot('0), .ev_commit(ev_commit_tb), .snapshot_flip('0), .commit_flip(commit_flip_tb),
    .snapshot_request(), .commit_request(), .epoch_target,
    .history_inject_arm(history_arm), .history_inject_feed(history_feed),
    .history_inject_index(history_index), .history_inject_bit_a(history_bit_a),
    .history_inject_bit_b(history_bit_b), .history_inject_bit_b_en(history_bit_b_en),
    .history_inject_done(history_done), .tap_inject_arm(tap_arm), .tap_inject_done(tap_done),
    .mdc, .mdio_out, .mdio_oe, .mdio_in,
    .phy_rst_n
  );

  // Second register file on a directly driven bus, for counter reads at
  // every alignment with the sweep
  logic        direct_rd   = 1'b0;
  logic [15:0] direct_addr = '0;
  logic [31:0] direct_rdata;
  logic        direct_wr    = 1'b0;
  logic [15:0] direct_waddr = '0;
  logic [31:0] direct_wdata = '0;
  logic [31:0] direct_event = '0;
  logic [1:0]  direct_flip  = '0;
  logic [3:0]  direct_target;

  /* verilator lint_off PINCONNECTEMPTY */
  register_file direct (
    .clk, .rst(rst_direct),
    .reg_wr(direct_wr), .reg_rd(direct_rd), .reg_addr(direct_addr), .reg_waddr(direct_waddr),
    .reg_wdata(direct_wdata),
    .reg_rdata(direct_rdata),
    .pll_lock, .rx_active, .slot,
    .ev_good, .good_length, .ev_fcs_bad, .ev_runt, .ev_oversize, .ev_rx_error, .ev_cut,
    .ev_overflow, .ev_released, .released_length, .ev_late, .ev_ecc_corrected,
    .ev_ecc_uncorrectable,
    .ev_fifo_fixed, .ev_fifo_lost, .ev_desc_fixed, .ev_desc_lost,
    .lateness, .ring_used, .queue_depth,
    .hold(),
    .inject_arm(), .inject_word(), .inject_bit_a(), .inject_bit_b(), .inject_bit_b_en(),
    .inject_done(2'b00),
    .ingress_inject_arm(), .ingress_inject_index(), .ingress_inject_bit_a(),
    .ingress_inject_bit_b(), .ingress_inject_bit_b_en(), .ingress_inject_done(2'b00),
    .desc_inject_arm(), .desc_inject_bit_a(), .desc_inject_bit_b(), .desc_inject_bit_b_en(),
    .desc_inject_done(2'b00),
    .port_enable(), .port_feed(), .port_comp(), .port_link_up(),
    .st_sending, .st_pending, .st_feed, .st_comp,
    .ev_sent, .ev_octet, .ev_passed, .ev_launch_error, .ev_history_fixed, .ev_history_fatal,
    .ev_snapshot(direct_event), .ev_commit('0), .snapshot_flip(direct_flip), .commit_flip('0),
    .snapshot_request(), .commit_request(), .epoch_target(direct_target),
    .history_inject_arm(), .history_inject_feed(), .history_inject_index(),
    .history_inject_bit_a(), .history_inject_bit_b(), .history_inject_bit_b_en(),
    .history_inject_done(32'd0), .tap_inject_arm(), .tap_inject_done(32'd0),
    .mdio_link('0), .phy_reset(),
    .mdio_cmd_start(), .mdio_cmd_read(), .mdio_cmd_phy(), .mdio_cmd_reg(), .mdio_cmd_wdata(),
    .mdio_cmd_busy(2'b00), .mdio_cmd_done(2'b00), .mdio_cmd_rdata('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Reference register model
  // ==========================================================================
  typedef struct {
    longint      slot;
    logic [15:0] addr;
    logic [31:0] data;
  } commit_t;

  commit_t          commits [$];
  logic [31:0]      sh_scratch;
  logic [24:0]      sh_ecc;
  logic [25:0]      sh_ingress;
  logic [14:0]      sh_desc;
  logic [28:0]      sh_history;
  logic [5:0]       sh_tap;
  longint           sh_armed_at [5];
  logic             sh_launch;
  logic [15:0]      sh_phy_reset;
  logic [31:0]      sh_mdio_cmd [2];
  logic             sh_mdio_done [2];
  logic [15:0]      sh_hold [2];
  logic [31:0]      sh_enable, sh_feed;
  logic [7:0]       sh_comp [32];
  logic [1:0]       sh_force [32];
  logic [31:0]      sh_staged, sh_stage_enable, sh_stage_feed;
  logic [7:0]       sh_stage_comp [32];
  logic [31:0]      sh_members, sh_done, sh_apply, sh_waiting;
  logic [31:0]      sh_sent [3];
  int               sh_left [32];
  longint           sh_ready_from [32];
  bit               sh_take_q, sh_busy;
  logic [1:0]       sh_flipped;
  int               sh_ready_in;
  logic [31:0]      wrote_config, wrote_stage;
  bit               wrote_take;
  logic [31:0]      commit_feed_last;
  logic [1:0]       sh_target [2];
  int               sh_held;
  bit               sh_refused [2];
  bit               sh_snapshot_busy;
  longint           sh_take_cycle;
  logic [63:0]      count_main [COUNTS];
  logic [63:0]      count_direct [COUNTS];
  logic [63:0]      sum_ref [2];
  logic [23:0]      max_ref [2];
  logic [31:0]      high_ref [2];
  logic [63:0]      low_read_sum [2];
  logic [31:0]      counter_high_ref;

  // Injection registers ECC, INGRESS, DESC, HISTORY and TAP, and the slots
  // from each unit's look at its arm to its done pulse
  localparam logic [15:0] INJECT_ADDR [5] = '{16'h0004, 16'h000D, 16'h000E, 16'h000C, 16'h000F};
  localparam int          INJECT_HOLD [5] = '{1, 2, 1, 1, 4};

  function automatic bit held_past(input int k);
    return cycle - sh_armed_at[k] >= longint'(INJECT_HOLD[k]);
  endfunction

  function automatic logic [15:0] clamp(input logic [31:0] value);
    if (value < 500)   return 16'd500;
    if (value > 50000) return 16'd50000;
    return value[15:0];
  endfunction

  function automatic void reset_model();
    sh_scratch   = '0;
    sh_ecc       = '0;
    sh_ingress   = '0;
    sh_desc      = '0;
    sh_history   = '0;
    sh_tap       = '0;
    sh_launch    = 1'b0;
    sh_armed_at  = '{default: -100};
    sh_phy_reset = '0;
    sh_enable    = '0;
    sh_feed      = '0;
    sh_staged       = '0;
    sh_stage_enable = '0;
    sh_stage_feed   = '0;
    sh_members      = '0;
    sh_done         = '0;
    sh_apply        = '0;
    sh_target       = '{default: '0};
    sh_held         = 0;
    sh_refused      = '{default: 1'b0};
    sh_snapshot_busy = 1'b0;
    sh_take_cycle   = -100;
    sh_waiting      = '0;
    sh_sent         = '{default: '0};
    sh_take_q       = 1'b0;
    sh_busy         = 1'b0;
    sh_flipped      = '0;
    sh_ready_in     = -1;
    commit_feed_last = '0;
    for (int b = 0; b < 2; b++) begin
      sh_mdio_cmd[b]  = '0;
      sh_mdio_done[b] = 1'b0;
      sh_hold[b]      = 16'd500;
      sum_ref[b]      = '0;
      max_ref[b]      = '0;
      high_ref[b]     = '0;
    end
    for (int p = 0; p < 32; p++) begin
      sh_comp[p]       = '0;
      sh_force[p]      = '0;
      sh_stage_comp[p] = '0;
      sh_left[p]       = 0;
      sh_ready_from[p] = 0;
    end
    for (int e = 0; e < COUNTS; e++)
      count_main[e] = 0;
    counter_high_ref = '0;
    commits.delete();
  endfunction

  function automatic logic expected_link(input int p);
    case (sh_force[p])
      2'd1:    return 1'b0;
      2'd2:    return 1'b1;
      default: return dut.mdio_link[p / 16][p % 16];
    endcase
  endfunction

  // Whole value of a counter address, the lateness sum included
  function automatic logic [63:0] ref_counter(input logic [15:0] a, input bit main);
    if (ev_of_addr.exists(int'(a)))
      return main ? count_main[ev_of_addr[int'(a)]] : count_direct[ev_of_addr[int'(a)]];
    return sum_ref[a[5]];
  endfunction

  function automatic bit is_counter(input logic [15:0] a);
    return ev_of_addr.exists(int'(a)) || a == 16'h010A || a == 16'h012A;
  endfunction

  // Value a read returns, taken at the end of the second cycle after reg_rd
  function automatic logic [31:0] ref_value(input logic [15:0] a, input bit main);
    int f;
    int p;
    if (is_counter(a))
      return ref_counter(a, main)[31:0];
    if (a == 16'h0013)
      return counter_high_ref;
    if (a[15:8] == 8'h00)
      case (a[7:0])
        8'h00:   return 32'h4D44_5201;
        8'h01:   return {28'd0, sh_launch, rx_active, pll_lock};
        8'h02:   return 32'(slot);
        8'h03:   return sh_scratch;
        8'h04:   return {7'd0, sh_ecc};
        8'h05:   return {16'd0, sh_phy_reset};
        8'h06:   return {15'd0, dut.mdio_link[0]};
        8'h07:   return {15'd0, dut.mdio_link[1]};
        8'h08:   return sh_mdio_cmd[0];
        8'h09:   return {dut.cmd_busy[0], 14'd0, sh_mdio_done[0], dut.cmd_rdata[0]};
        8'h0A:   return sh_mdio_cmd[1];
        8'h0B:   return {dut.cmd_busy[1], 14'd0, sh_mdio_done[1], dut.cmd_rdata[1]};
        8'h0C:   return {3'd0, sh_history};
        8'h0D:   return {6'd0, sh_ingress};
        8'h0E:   return {17'd0, sh_desc};
        8'h0F:   return {26'd0, sh_tap};
        8'h10:   return {30'd0, sh_refused[0], sh_snapshot_busy};
        8'h12:   return {30'd0, sh_refused[1], sh_busy};
        default: return '0;
      endcase
    if (a[15:8] == 8'h01 && a[7:6] == 2'b00) begin
      f = int'(a[5]);
      case (a[4:0])
        5'h00:   return {16'd0, sh_hold[f]};
        5'h0B:   return high_ref[f];
        5'h0C:   return {8'd0, max_ref[f]};
        5'h0F:   return {18'd0, ring_used[f]};
        5'h10:   return {21'd0, queue_depth[f]};
        default: return '0;
      endcase
    end
    if (a[15:8] == 8'h02) begin
      p = int'(a[7:3]);
      case (a[2:0])
        3'h0:    return {16'd0, sh_comp[p], 6'd0, sh_feed[p], sh_enable[p]};
        3'h1:    return {16'd0, st_comp_prev[p], 4'd0, st_feed_prev[p], st_pending_prev[p],
                         st_sending_prev[p], expected_link(p)};
        3'h4:    return {30'd0, sh_force[p]};
        default: return '0;
      endcase
    end
    if (a[15:8] == 8'h03 && !a[7] && a[1:0] == 2'd0) begin
      p = int'(a[6:2]);
      return {sh_staged[p], 15'd0, sh_stage_comp[p], 6'd0, sh_stage_feed[p], sh_stage_enable[p]};
    end
    return '0;
  endfunction

  // Reference update at every tx_clk edge
  int          read_due    = 0;
  logic [15:0] read_addr   = '0;
  logic [31:0] read_expect = '0;
  int          read_serial = 0;
  logic        clear_max [2];

  typedef struct {
    longint      snap_cycle;
    longint      check_cycle;
    logic [15:0] addr;
    logic [63:0] expected;
  } direct_read_t;

  direct_read_t direct_reads [$];

  // Snapshot reference of the direct register file. A group's words are
  // taken at the edge that ends its latch cycle, before that cycle's
  // events, and become the read bank for reads whose stage a, the read
  // slot, is the completion cycle or later.
  typedef struct {
    longint      a_cycle;
    longint      check_cycle;
    logic [15:0] addr;
    bit          fixed;
    logic [31:0] expected;
    bit          latches;
    logic [31:0] high;
  } window_read_t;

  window_read_t window_reads [$];
  logic [63:0]  sum_direct [2];
  logic [23:0]  max_direct [2];
  longint       latch_cycle [35];
  longint       complete_cycle = -1;
  logic [63:0]  snap_write [int];
  logic [63:0]  snap_read [int];
  bit           bank_ref_valid = 1'b0;
  logic [31:0]  direct_high_expect = '0;
  bit           stall_cycle [longint];

  function automatic int latch_group_of(input logic [15:0] a);
    if (a[15:8] == 8'h01)
      return a[4:0] inside {5'h08, 5'h09, 5'h0A, 5'h0C, 5'h0D, 5'h0E, 5'h13, 5'h14, 5'h16} ? 1 + int'(a[5]) : 0;
    if (a[15:8] == 8'h02)
      return 3 + int'(a[7:3]);
    return 3 + int'(a[6:2]);
  endfunction

  function automatic bit has_snapshot(input logic [15:0] a);
    return ev_of_addr.exists(int'(a)) || a == 16'h010A || a == 16'h012A || a == 16'h010C || a == 16'h012C;
  endfunction

  function automatic window_read_t window_capture(input window_read_t read);
    logic [15:0] a;
    logic [63:0] value;
    bit          latched;
    a = read.addr & 16'h0FFF;
    value = bank_ref_valid && snap_read.exists(int'(a)) ? snap_read[int'(a)] : 64'd0;
    latched = is_counter(a) && read.addr[15:12] == 4'h1 && fault != "snapshot_high";
    if (read.addr[15:12] == 4'h1 && has_snapshot(a))
      read.expected = value[31:0];
    else if (read.addr[15:12] == 4'h2 && is_counter(a))
      read.expected = value[63:32];
    else
      read.expected = '0;
    if (latched)
      direct_high_expect = value[63:32];
    read.latches = latched;
    read.high    = direct_high_expect;
    return read;
  endfunction

  always @(posedge clk) begin
    // Read snapshots, before this cycle's events and commits
    if (read_due > 0) begin
      read_due--;
      if (read_due == 0) begin
        read_expect = ref_value(read_addr, 1'b1);
        if (read_addr == 16'h010A || read_addr == 16'h012A) begin
          high_ref[read_addr[5]]     = sum_ref[read_addr[5]][63:32];
          low_read_sum[read_addr[5]] = sum_ref[read_addr[5]];
        end
        if (is_counter(read_addr))
          counter_high_ref = ref_counter(read_addr, 1'b1)[63:32];
        read_serial++;
      end
    end
    if (dut.reg_rd) begin
      read_due  = 2;
      read_addr = dut.reg_addr;
    end

    foreach (window_reads[i]) begin
      if (window_reads[i].a_cycle == cycle && !window_reads[i].fixed)
        window_reads[i] = window_capture(window_reads[i]);
      if (window_reads[i].check_cycle == cycle)
        check("snapshot", direct_rdata == window_reads[i].expected &&
                          (window_reads[i].fixed || direct.counter_high == window_reads[i].high),
              $sformatf("window read %h: got %h, COUNTER_HIGH %h, expected %h, %h", window_reads[i].addr,
                        direct_rdata, direct.counter_high, window_reads[i].expected, window_reads[i].high));
    end
    while (window_reads.size() > 0 && window_reads[0].check_cycle <= cycle)
      void'(window_reads.pop_front());

    // Latches before this cycle's events, then the bank change
    for (int e = 0; e < COUNTS; e++)
      if (latch_cycle[latch_group_of(ev_addr[e])] ==
          cycle - longint'(fault == "snapshot_latch" && latch_group_of(ev_addr[e]) >= 3))
        snap_write[int'(ev_addr[e])] = count_direct[e];
    for (int f = 0; f < 2; f++)
      if (latch_cycle[1 + f] == cycle) begin
        snap_write[32'h010A + 32 * f] = sum_direct[f];
        snap_write[32'h010C + 32 * f] = 64'(max_direct[f]);
      end
    if (cycle == complete_cycle - 1 - longint'(fault == "snapshot_bank")) begin
      snap_read      = snap_write;
      bank_ref_valid = 1'b1;
    end

    foreach (direct_reads[i]) begin
      if (direct_reads[i].snap_cycle == cycle) begin
        direct_reads[i].expected = ref_counter(direct_reads[i].addr, 1'b0);
        direct_high_expect       = direct_reads[i].expected[63:32];
      end
      if (direct_reads[i].check_cycle == cycle)
        check("direct", direct_rdata == direct_reads[i].expected[31:0] &&
                        direct.counter_high == direct_reads[i].expected[63:32],
              $sformatf("direct read %h: got %h:%h expected %h", direct_reads[i].addr,
                        direct.counter_high, direct_rdata, direct_reads[i].expected));
    end
    while (direct_reads.size() > 0 && direct_reads[0].check_cycle <= cycle)
      void'(direct_reads.pop_front());

    if (rst) begin
      reset_model();
    end else begin
      // Arm and done flags. A done pulse clears an arm only when the arm
      // took effect at least the unit's hold before it.
      if (inject_done[sh_ecc[1]] && held_past(0))
        sh_ecc[0] = 1'b0;
      if (ingress_done[sh_ingress[1]] && held_past(1))
        sh_ingress[0] = 1'b0;
      if (desc_done[sh_desc[1]] && held_past(2))
        sh_desc[0] = 1'b0;
      if (history_done[sh_history[5:1]] && held_past(3))
        sh_history[0] = 1'b0;
      if (tap_done[sh_tap[5:1]] && held_past(4))
        sh_tap[0] = 1'b0;
      for (int b = 0; b < 2; b++)
        if (dut.cmd_done[b])
          sh_mdio_done[b] = 1'b1;

      // Writes whose effect starts in the next slot
      clear_max[0] = 1'b0;
      clear_max[1] = 1'b0;
      commit_step_before();
      while (commits.size() > 0 && SLOT_BITS'(commits[0].slot) == SLOT_BITS'(slot + 1'b1)) begin
        apply_write(commits[0].addr, commits[0].data);
        void'(commits.pop_front());
      end
      commit_step_after();

      // Events of this cycle, after the writes, so that a launch error wins
      // over a clearing STATUS write
      for (int e = 0; e < EVENTS; e++)
        if (ev_counted[e])
          count_main[e]++;
      for (int f = 0; f < 2; f++) begin
        if (ev_counted[64 + 11*f + 0])
          count_main[LENGTH_NEW + 2*f] += 64'(good_length[f]);
        if (ev_counted[64 + 11*f + 7])
          count_main[LENGTH_NEW + 2*f + 1] += 64'(released_length[f]);
      end
      for (int p = 0; p < 32; p++)
        if (ev_counted[PORT_NEW + 3*p])
          sh_launch = 1'b1;
      for (int f = 0; f < 2; f++) begin
        if (ev_intended[64 + 11*f + 8])
          sum_ref[f] = sum_ref[f] + 64'(late_intended[f]);
        if (clear_max[f])
          max_ref[f] = '0;
        else if (ev_intended[64 + 11*f + 8] && late_intended[f] > max_ref[f])
          max_ref[f] = late_intended[f];
      end
    end

    if (rst_direct) begin
      for (int e = 0; e < COUNTS; e++)
        count_direct[e] = 0;
      for (int f = 0; f < 2; f++) begin
        sum_direct[f] = '0;
        max_direct[f] = '0;
      end
      bank_ref_valid     = 1'b0;
      direct_high_expect = '0;
    end else begin
      for (int f = 0; f < 2; f++)
        if (ev_late[f]) begin
          sum_direct[f] = sum_direct[f] + 64'(lateness[f]);
          if (lateness[f] > max_direct[f])
            max_direct[f] = lateness[f];
        end
      for (int e = 0; e < EVENTS; e++)
        if (ev_counted[e])
          count_direct[e]++;
      for (int f = 0; f < 2; f++) begin
        if (ev_counted[64 + 11*f + 0])
          count_direct[LENGTH_NEW + 2*f] += 64'(good_length[f]);
        if (ev_counted[64 + 11*f + 7])
          count_direct[LENGTH_NEW + 2*f + 1] += 64'(released_length[f]);
      end
    end
  end

  // Synchronized commit, from the specification: the event of a committing
  // port in slot t writes CONFIG from slot t + 2, and a COMMIT sets CONFIG
  // of its ports to the active feed and c one slot after it is taken. A
  // remap, or an enable with a fall of D, is written with enable clear, and
  // enable is set in the slot after D more ready slots, counted from the
  // event's slot, or from 10 slots after it for a remap. A slot is ready
  // when the port sent nothing in the two pin slots before it, st_sending
  // of slot t describing pin slot t + 1. A direct CONFIG write or the take
  // of the next COMMIT cancels the enable, also in its slot.
  logic [31:0]      before_enable, before_feed, before_staged;
  logic [7:0]       before_comp [32];
  logic [31:0]      before_stage_enable, before_stage_feed;
  logic [7:0]       before_stage_comp [32];

  function automatic void commit_step_before();
    before_enable       = sh_enable;
    before_feed         = sh_feed;
    before_staged       = sh_staged;
    before_stage_enable = sh_stage_enable;
    before_stage_feed   = sh_stage_feed;
    for (int p = 0; p < 32; p++) begin
      before_comp[p]       = sh_comp[p];
      before_stage_comp[p] = sh_stage_comp[p];
    end
    wrote_config = '0;
    wrote_stage  = '0;
    wrote_take   = 1'b0;
  endfunction

  function automatic void commit_step_after();
    logic [31:0] next_apply, meets;
    bit          remap;
    bit          fall;
    bit          delay;
    bit          ready;
    for (int p = 0; p < 32; p++) begin
      ready = !sh_sent[1][p] && !sh_sent[2][p];
      if (sh_take_q && sh_members[p]) begin
        sh_feed[p] = st_feed[p];
        sh_comp[p] = st_comp[p];
      end
      if (sh_apply[p]) begin
        remap = before_enable[p] && before_stage_feed[p] != before_feed[p];
        fall  = before_stage_comp[p] < before_comp[p];
        delay = before_stage_enable[p] && (remap || (!before_enable[p] && fall));
        sh_enable[p]     = before_stage_enable[p] && !delay;
        sh_feed[p]       = before_stage_feed[p];
        sh_comp[p]       = before_stage_comp[p];
        sh_staged[p]     = wrote_stage[p];
        sh_waiting[p]    = delay;
        sh_left[p]       = fall ? int'(before_comp[p]) - int'(before_stage_comp[p]) : 0;
        sh_ready_from[p] = remap ? cycle + 10 : cycle;
        if (ready && !remap)
          sh_left[p]--;
      end else if (sh_waiting[p] && (wrote_config[p] || (sh_take_q && sh_members[p]))) begin
        sh_waiting[p] = 1'b0;
      end else if (sh_waiting[p] && ready && cycle >= sh_ready_from[p]) begin
        if (sh_left[p] == 0) begin
          sh_enable[p]  = 1'b1;
          sh_waiting[p] = 1'b0;
        end else begin
          sh_left[p]--;
        end
      end
    end
    sh_sent[2] = sh_sent[1];
    sh_sent[1] = sh_sent[0];
    sh_sent[0] = st_sending;

    // Events of this cycle. An event meets the commit in progress unless it
    // arrives in the EVENT_HOLD slots after a take, while the ports may
    // still compare with the old target, or in the slot of a change of feed.
    meets      = ev_commit_tb & ~(st_feed ^ commit_feed_last) & {32{sh_held == 0}};
    next_apply = meets & sh_members & ~sh_done;
    if (wrote_take) begin
      sh_members    = before_staged;
      sh_done       = '0;
      sh_flipped    = '0;
      sh_held       = fault == "event_hold" ? EVENT_HOLD - 1 : EVENT_HOLD;
      sh_take_cycle = cycle;
    end else begin
      sh_done    = sh_done | meets | (st_feed ^ commit_feed_last);
      sh_flipped = sh_flipped | commit_flip_tb;
      if (sh_held > 0)
        sh_held--;
    end
    for (int p = 0; p < 32; p++)
      if (ev_commit_tb[p] && cycle - sh_take_cycle <= longint'(EVENT_HOLD + 1))
        reached[$sformatf("commit event %0d slots after its take", cycle - sh_take_cycle)]++;
    commit_feed_last = st_feed;
    sh_apply  = next_apply;
    sh_take_q = wrote_take;

    // A commit reads complete three slots after its last flip or event
    if (sh_ready_in > 0) begin
      sh_ready_in--;
      if (sh_ready_in == 0) begin
        sh_busy     = 1'b0;
        sh_ready_in = -1;
      end
    end else if (sh_busy && sh_ready_in < 0 && !wrote_take && &sh_flipped &&
                 (sh_done & sh_members) == sh_members) begin
      sh_ready_in = 3;
    end
    if (wrote_take)
      sh_busy = 1'b1;
  endfunction

  // SNAPSHOT and COMMIT writes. No snapshot of this register file
  // completes, as it sees no flips.
  function automatic void request_write(input int k, input logic [31:0] d);
    bit busy;
    busy = k == 0 ? sh_snapshot_busy : sh_busy;
    if (d[0] && !busy) begin
      if (k == 1 && sh_target[k] == 2'd3)
        reached["commit target wrapped"]++;
      sh_target[k] = sh_target[k] + 2'd1;
      if (k == 0)
        sh_snapshot_busy = 1'b1;
      else
        wrote_take = 1'b1;
    end else if (d[0] && fault == "epoch_target") begin
      sh_target[k] = sh_target[k] + 2'd1;
    end
    sh_refused[k] = (d[0] && busy) || (sh_refused[k] && !d[1]);
  endfunction

  function automatic void apply_write(input logic [15:0] a, input logic [31:0] d);
    int p;
    if (a == 16'h0010 || a == 16'h0012)
      request_write(int'(a[1]), d);
    if (a[15:8] == 8'h03 && !a[7] && a[1:0] == 2'd0) begin
      p = int'(a[6:2]);
      sh_staged[p]       = 1'b1;
      sh_stage_enable[p] = d[0];
      sh_stage_feed[p]   = d[1];
      sh_stage_comp[p]   = d[15:8];
      wrote_stage[p]     = 1'b1;
    end
    if (a == 16'h0003) sh_scratch   = d;
    if (a == 16'h0001 && d[3]) sh_launch = 1'b0;
    if (a == 16'h0004) sh_ecc       = d[24:0];
    if (a == 16'h000C) sh_history   = d[28:0];
    if (a == 16'h000D) sh_ingress   = d[25:0];
    if (a == 16'h000E) sh_desc      = d[14:0];
    if (a == 16'h000F) sh_tap       = d[5:0];
    foreach (INJECT_ADDR[k])
      if (a == INJECT_ADDR[k])
        sh_armed_at[k] = cycle + 1;
    if (a == 16'h0005) sh_phy_reset = d[15:0];
    if (a == 16'h0008 || a == 16'h000A) begin
      sh_mdio_cmd[a[1]]  = d & 32'h9F1F_FFFF;
      sh_mdio_done[a[1]] = 1'b0;
    end
    if (a == 16'h0100 || a == 16'h0120)
      sh_hold[a[5]] = clamp(d);
    if (a == 16'h010C || a == 16'h012C)
      clear_max[a[5]] = 1'b1;
    if (a[15:8] == 8'h02) begin
      p = int'(a[7:3]);
      if (a[2:0] == 3'h0) begin
        sh_enable[p]    = d[0];
        sh_feed[p]      = d[1];
        sh_comp[p]      = d[15:8];
        wrote_config[p] = 1'b1;
      end
      if (a[2:0] == 3'h4)
        sh_force[p] = d[1:0];
    end
  endfunction

  // Paths that the tests must reach
  logic [255:0] pending_full = '0;

  always @(posedge clk) begin
    if (direct.host[4] && direct.forward[1])                      reached["forward from 1 ahead"]++;
    if (direct.host[4] && direct.forward[2])                      reached["forward from 2 ahead"]++;
    if (direct.host[4] && direct.forward[3])                      reached["forward from 3 ahead"]++;
    if (direct.host[4] && direct.forward[4])                      reached["forward from 4 ahead"]++;
    if (direct.host_counter && direct.host_index == direct.sweep) reached["host read in the sweep's slot"]++;
    if (direct.host[4] && direct.zero[4])                         reached["host read ahead of first pass"]++;
    if (direct.host[4] && !direct.zero[4] && direct.first_pass)   reached["host read behind first pass"]++;
    if (dut.spi.write_issue && !(dut.spi.write_clean && dut.spi.reset_sync[1]))
      reached["write discarded in window"]++;
    if (dut.reg_wr)                                               reached["write committed"]++;
    if (direct.group_latch != '0)
      for (int g = 0; g < 32; g++)
        for (int k = 0; k < 8; k++)
          if (direct.visiting[8 * g + k] && counter_addr(8 * g + k) != 16'h0000 &&
              direct.group_latch[latch_group_of(counter_addr(8 * g + k))])
            reached["latch in its word's visit"]++;
    if (dut.registers.history_write && history_done != 0)        reached["done pulse in a write's commit cycle"]++;
    for (int i = 0; i < 256; i++)
      if (store_width(i) > 0 && direct.pending[i] >= 11'(1 << (store_width(i) - 1)))
        pending_full[i] = 1'b1;
  end

  // Target epochs of the direct register file. Every SNAPSHOT write of the
  // snapshot test is taken, as its SNAPSHOT reads show.
  longint     direct_takes [$];
  longint     direct_take_cycle = -100;
  logic [1:0] direct_target_ref = '0;

  always @(posedge clk)
    if (rst_direct) begin
      direct_target_ref = '0;
      direct_takes.delete();
    end else begin
      if (direct_takes.size() > 0 && direct_takes[0] == cycle) begin
        void'(direct_takes.pop_front());
        if (direct_target_ref == 2'd3)
          reached["snapshot target wrapped"]++;
        direct_target_ref = direct_target_ref + 2'd1;
        direct_take_cycle = cycle;
      end
      for (int p = 0; p < 32; p++)
        if (direct_event[p] && cycle - direct_take_cycle <= longint'(EVENT_HOLD + 1))
          reached[$sformatf("snapshot event %0d slots after its take", cycle - direct_take_cycle)]++;
    end

  // Outputs against the model, every cycle
  bit     outputs_on = 1'b0;
  longint last_change_slot = -1;
  logic [2047:0] outputs_now, outputs_before = '0;

  function automatic logic [31:0] port_arm(input logic [5:0] register);
    return register[0] ? 32'd1 << register[5:1] : 32'd0;
  endfunction

  always @(negedge clk) begin
    outputs_now = {hold, inject_arm, inject_word, inject_bit_a, inject_bit_b, inject_bit_b_en,
                   port_enable, port_feed, port_comp, port_link_up, phy_rst_n,
                   ingress_arm, ingress_index, ingress_bit_a, ingress_bit_b, ingress_bit_b_en,
                   desc_arm, desc_bit_a, desc_bit_b, desc_bit_b_en,
                   history_arm, history_feed, history_index, history_bit_a, history_bit_b,
                   history_bit_b_en, tap_arm};
    if (outputs_now != outputs_before)
      last_change_slot = longint'(slot);
    outputs_before = outputs_now;

    if (outputs_on && !rst) begin
      logic [31:0] comp_ok;
      logic [31:0] link_ok;
      for (int p = 0; p < 32; p++) begin
        comp_ok[p] = port_comp[p] == sh_comp[p];
        link_ok[p] = port_link_up[p] == expected_link(p);
      end
      check("output", hold[0] == sh_hold[0] && hold[1] == sh_hold[1], "hold output");
      check("output", port_enable == sh_enable && port_feed == sh_feed && &comp_ok,
            "port configuration output");
      check("output", &link_ok, "port_link_up output");
      check("output", phy_rst_n == ~sh_phy_reset, "PHY reset lines");
      check("output", inject_arm == {sh_ecc[0] && sh_ecc[1], sh_ecc[0] && !sh_ecc[1]} &&
                      inject_word == sh_ecc[9:2] && inject_bit_a == sh_ecc[16:10] &&
                      inject_bit_b == sh_ecc[23:17] && inject_bit_b_en == sh_ecc[24],
            "ECC injection outputs");
      check("output", ingress_arm == {sh_ingress[0] && sh_ingress[1], sh_ingress[0] && !sh_ingress[1]} &&
                      ingress_index == sh_ingress[12:2] && ingress_bit_a == sh_ingress[18:13] &&
                      ingress_bit_b == sh_ingress[24:19] && ingress_bit_b_en == sh_ingress[25],
            "ingress injection outputs");
      check("output", desc_arm == {sh_desc[0] && sh_desc[1], sh_desc[0] && !sh_desc[1]} &&
                      desc_bit_a == sh_desc[7:2] && desc_bit_b == sh_desc[13:8] &&
                      desc_bit_b_en == sh_desc[14],
            "descriptor injection outputs");
      check("output", history_arm == port_arm(sh_history[5:0]) && tap_arm == port_arm(sh_tap),
            $sformatf("port injection arms %h %h, expected %h %h", history_arm, tap_arm,
                      port_arm(sh_history[5:0]), port_arm(sh_tap)));
      for (int p = 0; p < 32; p++)
        check("output", history_feed[p] == sh_history[6] && history_index[p] == sh_history[17:7] &&
                        history_bit_a[p] == sh_history[22:18] &&
                        history_bit_b[p] == sh_history[27:23] &&
                        history_bit_b_en[p] == sh_history[28],
              $sformatf("port %0d history injection fields", p));
      for (int b = 0; b < 2; b++)
        check("output", dut.cmd_read[b] == sh_mdio_cmd[b][31] &&
                        dut.cmd_phy[b] == sh_mdio_cmd[b][28:24] &&
                        dut.cmd_reg[b] == sh_mdio_cmd[b][20:16] &&
                        dut.cmd_wdata[b] == sh_mdio_cmd[b][15:0],
              "MDIO command outputs");
      check("epoch", epoch_target == {sh_target[1], sh_target[0]},
            $sformatf("epoch_target %h, expected %h", epoch_target, {sh_target[1], sh_target[0]}));
    end
    if (!rst_direct)
      check("epoch", direct_target == {2'b00, direct_target_ref},
            $sformatf("direct epoch_target %h, expected %h", direct_target, direct_target_ref));
    if (rst)
      check("por", phy_rst_n == '0, "PHY reset lines asserted in power-on reset");
  end

  // ==========================================================================
  // SPI host
  // ==========================================================================
  int frames = 0;

  // One frame of count bits. With pulse set, RESET_N falls at the last
  // rising SCK edge plus offset (ps) and stays low for width. With in_reset
  // set, RESET_N rises after CS_N has fallen, just ahead of the first SCK
  // cycle. A pushed write goes to the model unless RESET_N is low at one of
  // the eight tx_clk rising edges after its last SCK edge.
  task automatic spi_frame(input logic [63:0] bits, input int count, input bit pulse,
                           input int offset, input bit in_reset,
                           output logic [31:0] rdata, output longint last_slot,
                           input bit push = 1'b0, input logic [31:0] model_data = '0,
                           input time width = RESET_PULSE);
    time first_edge;
    bit  hit;
    time half;
    frames++;
    half = frames % 2 == 0 ? SCK_HALF : SCK_HALF + time'(2 * $urandom_range(999));
    if ($time % 2 == 0) #1;
    check("miso", spi_miso_oe == 1'b0, "MISO driven with CS_N high");
    spi_cs_n = 1'b0;
    if (in_reset) begin
      #(CS_SETUP / 2);
      reset_n = 1'b1;
      #(CS_SETUP / 2);
    end else begin
      #(CS_SETUP);
    end
    rdata     = '0;
    last_slot = 0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = bits[63 - i];
      if (pulse && i == count - 1)
        fork
          begin
            if (offset < 0) #(half - time'(-offset));
            else            #(half + time'(offset));
            reset_n = 1'b0;
            #(width);
            reset_n = 1'b1;
          end
        join_none
      #(half);
      spi_sck = 1'b1;
      if (i >= 24 && i < 32)
        check("miso", spi_miso == 1'b0, "MISO not zero in the turnaround");
      if (i >= 32)
        rdata = {rdata[30:0], spi_miso};
      if (i == 23)
        address_slot = longint'(slot);
      check("miso", spi_miso_oe == 1'b1, "MISO released with CS_N low");
      last_slot = longint'(slot);
      if (push && i == count - 1) begin
        hit        = 1'b0;
        first_edge = $time + 2 * TX_HALF - ($time - TX_HALF) % (2 * TX_HALF);
        for (int e = 0; e < 8; e++)
          if (pulse && first_edge + time'(e) * 2 * TX_HALF >= $time + time'(offset) &&
              first_edge + time'(e) * 2 * TX_HALF < $time + time'(offset) + width)
            hit = 1'b1;
        if (!hit)
          commits.push_back('{last_slot + LAG, bits[55:40], model_data});
      end
      #(half);
      spi_sck = 1'b0;
    end
    #(CS_HOLD);
    spi_cs_n = 1'b1;
    #(CS_IDLE);
  endtask

  // Write, with the commit slot handed to the reference model
  longint last_write_slot;
  longint address_slot;

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data,
                           input bit expect_commit = 1'b1, input logic [31:0] corrupt = '0);
    logic [31:0] unused;
    spi_frame({8'h02, addr, data ^ corrupt, 8'h00}, 56, 1'b0, 0, 1'b0, unused,
              last_write_slot, expect_commit, data);
  endtask

  // Read, checked against the reference value at its snapshot
  task automatic spi_read(input logic [15:0] addr, output logic [31:0] data,
                          input string group = "read");
    int     serial;
    longint unused;
    serial = read_serial;
    spi_frame({8'h03, addr, 40'd0}, 64, 1'b0, 0, 1'b0, data, unused);
    check(group, read_serial == serial + 1, $sformatf("read %h: no single bus read", addr));
    check(group, data == read_expect,
          $sformatf("read %h: got %h expected %h", addr, data, read_expect));
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Stimulus changes just after a rising edge, as a flop output would
  task automatic after_edge();
    @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  // PHY models
  // ==========================================================================
  // Each bus answers at PHY addresses 1..17 where present is set. BMSR bit 2
  // reads the link bit, other registers read what was last written.
  logic [16:0] phy_present [2];
  logic [16:0] phy_link [2];

  for (genvar b = 0; b < 2; b++) begin : g_phy
    logic        drive = 1'b0;
    logic        value = 1'b1;
    logic        line;
    int          ones  = 0;
    int          pos   = -1;
    logic [12:0] header;
    logic [15:0] data_out;
    logic [15:0] shift_in;
    logic [15:0] regs [32][32];
    bit          answer;
    bit          writing;
    int          frames_bad = 0;
    time         last_rise  = 0;
    time         mdc_period = 0;

    assign line       = mdio_oe[b] ? mdio_out[b] : (drive ? value : 1'b1);
    assign mdio_in[b] = line;

    initial
      for (int a = 0; a < 32; a++)
        for (int r = 0; r < 32; r++)
          regs[a][r] = 16'(a * 256 + r + 16'h1000 * b);

    always @(posedge mdc[b]) begin
      mdc_period = $time - last_rise;
      last_rise  = $time;
      if (pos < 0) begin
        if (line) begin
          ones++;
        end else begin
          if (ones >= 32) begin
            pos    = 32;
            header = '0;
          end
          ones = 0;
        end
      end else begin
        pos++;
        if (pos <= 45)
          header = {header[11:0], line};
        if (pos == 45) begin
          logic [4:0] phy;
          logic [4:0] register;
          phy      = header[9:5];
          register = header[4:0];
          answer   = 1'b0;
          writing  = 1'b0;
          if (!header[12] || header[11:10] == 2'b00 || header[11:10] == 2'b11) begin
            frames_bad++;
            pos = -1;
          end else if (header[11:10] == 2'b10) begin
            if (phy >= 1 && phy <= 17 && phy_present[b][phy - 1]) begin
              answer   = 1'b1;
              data_out = register == 5'd1 ? 16'h7849 | (16'(phy_link[b][phy - 1]) << 2)
                                          : regs[phy][register];
              if (fault == "mdio_link" && b == 0 && phy == 5'd5 && register == 5'd1)
                data_out[2] = !data_out[2];
              if (fault == "mdio_read" && register != 5'd1)
                data_out[0] = !data_out[0];
            end
          end else begin
            writing = phy >= 1 && phy <= 17 && phy_present[b][phy - 1];
          end
        end
        if (pos >= 46 && pos <= 63 && answer) begin
          if (pos == 46)      begin drive <= #(PHY_DELAY) 1'b1; value <= #(PHY_DELAY) 1'b0; end
          else if (pos < 63)  value <= #(PHY_DELAY) data_out[15 - (pos - 47)];
          else                drive <= #(PHY_DELAY) 1'b0;
        end
        if (pos == 46 && writing && line != 1'b1) frames_bad++;
        if (pos == 47 && writing && line != 1'b0) frames_bad++;
        if (pos >= 48 && pos <= 63)
          shift_in = {shift_in[14:0], line};
        if (pos == 63) begin
          if (writing)
            regs[header[9:5]][header[4:0]] = fault == "mdio_write" ? shift_in ^ 16'h1 : shift_in;
          pos    = -1;
          answer = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================
  longint      change_before;
  logic        toggle_before;

  task automatic power_on_reset(input int cycles);
    after_edge();
    rst        = 1'b1;
    rst_direct = 1'b1;
    wait_cycles(cycles - 1);
    after_edge();
    rst        = 1'b0;
    rst_direct = 1'b0;
    @(posedge clk);
  endtask

  // Every writable register, and a sample of read-only and unlisted ones
  task automatic test_registers();
    logic [15:0] rw_addr [$];
    logic [31:0] rw_mask [$];
    logic [31:0] data;
    logic [31:0] got;
    logic [15:0] fixed [$];
    $display("%0t test: register write and read", $time);
    rw_addr = '{16'h0003, 16'h0004, 16'h0005, 16'h0008, 16'h000A,
                16'h000C, 16'h000D, 16'h000E, 16'h000F};
    rw_mask = '{32'hFFFF_FFFF, 32'h01FF_FFFF, 32'h0000_FFFF, 32'h9F1F_FFFF, 32'h9F1F_FFFF,
                32'h1FFF_FFFF, 32'h03FF_FFFF, 32'h0000_7FFF, 32'h0000_003F};
    for (int p = 0; p < 32; p++) begin
      rw_addr.push_back(16'h0200 + 16'(8*p));
      rw_mask.push_back(32'h0000_FF03);
      rw_addr.push_back(16'h0200 + 16'(8*p) + 16'h4);
      rw_mask.push_back(32'h0000_0003);
    end
    foreach (rw_addr[i]) begin
      data = $urandom;
      if (rw_addr[i] inside {16'h0004, 16'h000C, 16'h000D, 16'h000E, 16'h000F}) data[0] = 1'b1;
      spi_write(rw_addr[i], data, 1'b1, (fault == "rw" && i == 7) ? 32'h100 : 32'h0);
      spi_read(rw_addr[i], got, "rw");
      check("rw", got == (data & rw_mask[i]),
            $sformatf("register %h: wrote %h read %h", rw_addr[i], data, got));
    end

    // LATENESS_MAX is cleared by any write
    for (int f = 0; f < 2; f++) begin
      spi_write(16'h010C + 16'(32*f), $urandom);
      spi_read(16'h010C + 16'(32*f), got, "rw");
      check("rw", got == 0, "LATENESS_MAX not cleared by a write");
    end

    // Read-only and unlisted addresses ignore writes
    fixed = '{16'h0000, 16'h0006, 16'h0009, 16'h0010, 16'h001C, 16'h00FF, 16'h0101,
              16'h010F, 16'h0111, 16'h0114, 16'h0115, 16'h011F, 16'h0133, 16'h0201,
              16'h0202, 16'h0205, 16'h0207, 16'h0303, 16'h8000, 16'hFFFF};
    foreach (fixed[i]) begin
      spi_write(fixed[i], $urandom);
      spi_read(fixed[i], got, "rw");
    end
    spi_read(16'h0000, got, "rw");
    check("rw", got == 32'h4D44_5201, "ID");

    // ECC arm cleared by the matching feed only
    spi_write(16'h0004, 32'h0000_0003);
    wait_cycles(20);
    @(negedge clk) inject_done = 2'b01;
    @(negedge clk) inject_done = 2'b00;
    wait_cycles(2);
    check("rw", inject_arm == 2'b10, "ECC arm cleared by the other feed");
    @(negedge clk) inject_done = 2'b10;
    @(negedge clk) inject_done = 2'b00;
    wait_cycles(2);
    check("rw", inject_arm == 2'b00, "ECC arm not cleared by its feed");
    spi_read(16'h0004, got, "rw");
    check("rw", got == 32'h0000_0002, "ECC_INJECT after use");
  endtask

  // HOLD writes clamp to 500..50,000
  task automatic test_clamp();
    logic [31:0] tries [$];
    logic [31:0] got;
    $display("%0t test: HOLD clamp", $time);
    tries = '{32'd0, 32'd1, 32'd499, 32'd500, 32'd501, 32'd25000, 32'd49999, 32'd50000,
              32'd50001, 32'd65535, 32'h0001_0000, 32'h0001_01F4, 32'hFFFF_FFFF};
    foreach (tries[i])
      for (int f = 0; f < 2; f++) begin
        spi_write(16'h0100 + 16'(32*f), tries[i], 1'b1,
                  (fault == "clamp" && i == 2 && f == 0) ? tries[i] ^ (tries[i] + 2) : 32'h0);
        spi_read(16'h0100 + 16'(32*f), got, "clamp");
        check("clamp", got == {16'd0, clamp(tries[i])},
              $sformatf("HOLD %0d: read %0d", tries[i], got));
        check("clamp", hold[f] == clamp(tries[i]), "hold output");
      end
  endtask

  // Counters under random events, read over SPI
  task automatic test_counters();
    logic [31:0] got;
    $display("%0t test: counters", $time);
    events_on = 1'b1;
    levels_on = 1'b1;
    wait_cycles(500);
    if (fault == "counter") begin
      @(negedge clk) ev_extra[4] = 1'b1;
      @(negedge clk) ev_extra[4] = 1'b0;
    end
    for (int e = 0; e < EVENTS; e++)
      spi_read(ev_addr[e], got, "counter");
    for (int i = 0; i < 60; i++) begin
      logic [15:0] a;
      case ($urandom_range(3))
        0:       a = ev_addr[$urandom_range(EVENTS - 1)];
        1:       a = 16'h0200 + 16'(8 * $urandom_range(31)) + 16'($urandom_range(7));
        2:       a = 16'h0100 + 16'(32 * $urandom_range(1)) + 16'($urandom_range(5'h1F));
        default: a = 16'($urandom_range(15));
      endcase
      spi_read(a, got, "counter");
    end

    // An event input that never stops keeps counting exactly
    spi_read(ev_addr[0], got, "counter");
    check("counter", got > 0, "rate-1 counter did not move");

    // Inputs sampled by the read. SLOT reads S(t) + 8 for the 24th SCK edge
    // at t, because reg_rd follows in slot S(t) + 6.
    for (int i = 0; i < 8; i++) begin
      #(time'($urandom_range(7999)));
      spi_read(16'h0002, got, "counter");
      check("counter", got == 32'(SLOT_BITS'(address_slot + 8)),
            $sformatf("SLOT read %0d, 24th SCK edge in slot %0d", got, address_slot));
    end
    spi_read(16'h0001, got, "counter");
  endtask

  // Counter reads at every alignment with the counter sweep. The bus
  // carries at most one read in 16 cycles, as the SPI slave guarantees.
  // Index i of the store is feed i/128 at offset (i/4)%32 where i%4 is 0,
  // else port i/8 at offset i%8 of its first block, OCTETS_SENT at offset 1.
  function automatic logic [15:0] counter_addr(input int index);
    logic [15:0] a;
    if (index % 4 == 0)
      a = 16'h0100 + 16'(32 * (index / 128)) + 16'((index / 4) % 32);
    else if (index % 8 == 1)
      a = 16'h0300 + 16'(4 * (index / 8)) + 16'h1;
    else
      a = 16'h0200 + 16'(8 * (index / 8)) + 16'(index % 8);
    return ev_of_addr.exists(int'(a)) ? a : 16'h0000;
  endfunction

  // Pending count width of each store index, from the event rates
  function automatic int store_width(input int index);
    int offset;
    if (counter_addr(index) == 16'h0000)
      return 0;
    offset = (index / 4) % 32;
    if (index % 4 == 0)
      return offset inside {1, 8, 9} ? 3 : offset inside {'h15, 'h16} ? 11 : 9;
    return index % 8 inside {2, 3, 5} ? 3 : 9;
  endfunction

  task automatic test_direct();
    $display("%0t test: counter store alignment", $time);
    events_on = 1'b1;

    // First pass after reset, reads ahead of and behind the sweep
    for (int round = 0; round < 40; round++) begin
      after_edge();
      rst_direct = 1'b1;
      wait_cycles(3);
      after_edge();
      rst_direct = 1'b0;
      wait_cycles($urandom_range(15));
      for (int i = 0; i < 6; i++) begin
        direct_read(ev_addr[$urandom_range(EVENTS - 1)]);
        wait_cycles(14 + $urandom_range(4));
      end
      wait_cycles(8);
    end

    // Steady state
    sweep_reads(3000, 40);
    wait_cycles(20);
  endtask

  // Reads every 16 cycles or up to spread more, half of them just ahead of
  // or behind the sweep
  task automatic sweep_reads(input int count, input int spread);
    logic [15:0] a;
    for (int i = 0; i < count; i++) begin
      a = 16'h0000;
      if (i % 2 == 0)
        a = counter_addr((int'(direct.sweep) + 256 + $urandom_range(8) - 4) % 256);
      if (a == 16'h0000)
        a = ev_addr[$urandom_range(EVENTS - 1)];
      direct_read(a);
      wait_cycles(14 + $urandom_range(spread));
    end
  endtask

  // The snapshot is taken at the end of the second cycle after reg_rd,
  // reg_rdata holds the low word from the seventh cycle and COUNTER_HIGH
  // the high word from the ninth
  task automatic direct_read(input logic [15:0] addr);
    after_edge();
    direct_rd   = 1'b1;
    direct_addr = addr;
    direct_reads.push_back('{cycle + 2, cycle + 9, addr, 64'd0});
    if (ev_of_addr.exists(int'(addr)))
      stall_cycle[cycle + 1] = 1'b1;
    after_edge();
    direct_rd = 1'b0;
  endtask

  // A read of the snapshot window or of a register with a given value. Its
  // read slot is the second cycle after reg_rd, the word is on reg_rdata
  // from the seventh, and a low-word read of a counter's snapshot has
  // latched COUNTER_HIGH by then.
  task automatic window_read(input logic [15:0] addr, input bit fixed = 1'b0,
                             input logic [31:0] expected = '0);
    after_edge();
    direct_rd   = 1'b1;
    direct_addr = addr;
    window_reads.push_back('{cycle + 2, cycle + 7, addr, fixed, expected, 1'b0, '0});
    after_edge();
    direct_rd = 1'b0;
  endtask

  // ==========================================================================
  // Upset counters, STATUS and injection registers
  // ==========================================================================
  // Raise one event or done line for a cycle, offset cycles after the cycle
  // whose closing edge commits the next write to address a
  task automatic drive_line(input string line, input int n, input logic level);
    case (line)
      "event":   ev_directed[n]  = level;
      "ingress": ingress_done[n] = level;
      "desc":    desc_done[n]    = level;
      "history": history_done[n] = level;
      "ecc":     inject_done[n]  = level;
      "commit":  ev_commit_tb[n]   = level;
      "flip":    commit_flip_tb[n] = level;
      "feed":    st_feed[n]        = level;
      default:   tap_done[n]     = level;
    endcase
  endtask

  task automatic pulse(input string line, input int n);
    @(negedge clk) drive_line(line, n, 1'b1);
    @(negedge clk) drive_line(line, n, 1'b0);
  endtask

  task automatic pulse_at_commit(input logic [15:0] a, input int offset, input string line,
                                 input int n);
    fork
      begin
        longint target;
        @(negedge clk);
        while (!(commits.size() > 0 && commits[commits.size() - 1].addr == a))
          @(negedge clk);
        target = commits[commits.size() - 1].slot - 1 + offset;
        while (SLOT_BITS'(slot) != SLOT_BITS'(target))
          @(negedge clk);
        drive_line(line, n, 1'b1);
        @(negedge clk) drive_line(line, n, 1'b0);
      end
    join_none
  endtask

  // STAGE, COMMIT and the commit events, with a direct CONFIG write and a
  // STAGE write in the slot in which an event writes CONFIG, and the port
  // sending around its event. The outputs are compared with the reference
  // every cycle.
  function automatic logic [31:0] config_word(input bit enable, input bit feed, input int comp);
    return {16'd0, 8'(comp), 6'd0, feed, enable};
  endfunction

  task automatic test_commit();
    logic [31:0] got;
    logic [31:0] stage [8];
    $display("%0t test: STAGE and the synchronized commit", $time);
    levels_on = 1'b0;
    @(negedge clk);
    st_sending = '0;
    st_feed    = '0;
    for (int p = 0; p < 32; p++)
      st_comp[p] = 8'(p);
    st_comp[0]  = 8'd100;
    st_comp[1]  = 8'd50;
    st_comp[3]  = 8'd20;
    st_comp[5]  = 8'd50;
    st_comp[6]  = 8'd25;
    st_comp[8]  = 8'd60;
    st_comp[9]  = 8'd30;
    st_comp[11] = 8'd40;

    // Port 0 enabled with a fall of 60, port 1 remapped with a rise, port 2
    // disabled, port 3 enabled as it stands and written directly in the slot
    // of its event, port 4 restaged in that slot, ports 5 and 6 enabled with
    // falls of 30 and 5 and written directly while the enable waits and in
    // its slot, port 7 not staged. Port 8 is remapped with a fall of 40 and
    // starts a frame 3 slots after its event, port 9 is remapped at its own
    // c, ports 10 and 12 are enabled with a fall of 3 one slot after they
    // sent a frame and with a fall of 4 long after, port 11 is remapped
    // while it sends until the next COMMIT is taken, and port 13 changes
    // feed in the slot of its event, which leaves it staged.
    spi_write(16'h0208, config_word(1, 0, 50));
    spi_write(16'h0210, config_word(1, 0, 64));
    spi_write(16'h0240, config_word(1, 0, 60));
    spi_write(16'h0248, config_word(1, 0, 30));
    spi_write(16'h0250, config_word(0, 0, 10));
    spi_write(16'h0258, config_word(1, 0, 40));
    spi_write(16'h0260, config_word(0, 0, 12));
    stage[0] = config_word(1, 0, 40);
    stage[1] = config_word(1, 1, 80);
    stage[2] = config_word(0, 0, 2);
    stage[3] = config_word(1, 0, 20);
    stage[4] = config_word(1, 1, 4);
    stage[5] = config_word(1, 0, 20);
    stage[6] = config_word(1, 0, 20);
    stage[7] = 32'd0;
    for (int p = 0; p < 7; p++)
      spi_write(16'h0300 + 16'(4*p), stage[p] | 32'hFFFF_00FC);
    spi_write(16'h0320, config_word(1, 1, 20));
    spi_write(16'h0324, config_word(1, 1, 30));
    spi_write(16'h0328, config_word(1, 0, 7));
    spi_write(16'h032C, config_word(1, 1, 40));
    spi_write(16'h0330, config_word(1, 0, 8));
    spi_write(16'h0334, config_word(1, 1, 8));
    for (int p = 0; p < 8; p++) begin
      spi_read(16'h0300 + 16'(4*p), got, "commit");
      check("commit", got == (p < 7 ? stage[p] | 32'h8000_0000 : 32'd0),
            $sformatf("STAGE %0d after its write: %h", p, got));
    end

    spi_write(16'h0012, 32'h1);
    spi_read(16'h0012, got, "commit");
    check("commit", got == 32'h1, "COMMIT not in progress after its write");

    // Events, each after the take
    pulse("commit", 0);
    pulse("commit", 1);
    pulse("commit", 2);
    pulse("commit", 2);
    pulse("commit", 7);
    pulse("commit", 9);
    pulse("commit", 12);
    pulse("commit", 8);
    @(negedge clk);
    @(negedge clk) st_sending[8] = 1'b1;
    st_sending[10] = 1'b1;
    repeat (20) @(negedge clk);
    st_sending[10] = 1'b0;
    drive_line("commit", 10, 1'b1);
    @(negedge clk) drive_line("commit", 10, 1'b0);
    repeat (60) @(negedge clk);
    st_sending[8] = 1'b0;
    pulse("commit", 11);
    @(negedge clk) st_sending[11] = 1'b1;
    pulse_at_commit(16'h0218, -1, "commit", 3);
    spi_write(16'h0218, config_word(0, 1, 99));
    pulse_at_commit(16'h0310, -1, "commit", 4);
    spi_write(16'h0310, config_word(1, 0, 9));
    pulse_at_commit(16'h0228, -5, "commit", 5);
    spi_write(16'h0228, config_word(0, 1, 77));
    pulse_at_commit(16'h0230, -6, "commit", 6);
    spi_write(16'h0230, config_word(0, 1, 66));
    @(negedge clk);
    st_feed[13]      = 1'b1;
    ev_commit_tb[13] = 1'b1;
    @(negedge clk);
    ev_commit_tb[13] = 1'b0;
    wait_cycles(20);
    check("commit", !sh_enable[6] && sh_feed[6] && sh_comp[6] == 8'd66 && !sh_waiting[5] &&
                    sh_feed[5] && sh_comp[5] == 8'd77 && sh_comp[3] == 8'd20 && sh_enable[0],
          $sformatf("reference commit outcome: port 0 %b %b %0d, 3 %0d, 5 %b %b %0d %b, 6 %b %b %0d",
                    sh_enable[0], sh_feed[0], sh_comp[0], sh_comp[3], sh_enable[5], sh_feed[5],
                    sh_comp[5], sh_waiting[5], sh_enable[6], sh_feed[6], sh_comp[6]));
    check("commit", sh_enable[8] && sh_enable[9] && sh_enable[10] && sh_waiting[11] && !sh_enable[11] &&
                    sh_enable[12],
          $sformatf("reference commit outcome: ports 8 to 12 enable %b waiting %b", sh_enable[12:8],
                    sh_waiting[12:8]));
    for (int p = 0; p < 13; p++)
      spi_read(16'h0300 + 16'(4*p), got, "commit");
    pulse("flip", 0);
    pulse("flip", 1);
    wait_cycles(8);
    spi_read(16'h0012, got, "commit");
    check("commit", got == 32'h0, "COMMIT still in progress after both flips and every event");
    spi_read(16'h0334, got, "commit");
    check("commit", got == (config_word(1, 1, 8) | 32'h8000_0000), $sformatf("STAGE 13 after its change of feed: %h", got));

    // The value staged in the slot of port 4's event goes with the next
    // commit, whose take cancels the enable that port 11 still waits for
    spi_write(16'h032C, config_word(0, 1, 40));
    spi_write(16'h0012, 32'h1);
    wait_cycles(4);
    st_sending[11] = 1'b0;
    pulse("commit", 4);
    pulse("flip", 0);
    pulse("flip", 1);
    wait_cycles(30);
    check("commit", !sh_waiting[11] && !sh_enable[11], "port 11 still waits for its enable after the next take");
    pulse("commit", 11);
    wait_cycles(8);
    spi_read(16'h0220, got, "commit");
    check("commit", got == config_word(1, 0, 9), "restaged port 4 not committed by the next commit");
    spi_read(16'h0310, got, "commit");
    spi_read(16'h0012, got, "commit");
  endtask

  task automatic wait_slot(input longint target);
    while (longint'(slot) < target)
      @(negedge clk);
    check("hold", longint'(slot) == target, $sformatf("slot %0d passed before the test reached it", target));
  endtask

  // Event hold after a COMMIT take. Ports 16 to 21 give an event in the
  // take slot and in each slot of the hold, which meets nothing, and their
  // own event later. Port 22 gives its event in the first slot after the
  // hold, port 23 in the slot of a change of feed, and port 24 changes feed
  // inside the hold and gives its event after it. Port 25 leaves every other
  // commit by a change of feed without an event, and its event in the next
  // commit meets that one. Port 26 is not staged. A COMMIT written while the
  // second one is in progress is refused and leaves the target as it was.
  // In the fourth the feeds flip early, and the commit must wait for the
  // events after the hold.
  task automatic test_event_hold();
    logic [31:0] got;
    longint      take;
    bit          leaves;
    int          own;
    $display("%0t test: event hold after a COMMIT take", $time);
    levels_on = 1'b0;
    events_on = 1'b0;

    // Commit left in progress by the commit test
    if (sh_busy) begin
      @(negedge clk) ev_commit_tb = '1;
      @(negedge clk) ev_commit_tb = '0;
      pulse("flip", 0);
      pulse("flip", 1);
      wait_cycles(8);
    end
    spi_read(16'h0012, got, "hold");
    check("hold", got == 32'h0, "COMMIT still in progress before the hold test");

    @(negedge clk);
    for (int p = 16; p < 27; p++) begin
      st_feed[p] = 1'b0;
      st_comp[p] = 8'(p);
    end
    for (int p = 16; p < 27; p++)
      spi_write(16'h0200 + 16'(8*p), config_word(1, 0, p));

    for (int round = 0; round < 5; round++) begin
      for (int p = 16; p < 26; p++)
        spi_write(16'h0300 + 16'(4*p), config_word(1, 0, p + 1 + round));

      // Events and changes of feed, in slots counted from the take
      own = round == 3 ? 600 : 20;
      for (int d = 0; d <= EVENT_HOLD; d++) begin
        pulse_at_commit(16'h0012, d, "commit", 16 + d);
        pulse_at_commit(16'h0012, own + 4 * d, "commit", 16 + d);
      end
      pulse_at_commit(16'h0012, EVENT_HOLD + 1, "commit", 22);
      pulse_at_commit(16'h0012, 8, "commit", 23);
      pulse_at_commit(16'h0012, 8, "feed", 23);
      pulse_at_commit(16'h0012, 2, "feed", 24);
      pulse_at_commit(16'h0012, 12, "commit", 24);
      leaves = round % 2 == 0;
      if (leaves)
        pulse_at_commit(16'h0012, 10, "feed", 25);
      else
        pulse_at_commit(16'h0012, EVENT_HOLD + 2, "commit", 25);
      pulse_at_commit(16'h0012, 3, "commit", 26);
      pulse_at_commit(16'h0012, EVENT_HOLD + 1, "commit", 26);
      spi_write(16'h0012, 32'h1);
      take = last_write_slot + LAG - 1;

      // Events of the take slot and the hold have met nothing
      wait_slot(take + 15);
      check("hold", port_enable[22] && port_comp[22] == 8'(23 + round),
            $sformatf("round %0d: event in the first slot after the hold not applied", round));
      for (int d = 0; d <= EVENT_HOLD; d++)
        check("hold", port_comp[16 + d] == 8'(16 + d),
              $sformatf("round %0d: event %0d slots after the take applied", round, d));

      if (round == 3) begin
        pulse("flip", 0);
        pulse("flip", 1);
        spi_read(16'h0012, got, "hold");
        check("hold", got == 32'h1, "COMMIT complete before the events after the hold");
      end
      if (round == 1) begin
        spi_write(16'h0012, 32'h1);
        spi_read(16'h0012, got, "hold");
        check("hold", got == 32'h3, $sformatf("COMMIT %h after a refused write", got));
        spi_write(16'h0012, 32'h2);
        spi_read(16'h0012, got, "hold");
        check("hold", got == 32'h1, $sformatf("COMMIT %h after the refused bit was cleared", got));
      end

      while (longint'(slot) < take + own + 40)
        @(negedge clk);
      if (round != 3) begin
        pulse("flip", 0);
        pulse("flip", 1);
      end
      wait_cycles(8);
      spi_read(16'h0012, got, "hold");
      check("hold", got == 32'h0, $sformatf("round %0d: COMMIT still in progress", round));

      // Outcome
      for (int p = 16; p < 27; p++) begin
        bit applied;
        applied = p < 23 || (p == 25 && !leaves);
        spi_read(16'h0200 + 16'(8*p), got, "hold");
        check("hold", got == config_word(1, 0, applied ? p + 1 + round : p),
              $sformatf("round %0d: port %0d CONFIG %h", round, p, got));
        spi_read(16'h0300 + 16'(4*p), got, "hold");
        check("hold", got[31] == (p < 26 && !applied),
              $sformatf("round %0d: port %0d STAGE %h", round, p, got));
      end
    end
  endtask

  // Every new counter takes a single event exactly once
  task automatic test_single();
    logic [31:0] got;
    int unsigned previous;
    $display("%0t test: single events", $time);
    events_on = 1'b0;
    wait_cycles(4);
    for (int e = FEED_NEW; e < EVENTS; e++) begin
      previous = count_main[e];
      pulse("event", e);
      if (fault == "single" && e == EVENTS - 2) begin
        @(negedge clk) ev_extra[e] = 1'b1;
        @(negedge clk) ev_extra[e] = 1'b0;
      end
      wait_cycles(2);
      spi_read(ev_addr[e], got, "single");
      check("single", got == previous + 1,
            $sformatf("counter %h after one event: %0d, before it %0d", ev_addr[e], got, previous));
    end
  endtask

  // A frame event adds its length to the octet counter beside its frame
  // counter, up to the longest frame
  task automatic test_octets();
    logic [31:0] got;
    logic [63:0] earlier [2];
    logic [10:0] lengths [$];
    $display("%0t test: octet counters", $time);
    events_on = 1'b0;
    wait_cycles(4);
    lengths = '{11'd64, 11'd1522, 11'd1000, 11'd1522, 11'd65};
    for (int f = 0; f < 2; f++)
      for (int kind = 0; kind < 2; kind++)
        foreach (lengths[i]) begin
          earlier[0] = count_main[64 + 11*f + 7*kind];
          earlier[1] = count_main[LENGTH_NEW + 2*f + kind];
          length_directed[f][kind] = lengths[i];
          pulse("event", 64 + 11*f + 7*kind);
          length_directed[f][kind] = 11'd64;
          wait_cycles(2);
          spi_read(ev_addr[64 + 11*f + 7*kind], got, "octets");
          check("octets", got == earlier[0] + 1, $sformatf("feed %0d kind %0d frame count %0d", f, kind, got));
          spi_read(ev_addr[LENGTH_NEW + 2*f + kind], got, "octets");
          check("octets", got == earlier[1] + 64'(lengths[i]),
                $sformatf("feed %0d kind %0d octets %0d after %0d", f, kind, got, earlier[1]));
        end
  endtask

  // Every counter takes events as often as it can, in every cycle or at the
  // frame rate with the shortest frames, while the direct bus reads as often
  // as the slave can, so that each pending count waits a whole sweep and the
  // reads in between
  task automatic test_burst();
    logic [31:0] got;
    int          rates [EVENTS];
    $display("%0t test: event bursts", $time);
    rates = ev_rate;
    foreach (ev_rate[e])
      ev_rate[e] = fault == "burst" ? 128 : 256;
    events_on      = 1'b1;
    short_releases = 1'b1;
    sweep_reads(200, 0);
    short_releases = 1'b0;
    for (int i = 0; i < 24; i++)
      spi_read(ev_addr[FEED_NEW + $urandom_range(EVENTS - 1 - FEED_NEW)], got, "burst");
    events_on = 1'b0;
    wait_cycles(20);
    for (int e = FEED_NEW; e < EVENTS; e += 5)
      spi_read(ev_addr[e], got, "burst");
    ev_rate = rates;
  endtask

  // STATUS bit 3: set by any port's launch error, cleared by a write of 1
  task automatic test_status();
    logic [31:0] got;
    int          p;
    $display("%0t test: STATUS launch flag", $time);
    events_on = 1'b0;
    spi_write(16'h0001, 32'h0000_0008);
    spi_read(16'h0001, got, "status");
    check("status", got[3] == 1'b0, "STATUS bit 3 not cleared by a write of 1");

    for (int port = 0; port < 32; port++) begin
      pulse("event", PORT_NEW + 3*port);
      wait_cycles(2);
      spi_read(16'h0001, got, "status");
      check("status", got[3] == 1'b1, $sformatf("launch error of port %0d did not set bit 3", port));
      spi_write(16'h0001, 32'hFFFF_FFF7);
      spi_read(16'h0001, got, "status");
      check("status", got[3] == 1'b1, "STATUS bit 3 cleared by a write of 0");
      spi_write(16'h0001, 32'h0000_0008);
      spi_read(16'h0001, got, "status");
      check("status", got[3] == 1'b0, "STATUS bit 3 not cleared by a write of 1");
    end

    // A launch error in the commit cycle of the clearing write, one cycle
    // before and one after
    for (int offset = -1; offset <= 1; offset++) begin
      p = $urandom_range(31);
      pulse_at_commit(16'h0001, offset, "event", PORT_NEW + 3*p);
      spi_write(16'h0001, 32'h0000_0008);
      wait_cycles(4);
      spi_read(16'h0001, got, "status");
      check("status", got[3] == (offset >= 0),
            $sformatf("launch error %0d cycles from the clearing commit: bit 3 reads %0d",
                      offset, got[3]));
      spi_write(16'h0001, 32'h0000_0008);
    end
  endtask

  // Injection arms: each held until its own unit's done pulse
  task automatic test_inject();
    logic [31:0] got, d;
    logic [15:0] a;
    int          q;
    $display("%0t test: injection arms", $time);
    events_on = 1'b0;

    // Feed-addressed
    for (int r = 0; r < 2; r++)
      for (int f = 0; f < 2; f++) begin
        a = r == 0 ? 16'h000D : 16'h000E;
        d = $urandom;
        d[1:0] = {1'(f), 1'b1};
        spi_write(a, d);
        wait_cycles(LAG + 4);
        got = 32'(r == 0 ? ingress_arm : desc_arm);
        check("inject", got == 32'd1 << f, $sformatf("register %h feed %0d: arms %b", a, f, got[1:0]));
        pulse(r == 0 ? "ingress" : "desc", 1 - f);
        wait_cycles(2);
        got = 32'(r == 0 ? ingress_arm : desc_arm);
        check("inject", got == 32'd1 << f, $sformatf("register %h: arm cleared by the other feed", a));
        spi_read(a, got, "inject");
        check("inject", got[0], $sformatf("register %h: arm bit clear before done", a));
        pulse(r == 0 ? "ingress" : "desc", f);
        wait_cycles(2);
        got = 32'(r == 0 ? ingress_arm : desc_arm);
        check("inject", got == 0, $sformatf("register %h: arm not cleared by its feed", a));
        spi_read(a, got, "inject");
        check("inject", !got[0], $sformatf("register %h: arm bit set after done", a));
      end

    // Port-addressed, every port, with a done pulse from another port first
    for (int p = 0; p < 32; p++)
      for (int r = 0; r < 2; r++) begin
        a = r == 0 ? 16'h000C : 16'h000F;
        d = $urandom;
        d[5:0] = {5'(p), 1'b1};
        spi_write(a, d);
        wait_cycles(LAG + 4);
        got = r == 0 ? history_arm : tap_arm;
        check("port_arm", got == 32'd1 << p,
              $sformatf("register %h for port %0d armed ports %h", a, p, got));
        q = (p + 1 + $urandom_range(30)) % 32;
        pulse(r == 0 ? "history" : "tap", q);
        wait_cycles(2);
        got = r == 0 ? history_arm : tap_arm;
        check("port_arm", got == 32'd1 << p,
              $sformatf("register %h: port %0d arm cleared by port %0d", a, p, q));
        spi_read(a, got, "port_arm");
        check("port_arm", got[0], $sformatf("register %h: arm bit clear before done", a));
        pulse(r == 0 ? "history" : "tap", p);
        wait_cycles(2);
        got = r == 0 ? history_arm : tap_arm;
        check("port_arm", got == 0, $sformatf("register %h: port %0d arm not cleared", a, p));
        spi_read(a, got, "port_arm");
        check("port_arm", !got[0], $sformatf("register %h: arm bit set after done", a));
      end

    // A second write replaces the first, a write of 0 disarms
    for (int r = 0; r < 2; r++) begin
      a = r == 0 ? 16'h000C : 16'h000F;
      spi_write(a, {26'd0, 5'd3, 1'b1});
      spi_write(a, {26'd0, 5'd9, 1'b1});
      wait_cycles(LAG + 4);
      got = r == 0 ? history_arm : tap_arm;
      check("port_arm", got == 32'd1 << 9, $sformatf("register %h: second write armed %h", a, got));
      spi_write(a, 32'd0);
      wait_cycles(LAG + 4);
      got = r == 0 ? history_arm : tap_arm;
      check("port_arm", got == 0, $sformatf("register %h: write of 0 left %h", a, got));
    end

    // A done pulse in the commit cycle of a write: the write wins
    for (int r = 0; r < 2; r++) begin
      a = r == 0 ? 16'h000C : 16'h000F;
      spi_write(a, {26'd0, 5'd20, 1'b1});
      pulse_at_commit(a, 0, r == 0 ? "history" : "tap", 20);
      spi_write(a, {26'd0, 5'd20, 1'b1});
      wait_cycles(LAG + 4);
      got = r == 0 ? history_arm : tap_arm;
      check("port_arm", got == 32'd1 << 20, $sformatf("register %h: rearm lost to a done pulse", a));
      pulse_at_commit(a, 0, r == 0 ? "history" : "tap", 20);
      spi_write(a, {26'd0, 5'd21, 1'b1});
      wait_cycles(LAG + 4);
      got = r == 0 ? history_arm : tap_arm;
      check("port_arm", got == 32'd1 << 21, $sformatf("register %h: moved arm %h", a, got));
      pulse(r == 0 ? "history" : "tap", 21);
    end

    // A done pulse within the unit's hold after a write belongs to the arm
    // taken before the write and leaves the new arm set, one slot later it
    // clears the new arm
    foreach (INJECT_ADDR[k])
      for (int offset = 1; offset <= INJECT_HOLD[k] + 1; offset++) begin
        string line;
        int    n;
        line = k == 0 ? "ecc" : k == 1 ? "ingress" : k == 2 ? "desc" : k == 3 ? "history" : "tap";
        n    = k < 3 ? 1 : 7;
        a    = INJECT_ADDR[k];
        d    = k < 3 ? 32'h0000_0003 : {26'd0, 5'd7, 1'b1};
        spi_write(a, d);
        wait_cycles(LAG + 4);
        pulse_at_commit(a, offset, line, n);
        spi_write(a, d);
        wait_cycles(LAG + 8);
        spi_read(a, got, "rearm");
        check("rearm", got[0] == (offset <= INJECT_HOLD[k]),
              $sformatf("register %h: done pulse %0d slots after the write's commit slot leaves arm bit %0d",
                        a, offset - 1, got[0]));
        spi_write(a, 32'd0);
        wait_cycles(LAG + 4);
      end

    // Random writes and done pulses, against the model every cycle
    done_random = 1'b1;
    for (int i = 0; i < 120; i++) begin
      a = 16'h000C + 16'($urandom_range(3));
      d = $urandom;
      d[0] = $urandom_range(3) != 0;
      spi_write(a, d);
      if (i % 3 == 0)
        spi_read(a, got, "inject");
      wait_cycles($urandom_range(40));
    end
    done_random = 1'b0;
    wait_cycles(4);
  endtask

  // Random done pulses, mostly from the unit that holds an arm
  bit done_random = 1'b0;

  always @(negedge clk) begin
    if (done_random && $urandom_range(15) == 0) begin
      int n;
      case ($urandom_range(3))
        0:       begin n = $urandom_range(1) == 0 ? int'(sh_ingress[1]) : $urandom_range(1);
                       ingress_done[n] = 1'b1; end
        1:       begin n = $urandom_range(1) == 0 ? int'(sh_desc[1]) : $urandom_range(1);
                       desc_done[n] = 1'b1; end
        2:       begin n = $urandom_range(1) == 0 ? int'(sh_history[5:1]) : $urandom_range(31);
                       history_done[n] = 1'b1; end
        default: begin n = $urandom_range(1) == 0 ? int'(sh_tap[5:1]) : $urandom_range(31);
                       tap_done[n] = 1'b1; end
      endcase
    end else if (done_random) begin
      ingress_done = '0;
      desc_done    = '0;
      history_done = '0;
      tap_done     = '0;
    end
  end

  // LATENESS_SUM_LO latches the high half for LATENESS_SUM_HI
  task automatic test_latch();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] again;
    logic [31:0] got;
    $display("%0t test: lateness sum latch", $time);
    events_on     = 1'b1;
    late_max_bits = 24;
    ev_rate[64 + 8]      = 200;
    ev_rate[64 + 11 + 8] = 200;
    for (int f = 0; f < 2; f++) begin
      for (int i = 0; i < 4; i++) begin
        wait_cycles(2000 + $urandom_range(2000));
        if (fault == "latch" && f == 1 && i == 2) begin
          @(negedge clk) late_extra[1] = 24'd1;
          repeat (400) @(negedge clk);
          late_extra[1] = 24'd0;
        end
        spi_read(16'h010A + 16'(32*f), low, "latch");
        wait_cycles(80000);
        spi_read(16'h010B + 16'(32*f), high, "latch");
        spi_read(16'h010B + 16'(32*f), again, "latch");
        check("latch", high == again, "LATENESS_SUM_HI changed without a LO read");
        check("latch", sum_ref[f][63:32] != high || i == 0,
              "sum high half did not move past the latch");
        spi_read(16'h010C + 16'(32*f), got, "latch");
      end
      check("latch", high != 0, "lateness sum never passed 2^32");
      spi_write(16'h010C + 16'(32*f), 32'd0);
      spi_read(16'h010C + 16'(32*f), got, "latch");
    end
  endtask

  // The 64-bit lateness sum is preloaded below the carry into bit 32, into
  // bit 48 and below its wrap, and each boundary is crossed between a LO
  // and a HI read. HI and COUNTER_HIGH must hold the high word of the sum
  // that the LO read returned.
  task automatic test_carry();
    logic [63:0] start [2];
    logic [63:0] offset;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] latched;
    int          rates [EVENTS];
    $display("%0t test: lateness sum carry", $time);
    rates         = ev_rate;
    events_on     = 1'b0;
    late_max_bits = 12;
    foreach (ev_rate[e])
      ev_rate[e] = 0;
    wait_cycles(4);

    for (int round = 0; round < 4; round++) begin
      start[0] = round % 2 == 0 ? 64'h0000_0000_FFFF_F000 : 64'hFFFF_FFFF_FFFF_F000;
      start[1] = round % 2 == 0 ? 64'hFFFF_FFFF_FFFF_F000 : 64'h0000_FFFF_FFFF_F000;
      start[0] = start[0] + 64'($urandom_range(2047));
      start[1] = start[1] + 64'($urandom_range(2047));
      offset   = fault == "carry" && round == 2 ? 64'h0000_0001_0000_0001 : 64'd0;

      // Preload with no event in flight
      @(negedge clk);
      dut.registers.lateness_sum = {start[1], start[0] ^ offset};
      sum_ref[0] = start[0];
      sum_ref[1] = start[1];

      for (int f = 0; f < 2; f++) begin
        spi_read(16'h010A + 16'(32*f), low, "carry");
        check("carry", low == start[f][31:0], $sformatf("feed %0d LO %h after preload", f, low));

        // Cross the boundary with late frames of this feed only, then read HI
        ev_rate[64 + 11*f + 8] = 256;
        events_on = 1'b1;
        while (sum_ref[f][63:32] == start[f][63:32])
          @(negedge clk);
        events_on = 1'b0;
        ev_rate[64 + 11*f + 8] = 0;
        wait_cycles(4);
        spi_read(16'h010B + 16'(32*f), high, "carry");
        spi_read(16'h0013, latched, "carry");
        check("carry", high == start[f][63:32] && latched == high,
              $sformatf("feed %0d HI %h COUNTER_HIGH %h after the carry, LO read of %h", f, high,
                        latched, start[f]));
        check("carry", {high, low} == low_read_sum[f],
              $sformatf("feed %0d HI:LO %h:%h, sum at the LO read %h", f, high, low,
                        low_read_sum[f]));

        // Both halves of the new sum
        spi_read(16'h010A + 16'(32*f), low, "carry");
        spi_read(16'h010B + 16'(32*f), high, "carry");
        check("carry", {high, low} == sum_ref[f] && high == start[f][63:32] + 32'd1,
              $sformatf("feed %0d HI:LO %h:%h, sum %h", f, high, low, sum_ref[f]));
      end
    end

    ev_rate       = rates;
    late_max_bits = 24;
  endtask

  // ==========================================================================
  // 64-bit counters
  // ==========================================================================
  // Store index of a counter address
  function automatic int store_index(input logic [15:0] a);
    if (a[9:8] == 2'b01) return int'({a[5], a[4:0], 2'b00});
    if (a[9:8] == 2'b10) return int'(a[7:0]);
    return int'({a[6:2], 3'b001});
  endfunction

  // Sets a counter of one register file by changing its live word in block
  // RAM, while the sweep is far from its index, so that no write-back of the
  // old word is in flight
  task automatic preload(input bit main, input int e, input logic [63:0] value);
    int          index;
    int          ahead;
    logic [71:0] word;
    logic [63:0] delta;
    index = store_index(ev_addr[e]);
    do begin
      @(negedge clk);
      ahead = (index - int'(main ? dut.registers.sweep : direct.sweep) + 256) % 256;
    end while (ahead < 16 || ahead > 200 || (main ? dut.registers.first_pass : direct.first_pass));
    if (main) begin
      delta = value - count_main[e];
      word  = {dut.registers.live_high.block.word[2*index + 1],
               dut.registers.live_high.block.word[2*index],
               dut.registers.live_low.block.word[2*index + 1],
               dut.registers.live_low.block.word[2*index]};
    end else begin
      delta = value - count_direct[e];
      word  = {direct.live_high.block.word[2*index + 1],
               direct.live_high.block.word[2*index],
               direct.live_low.block.word[2*index + 1],
               direct.live_low.block.word[2*index]};
    end
    {word[67:36], word[31:0]} = {word[67:36], word[31:0]} + delta;
    if (main) begin
      {dut.registers.live_high.block.word[2*index + 1],
       dut.registers.live_high.block.word[2*index],
       dut.registers.live_low.block.word[2*index + 1],
       dut.registers.live_low.block.word[2*index]} = word;
      count_main[e] = value;
    end else begin
      {direct.live_high.block.word[2*index + 1],
       direct.live_high.block.word[2*index],
       direct.live_low.block.word[2*index + 1],
       direct.live_low.block.word[2*index]} = word;
      count_direct[e] = value;
    end
  endtask

  // Counters of each kind are preloaded below the carry into bit 32 and
  // below the wrap at 2^64 and counted across. Every SPI read is checked
  // against the reference, COUNTER_HIGH included: LO then COUNTER_HIGH, with
  // another counter read or with plain reads in between, and a read cut by
  // CS_N after its 24th SCK edge. The direct bus checks both words of every
  // read.
  function automatic int event_of(input int e);
    if (e < LENGTH_NEW)
      return e;
    return 64 + 11 * ((e - LENGTH_NEW) / 2) + 7 * ((e - LENGTH_NEW) % 2);
  endfunction

  function automatic bit past(input logic [63:0] count, input logic [63:0] limit);
    return count - limit < 64'h4000_0000_0000_0000;
  endfunction

  task automatic test_store();
    int          chosen [$];
    int          rates [EVENTS];
    logic [31:0] got;
    logic [31:0] unused;
    longint      last;
    logic [63:0] limit;
    bit          crossed;
    $display("%0t test: 64-bit counters", $time);
    rates = ev_rate;
    foreach (ev_rate[e])
      ev_rate[e] = 0;
    events_on = 1'b0;
    chosen = '{2, 64 + 11 + 7, FEED_NEW + 1, PORT_NEW + 3*7 + 1, OCTET_NEW + 9, OCTET_NEW + 31,
               LENGTH_NEW, LENGTH_NEW + 3};

    for (int round = 0; round < 4; round++) begin
      limit = round % 2 == 0 ? 64'h0000_0001_0000_0000 : 64'h0;
      foreach (chosen[i]) begin
        logic [63:0] value;
        value = limit - 64'(frame_event(event_of(chosen[i])) ? $urandom_range(8, 30)
                                                             : $urandom_range(1500, 4000));
        preload(1'b1, chosen[i], value);
        preload(1'b0, chosen[i], value);
        ev_rate[event_of(chosen[i])] = 256;
      end

      // Count across the boundary, reading as it goes
      events_on = 1'b1;
      crossed   = 1'b0;
      for (int k = 0; k < 400 && !crossed; k++) begin
        spi_read(ev_addr[chosen[$urandom_range(chosen.size() - 1)]], got, "store");
        case (k % 3)
          0: spi_read(ev_addr[chosen[$urandom_range(chosen.size() - 1)]], got, "store");
          1: begin
               spi_read(16'h0003, got, "store");
               spi_read(16'h010B, got, "store");
             end
          default: ;
        endcase
        spi_read(16'h0013, got, "store");
        direct_read(ev_addr[chosen[$urandom_range(chosen.size() - 1)]]);
        crossed = 1'b1;
        foreach (chosen[i])
          crossed &= past(count_main[chosen[i]], limit);
      end
      events_on = 1'b0;
      wait_cycles(8);

      foreach (chosen[i]) begin
        spi_read(ev_addr[chosen[i]], got, "store");
        spi_read(16'h0013, got, "store");
        check("store", got == 32'(limit >> 32) && past(count_main[chosen[i]], limit),
              $sformatf("counter %h: COUNTER_HIGH %h, count %h, boundary %h not crossed",
                        ev_addr[chosen[i]], got, count_main[chosen[i]], limit));
        direct_read(ev_addr[chosen[i]]);
        wait_cycles(20);
      end

      // A read cut after its address still latches its high word
      if (round == 0) begin
        spi_read(ev_addr[1], got, "store");
        spi_frame({8'h03, ev_addr[chosen[0]], 40'd0}, 28, 1'b0, 0, 1'b0, unused, last);
        spi_read(16'h0013, got, "store");
        check("store", got == 32'd1, $sformatf("COUNTER_HIGH %h after a cut read", got));
      end

      foreach (ev_rate[e])
        ev_rate[e] = 0;
    end
    ev_rate = rates;
  endtask

  // A direct read j cycles behind the sweep's visit of a word whose visit
  // carries into the high half, for j = 1 to 4, so that both halves come
  // from the forward
  task automatic test_forward_carry();
    int index;
    int e;
    $display("%0t test: forward of a carry", $time);
    events_on = 1'b0;
    for (int round = 0; round < 8; round++)
      for (int j = 1; j <= 4; j++) begin
        e     = round % 2 == 0 ? FEED_NEW + 1 : OCTET_NEW + 3 + round;
        index = store_index(ev_addr[e]);
        preload(1'b0, e, 64'h0000_0000_FFFF_FFFF + 64'(round / 2) * 64'h1_0000_0000);
        pulse("event", e);
        do
          after_edge();
        while (int'(direct.sweep) != (index + j - 1) % 256);
        direct_rd   = 1'b1;
        direct_addr = ev_addr[e];
        direct_reads.push_back('{cycle + 2, cycle + 9, ev_addr[e], 64'd0});
        after_edge();
        direct_rd = 1'b0;
        wait_cycles(16);
      end
  endtask

  // A write lands exactly WRITE_COMMIT_LAG slots after its last SCK edge
  task automatic test_lag();
    $display("%0t test: write commit lag", $time);
    events_on = 1'b0;
    for (int i = 0; i < 80; i++) begin
      logic [15:0] a;
      logic [31:0] d;
      #(time'($urandom_range(7999)));
      case (i % 10)
        0:       begin a = 16'h0200 + 16'(8 * (i % 32)); d = {16'd0, sh_comp[i % 32] + 8'd1, 8'd1}; end
        1:       begin a = 16'h0100 + 16'(32 * (i % 2)); d = 32'd600 + 32'(i); end
        2:       begin a = 16'h0005;                     d = 32'(i + 1); end
        3:       begin a = 16'h0204 + 16'(8 * (i % 32)); d = port_link_up[i % 32] ? 32'd1 : 32'd2; end
        4:       begin a = 16'h0004;                     d = 32'(i << 2); end
        5:       begin a = 16'h000C;                     d = {3'd0, 23'(i), 5'(i), 1'b1}; end
        6:       begin a = 16'h000D;                     d = 32'(i << 2) | 32'(i % 2); end
        7:       begin a = 16'h000E;                     d = 32'(i << 2) | 32'(i % 2); end
        8:       begin a = 16'h000F;                     d = {26'd0, 5'(i), 1'b1}; end
        default: begin a = 16'h0200 + 16'(8 * (i % 32)); d = {16'd0, sh_comp[i % 32], 8'(~sh_enable[i % 32])}; end
      endcase
      change_before = last_change_slot;
      spi_write(a, d);
      wait_cycles(LAG + 8);
      check("lag", last_change_slot != change_before, $sformatf("write %h: no output change", a));
      check("lag", last_change_slot == last_write_slot + LAG,
            $sformatf("write %h: output changed in slot %0d, last SCK edge in slot %0d",
                      a, last_change_slot, last_write_slot));
    end
    spi_write(16'h0005, 32'd0);
    wait_cycles(20);
  endtask

  // RESET_N near the start of a frame and around the last SCK edge
  task automatic test_host_reset();
    logic [31:0] got;
    logic [31:0] unused;
    longint      last;
    $display("%0t test: host reset", $time);
    events_on = 1'b0;

    // CS_N falls in reset, the write starts in the first SCK cycle after release
    for (int i = 0; i < 8; i++) begin
      reset_n = 1'b0;
      #(RESET_PULSE + time'(2 * $urandom_range(4999)));
      if (fault == "reset_early") begin
        reset_n = 1'b1;
        #(RESET_GAP);
        spi_frame({8'h02, 16'h0003, 32'hDEAD_0000 + 32'(i), 8'h00}, 56, 1'b0, 0, 1'b0,
                  unused, last);
      end else begin
        spi_frame({8'h02, 16'h0003, 32'hDEAD_0000 + 32'(i), 8'h00}, 56, 1'b0, 0, 1'b1,
                  unused, last);
      end
      wait_cycles(LAG + 8);
      spi_read(16'h0003, got, "reset_early");
      check("reset_early", got == sh_scratch && got != 32'hDEAD_0000 + 32'(i),
            "write whose CS_N fell in reset was taken");
      #(RESET_GAP);

      // Released with CS_N high, CS_N falls 100 ns later: taken
      reset_n = 1'b0;
      #(RESET_PULSE);
      reset_n = 1'b1;
      #(RESET_GAP);
      spi_write(16'h0003, 32'hBEEF_0000 + 32'(i));
      wait_cycles(LAG + 8);
      spi_read(16'h0003, got, "reset_early");
      check("reset_early", got == 32'hBEEF_0000 + 32'(i), "write after a reset release was lost");
    end

    // RESET_N falls later, inside the check window or just past it. Every
    // other pulse is shorter than the interface minimum, so that each cycle
    // of the window is seen to count on its own.
    for (int i = 0; i < 60; i++) begin
      int          offset;
      logic [31:0] d;
      time         width;
      offset = 1 + 2 * $urandom_range(50000);
      d      = $urandom;
      width  = i % 2 == 0 ? RESET_PULSE : time'(20000 + 2 * $urandom_range(5000));
      #(time'($urandom_range(7999)));
      toggle_before = dut.spi.write_toggle;
      spi_frame({8'h02, 16'h0003, d, 8'h00}, 56, 1'b1, offset, 1'b0, unused, last, 1'b1, d,
                width);
      #(RESET_PULSE + RESET_GAP);
      wait_cycles(LAG + 8);
      if (sh_scratch == d) reached["write after RESET_N window"]++;
      else                 reached["write with RESET_N in window"]++;
      spi_read(16'h0003, got, "reset_window");
      check("reset_window", dut.spi.write_toggle != toggle_before, "write toggle did not flip");
    end

    // RESET_N falls 1 ns before, at, and 1 ns after the last SCK edge
    for (int i = 0; i < 24; i++) begin
      int          offset;
      logic [15:0] a;
      logic [31:0] d;
      offset = 1000 * (i % 3) - 1000;
      #(time'($urandom_range(7999)));
      case ((i / 3) % 4)
        0:       begin a = 16'h0003;                     d = $urandom; end
        1:       begin a = 16'h0200 + 16'(8 * (i % 32)); d = {16'd0, 8'($urandom), 8'h03}; end
        2:       begin a = 16'h0100 + 16'(32 * (i % 2)); d = 32'd700 + 32'(i); end
        default: begin a = 16'h0204 + 16'(8 * (i % 32)); d = 32'd2 - 32'(sh_force[i % 32] == 2); end
      endcase
      change_before = last_change_slot;
      toggle_before = dut.spi.write_toggle;
      if (fault == "reset_edge" && i == 4)
        spi_frame({8'h02, a, d, 8'h00}, 56, 1'b0, 0, 1'b0, unused, last);
      else
        spi_frame({8'h02, a, d, 8'h00}, 56, 1'b1, offset, 1'b0, unused, last);
      if (dut.spi.write_toggle == toggle_before)
        reached["write cut before its last edge"]++;
      else
        reached["write toggle flipped under reset"]++;
      #(RESET_PULSE + RESET_GAP);
      wait_cycles(LAG + 8);
      check("reset_edge", last_change_slot == change_before,
            $sformatf("write %h with RESET_N at %0d ps changed an output", a, offset));
      spi_read(a, got, "reset_edge");
      check("reset_edge", got == ref_value(a, 1'b1),
            $sformatf("write %h with RESET_N at %0d ps changed the register", a, offset));

      // The next write goes through
      spi_write(16'h0003, 32'(i));
      wait_cycles(LAG + 8);
      spi_read(16'h0003, got, "reset_edge");
      check("reset_edge", got == 32'(i), "write after a reset pulse was lost");
    end
  endtask

  // CS_N falls from 30 ns before to 60 ns after RESET_N rises. Every frame
  // is taken whole or ignored, and a read returns the register or zero.
  task automatic test_arming();
    logic [31:0] got, previous, d, unused;
    logic [1:0]  toggles;
    logic [15:0] a;
    longint      last;
    int          lead;
    $display("%0t test: arming", $time);
    events_on = 1'b0;

    for (int i = 0; i < 160; i++) begin
      lead     = 2 * $urandom_range(45000) - 29999;
      previous = sh_scratch;
      d        = $urandom;
      if (fault == "arm_cover" || (fault inside {"arm_write", "arm_read"} && i inside {10, 11}))
        lead = 60001;
      reset_n = 1'b0;
      #(RESET_PULSE + time'($urandom_range(7999)));
      if (lead >= 0) begin
        reset_n = 1'b1;
        #(time'(lead));
      end else begin
        fork
          begin
            #(time'(-lead));
            reset_n = 1'b1;
          end
        join_none
      end
      if (i % 2 == 0) begin
        spi_frame({8'h02, 16'h0003, d ^ (fault == "arm_write" && i == 10 ? 32'h100 : 32'h0), 8'h00},
                  56, 1'b0, 0, 1'b0, unused, last);
        #(RESET_GAP);
        wait_cycles(LAG + 8);
        spi_frame({8'h03, 16'h0003, 40'd0}, 64, 1'b0, 0, 1'b0, got, last);
        check("arming", got == previous || got == d,
              $sformatf("write with CS_N %0d ps after RESET_N rose: scratch %h, previous %h, written %h",
                        lead, got, previous, d));
        if (got == d && d != previous) reached["arming: write taken"]++;
        else if (got == previous)      reached["arming: write ignored"]++;
        sh_scratch = got;
      end else begin
        spi_frame({8'h03, fault == "arm_read" && i == 11 ? 16'h0003 : 16'h0000, 40'd0}, 64, 1'b0,
                  0, 1'b0, got, last);
        check("arming", got == 32'h4D44_5201 || got == 0,
              $sformatf("read with CS_N %0d ps after RESET_N rose: %h", lead, got));
        if (got == 0) reached["arming: read ignored"]++;
        else          reached["arming: read taken"]++;
      end
      #(RESET_GAP);
    end

    // Frames that lose their first k SCK edges to a late arm decode as
    // neither a write nor a read
    for (int i = 0; i < 96; i++) begin
      int k;
      k = 1 + i % 6;
      if (fault == "arm" && i == 40)
        k = 0;
      case ((i / 6) % 4)
        0:       a = 16'h0003;
        1:       a = 16'h0200 + 16'($urandom_range(255));
        2:       a = 16'h0100 + 16'($urandom_range(63));
        default: a = 16'($urandom_range(11));
      endcase
      d       = $urandom;
      toggles = {dut.spi.write_toggle, dut.spi.read_toggle};
      if (k > 0)
        force dut.spi.armed = 1'b0;
      fork
        begin
          repeat (k) @(posedge spi_sck);
          #(SCK_HALF / 2);
          release dut.spi.armed;
        end
      join_none
      if (i % 2 == 0)
        spi_frame({8'h02, a, d, 8'h00}, 56, 1'b0, 0, 1'b0, got, last);
      else
        spi_frame({8'h03, a, 40'd0}, 64, 1'b0, 0, 1'b0, got, last);
      wait_cycles(LAG + 8);
      check("arming", {dut.spi.write_toggle, dut.spi.read_toggle} == toggles && got == 0,
            $sformatf("%s of %h with %0d SCK edges lost was decoded, MISO %h",
                      i % 2 == 0 ? "write" : "read", a, k, got));
    end
  endtask

  // ==========================================================================
  // Snapshot banks
  // ==========================================================================
  // A write on the direct bus is taken in the cycle after direct_wr, and
  // takes effect in the cycle after that. The write address is set six
  // cycles ahead unless it already holds.
  task automatic direct_write(input logic [15:0] addr, input logic [31:0] data, output longint taken);
    if (direct_waddr != addr) begin
      after_edge();
      direct_waddr = addr;
      wait_cycles(6);
    end
    after_edge();
    direct_wr    = 1'b1;
    direct_wdata = data;
    taken        = cycle + 1;
    if (addr == 16'h0010 && data[0] && !(fault == "snapshot_target" && complete_cycle == taken + 1))
      direct_takes.push_back(taken);
    after_edge();
    direct_wr = 1'b0;
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(posedge clk);
      #1;
    end
  endtask

  // The read bank changes seven cycles after the sweep's 256th visit from
  // the gathered cycle on, the sweep standing still in the cycle after each
  // live counter read
  function automatic longint predict_complete(input longint gathered);
    longint t;
    int     visits;
    t      = gathered;
    visits = 0;
    forever begin
      if (!stall_cycle.exists(t))
        visits++;
      if (visits == 256)
        return t + 7;
      t++;
    end
  endfunction

  // Every word of the read bank, both halves, and addresses without one.
  // The high words follow all the low words, so that a high-word read that
  // latched COUNTER_HIGH would show.
  task automatic read_window_all();
    logic [15:0] others [12] = '{16'h0100, 16'h010B, 16'h012B, 16'h010F, 16'h0130, 16'h0201,
                                 16'h0200, 16'h0204, 16'h0300, 16'h0013, 16'h0010, 16'h0000};
    for (int e = 0; e < COUNTS; e++)
      window_read(16'h1000 + ev_addr[e]);
    for (int e = COUNTS - 1; e >= 0; e--)
      window_read(16'h2000 + ev_addr[e]);
    for (int f = 0; f < 2; f++)
      for (int k = 0; k < 2; k++) begin
        window_read(16'h110A + 16'(32 * f) + 16'(2 * k));
        window_read(16'h210A + 16'(32 * f) + 16'(2 * k));
      end
    foreach (others[i]) begin
      window_read(16'h1000 + others[i]);
      window_read(16'h2000 + others[i]);
    end
    window_read(16'h3102);
    wait_cycles(10);
  endtask

  // One snapshot. The ingress group latches two cycles after S, the two
  // feeds and 32 ports within 15 cycles of each other, a few ports by a
  // change of feed. Every counter has an event in the cycle before and the
  // cycle of its latch. Live counter reads stall the sweep during the
  // round. Variant 0 reads SNAPSHOT three slots and a word one slot before
  // the completion, variant 1 a word in the completion slot, and variant 2
  // takes the next SNAPSHOT write in the completion slot.
  //
  // A port that changed feed can meet the advance on its new feed after
  // the next take, while it still compares with the old target. That event
  // comes in the take cycle or in one of the EVENT_HOLD cycles after it,
  // and must meet nothing. A round started by its own write covers each of
  // those cycles, and one port's own event comes in the first cycle after
  // the hold, where it meets the snapshot. SNAPSHOT_SLOT reads S, the
  // cycle after the take.
  int snapshots_done = 0;
  bit owed [32];

  task automatic snapshot_round(input int variant, input bit written, inout longint take);
    longint flip [2];
    longint event_at [32];
    longint late_at [32];
    bit     by_feed [32];
    longint base, gathered, complete, next_take;
    logic [15:0] word;
    longint effect;
    int     pinned;
    int     offset;

    if (!written)
      direct_write(16'h0010, 32'd1, take);
    effect         = longint'(slot) + take + 1 - cycle;
    latch_cycle[0] = take + 3;
    base     = take + 6 + $urandom_range(20);
    gathered = 0;
    for (int f = 0; f < 2; f++) begin
      flip[f]            = base + $urandom_range(14);
      latch_cycle[1 + f] = flip[f];
      gathered           = flip[f] + 1 > gathered ? flip[f] + 1 : gathered;
    end
    pinned = (7 * snapshots_done + 3) % 32;
    for (int p = 0; p < 32; p++) begin
      event_at[p] = base + $urandom_range(14);
      by_feed[p]  = (p + snapshots_done) % 5 == 0 || $urandom_range(15) == 0;
      if (p == pinned && !written) begin
        event_at[p] = take + EVENT_HOLD + 1;
        by_feed[p]  = 1'b0;
      end
      latch_cycle[3 + p] = event_at[p];
      gathered           = event_at[p] + 2 > gathered ? event_at[p] + 2 : gathered;
    end

    for (int p = 0; p < 32; p++) begin
      offset     = (p + snapshots_done) % (EVENT_HOLD + 1);
      late_at[p] = owed[p] && take + offset >= cycle ? take + offset : -1;
      check("snapshot", late_at[p] < event_at[p], $sformatf("port %0d late event in %0d, own in %0d", p,
                                                            late_at[p], event_at[p]));
      owed[p] = by_feed[p];
    end

    // Events cycle by cycle
    while (cycle <= base + 16) begin
      @(negedge clk);
      direct_flip = {flip[1] == cycle, flip[0] == cycle};
      for (int p = 0; p < 32; p++) begin
        direct_event[p] = (!by_feed[p] && event_at[p] == cycle) || late_at[p] == cycle;
        if (by_feed[p] && event_at[p] == cycle)
          st_feed[p] = !st_feed[p];
      end
      for (int e = 0; e < EVENTS; e++)
        if (!(e inside {72, 83}))
          ev_directed[e] = cycle == latch_cycle[latch_group_of(ev_addr[e])] - 1 ||
                           cycle == latch_cycle[latch_group_of(ev_addr[e])];
    end
    @(negedge clk);
    direct_flip  = '0;
    direct_event = '0;
    ev_directed  = '0;

    // Live reads during the round
    for (int i = 0; i < 4; i++) begin
      wait_cycles(20 + $urandom_range(30));
      direct_read(ev_addr[$urandom_range(EVENTS - 1)]);
    end
    wait_cycles(12);
    window_read(16'h0011, 1'b1, 32'(SLOT_BITS'(effect)));
    complete       = predict_complete(gathered);
    complete_cycle = complete;

    // Around the completion
    word = ev_addr[$urandom_range(COUNTS - 1)];
    case (variant)
      0: begin
        wait_until(complete - 6);
        window_read(16'h0010, 1'b1, {28'd0, 2'(snapshots_done), 2'b01});
        window_read(16'h1000 + word);
      end
      1: begin
        wait_until(complete - 3);
        window_read(16'h1000 + word);
      end
      default: begin
        wait_until(complete - 3);
        direct_write(16'h0010, 32'd1, next_take);
        latch_cycle[0] = next_take + 3;
        check("snapshot", next_take == complete - 1,
              $sformatf("write taken in %0d, completion in %0d", next_take, complete));
      end
    endcase
    wait_until(complete + 1);
    snapshots_done++;
    window_read(16'h0010, 1'b1, {28'd0, 2'(snapshots_done), 1'b0, variant == 2});
    if (variant == 2)
      take = next_take;
    else begin
      wait_cycles(12);
      read_window_all();
    end
  endtask

  task automatic test_snapshot();
    longint take;
    $display("%0t test: snapshot banks", $time);
    events_on = 1'b1;
    levels_on = 1'b0;
    for (int g = 0; g < 35; g++)
      latch_cycle[g] = -1;

    // After a reset the banks read 0, and a snapshot taken in the first
    // round of the sweep completes
    after_edge();
    rst_direct = 1'b1;
    wait_cycles(3);
    after_edge();
    rst_direct = 1'b0;
    snapshots_done = 0;
    owed = '{default: 1'b0};
    wait_cycles(10);
    window_read(16'h1101);
    window_read(16'h2302);
    snapshot_round(0, 1'b0, take);

    // Words past 2^32, so that the high words and COUNTER_HIGH carry values
    for (int i = 0; i < 24; i++)
      preload(1'b0, (37 * i) % EVENTS, 64'(i + 1) * 64'h1_0000_0000 + 64'($urandom_range(1000)));
    snapshot_round(1, 1'b0, take);
    snapshot_round(0, 1'b0, take);
    snapshot_round(2, 1'b0, take);
    snapshot_round(1, 1'b1, take);

    // Block RAM keeps the banks through a reset, which must read 0
    after_edge();
    rst_direct = 1'b1;
    wait_cycles(3);
    after_edge();
    rst_direct = 1'b0;
    snapshots_done = 0;
    owed = '{default: 1'b0};
    wait_cycles(300);
    read_window_all();
    snapshot_round(0, 1'b0, take);
    events_on = 1'b0;
    wait_cycles(20);
  endtask

  // Link polling, forced links and host MDIO commands
  function automatic logic [15:0] phy_register(input int b, input int phy, input int register);
    return b == 0 ? g_phy[0].regs[phy][register] : g_phy[1].regs[phy][register];
  endfunction

  task automatic test_mdio();
    logic [31:0] got;
    $display("%0t test: MDIO", $time);
    events_on = 1'b0;
    levels_on = 1'b0;
    phy_present[0] = 17'h1FFFF & ~17'h00100;
    phy_present[1] = 17'h1FFFF;
    phy_link[0]    = 17'h15A5B;
    phy_link[1]    = 17'h0C3F0;
    for (int p = 0; p < 32; p++)
      spi_write(16'h0204 + 16'(8*p), 32'd0);
    wait_cycles(2 * POLL_CYCLES + 200);

    check("mdio_clock", g_phy[0].mdc_period == 400000 && g_phy[1].mdc_period == 400000,
          $sformatf("MDC period %0d ps", g_phy[0].mdc_period));
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 2; b++) begin
        spi_read(16'h0006 + 16'(b), got, "mdio_link");
        check("mdio_link", got == {15'd0, phy_link[b] & phy_present[b]},
              $sformatf("LINK_STATUS%0d %h, PHYs %h", b, got, phy_link[b] & phy_present[b]));
      end
      for (int p = 0; p < 32; p++)
        check("mdio_link", port_link_up[p] == (phy_link[p / 16][p % 16] && phy_present[p / 16][p % 16]),
              $sformatf("port %0d link_up", p));
      for (int p = 0; p < 32; p++) begin
        spi_read(16'h0201 + 16'(8*p), got, "mdio_link");
        check("mdio_link", got[0] == (phy_link[p / 16][p % 16] && phy_present[p / 16][p % 16]),
              $sformatf("port %0d STATE link", p));
      end
      phy_link[0] = ~phy_link[0];
      phy_link[1] = 17'h1_2481;
      wait_cycles(POLL_CYCLES + 4000);
    end

    // Forced links
    for (int p = 0; p < 32; p++)
      spi_write(16'h0204 + 16'(8*p), 32'(p % 4));
    wait_cycles(20);
    for (int p = 0; p < 32; p++) begin
      logic up;
      up = p % 4 == 2 || (p % 4 != 1 && phy_link[p / 16][p % 16] && phy_present[p / 16][p % 16]);
      check("mdio_link", port_link_up[p] == up, $sformatf("port %0d forced link", p));
    end

    // Host reads and writes on both buses
    for (int b = 0; b < 2; b++) begin
      mdio_command(b, {1'b1, 2'b00, 5'd3, 3'b000, 5'd2, 16'd0}, got);
      check("mdio_command", got[15:0] == phy_register(b, 3, 2) && got[16],
            $sformatf("bus %0d read: %h expected %h", b, got, phy_register(b, 3, 2)));
      mdio_command(b, {1'b0, 2'b00, 5'd7, 3'b000, 5'd4, 16'hBEE0 + 16'(b)}, got);
      check("mdio_command", phy_register(b, 7, 4) == 16'hBEE0 + 16'(b) && got[16],
            $sformatf("bus %0d write: PHY holds %h", b, phy_register(b, 7, 4)));
      mdio_command(b, {1'b1, 2'b00, 5'd17, 3'b000, 5'd1, 16'd0}, got);
      check("mdio_command", got[15:0] == (16'h7849 | (16'(phy_link[b][16]) << 2)),
            $sformatf("bus %0d BMSR read of PHY 17: %h", b, got));
      mdio_command(b, {1'b1, 2'b00, 5'd7, 3'b000, 5'd4, 16'd0}, got);
      check("mdio_command", got[15:0] == 16'hBEE0 + 16'(b),
            $sformatf("bus %0d read back: %h", b, got));
    end
    check("mdio_command", g_phy[0].frames_bad == 0 && g_phy[1].frames_bad == 0,
          "malformed MDIO frames seen by the PHY models");
  endtask

  task automatic mdio_command(input int b, input logic [31:0] command, output logic [31:0] data);
    spi_write(16'h0008 + 16'(2*b), command);
    wait_cycles(20);
    spi_read(16'h0009 + 16'(2*b), data, "mdio_command");
    check("mdio_command", data[31], "busy not set by MDIO_CMD");
    // Done is set one slot after busy clears, so a read can fall between them
    for (int i = 0; i < 200; i++) begin
      wait_cycles(500);
      spi_read(16'h0009 + 16'(2*b), data, "mdio_command");
      if (!data[31] && data[16]) break;
    end
    check("mdio_command", !data[31], "MDIO command never finished");
  endtask

  // Power-on reset in mid-traffic, then an access right after it ends
  task automatic test_power_on_reset();
    logic [31:0] got;
    logic [31:0] unused;
    longint      last;
    $display("%0t test: power-on reset", $time);
    events_on = 1'b1;
    spi_write(16'h0003, 32'h1234_5678);
    spi_write(16'h0100, 32'd9000);
    spi_write(16'h0200, 32'h0000_2A03);
    spi_write(16'h0304, 32'h0000_1103);
    wait_cycles(20);
    spi_read(16'h0304, got, "por");
    check("por", got == 32'h8000_1103, "STAGE not staged before the reset");

    // CS_N falls inside the reset: ignored
    fork
      begin
        #(SCK_HALF * 8);
        power_on_reset(8);
      end
    join_none
    spi_frame({8'h02, 16'h0003, 32'hBAD0_0001, 8'h00}, 56, 1'b0, 0, 1'b0, unused, last);
    wait_cycles(LAG + 8);
    spi_read(16'h0003, got, "por");
    check("por", got == 0, "register not cleared, or frame cut by reset was taken");
    spi_read(16'h0100, got, "por");
    check("por", got == 500, "HOLD reset value");
    spi_read(16'h0200, got, "por");
    check("por", got == 0, "CONFIG reset value");
    spi_read(16'h0304, got, "por");
    check("por", got == 0, "STAGE reset value, staged flag included");

    // CS_N falls in the first cycle after the reset ends
    power_on_reset(6);
    spi_write(16'h0003, 32'h0000_00A5);
    wait_cycles(LAG + 8);
    spi_read(16'h0003, got, "por");
    check("por", got == 32'h0000_00A5, "write in the first cycle after reset was lost");
    for (int e = 0; e < EVENTS; e += 7)
      spi_read(ev_addr[e], got, "por");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "")
      $display("bad input: %s", fault);
    phy_present[0] = '0;
    phy_present[1] = '0;
    phy_link[0]    = '0;
    phy_link[1]    = '0;
    reset_model();

    reset_n = 1'b0;
    power_on_reset(10);
    #(RESET_GAP);
    reset_n = 1'b1;
    #(RESET_GAP);
    outputs_on = 1'b1;

    test_registers();
    test_clamp();
    test_lag();
    test_host_reset();
    test_arming();
    test_commit();
    test_event_hold();
    test_counters();
    test_direct();
    test_single();
    test_octets();
    test_burst();
    test_status();
    test_inject();
    test_latch();
    test_carry();
    test_store();
    test_forward_carry();
    test_snapshot();
    test_mdio();
    test_power_on_reset();

    check("cover", reached["forward from 1 ahead"] > 0 && reached["forward from 2 ahead"] > 0 &&
                   reached["forward from 3 ahead"] > 0 && reached["forward from 4 ahead"] > 0 &&
                   reached["host read in the sweep's slot"] > 0 &&
                   reached["host read ahead of first pass"] > 0 &&
                   reached["host read behind first pass"] > 0,
          "counter store paths not reached");
    check("cover", reached["write discarded in window"] > 0, "reset window never discarded a write");
    for (int i = 0; i < 256; i++)
      check("cover", counter_addr(i) == 16'h0000 || pending_full[i],
            $sformatf("pending count of index %0d never reached its top bit", i));
    check("cover", check_count.exists("snapshot") && check_count["snapshot"] > 2000,
          "snapshot window reads not checked");
    check("cover", reached["latch in its word's visit"] > 0, "no latch met its word's visit");
    check("cover", reached["done pulse in a write's commit cycle"] > 0,
          "no done pulse met a write");
    for (int d = 0; d <= EVENT_HOLD + 1; d++)
      check("cover", reached[$sformatf("commit event %0d slots after its take", d)] > 0 &&
                     reached[$sformatf("snapshot event %0d slots after its take", d)] > 0,
            $sformatf("no event %0d slots after a take", d));
    check("cover", reached["commit target wrapped"] > 0 && reached["snapshot target wrapped"] > 0,
          "an epoch target never passed from 3 to 0");
    check("cover", reached["arming: write taken"] > 0 && reached["arming: write ignored"] > 0 &&
                   reached["arming: read taken"] > 0 && reached["arming: read ignored"] > 0,
          "CS_N never met both sides of the arming edge");
    check("cover", reached["write after RESET_N window"] > 0 &&
                   reached["write with RESET_N in window"] > 0,
          "RESET_N never met both sides of the window edge");

    $display("path                              count");
    foreach (reached[path])
      $display("%-30s %8d", path, reached[path]);
    $display("check group    checks  errors");
    foreach (check_count[group])
      $display("%-12s %8d %7d", group, check_count[group], error_count[group]);
    if (errors == 0 && check_count.size() > 0)
      $display("PASS host_tb");
    else
      $display("FAIL host_tb: %0d errors", errors);
    $finish;
  end

endmodule
