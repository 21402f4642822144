// ============================================================================
// mdr_core.sv
// Feed replicator core without I/O primitives
// ============================================================================

module mdr_core #(
  parameter int SLOT_BITS = mdr_pkg::SLOT_BITS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pll_lock,

  input  logic [1:0]            rx_clk,
  input  logic [1:0][3:0]       rxd_q0,
  input  logic [1:0][3:0]       rxd_q1,
  input  logic [1:0]            ctl_q0,
  input  logic [1:0]            ctl_q1,

  output logic [31:0]           tx_en,
  output logic [31:0][7:0]      tx_data,

  input  logic                  spi_sck,
  input  logic                  spi_cs_n,
  input  logic                  spi_mosi,
  output logic                  spi_miso,
  output logic                  spi_miso_oe,
  input  logic                  reset_n,

  output logic [1:0]            mdc,
  output logic [1:0]            mdio_out,
  output logic [1:0]            mdio_oe,
  input  logic [1:0]            mdio_in,
  output logic [15:0]           phy_reset
);

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------
  logic [SLOT_BITS-1:0] slot;

  time_base #(.SLOT_BITS(SLOT_BITS)) u_time_base (
    .clk  (clk),
    .rst  (rst),
    .slot (slot)
  );

  // --------------------------------------------------------------------------
  // Feed paths
  // --------------------------------------------------------------------------
  logic         [1:0]       sym_valid;
  mdr_pkg::ingress_sym_t [1:0]       sym;
  logic         [1:0]       sym_bad;
  logic         [1:0]       ingress_reset;
  logic         [1:0]       rx_active;

  logic         [1:0]       ring_we;
  logic         [1:0][12:0] ring_waddr;
  logic         [1:0][71:0] ring_wdata;
  logic         [1:0]       ring_re;
  logic         [1:0][12:0] ring_raddr;
  logic         [1:0][71:0] ring_rdata;

  logic         [1:0]       desc_push;
  mdr_pkg::descriptor_t  [1:0]       desc;
  logic         [1:0]       desc_full;
  logic         [1:0]       free_valid;
  logic         [1:0][12:0] free_addr;

  logic         [1:0][15:0] hold;
  logic         [1:0][10:0] queue_depth;
  logic         [1:0][13:0] ring_used;
  logic         [1:0][23:0] lateness;
  mdr_pkg::stream_sym_t  [1:0]       stream;

  logic         [1:0]       inject_arm;
  logic         [1:0]       inject_done;
  logic         [7:0]       inject_word;
  logic         [6:0]       inject_bit_a;
  logic         [6:0]       inject_bit_b;
  logic                     inject_bit_b_en;

  logic         [1:0]       ingress_inject_arm;
  logic         [1:0]       ingress_inject_done;
  logic         [10:0]      ingress_inject_index;
  logic         [5:0]       ingress_inject_bit_a;
  logic         [5:0]       ingress_inject_bit_b;
  logic                     ingress_inject_bit_b_en;

  logic         [1:0]       desc_inject_arm;
  logic         [1:0]       desc_inject_done;
  logic         [5:0]       desc_inject_bit_a;
  logic         [5:0]       desc_inject_bit_b;
  logic                     desc_inject_bit_b_en;

  logic [1:0] ev_good, ev_fcs_bad, ev_runt, ev_oversize, ev_rx_error, ev_cut, ev_overflow;
  logic [1:0] ev_released, ev_late, ev_ecc_corrected, ev_ecc_uncorrectable;
  logic [1:0][10:0] good_length, released_length;
  logic [1:0] ev_fifo_fixed, ev_fifo_lost, ev_desc_fixed, ev_desc_lost;
  logic [1:0] snapshot_flip, commit_flip;
  logic       snapshot_request, commit_request;
  logic [3:0] epoch_target;

  for (genvar f = 0; f < mdr_pkg::FEEDS; f++) begin : gen_feed

    ingress_port #(.SLOT_BITS(SLOT_BITS)) u_ingress (
      .rx_clk          (rx_clk[f]),
      .rxd_q0          (rxd_q0[f]),
      .rxd_q1          (rxd_q1[f]),
      .ctl_q0          (ctl_q0[f]),
      .ctl_q1          (ctl_q1[f]),
      .clk             (clk),
      .rst             (rst),
      .slot            (slot),
      .sym_valid       (sym_valid[f]),
      .sym             (sym[f]),
      .sym_bad         (sym_bad[f]),
      .ingress_reset   (ingress_reset[f]),
      .rx_active       (rx_active[f]),
      .inject_arm      (ingress_inject_arm[f]),
      .inject_index    (ingress_inject_index),
      .inject_bit_a    (ingress_inject_bit_a),
      .inject_bit_b    (ingress_inject_bit_b),
      .inject_bit_b_en (ingress_inject_bit_b_en),
      .inject_done     (ingress_inject_done[f]),
      .ev_fifo_fixed   (ev_fifo_fixed[f])
    );

    buffer_writer u_writer (
      .clk             (clk),
      .rst             (rst),
      .sym_valid       (sym_valid[f]),
      .sym             (sym[f]),
      .sym_bad         (sym_bad[f]),
      .ingress_reset   (ingress_reset[f]),
      .ring_we         (ring_we[f]),
      .ring_waddr      (ring_waddr[f]),
      .ring_wdata      (ring_wdata[f]),
      .desc_push       (desc_push[f]),
      .desc            (desc[f]),
      .desc_full       (desc_full[f]),
      .free_valid      (free_valid[f]),
      .free_addr       (free_addr[f]),
      .inject_arm      (inject_arm[f]),
      .inject_word     (inject_word),
      .inject_bit_a    (inject_bit_a),
      .inject_bit_b    (inject_bit_b),
      .inject_bit_b_en (inject_bit_b_en),
      .inject_done     (inject_done[f]),
      .ev_good         (ev_good[f]),
      .good_length     (good_length[f]),
      .ev_fcs_bad      (ev_fcs_bad[f]),
      .ev_runt         (ev_runt[f]),
      .ev_oversize     (ev_oversize[f]),
      .ev_rx_error     (ev_rx_error[f]),
      .ev_cut          (ev_cut[f]),
      .ev_overflow     (ev_overflow[f]),
      .ev_fifo_lost    (ev_fifo_lost[f]),
      .ring_used       (ring_used[f])
    );

    ring_buffer u_ring (
      .clk   (clk),
      .we    (ring_we[f]),
      .waddr (ring_waddr[f]),
      .wdata (ring_wdata[f]),
      .re    (ring_re[f]),
      .raddr (ring_raddr[f]),
      .rdata (ring_rdata[f])
    );

    feed_scheduler #(.SLOT_BITS(SLOT_BITS)) u_scheduler (
      .clk                  (clk),
      .rst                  (rst),
      .slot                 (slot),
      .desc_push            (desc_push[f]),
      .desc                 (desc[f]),
      .desc_full            (desc_full[f]),
      .queue_depth          (queue_depth[f]),
      .hold                 (hold[f]),
      .re                   (ring_re[f]),
      .raddr                (ring_raddr[f]),
      .rdata                (ring_rdata[f]),
      .free_valid           (free_valid[f]),
      .free_addr            (free_addr[f]),
      .stream               (stream[f]),
      .ev_released          (ev_released[f]),
      .released_length      (released_length[f]),
      .ev_late              (ev_late[f]),
      .lateness             (lateness[f]),
      .ev_ecc_corrected     (ev_ecc_corrected[f]),
      .ev_ecc_uncorrectable (ev_ecc_uncorrectable[f]),
      .desc_inject_arm      (desc_inject_arm[f]),
      .desc_inject_bit_a    (desc_inject_bit_a),
      .desc_inject_bit_b    (desc_inject_bit_b),
      .desc_inject_bit_b_en (desc_inject_bit_b_en),
      .desc_inject_done     (desc_inject_done[f]),
      .ev_desc_fixed        (ev_desc_fixed[f]),
      .ev_desc_lost         (ev_desc_lost[f]),
      .snapshot_request     (snapshot_request),
      .commit_request       (commit_request),
      .ev_snapshot_flip     (snapshot_flip[f]),
      .ev_commit_flip       (commit_flip[f])
    );

  end

  // --------------------------------------------------------------------------
  // Stream fan-out
  // --------------------------------------------------------------------------
  mdr_pkg::stream_sym_t [31:0][1:0] port_stream;
  logic [31:0][3:0]                 port_target;
  logic [31:0]                      port_rst;

  stream_fanout u_fanout (
    .clk          (clk),
    .rst          (rst),
    .stream       (stream),
    .epoch_target (epoch_target),
    .port_stream  (port_stream),
    .port_target  (port_target),
    .port_rst     (port_rst)
  );

  // --------------------------------------------------------------------------
  // Egress ports
  // --------------------------------------------------------------------------
  logic [31:0]      port_enable;
  logic [31:0]      port_feed;
  logic [31:0][7:0] port_comp;
  logic [31:0]      port_link_up;
  logic [31:0]      st_sending;
  logic [31:0]      st_pending;
  logic [31:0]      st_feed;
  logic [31:0][7:0] st_comp;
  logic [31:0]      ev_sent;
  logic [31:0]      ev_octet;
  logic [31:0]      ev_passed;
  logic [31:0]      ev_launch_error;
  logic [31:0]      ev_history_fixed;
  logic [31:0]      ev_history_fatal;
  logic [31:0]      ev_snapshot;
  logic [31:0]      ev_commit;

  logic [31:0]       history_inject_arm;
  logic [31:0]       history_inject_feed;
  logic [31:0][10:0] history_inject_index;
  logic [31:0][4:0]  history_inject_bit_a;
  logic [31:0][4:0]  history_inject_bit_b;
  logic [31:0]       history_inject_bit_b_en;
  logic [31:0]       history_inject_done;
  logic [31:0]       tap_inject_arm;
  logic [31:0]       tap_inject_done;

  for (genvar p = 0; p < mdr_pkg::PORTS; p++) begin : gen_port

    egress_port u_egress (
      .clk                     (clk),
      .rst                     (port_rst[p]),
      .feed_stream             (port_stream[p]),
      .enable                  (port_enable[p]),
      .feed                    (port_feed[p]),
      .comp                    (port_comp[p]),
      .link_up                 (port_link_up[p]),
      .tx_en                   (tx_en[p]),
      .tx_data                 (tx_data[p]),
      .st_sending              (st_sending[p]),
      .st_pending              (st_pending[p]),
      .st_feed                 (st_feed[p]),
      .st_comp                 (st_comp[p]),
      .ev_sent                 (ev_sent[p]),
      .ev_octet                (ev_octet[p]),
      .ev_passed               (ev_passed[p]),
      .history_inject_arm      (history_inject_arm[p]),
      .history_inject_feed     (history_inject_feed[p]),
      .history_inject_index    (history_inject_index[p]),
      .history_inject_bit_a    (history_inject_bit_a[p]),
      .history_inject_bit_b    (history_inject_bit_b[p]),
      .history_inject_bit_b_en (history_inject_bit_b_en[p]),
      .history_inject_done     (history_inject_done[p]),
      .tap_inject_arm          (tap_inject_arm[p]),
      .tap_inject_done         (tap_inject_done[p]),
      .epoch_target            (port_target[p]),
      .ev_launch_error         (ev_launch_error[p]),
      .ev_history_fixed        (ev_history_fixed[p]),
      .ev_history_fatal        (ev_history_fatal[p]),
      .ev_snapshot             (ev_snapshot[p]),
      .ev_commit               (ev_commit[p])
    );

  end

  // --------------------------------------------------------------------------
  // Host interface
  // --------------------------------------------------------------------------
  logic        reg_wr;
  logic        reg_rd;
  logic [15:0] reg_addr;
  logic [15:0] reg_waddr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  spi_slave u_spi (
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .reset_n     (reset_n),
    .clk         (clk),
    .rst         (rst),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_waddr   (reg_waddr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  logic [1:0][16:0] mdio_link;
  logic [1:0]       mdio_cmd_start;
  logic [1:0]       mdio_cmd_read;
  logic [1:0][4:0]  mdio_cmd_phy;
  logic [1:0][4:0]  mdio_cmd_reg;
  logic [1:0][15:0] mdio_cmd_wdata;
  logic [1:0]       mdio_cmd_busy;
  logic [1:0]       mdio_cmd_done;
  logic [1:0][15:0] mdio_cmd_rdata;

  register_file #(.SLOT_BITS(SLOT_BITS)) u_registers (
    .clk                     (clk),
    .rst                     (rst),
    .reg_wr                  (reg_wr),
    .reg_rd                  (reg_rd),
    .reg_addr                (reg_addr),
    .reg_waddr               (reg_waddr),
    .reg_wdata               (reg_wdata),
    .reg_rdata               (reg_rdata),
    .pll_lock                (pll_lock),
    .rx_active               (rx_active),
    .slot                    (slot),
    .ev_good                 (ev_good),
    .good_length             (good_length),
    .ev_fcs_bad              (ev_fcs_bad),
    .ev_runt                 (ev_runt),
    .ev_oversize             (ev_oversize),
    .ev_rx_error             (ev_rx_error),
    .ev_cut                  (ev_cut),
    .ev_overflow             (ev_overflow),
    .ev_released             (ev_released),
    .released_length         (released_length),
    .ev_late                 (ev_late),
    .ev_ecc_corrected        (ev_ecc_corrected),
    .ev_ecc_uncorrectable    (ev_ecc_uncorrectable),
    .ev_fifo_fixed           (ev_fifo_fixed),
    .ev_fifo_lost            (ev_fifo_lost),
    .ev_desc_fixed           (ev_desc_fixed),
    .ev_desc_lost            (ev_desc_lost),
    .lateness                (lateness),
    .ring_used               (ring_used),
    .queue_depth             (queue_depth),
    .hold                    (hold),
    .inject_arm              (inject_arm),
    .inject_word             (inject_word),
    .inject_bit_a            (inject_bit_a),
    .inject_bit_b            (inject_bit_b),
    .inject_bit_b_en         (inject_bit_b_en),
    .inject_done             (inject_done),
    .ingress_inject_arm      (ingress_inject_arm),
    .ingress_inject_index    (ingress_inject_index),
    .ingress_inject_bit_a    (ingress_inject_bit_a),
    .ingress_inject_bit_b    (ingress_inject_bit_b),
    .ingress_inject_bit_b_en (ingress_inject_bit_b_en),
    .ingress_inject_done     (ingress_inject_done),
    .desc_inject_arm         (desc_inject_arm),
    .desc_inject_bit_a       (desc_inject_bit_a),
    .desc_inject_bit_b       (desc_inject_bit_b),
    .desc_inject_bit_b_en    (desc_inject_bit_b_en),
    .desc_inject_done        (desc_inject_done),
    .port_enable             (port_enable),
    .port_feed               (port_feed),
    .port_comp               (port_comp),
    .port_link_up            (port_link_up),
    .st_sending              (st_sending),
    .st_pending              (st_pending),
    .st_feed                 (st_feed),
    .st_comp                 (st_comp),
    .ev_sent                 (ev_sent),
    .ev_octet                (ev_octet),
    .ev_passed               (ev_passed),
    .ev_launch_error         (ev_launch_error),
    .ev_history_fixed        (ev_history_fixed),
    .ev_history_fatal        (ev_history_fatal),
    .ev_snapshot             (ev_snapshot),
    .ev_commit               (ev_commit),
    .snapshot_flip           (snapshot_flip),
    .commit_flip             (commit_flip),
    .snapshot_request        (snapshot_request),
    .commit_request          (commit_request),
    .epoch_target            (epoch_target),
    .history_inject_arm      (history_inject_arm),
    .history_inject_feed     (history_inject_feed),
    .history_inject_index    (history_inject_index),
    .history_inject_bit_a    (history_inject_bit_a),
    .history_inject_bit_b    (history_inject_bit_b),
    .history_inject_bit_b_en (history_inject_bit_b_en),
    .history_inject_done     (history_inject_done),
    .tap_inject_arm          (tap_inject_arm),
    .tap_inject_done         (tap_inject_done),
    .mdio_link               (mdio_link),
    .phy_reset               (phy_reset),
    .mdio_cmd_start          (mdio_cmd_start),
    .mdio_cmd_read           (mdio_cmd_read),
    .mdio_cmd_phy            (mdio_cmd_phy),
    .mdio_cmd_reg            (mdio_cmd_reg),
    .mdio_cmd_wdata          (mdio_cmd_wdata),
    .mdio_cmd_busy           (mdio_cmd_busy),
    .mdio_cmd_done           (mdio_cmd_done),
    .mdio_cmd_rdata          (mdio_cmd_rdata)
  );

  // --------------------------------------------------------------------------
  // PHY management
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : gen_mdio

    mdio_master u_mdio (
      .clk       (clk),
      .rst       (rst),
      .mdc       (mdc[b]),
      .mdio_out  (mdio_out[b]),
      .mdio_oe   (mdio_oe[b]),
      .mdio_in   (mdio_in[b]),
      .link      (mdio_link[b]),
      .cmd_start (mdio_cmd_start[b]),
      .cmd_read  (mdio_cmd_read[b]),
      .cmd_phy   (mdio_cmd_phy[b]),
      .cmd_reg   (mdio_cmd_reg[b]),
      .cmd_wdata (mdio_cmd_wdata[b]),
      .cmd_busy  (mdio_cmd_busy[b]),
      .cmd_done  (mdio_cmd_done[b]),
      .cmd_rdata (mdio_cmd_rdata[b])
    );

  end

endmodule
