// ============================================================================
// host_unit.sv
// Host interface wrapper for out-of-context timing
// ============================================================================

module host_unit #(
  parameter int SLOT_BITS = mdr_pkg::SLOT_BITS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  spi_sck,
  input  logic                  spi_cs_n,
  input  logic                  spi_mosi,
  output logic                  spi_miso,
  output logic                  spi_miso_oe,
  input  logic                  reset_n,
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
  output logic [1:0]            mdc,
  output logic [1:0]            mdio_out,
  output logic [1:0]            mdio_oe,
  input  logic [1:0]            mdio_in,
  output logic [15:0]           phy_rst_n
);

  logic             reg_wr;
  logic             reg_rd;
  logic [15:0]      reg_addr;
  logic [15:0]      reg_waddr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic [15:0]      phy_reset;
  logic [1:0][16:0] mdio_link;
  logic [1:0]       cmd_start;
  logic [1:0]       cmd_read;
  logic [1:0][4:0]  cmd_phy;
  logic [1:0][4:0]  cmd_reg;
  logic [1:0][15:0] cmd_wdata;
  logic [1:0]       cmd_busy;
  logic [1:0]       cmd_done;
  logic [1:0][15:0] cmd_rdata;

  spi_slave spi (
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .reset_n, .clk, .rst,
    .reg_wr, .reg_rd, .reg_addr, .reg_waddr, .reg_wdata, .reg_rdata
  );

  register_file #(.SLOT_BITS(SLOT_BITS)) registers (
    .clk, .rst,
    .reg_wr, .reg_rd, .reg_addr, .reg_waddr, .reg_wdata, .reg_rdata,
    .pll_lock, .rx_active, .slot,
    .ev_good, .good_length, .ev_fcs_bad, .ev_runt, .ev_oversize, .ev_rx_error, .ev_cut,
    .ev_overflow, .ev_released, .released_length, .ev_late, .ev_ecc_corrected,
    .ev_ecc_uncorrectable,
    .ev_fifo_fixed, .ev_fifo_lost, .ev_desc_fixed, .ev_desc_lost,
    .lateness, .ring_used, .queue_depth,
    .hold,
    .inject_arm, .inject_word, .inject_bit_a, .inject_bit_b, .inject_bit_b_en,
    .inject_done,
    .ingress_inject_arm, .ingress_inject_index, .ingress_inject_bit_a, .ingress_inject_bit_b,
    .ingress_inject_bit_b_en, .ingress_inject_done,
    .desc_inject_arm, .desc_inject_bit_a, .desc_inject_bit_b, .desc_inject_bit_b_en,
    .desc_inject_done,
    .port_enable, .port_feed, .port_comp, .port_link_up,
    .st_sending, .st_pending, .st_feed, .st_comp,
    .ev_sent, .ev_octet, .ev_passed, .ev_launch_error, .ev_history_fixed, .ev_history_fatal,
    .ev_snapshot, .ev_commit, .snapshot_flip, .commit_flip, .snapshot_request, .commit_request,
    .epoch_target,
    .history_inject_arm, .history_inject_feed, .history_inject_index, .history_inject_bit_a,
    .history_inject_bit_b, .history_inject_bit_b_en, .history_inject_done,
    .tap_inject_arm, .tap_inject_done,
    .mdio_link, .phy_reset,
    .mdio_cmd_start(cmd_start), .mdio_cmd_read(cmd_read), .mdio_cmd_phy(cmd_phy),
    .mdio_cmd_reg(cmd_reg), .mdio_cmd_wdata(cmd_wdata),
    .mdio_cmd_busy(cmd_busy), .mdio_cmd_done(cmd_done), .mdio_cmd_rdata(cmd_rdata)
  );

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    mdio_master mdio (
      .clk, .rst,
      .mdc(mdc[b]), .mdio_out(mdio_out[b]), .mdio_oe(mdio_oe[b]), .mdio_in(mdio_in[b]),
      .link(mdio_link[b]),
      .cmd_start(cmd_start[b]), .cmd_read(cmd_read[b]), .cmd_phy(cmd_phy[b]),
      .cmd_reg(cmd_reg[b]), .cmd_wdata(cmd_wdata[b]),
      .cmd_busy(cmd_busy[b]), .cmd_done(cmd_done[b]), .cmd_rdata(cmd_rdata[b])
    );
  end

  // PHY reset lines, asserted by the register or by power-on reset
  // Both terms are flop outputs, and the reset term needs no clock, so the
  // lines still assert while tx_clk is stopped.
  assign phy_rst_n = ~(phy_reset | {16{rst}});

endmodule
