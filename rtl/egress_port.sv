// ============================================================================
// egress_port.sv
// Egress history, tap and transmit gating
// ============================================================================

module egress_port (
  input  logic clk, rst,
  input  mdr_pkg::stream_sym_t [1:0] feed_stream,
  input  logic enable, feed, input logic [7:0] comp, input logic link_up,
  input  logic history_inject_arm, history_inject_feed,
  input  logic [10:0] history_inject_index,
  input  logic [4:0] history_inject_bit_a, history_inject_bit_b,
  input  logic history_inject_bit_b_en,
  output logic history_inject_done,
  input  logic tap_inject_arm,
  output logic tap_inject_done,
  output logic tx_en, output logic [7:0] tx_data,   // registered, to ODDRX1F in the top
  output logic st_sending, st_pending, st_feed, output logic [7:0] st_comp,
  output logic ev_sent, ev_passed,
  output logic ev_launch_error, ev_history_fixed, ev_history_fatal);

  import mdr_pkg::stream_sym_t, mdr_pkg::GAP_SLOTS, mdr_pkg::PORT_LATENCY,
         mdr_pkg::CONFIG_SEEN_LAG, mdr_pkg::PIPE_K, mdr_pkg::FANOUT_STAGES,
         mdr_pkg::PREAMBLE_SLOTS;

  // Stages, counted back from the pin slot p of a symbol:
  //   p-8  port inputs registered
  //   p-7  settings classified against the active tap
  //   p-6  tap stage: read address, change and jump decisions (seen holds
  //        the view of slot p)
  //   p-5  read stage: block RAM latch, suppression
  //   p-4  fetch stage: block RAM output register, feed select, syndrome
  //   p-3  check stage: correction and rebuild
  //   p-2  rule stage: start, send, pass, launch audit
  //   p-1  tx_en and tx_data, then one slot in ODDRX1F
  // The rules start at pin slot 267 after the port's reset, when every tap
  // reads history written after reset. Before that the port sends, counts
  // and applies nothing.
  if (PORT_LATENCY != 9 || CONFIG_SEEN_LAG != 8) begin : g_latency_check
    $error("egress_port timing is fixed at PORT_LATENCY 9 and CONFIG_SEEN_LAG 8");
  end
  if (PIPE_K != FANOUT_STAGES + PORT_LATENCY) begin : g_pipe_check
    $error("PIPE_K must equal FANOUT_STAGES + PORT_LATENCY");
  end

  localparam int ADDR_BITS  = 9;
  localparam int ENTRY_BITS = 12;
  localparam int CODE_BITS  = hamming_pkg::code_bits(ENTRY_BITS);
  localparam int CHECK_BITS = hamming_pkg::check_bits(ENTRY_BITS);
  localparam int LATER_POSITION = CODE_BITS - 1;   // later_en, the top data bit
  localparam int NEXT_POSITION  = CODE_BITS - 3;   // next_en
  localparam int SOF_POSITION   = CODE_BITS - 4;
  localparam int EN_POSITION    = CODE_BITS - 5;

  typedef logic [ADDR_BITS-1:0] addr_t;
  typedef logic [ADDR_BITS:0]   position_t;
  typedef logic [CODE_BITS-1:0] code_t;

  typedef struct packed {
    logic        later_en;
    logic        next_en;
    stream_sym_t sym;
  } entry_t;

  typedef struct packed {
    logic       enable;
    logic       link;
    logic       feed;
    logic [7:0] comp;
  } setting_t;

  if (hamming_pkg::data_index(EN_POSITION) != 8 || hamming_pkg::data_index(SOF_POSITION) != 9
      || hamming_pkg::data_index(NEXT_POSITION) != 10 || hamming_pkg::data_index(LATER_POSITION) != 11)
  begin : g_position_check
    $error("egress_port codeword positions of en, sof, next_en and later_en are wrong");
  end
  if ($bits(entry_t) != ENTRY_BITS || 2 * CODE_BITS != 36) begin : g_entry_check
    $error("egress_port history entries must be 12 bits, two codewords to a 36-bit word");
  end

  // --------------------------------------------------------------------------
  // History write
  // --------------------------------------------------------------------------
  // Each word holds both feeds two slots late, beside the en bits of the two
  // symbols that follow, so the tap stage sees two slots past the rule stage.
  // Each feed's entry is an (18,12) codeword, feed 0 in bits 17:0. The tap
  // never reads the address being written, so a read never meets a write in
  // the history RAM.
  stream_sym_t [1:0] held, held_late;
  entry_t [1:0]      history_in;
  code_t [1:0]       history_code, history_word;
  position_t         wr_addr, wr_next;
  logic [4:0]        ready;

  always_ff @(posedge clk) begin
    held      <= feed_stream;
    held_late <= held;
  end

  assign history_in = {feed_stream[1].en, held[1].en, held_late[1],
                       feed_stream[0].en, held[0].en, held_late[0]};

  for (genvar f = 0; f < 2; f++) begin : g_encode
    hamming_encoder #(.DATA_BITS(ENTRY_BITS)) encoder (.data(history_in[f]), .code(history_code[f]));
  end

  assign wr_next = rst ? '0 : wr_addr + 1'b1;

  // ready[k] is set from slot 260 + k
  always_ff @(posedge clk) begin
    wr_addr <= wr_next;
    if (rst) ready <= '0;
    else     ready <= {ready[3:0], ready[0] | (wr_addr == 10'd259)};
  end

  // --------------------------------------------------------------------------
  // History injection
  // --------------------------------------------------------------------------
  // A sof of the chosen feed at the port input takes the arm. Symbol k of
  // that frame is written k + 2 slots later, and that write carries the
  // flips. The count runs out one slot before that write, so inject_now is
  // a flip-flop. A second arm is taken only once the first has been written
  // and the arm has been seen low, so one pending flip is enough.
  logic        inject_idle, inject_busy, inject_feed, inject_take, inject_last, inject_now;
  logic [10:0] inject_count;
  code_t       inject_mask, inject_pattern;

  function automatic code_t bit_mask(input logic [4:0] index);
    return (index < 5'(CODE_BITS)) ? code_t'(1) << index : '0;
  endfunction

  assign inject_pattern = bit_mask(history_inject_bit_a)
                        ^ (history_inject_bit_b_en ? bit_mask(history_inject_bit_b) : '0);
  assign inject_take    = history_inject_arm & inject_idle & !inject_busy & !inject_now
                        & feed_stream[history_inject_feed].sof;
  assign inject_last    = inject_busy & (inject_count == '0);

  always_ff @(posedge clk)
    if (rst) begin
      inject_idle         <= 1'b0;
      inject_busy         <= 1'b0;
      inject_now          <= 1'b0;
      inject_feed         <= 1'b0;
      inject_count        <= '0;
      inject_mask         <= '0;
      history_inject_done <= 1'b0;
    end else begin
      inject_idle         <= !history_inject_arm | (inject_idle & !inject_take);
      history_inject_done <= inject_take;
      inject_now          <= inject_last;
      if (inject_take) begin
        inject_busy  <= 1'b1;
        inject_feed  <= history_inject_feed;
        inject_count <= history_inject_index;
        inject_mask  <= inject_pattern;
      end else if (inject_busy) begin
        inject_busy  <= !inject_last;
        inject_count <= inject_count - 1'b1;
      end
    end

  for (genvar f = 0; f < 2; f++) begin : g_flip
    assign history_word[f] = history_code[f]
                           ^ ((inject_now && inject_feed == f) ? inject_mask : '0);
  end

  // --------------------------------------------------------------------------
  // Settings as seen by the rules
  // --------------------------------------------------------------------------
  // The settings come from register file flip-flops across the die, so they
  // are registered before any logic. The port inputs of slot t govern pin
  // slot t + 8. view holds them in slot t + 1 for the classification and
  // seen in slot t + 2 for the tap stage. open_tap holds the view of slot
  // t + 6 in slot t, each delay one slot less.
  setting_t view, seen;
  logic     view_tap_arm;
  logic     open_tap, open_read, open_fetch, open_check, open_rule;

  always_ff @(posedge clk)
    if (rst) begin
      view         <= '0;
      view_tap_arm <= 1'b0;
    end else begin
      view         <= {enable, link_up, feed, comp};
      view_tap_arm <= tap_inject_arm;
    end

  always_ff @(posedge clk)
    if (rst) begin
      seen       <= '0;
      open_read  <= 1'b0;
      open_fetch <= 1'b0;
      open_check <= 1'b0;
      open_rule  <= 1'b0;
    end else begin
      seen       <= view;
      open_read  <= open_tap;
      open_fetch <= open_read;
      open_check <= open_fetch;
      open_rule  <= open_check & ready[4];
    end

  assign open_tap = seen.enable & seen.link;

  // --------------------------------------------------------------------------
  // Change classification
  // --------------------------------------------------------------------------
  // Classes: load at once (port closed before or after, new feed, or lower
  // compensation), or a raise by rise slots that waits for a long enough gap.
  // The port counts as closed before the rules start.
  //
  // The tap offset o (TAP_INJECT) moves the tap o slots older than c puts
  // it. It moves only while the view equals the active settings: it is set
  // by a load of those settings, which re-reads one symbol, and cleared by
  // a raise of one slot under the gap rule once a frame has started with
  // o set. A change of the settings keeps o. load_offset is the o that a
  // load or jump in the next slot takes.
  logic       active_feed, offset, started_late, started;
  logic [7:0] active_comp;
  logic       load_request, raise_request, rise_request, feed_request;
  logic       load_offset;
  logic [7:0] rise;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDR_BITS+1:0] load_sum;   // bit 0 only carries o in
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin : classify
    logic       closed, feed_differs, higher, unchanged, offset_set, offset_clear, offset_next;
    logic [8:0] difference;
    closed       = !(view.enable & view.link) | !open_tap | !ready[1];
    feed_differs = view.feed != active_feed;
    difference   = {1'b0, view.comp} - {1'b0, active_comp};
    higher       = !difference[8] & (difference[7:0] != '0);
    unchanged    = !feed_differs & (view.comp == active_comp);
    offset_set   = ready[0] & unchanged & view_tap_arm & !offset;
    offset_clear = ready[0] & unchanged & offset & started;
    offset_next  = offset ^ (offset_set | offset_clear);
    if (rst) begin
      load_request  <= 1'b0;
      raise_request <= 1'b0;
      rise_request  <= 1'b0;
      feed_request  <= 1'b0;
      load_offset   <= 1'b0;
      rise          <= '0;
    end else begin
      load_request  <= ready[0] & (feed_differs | difference[8] | (higher & closed)) | offset_set;
      raise_request <= ready[0] & !feed_differs & higher & !closed;
      rise_request  <= ready[0] & !feed_differs & higher & !closed | offset_clear;
      feed_request  <= feed_differs;
      load_offset   <= offset_next;
      rise          <= unchanged ? 8'd1 : difference[7:0];
    end
    // wr_addr + 256 + c - o, with o as the carry-in
    load_sum <= {wr_addr, 1'b1} + {2'b11, view.comp, !offset_next};
  end

  // --------------------------------------------------------------------------
  // Tap stage
  // --------------------------------------------------------------------------
  logic [1:0] changed;
  logic       settled, first_en, first_sof, first_next, first_sent, busy_settled;
  logic       busy_after, check_later, pending, may_load, apply, jump, retap, tap_bad, check_bad;
  logic       mark_valid, at_mark;
  addr_t      mark;
  addr_t      rd_addr;
  position_t  read_next, load_addr, after_read;

  // Read stage tags
  logic       read_feed, read_fresh, read_pending, read_load, read_jump, read_offset;
  logic [7:0] read_comp;
  logic       offset_taken;

  // No change is taken in the two slots after another one, because the
  // look-ahead bits behind busy_after belong to the old tap. Nor is a load
  // taken while the rule or the check stage holds an uncorrectable entry,
  // whose look-ahead is not known. Only the check stage's look-ahead bits and
  // outcome arrive late, at the last level before the read address.
  assign pending  = rise_request & (changed == '0);
  assign may_load = load_request & (changed == '0) & !tap_bad;
  assign apply    = may_load & !check_bad & !(check_later & (settled ? busy_settled : busy_after));
  assign jump     = pending & mark_valid & at_mark;
  assign retap    = apply | jump;

  // The read address is wr_addr + 256 + c - o. Both candidates are ready
  // before retap settles, which is the slowest signal in the port.
  assign load_addr = load_sum[ADDR_BITS+1:1];
  assign rd_addr   = retap ? load_addr[ADDR_BITS-1:0] : after_read[ADDR_BITS-1:0];

  // read_next is the position after the one read. It resets to 256 with the
  // top bit that wr_addr implies at c = 0, as if address 255 had been read,
  // so that positions stay in step until the first load.
  always_ff @(posedge clk)
    if (rst) begin
      active_feed  <= 1'b0;
      active_comp  <= '0;
      offset       <= 1'b0;
      changed      <= '0;
      settled      <= 1'b0;
      read_next    <= position_t'(768);
      read_feed    <= 1'b0;
      read_comp    <= '0;
      read_fresh   <= 1'b0;
      read_pending <= 1'b0;
      read_load    <= 1'b0;
      read_jump    <= 1'b0;
      read_offset  <= 1'b0;
      offset_taken <= 1'b0;
      tap_inject_done <= 1'b0;
    end else begin
      if (retap) begin
        active_feed <= seen.feed;
        active_comp <= seen.comp;
        offset      <= load_offset;
      end
      changed      <= {changed[0], retap};
      settled      <= changed[1];
      read_next    <= retap ? load_addr + 1'b1 : read_next + 1'b1;
      read_feed    <= retap ? seen.feed : active_feed;
      read_comp    <= retap ? seen.comp : active_comp;
      read_fresh   <= apply & feed_request;
      read_pending <= raise_request & (changed == '0) & !jump;
      read_load    <= apply;
      read_jump    <= jump;
      read_offset  <= retap ? load_offset : offset;
      offset_taken <= retap & load_offset & !offset;
      tap_inject_done <= offset_taken;
    end

  // --------------------------------------------------------------------------
  // Gap watch at the port input
  // --------------------------------------------------------------------------
  // A raise by D waits for a sof that closes a gap of at least 12 + D idle
  // slots. slack is the idle run minus 12, saturating at 255. mark holds the
  // address before that sof (written two slots later), and the tap jumps when
  // the new tap would read the sof. The settings cannot change in between,
  // or mark_valid drops. The tap stage runs six slots ahead of its pin slot,
  // so the sof seen in the first slot of a pending run is left out to keep
  // the look-back at five slots.
  logic [1:0][8:0] slack;
  logic [1:0]      sofs;
  logic [8:0]      watched_slack;
  logic            closing, steady, was_steady;

  for (genvar f = 0; f < 2; f++) begin : g_slack
    always_ff @(posedge clk)
      if (rst)                     slack[f] <= 9'd255;
      else if (feed_stream[f].en)  slack[f] <= -9'(GAP_SLOTS);
      else if (slack[f] != 9'd255) slack[f] <= slack[f] + 1'b1;
  end

  assign sofs          = {feed_stream[1].sof, feed_stream[0].sof};
  assign watched_slack = slack[active_feed];
  assign closing       = sofs[active_feed] & !watched_slack[8] & (watched_slack[7:0] >= rise);
  assign steady        = pending & (view == seen);

  always_ff @(posedge clk)
    if (rst) begin
      mark_valid <= 1'b0;
      mark       <= '0;
      at_mark    <= 1'b0;
      was_steady <= 1'b0;
    end else begin
      was_steady <= steady;
      mark_valid <= steady & (mark_valid | (closing & was_steady));
      if (!mark_valid)
        mark <= wr_next[ADDR_BITS-1:0];
      at_mark <= mark_valid & (load_addr[ADDR_BITS-1:0] == mark);
    end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------
  // Suppression window. Positions are the addresses with one more bit, and
  // the window is kept as three of them, start <= stop <= frontier: a tap
  // symbol is suppressed if it lies before start, or at or after stop and
  // before frontier. frontier is the position after the highest one read.
  // [start, stop) is the last closed stretch, stream that went by while the
  // port was closed and that it has not read open since. While the port is
  // closed, start holds where it closed and stop follows frontier. Reading
  // open inside the stretch consumes it from the front. A change of c on the
  // same feed moves none of them, so falls add up and a rise shortens what is
  // left. A change of feed clears the window, and when the port is closed
  // starts a stretch that covers every position in reach.
  //
  // The tap never comes back more than 255 positions behind the position it
  // reads (c and o together span 256), so any position 256 or more behind is
  // out of reach. start and stop are raised to 255 behind once they fall
  // that far, which empties an old stretch, and frontier is never behind the
  // tap except for one slot after a rise. Every position therefore stays
  // within 511 of the tap, and the distances below are signed 10-bit
  // differences taken against the position after the one read.
  //
  // The compares against the position after the next read are registered a
  // slot ahead, as if the tap runs on. After a retap they are wrong for one
  // slot, and harmless, because muted_after then feeds only a start_last_ok
  // that no change uses in the two slots after one.
  position_t window_start, window_stop, frontier, behind;
  position_t start_distance, stop_distance, frontier_distance;
  logic      before_start, from_stop, before_frontier;
  logic      next_before_start, next_from_stop, next_before_frontier;
  logic      start_later, stop_later, frontier_later;
  logic      muted_read, muted_after, dealt, closes;
  logic      fetch_feed, fetch_fresh, fetch_muted, fetch_pending, fetch_load, fetch_jump, fetch_offset;
  logic [7:0] fetch_comp;

  function automatic logic out_of_reach(input position_t distance);
    return distance[ADDR_BITS] & !distance[ADDR_BITS-1];
  endfunction

  assign after_read        = read_next;
  assign behind            = {after_read[ADDR_BITS:ADDR_BITS-1] - 2'd1, after_read[ADDR_BITS-2:0]};
  assign start_distance    = window_start - read_next;
  assign stop_distance     = window_stop - read_next;
  assign frontier_distance = frontier - read_next;

  assign before_start         = !start_distance[ADDR_BITS];
  assign from_stop            = stop_distance[ADDR_BITS];
  assign before_frontier      = !frontier_distance[ADDR_BITS];
  assign next_before_start    = start_later;
  assign next_from_stop       = !stop_later;
  assign next_before_frontier = frontier_later;

  // dealt is open_read & ready[2], registered from their inputs, and
  // closes is its fall
  always_ff @(posedge clk)
    if (rst) begin
      dealt  <= 1'b0;
      closes <= 1'b0;
    end else begin
      dealt  <= open_tap & ready[1];
      closes <= !(open_tap & ready[1]) & dealt;
    end

  // muted_after is the suppression of the next position after this read,
  // assuming no change in the next slot
  assign muted_read  = !read_fresh & (before_start | (from_stop & before_frontier));
  assign muted_after = !read_fresh & (dealt  ? next_before_start | (next_from_stop & next_before_frontier)
                                    : closes ? next_before_frontier
                                             : next_before_start);

  // A position 2 or more ahead of after_read lies beyond the position after
  // the next read. A stretch bound that moves takes the frontier's compare, or
  // none when it moves to after_read or behind, which are never that far
  // ahead.
  function automatic logic two_ahead(input position_t distance);
    return !distance[ADDR_BITS] & (distance[ADDR_BITS-1:1] != '0);
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      start_later    <= 1'b0;
      stop_later     <= 1'b0;
      frontier_later <= 1'b0;
    end else begin
      start_later    <= !read_fresh & (closes ? two_ahead(frontier_distance) : two_ahead(start_distance));
      stop_later     <= !read_fresh & (dealt ? two_ahead(stop_distance) : two_ahead(frontier_distance));
      frontier_later <= !read_fresh & two_ahead(frontier_distance);
    end

  always_ff @(posedge clk)
    if (rst) begin
      window_start <= position_t'(767);
      window_stop  <= position_t'(767);
      frontier     <= position_t'(767);
    end else begin
      if (read_fresh || !before_frontier)
        frontier <= after_read;

      if (read_fresh)
        window_stop <= after_read;
      else if (!dealt)
        window_stop <= before_frontier ? frontier : after_read;
      else if (out_of_reach(stop_distance))
        window_stop <= behind;

      if (read_fresh)
        window_start <= dealt ? after_read : behind;
      else if (closes)
        window_start <= out_of_reach(frontier_distance) ? behind : frontier;
      else if (dealt && !before_start && !from_stop)
        window_start <= after_read;
      else if (out_of_reach(start_distance))
        window_start <= behind;
    end

  always_ff @(posedge clk)
    if (rst) begin
      fetch_feed    <= 1'b0;
      fetch_comp    <= '0;
      fetch_fresh   <= 1'b0;
      fetch_muted   <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_load    <= 1'b0;
      fetch_jump    <= 1'b0;
      fetch_offset  <= 1'b0;
    end else begin
      fetch_feed    <= read_feed;
      fetch_comp    <= read_comp;
      fetch_fresh   <= read_fresh;
      fetch_muted   <= muted_read;
      fetch_pending <= read_pending;
      fetch_load    <= read_load;
      fetch_jump    <= read_jump;
      fetch_offset  <= read_offset;
    end

  // --------------------------------------------------------------------------
  // Fetch stage
  // --------------------------------------------------------------------------
  // The history is one DP16KD at 512 x 36. The array latch is the read stage
  // and the output register the fetch stage, which selects the active feed's
  // codeword and registers it with its syndrome for the check stage.
  logic [35:0]           history_out;
  code_t                 fetched, check_code;
  logic [CHECK_BITS-1:0] syndrome, check_syndrome;
  logic                  parity, check_parity, check_in_range, check_nonzero, check_at_later;
  logic                  check_at_en, check_at_sof, check_at_next;
  logic                  check_feed, check_fresh, check_muted, check_pending, check_load, check_jump, check_offset;
  logic [7:0]            check_comp;

  ebr_simple_dual #(.WIDTH(36)) history (
    .write_clk     (clk),
    .write_enable  (1'b1),
    .write_addr    (wr_addr[ADDR_BITS-1:0]),
    .write_data    ({history_word[1], history_word[0]}),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .output_enable (1'b1),
    .read_addr     (rd_addr),
    .read_data     (history_out)
  );

  assign fetched = fetch_feed ? history_out[2*CODE_BITS-1:CODE_BITS] : history_out[CODE_BITS-1:0];

  // Both halves are checked and the feed is selected last, so the select
  // does not sit in front of the syndrome trees, which start at the block
  // RAM output. The syndromes are kept as nets, so that synthesis builds each
  // from the RAM output in two LUT levels rather than sharing deeper trees
  // with the parity.
  (* keep *) logic [1:0][CHECK_BITS-1:0] half_syndrome;
  logic [1:0]                 half_parity;
  logic [1:0]                 half_at_later, half_at_next, half_at_sof, half_at_en;
  logic [1:0]                 half_in_range, half_nonzero;

  for (genvar f = 0; f < 2; f++) begin : g_half
    hamming_syndrome #(.DATA_BITS(ENTRY_BITS)) check (
      .code(history_out[f*CODE_BITS +: CODE_BITS]), .syndrome(half_syndrome[f]), .parity(half_parity[f]));

    assign half_at_later[f] = half_syndrome[f] == CHECK_BITS'(LATER_POSITION);
    assign half_at_next[f]  = half_syndrome[f] == CHECK_BITS'(NEXT_POSITION);
    assign half_at_sof[f]   = half_syndrome[f] == CHECK_BITS'(SOF_POSITION);
    assign half_at_en[f]    = half_syndrome[f] == CHECK_BITS'(EN_POSITION);
    assign half_in_range[f] = half_syndrome[f] < CHECK_BITS'(CODE_BITS);
    assign half_nonzero[f]  = half_syndrome[f] != '0;
  end

  assign syndrome = half_syndrome[fetch_feed];
  assign parity   = half_parity[fetch_feed];

  // The outcome and later_en's flip are classified here from the syndrome,
  // so the check stage gets them one LUT level from its flip-flops. Entries
  // read before the rules check as clean.
  always_ff @(posedge clk) begin
    check_code     <= fetched;
    check_in_range <= half_in_range[fetch_feed];
    check_at_later <= half_at_later[fetch_feed];
    check_at_next  <= half_at_next[fetch_feed];
    check_at_sof   <= half_at_sof[fetch_feed];
    check_at_en    <= half_at_en[fetch_feed];
    if (!ready[3]) begin
      check_syndrome <= '0;
      check_parity   <= 1'b0;
      check_nonzero  <= 1'b0;
    end else begin
      check_syndrome <= syndrome;
      check_parity   <= parity;
      check_nonzero  <= half_nonzero[fetch_feed];
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      check_feed    <= 1'b0;
      check_comp    <= '0;
      check_fresh   <= 1'b0;
      check_muted   <= 1'b0;
      check_pending <= 1'b0;
      check_load    <= 1'b0;
      check_jump    <= 1'b0;
      check_offset  <= 1'b0;
    end else begin
      check_feed    <= fetch_feed;
      check_comp    <= fetch_comp;
      check_fresh   <= fetch_fresh;
      check_muted   <= fetch_muted;
      check_pending <= fetch_pending;
      check_load    <= fetch_load;
      check_jump    <= fetch_jump;
      check_offset  <= fetch_offset;
    end

  // --------------------------------------------------------------------------
  // Check stage
  // --------------------------------------------------------------------------
  // An uncorrectable entry keeps its raw data byte and takes its control
  // bits from the entry before it: en and next_en are that entry's next_en
  // and later_en, and sof follows from them. Its own later_en is unknown and
  // reads 1. The entry before the first one after a jump or a load belongs
  // to the old tap, so there a jump's entry is a sof, whose two successors
  // are preamble, and a load's entry is idle, as is the first one of the
  // rules.
  entry_t     checked, rebuilt, tap;
  logic       tap_trusted, check_corrected;
  entry_t     tap_in;
  logic       rule_feed, rule_fresh, rule_muted, rule_pending, rule_offset;
  logic       rule_fixed, rule_fatal;
  logic [7:0] rule_comp;

  // The outcome flags of the shared decoder are replaced by the ones
  // classified in the fetch stage
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_corrected, unused_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  hamming_correct #(.DATA_BITS(ENTRY_BITS)) correct (
    .code(check_code), .syndrome(check_syndrome), .parity(check_parity),
    .data(checked), .corrected(unused_corrected), .uncorrectable(unused_uncorrectable));

  assign check_corrected = check_parity & check_in_range;
  assign check_bad       = check_parity ? !check_in_range : check_nonzero;
  assign check_later     = check_code[LATER_POSITION] ^ (check_parity & check_at_later);
  assign tap_in      = check_bad ? rebuilt : checked;

  always_comb begin
    rebuilt = checked;
    if (check_jump) begin
      rebuilt.later_en = 1'b1;
      rebuilt.next_en  = 1'b1;
      rebuilt.sym.sof  = 1'b1;
      rebuilt.sym.en   = 1'b1;
    end else if (check_load || !tap_trusted) begin
      rebuilt.later_en = 1'b0;
      rebuilt.next_en  = 1'b0;
      rebuilt.sym.sof  = 1'b0;
      rebuilt.sym.en   = 1'b0;
    end else begin
      rebuilt.later_en = 1'b1;
      rebuilt.next_en  = tap.later_en;
      rebuilt.sym.sof  = tap.next_en & !tap.sym.en;
      rebuilt.sym.en   = tap.next_en;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      tap          <= '0;
      tap_bad      <= 1'b0;
      tap_trusted  <= 1'b0;
      rule_feed    <= 1'b0;
      rule_comp    <= '0;
      rule_fresh   <= 1'b0;
      rule_muted   <= 1'b0;
      rule_pending <= 1'b0;
      rule_offset  <= 1'b0;
      rule_fixed   <= 1'b0;
      rule_fatal   <= 1'b0;
    end else begin
      tap          <= tap_in;
      tap_bad      <= check_bad;
      tap_trusted  <= ready[4];
      rule_feed    <= check_feed;
      rule_comp    <= check_comp;
      rule_fresh   <= check_fresh;
      rule_muted   <= check_muted;
      rule_pending <= check_pending;
      rule_offset  <= check_offset;
      rule_fixed   <= check_corrected;
      rule_fatal   <= check_bad;
    end

  // --------------------------------------------------------------------------
  // Rule stage
  // --------------------------------------------------------------------------
  logic       sending, start_ok, start_next_ok, start_fill_ok, start_last_ok;
  logic [3:0] idle;
  logic       start, sending_next, passed;
  logic [3:0] idle_next;
  logic       start_ok_next, start_next_ok_next, start_fill_ok_next, start_last_ok_next;
  logic       start_fill_ok_open;

  assign start        = tap.sym.sof & start_ok;
  assign sending_next = (sending & tap.sym.en) | start;
  assign idle_next    = sending_next ? 4'd0 : (idle == 4'(GAP_SLOTS) ? idle : idle + 1'b1);
  assign passed       = (tap.sym.sof & open_rule & !rule_muted & !start)
                      | (rule_fresh & open_rule & tap.sym.en & !tap.sym.sof);

  // The tap stage asks whether pin slot p-1 sends, while the rule stage is on
  // p-4. The rule entry's next_en and later_en are the en bits of p-3 and
  // p-2, and the check stage's later_en that of p-1. start_next_ok,
  // start_fill_ok and start_last_ok are the start conditions of p-3, p-2 and
  // p-1 when every slot between p-4 and that one ends idle. busy_after tells
  // whether p-1 sends if its en is set.
  //
  // busy_after is a function of the rule stage's registers alone, so it is
  // registered from their inputs and reaches the read address from a
  // flip-flop. The egress unit testbench compares it with the function of
  // the registers in every slot.
  function automatic logic busy_of(input entry_t rule_entry, input logic was_sending,
                                   input logic ok, input logic next_ok, input logic fill_ok,
                                   input logic last_ok);
    logic sends, sends_first;
    sends       = (was_sending & rule_entry.sym.en) | (rule_entry.sym.sof & ok);
    sends_first = rule_entry.next_en & (sends | (!rule_entry.sym.en & next_ok));
    return rule_entry.later_en ? sends_first | (!rule_entry.next_en & !sends & fill_ok)
                               : !sends & !sends_first & last_ok;
  endfunction

  // In the first slot after the settle slots, p-3 is the first entry of the
  // new tap and the rule entry still belongs to the old one, so its
  // look-ahead bits are stale. busy_settled takes en, sof and next_en of p-3
  // from the check entry instead. The port is idle in p-4 then, because a
  // load waits for an idle slot and a jump lands after a gap.
  assign first_en     = check_code[EN_POSITION]   ^ (check_parity & check_at_en);
  assign first_sof    = check_code[SOF_POSITION]  ^ (check_parity & check_at_sof);
  assign first_next   = check_code[NEXT_POSITION] ^ (check_parity & check_at_next);
  assign first_sent   = first_sof & start_next_ok;
  assign busy_settled = first_next ? first_sent | (!first_en & start_fill_ok)
                                   : !first_sent & start_last_ok;

  assign start_ok_next      = ready[4] & open_check & (idle_next == 4'(GAP_SLOTS)) & !check_muted;
  assign start_next_ok_next = ready[3] & open_fetch & (idle_next >= 4'(GAP_SLOTS - 1)) & !fetch_muted;
  assign start_fill_ok_open = ready[2] & open_read & (idle_next >= 4'(GAP_SLOTS - 2));
  assign start_fill_ok_next = start_fill_ok_open & !muted_read;
  assign start_last_ok_next = ready[1] & open_tap & (idle_next >= 4'(GAP_SLOTS - 3)) & !muted_after;

  always_ff @(posedge clk)
    if (rst) begin
      sending       <= 1'b0;
      idle          <= 4'(GAP_SLOTS);
      start_ok      <= 1'b0;
      start_next_ok <= 1'b0;
      start_fill_ok <= 1'b0;
      start_last_ok <= 1'b0;
      busy_after    <= 1'b0;
    end else begin
      sending       <= sending_next;
      idle          <= idle_next;
      start_ok      <= start_ok_next;
      start_next_ok <= start_next_ok_next;
      start_fill_ok <= start_fill_ok_next;
      start_last_ok <= start_last_ok_next;
      // muted_read, behind the window's carry chains, selects last
      busy_after    <= muted_read ? busy_of(tap_in, sending_next, start_ok_next, start_next_ok_next,
                                            1'b0, start_last_ok_next)
                                  : busy_of(tap_in, sending_next, start_ok_next, start_next_ok_next,
                                            start_fill_ok_open, start_last_ok_next);
    end

  // --------------------------------------------------------------------------
  // Preamble and frame bytes
  // --------------------------------------------------------------------------
  // The preamble and SFD leave as 0x55 and 0xD5 whatever the history holds.
  // Once a frame byte has been sent from an uncorrectable entry, the last
  // byte (next_en low) leaves with bit 0 inverted, or bits 2:0 when it is the
  // uncorrectable byte itself, so the frame reaches the wire with a bad FCS.
  logic [3:0] sent_count, frame_index;
  logic       poisoned, in_body;
  logic [7:0] body_flip, wire_data;

  assign frame_index = start ? 4'd0 : sent_count;
  assign in_body     = frame_index >= 4'(PREAMBLE_SLOTS);
  assign body_flip   = (in_body & !tap.next_en) ? (tap_bad ? 8'h07 : {7'd0, poisoned}) : 8'h00;
  assign wire_data   = in_body ? tap.sym.data ^ body_flip
                     : (frame_index == 4'(PREAMBLE_SLOTS - 1)) ? 8'hD5 : 8'h55;

  always_ff @(posedge clk)
    if (rst) begin
      sent_count <= '0;
      poisoned   <= 1'b0;
    end else begin
      sent_count <= !sending_next ? 4'd0 : in_body ? frame_index : frame_index + 1'b1;
      poisoned   <= sending_next & (poisoned | (in_body & tap_bad));
    end

  // --------------------------------------------------------------------------
  // Launch audit
  // --------------------------------------------------------------------------
  // Preamble symbols 0 and 1 carry the release slot R, the pin slot of the
  // frame at c = 0. A frame started in pin slot n must have n + c = R mod
  // 1024. The port leaves reset three slots after the slot counter starts
  // (one per fan-out stage), so wr_addr reads S - 3 in slot S, and the rule
  // stage works on pin slot S + 2: n = wr_addr + FANOUT_STAGES + 2.
  localparam int RULE_SLOT_AHEAD = FANOUT_STAGES + 2;

  logic [9:0] launch_slot;
  logic       audit_armed, audit_low_ok, launch_error;
  logic [1:0] audit_high;

  assign started      = started_late | (start & rule_offset);

  // launch_slot is wr_addr + RULE_SLOT_AHEAD + rule_comp, registered from
  // the inputs of wr_addr and rule_comp. audit_base runs at wr_addr +
  // RULE_SLOT_AHEAD + 1 from the first slot of reset on.
  logic [9:0] audit_base;

  always_ff @(posedge clk) begin
    audit_base  <= rst ? 10'(RULE_SLOT_AHEAD + 1) : audit_base + 1'b1;
    launch_slot <= rst ? 10'(RULE_SLOT_AHEAD) : audit_base + {2'b0, check_comp};
  end
  assign launch_error = audit_armed & !tap_bad
                      & (!audit_low_ok | (tap.sym.data[1:0] != audit_high));

  always_ff @(posedge clk)
    if (rst) begin
      audit_armed  <= 1'b0;
      audit_low_ok <= 1'b0;
      audit_high   <= '0;
      started_late <= 1'b0;
    end else begin
      audit_armed  <= start & !tap_bad;
      audit_low_ok <= tap.sym.data == launch_slot[7:0];
      audit_high   <= launch_slot[9:8];
      started_late <= offset & started;
    end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // ev_launch_error follows the frame's ev_sent by one slot
  always_ff @(posedge clk)
    if (rst) begin
      tx_en            <= 1'b0;
      tx_data          <= '0;
      st_sending       <= 1'b0;
      st_pending       <= 1'b0;
      st_feed          <= 1'b0;
      st_comp          <= '0;
      ev_sent          <= 1'b0;
      ev_passed        <= 1'b0;
      ev_launch_error  <= 1'b0;
      ev_history_fixed <= 1'b0;
      ev_history_fatal <= 1'b0;
    end else begin
      tx_en            <= sending_next;
      tx_data          <= sending_next ? wire_data : 8'd0;
      st_sending       <= sending_next;
      st_pending       <= rule_pending;
      st_feed          <= rule_feed;
      st_comp          <= rule_comp;
      ev_sent          <= start;
      ev_passed        <= passed;
      ev_launch_error  <= launch_error;
      ev_history_fixed <= rule_fixed;
      ev_history_fatal <= rule_fatal;
    end

endmodule
