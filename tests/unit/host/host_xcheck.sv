// ============================================================================
// host_xcheck.sv
// Four-state check of host outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module host_xcheck;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic [1:0] mdio_level = 2'b11;
  int         unknown = 0;

  always #4000 clk = !clk;

  logic             spi_miso, spi_miso_oe;
  logic [1:0][15:0] hold;
  logic [1:0]       inject_arm;
  logic [7:0]       inject_word;
  logic [6:0]       inject_bit_a, inject_bit_b;
  logic             inject_bit_b_en;
  logic [31:0]      port_enable, port_feed, port_link_up;
  logic [31:0][7:0] port_comp;
  logic [1:0]       mdc, mdio_out, mdio_oe;
  logic [15:0]      phy_rst_n;
  logic [1:0]       ingress_arm, desc_arm;
  logic [10:0]      ingress_index;
  logic [5:0]       ingress_bit_a, ingress_bit_b, desc_bit_a, desc_bit_b;
  logic             ingress_bit_b_en, desc_bit_b_en;
  logic [31:0]      history_arm, history_feed, history_bit_b_en, tap_arm;
  logic [31:0][10:0] history_index;
  logic [31:0][4:0] history_bit_a, history_bit_b;
  logic [3:0]       epoch_target;

  // Inputs idle, MDIO pulled up, no host activity
  host_unit dut (
    .clk, .rst,
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso, .spi_miso_oe,
    .reset_n(1'b1),
    .pll_lock(1'b1), .rx_active(2'b00), .slot(24'd0),
    .ev_good(2'b00), .good_length('0), .ev_fcs_bad(2'b00), .ev_runt(2'b00), .ev_oversize(2'b00),
    .ev_rx_error(2'b00), .ev_cut(2'b00), .ev_overflow(2'b00), .ev_released(2'b00),
    .released_length('0),
    .ev_late(2'b00), .ev_ecc_corrected(2'b00), .ev_ecc_uncorrectable(2'b00),
    .ev_fifo_fixed(2'b00), .ev_fifo_lost(2'b00), .ev_desc_fixed(2'b00), .ev_desc_lost(2'b00),
    .lateness('0), .ring_used('0), .queue_depth('0),
    .hold,
    .inject_arm, .inject_word, .inject_bit_a, .inject_bit_b, .inject_bit_b_en,
    .inject_done(2'b00),
    .ingress_inject_arm(ingress_arm), .ingress_inject_index(ingress_index),
    .ingress_inject_bit_a(ingress_bit_a), .ingress_inject_bit_b(ingress_bit_b),
    .ingress_inject_bit_b_en(ingress_bit_b_en), .ingress_inject_done(2'b00),
    .desc_inject_arm(desc_arm), .desc_inject_bit_a(desc_bit_a), .desc_inject_bit_b(desc_bit_b),
    .desc_inject_bit_b_en(desc_bit_b_en), .desc_inject_done(2'b00),
    .port_enable, .port_feed, .port_comp, .port_link_up,
    .st_sending('0), .st_pending('0), .st_feed('0), .st_comp('0),
    .ev_sent('0), .ev_octet('0), .ev_passed('0),
    .ev_launch_error('0), .ev_history_fixed('0), .ev_history_fatal('0),
    .ev_snapshot('0), .ev_commit('0), .snapshot_flip('0), .commit_flip('0),
    .snapshot_request(), .commit_request(), .epoch_target,
    .history_inject_arm(history_arm), .history_inject_feed(history_feed),
    .history_inject_index(history_index), .history_inject_bit_a(history_bit_a),
    .history_inject_bit_b(history_bit_b), .history_inject_bit_b_en(history_bit_b_en),
    .history_inject_done('0), .tap_inject_arm(tap_arm), .tap_inject_done('0),
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio_level),
    .phy_rst_n
  );

  // Every control output after reset
  // epoch_target is tested apart, because Icarus 13 reports the whole
  // concatenation unknown when it is added there, although every bit is 0
  // or 1.
  always @(negedge clk)
    if (!rst && ($isunknown({spi_miso, spi_miso_oe, hold, inject_arm, inject_word, inject_bit_a,
                             inject_bit_b, inject_bit_b_en, port_enable, port_feed, port_comp,
                             port_link_up, mdc, mdio_out, mdio_oe, phy_rst_n,
                             ingress_arm, ingress_index, ingress_bit_a, ingress_bit_b,
                             ingress_bit_b_en, desc_arm, desc_bit_a, desc_bit_b, desc_bit_b_en,
                             history_arm, history_feed, history_index, history_bit_a,
                             history_bit_b, history_bit_b_en, tap_arm,
                             dut.reg_wr, dut.reg_rd, dut.cmd_busy, dut.cmd_done}) ||
                 $isunknown(epoch_target))) begin
      unknown++;
      if (unknown <= 5)
        $display("%0t unknown control output", $time);
    end

  // A floating MDIO line is the bad input that must show up here
  initial begin
    if ($test$plusargs("bad_mdio"))
      mdio_level = 2'bxx;
    repeat (8) @(posedge clk);
    #1 rst = 1'b0;
    repeat (20000) @(posedge clk);
    if (unknown == 0)
      $display("PASS host_xcheck");
    else
      $display("FAIL host_xcheck: %0d cycles with unknown outputs", unknown);
    $finish;
  end

endmodule
