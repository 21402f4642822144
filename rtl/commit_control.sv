// ============================================================================
// commit_control.sv
// STAGE registers and the synchronized commit of CONFIG
// ============================================================================

module commit_control (
  input  logic             clk,
  input  logic             rst,
  input  logic [31:0]      stage_write,
  input  logic [31:0]      config_write,
  input  logic             write_enable,
  input  logic             write_feed,
  input  logic [7:0]       write_comp,
  input  logic             write_early,
  input  logic [7:0]       write_comp_early,
  input  logic [31:0]      config_target,
  input  logic [31:0]      stage_target,
  input  logic             take,
  input  logic [31:0]      done,
  input  logic [31:0]      ev_commit,
  input  logic [31:0]      port_enable,
  input  logic [31:0]      port_feed,
  input  logic [31:0][7:0] port_comp,
  input  logic [31:0]      st_feed,
  input  logic [31:0][7:0] st_comp,
  input  logic [31:0]      st_sending,
  output logic [31:0]      members,
  output logic [31:0]      commit_write,
  output logic [31:0]      commit_enable,
  output logic [31:0]      commit_feed,
  output logic [31:0][7:0] commit_comp,
  output logic [31:0]      enable_set,
  output logic [31:0]      staged,
  output logic [31:0]      stage_enable,
  output logic [31:0]      stage_feed,
  output logic [31:0][7:0] stage_comp
);

  import mdr_pkg::*;

  if (COMMIT_APPLY_LAG != CONFIG_SEEN_LAG + 1) begin : g_lag_check
    $error("commit_control writes CONFIG one slot after the event reaches it");
  end

  // A delayed enable waits QUIET_SLOTS slots after the port's last byte, so
  // that the rules see it after GAP_SLOTS idle pin slots. A remap also waits
  // REMAP_HOLD slots after its event, until the sending bit of its last pin
  // slot with the old settings is in.
  localparam int QUIET_SLOTS = GAP_SLOTS - COMMIT_APPLY_LAG;
  localparam int REMAP_HOLD  = COMMIT_APPLY_LAG - 1;

  if (QUIET_SLOTS < 1 || REMAP_HOLD > 15) begin : g_hold_check
    $error("commit_control hold counter does not fit the lags");
  end

  // The take writes CONFIG one slot after it, from a copy of the take in
  // each port's block, so that the wide fan-out starts from flops placed
  // beside the ports.
  always_ff @(posedge clk)
    if (rst)       members <= '0;
    else if (take) members <= staged;

  for (genvar p = 0; p < 32; p++) begin : g_port
    logic       apply;
    logic       remap;
    logic       fall;
    logic       unit;
    logic       delay;
    logic       cancel;
    logic       waiting;
    logic       sending;
    logic [3:0] hold;
    logic       ready;
    logic       ready_next;
    logic       early;
    logic       early_q;
    logic [7:0] difference;
    logic [7:0] remaining;
    logic       counted;
    logic       due;

    // Staged value
    always_ff @(posedge clk)
      if (rst) begin
        staged[p]       <= 1'b0;
        stage_enable[p] <= 1'b0;
        stage_feed[p]   <= 1'b0;
        stage_comp[p]   <= '0;
      end else if (stage_write[p]) begin
        staged[p]       <= 1'b1;
        stage_enable[p] <= write_enable;
        stage_feed[p]   <= write_feed;
        stage_comp[p]   <= write_comp;
      end else if (apply) begin
        staged[p] <= 1'b0;
      end

    logic       take_q;

    // No reset term, which would let synthesis merge the 32 copies into
    // one. take is low from the second cycle of a reset on, and whatever
    // the copy gates is held in reset meanwhile.
    (* keep *)
    always_ff @(posedge clk)
      take_q <= take;

    // Event of a committing port, registered once
    always_ff @(posedge clk)
      apply <= ev_commit[p] && members[p] && !done[p] && !rst;

    // Compensation compare
    // The event's decisions take the fall and the difference from flops.
    // Between a take and a member's event only host writes change CONFIG or
    // STAGE, so the flops register the compare of the values that this
    // slot's host write leaves, and they equal the compare of CONFIG and
    // STAGE in every slot of an event. The write data and the two write
    // enables come from copies of their own beside the port, registered
    // from the same inputs as wdata_q, config_write and stage_write. The
    // data copy loads only with a host write and the enables clear in
    // reset, so that synthesis can neither take a copy for the register
    // file's own register nor share its input LUT, and no port's CONFIG
    // write starts beside another port.
    logic [7:0] write_copy, stage_comp_next, port_comp_next, difference_next;
    logic       config_copy, stage_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (write_early)
        write_copy <= write_comp_early;
      config_copy <= write_early && config_target[p] && !rst;
      stage_copy  <= write_early && stage_target[p] && !rst;
    end

    assign stage_comp_next = stage_copy  ? write_copy : stage_comp[p];
    assign port_comp_next  = config_copy ? write_copy : port_comp[p];
    assign difference_next = port_comp_next - stage_comp_next;

    always_ff @(posedge clk) begin
      fall       <= stage_comp_next < port_comp_next;
      difference <= difference_next;
    end

    assign unit = fall && difference == 8'd1;

