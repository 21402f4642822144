// ============================================================================
// tb_egress_x.sv
// Four-state check of egress outputs after reset
// ============================================================================

module tb_egress_x;

  import mdr_pkg::*;

  localparam int CYCLES = 1500;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  stream_sym_t [1:0]       stream;
  stream_sym_t [31:0][1:0] port_stream;
  logic [31:0]             enable, feed, link_up;
  logic [31:0][7:0]        comp;
  logic [31:0]             tx_en, st_sending, st_pending, st_feed, ev_sent, ev_passed;
  logic [31:0][7:0]        tx_data, st_comp;
  logic [31:0]             ev_launch_error, ev_history_fixed, ev_history_fatal, ev_snapshot, ev_commit;
  logic [3:0]              epoch_target;
  logic [31:0][3:0]        port_target;

  stream_fanout u_fanout (.clk(clk), .rst(rst), .stream(stream), .epoch_target(epoch_target),
                          .port_stream(port_stream), .port_target(port_target), .port_rst());

  for (genvar p = 0; p < 32; p++) begin : g_port
    egress_port u_port (
      .clk(clk), .rst(rst), .feed_stream(port_stream[p]),
      .history_inject_arm(1'b0), .history_inject_feed(1'b0), .history_inject_index(11'd0),
      .history_inject_bit_a(5'd0), .history_inject_bit_b(5'd0), .history_inject_bit_b_en(1'b0),
      .history_inject_done(), .tap_inject_arm(1'b0), .tap_inject_done(), .epoch_target(port_target[p]),
      .ev_launch_error(ev_launch_error[p]), .ev_history_fixed(ev_history_fixed[p]),
      .ev_history_fatal(ev_history_fatal[p]), .ev_snapshot(ev_snapshot[p]), .ev_commit(ev_commit[p]),
      .enable(enable[p]), .feed(feed[p]), .comp(comp[p]), .link_up(link_up[p]),
      .tx_en(tx_en[p]), .tx_data(tx_data[p]),
      .st_sending(st_sending[p]), .st_pending(st_pending[p]), .st_feed(st_feed[p]),
      .st_comp(st_comp[p]), .ev_sent(ev_sent[p]), .ev_passed(ev_passed[p]));
  end

  // 64-byte frames at line rate on feed 0, sparse 100-byte frames on feed 1,
  // with both epochs one more every 1,000 slots in the idle and sof symbols.
  // The targets count takes EPOCH_LEAD slots before each step.
  function automatic stream_sym_t symbol(input int feed_index, input int slot);
    int period, position;
    stream_sym_t s;
    period   = feed_index == 0 ? 84 : 400;
    position = slot % period;
    s = '0;
    if (slot >= 0) s.data = {4'd0, 2'(slot / 1000), 2'(slot / 1000)};
    if (slot >= 0 && position < (feed_index == 0 ? 72 : 108)) begin
      s.en   = 1'b1;
      s.sof  = position == 0;
      if (position > 0) s.data = position < 7 ? 8'h55 : position == 7 ? 8'hD5 : 8'(slot);
    end
    return s;
  endfunction

  int slot = -6;
  int unknown = 0;

  always @(posedge clk) begin
    slot   <= slot + 1;
    rst    <= slot + 1 < 0;
    stream <= {symbol(1, slot + 1), symbol(0, slot + 1)};
    epoch_target <= {2{2'((slot + EPOCH_LEAD) / 1000)}};
    for (int p = 0; p < 32; p++) begin
      enable[p]  <= 1'b1;
      link_up[p] <= (slot + 1) % 700 < 650;
      feed[p]    <= (p % 2 == 1) ^ ((slot + 1) > 900);
      comp[p]    <= 8'((p * 8 + ((slot + 1) > 600 ? 37 : 0)) % 256);
    end
  end

  always @(negedge clk)
    if (slot >= 0 && ($isunknown(tx_en) || $isunknown(tx_data) || $isunknown(st_sending)
                      || $isunknown(st_pending) || $isunknown(st_feed) || $isunknown(st_comp)
                      || $isunknown(ev_sent) || $isunknown(ev_passed) || $isunknown(ev_launch_error)
                      || $isunknown(ev_history_fixed) || $isunknown(ev_history_fatal)
                      || $isunknown(ev_snapshot) || $isunknown(ev_commit))) begin
      if (unknown < 5) $display("ERROR X_OUTPUT: unknown port output in slot %0d", slot);
      unknown++;
    end

  initial begin
    int sent;
    sent = 0;
    enable  = '0;
    feed    = '0;
    link_up = '0;
    comp    = '0;
    stream  = '0;
    epoch_target = '0;
    while (slot < CYCLES) begin
      @(negedge clk);
      if (slot >= 0) sent += $countones(ev_sent);
    end
    if (unknown == 0 && sent > 0) $display("tb_egress_x: PASS (%0d frames started)", sent);
    else                          $display("tb_egress_x: FAIL (%0d unknown slots, %0d frames)", unknown, sent);
    $finish;
  end

endmodule