`ifndef SYNTHESIS
    logic [8:0] difference_now;
    logic       reset_seen;

    initial reset_seen = 1'b0;

    assign difference_now = {1'b0, port_comp[p]} - {1'b0, stage_comp[p]};

    always_ff @(posedge clk) begin
      if (rst)
        reset_seen <= 1'b1;
      if (reset_seen && !rst && apply && (fall != (stage_comp[p] < port_comp[p]) || difference != difference_now[7:0]
                                          || unit != (difference_now == 9'd1)))
        $fatal(1, "commit_control: port %0d compare flops differ from CONFIG and STAGE at its event", p);
    end
`endif

    // Delayed enable
    // A remap, or an enable with a fall of D, is written with enable clear,
    // and enable is set in the (D + 1)th ready slot from the event, a slot
    // being ready when the port sent nothing in the two pin slots before it.
    // The count ends at 1 instead of 0 when the event's own slot was ready.
    // due is decided a slot ahead, so that enable_set starts from a flop.
    assign remap      = port_enable[p] && stage_feed[p] != port_feed[p];
    assign delay      = stage_enable[p] && (remap || (!port_enable[p] && fall));
    assign cancel     = config_write[p] || (take_q && members[p]);
    assign ready_next = !(apply && remap) && !sending && hold <= 4'd1;
    assign early      = ready && !remap;
    assign counted    = remaining == {6'd0, early_q && ready, early_q != ready};

    // Pin slot of this slot, and hold == 0
    always_ff @(posedge clk)
      if (rst) begin
        sending <= 1'b0;
        hold    <= '0;
        ready   <= 1'b1;
      end else begin
        sending <= st_sending[p];
        ready   <= ready_next;
        if (apply && remap)
          hold <= 4'(REMAP_HOLD);
        else if (sending)
          hold <= 4'(QUIET_SLOTS);
        else if (!ready)
          hold <= hold - 4'd1;
      end

    always_ff @(posedge clk) begin
      remaining <= apply ? (fall ? difference : 8'd0) : remaining - {7'd0, ready};
      if (apply)
        early_q <= early;
      if (rst) begin
        waiting <= 1'b0;
        due     <= 1'b0;
      end else begin
        if (apply)
          waiting <= delay;
        else if (cancel || due)
          waiting <= 1'b0;
        // At the event only an enable with D = 1 can be due, and then the
        // port is closed and the slot ready
        due <= apply ? stage_enable[p] && !port_enable[p] && ready && !sending && unit
                     : waiting && !cancel && !due && !sending && hold <= 4'd1 && counted;
      end
    end

    // CONFIG writes. The delayed enable changes only the enable bit.
    always_comb begin
      commit_write[p]  = apply || (take_q && members[p]);
      commit_enable[p] = apply ? stage_enable[p] && !delay : port_enable[p];
      commit_feed[p]   = apply ? stage_feed[p] : st_feed[p];
      commit_comp[p]   = apply ? stage_comp[p] : st_comp[p];
      enable_set[p]    = due && !config_write[p];
    end
  end

endmodule
