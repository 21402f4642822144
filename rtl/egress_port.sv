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
  input  logic [3:0] epoch_target,
  output logic tx_en, output logic [7:0] tx_data,   // registered, to ODDRX1F in the top
  output logic st_sending, st_pending, st_feed, output logic [7:0] st_comp,
  output logic ev_sent, ev_octet, ev_passed,
  output logic ev_launch_error, ev_history_fixed, ev_history_fatal,
  output logic ev_snapshot, ev_commit);

  import mdr_pkg::stream_sym_t, mdr_pkg::GAP_SLOTS, mdr_pkg::PORT_LATENCY,
         mdr_pkg::CONFIG_SEEN_LAG, mdr_pkg::PIPE_K, mdr_pkg::FANOUT_STAGES,
         mdr_pkg::PREAMBLE_SLOTS;

  // Stages, counted back from the pin slot p of a symbol:
  //   p-9  port inputs registered
  //   p-8  settings classified against the active tap
  //   p-7  tap stage: read address, change and jump decisions (seen holds
  //        the view of slot p)
  //   p-6  read stage: block RAM latch, suppression
  //   p-5  fetch stage: block RAM output register
  //   p-4  raw stage: the word in flip-flops, feed select, syndrome,
  //        correction and look-ahead decode
  //   p-3  check stage: rebuild of an uncorrectable entry
  //   p-2  rule stage: start, send, pass, launch audit, epochs
  //   p-1  tx_en and tx_data, then one slot in ODDRX1F
  // The rules start at pin slot 269 after the port's reset, when every tap
  // reads history written after reset. Before that the port sends, counts
  // and applies nothing.
  if (PORT_LATENCY != 11 || CONFIG_SEEN_LAG != 9) begin : g_latency_check
    $error("egress_port timing is fixed at PORT_LATENCY 11 and CONFIG_SEEN_LAG 9");
  end
  if (PIPE_K != FANOUT_STAGES + PORT_LATENCY) begin : g_pipe_check
    $error("PIPE_K must equal FANOUT_STAGES + PORT_LATENCY");
  end

  localparam int ADDR_BITS  = 9;
  localparam int ENTRY_BITS = 12;
  localparam int CODE_BITS  = hamming_pkg::code_bits(ENTRY_BITS);
  localparam int CHECK_BITS = hamming_pkg::check_bits(ENTRY_BITS);
  localparam int RUN_HIGH_POSITION = CODE_BITS - 1;   // the top data bit
  localparam int RUN_LOW_POSITION  = CODE_BITS - 3;
  localparam int SOF_POSITION      = CODE_BITS - 4;
  localparam int EN_POSITION       = CODE_BITS - 5;

  typedef logic [ADDR_BITS-1:0] addr_t;
  typedef logic [ADDR_BITS:0]   position_t;
  typedef logic [CODE_BITS-1:0] code_t;

  // run counts the symbols after this one, up to three, whose en equals its
  // own. Frames of at least 72 symbols and gaps of at least 12 leave one
  // change of en in any four symbols, so run gives the en bits of the next
  // three symbols (ahead[1] to ahead[3]).
  typedef struct packed {
    logic [1:0]  run;
    stream_sym_t sym;
  } entry_t;

  typedef struct packed {
    logic [3:1]  ahead;
    stream_sym_t sym;
  } symbol_t;

  typedef struct packed {
    logic       enable;
    logic       link;
    logic       feed;
    logic [7:0] comp;
  } setting_t;

  if (hamming_pkg::data_index(EN_POSITION) != 8 || hamming_pkg::data_index(SOF_POSITION) != 9
      || hamming_pkg::data_index(RUN_LOW_POSITION) != 10 || hamming_pkg::data_index(RUN_HIGH_POSITION) != 11)
  begin : g_position_check
    $error("egress_port codeword positions of en, sof and run are wrong");
  end
  if ($bits(entry_t) != ENTRY_BITS || 2 * CODE_BITS != 36) begin : g_entry_check
    $error("egress_port history entries must be 12 bits, two codewords to a 36-bit word");
  end

  // --------------------------------------------------------------------------
  // History write
  // --------------------------------------------------------------------------
  // Each word holds both feeds three slots late, beside the run of the three
  // symbols that follow, so the tap stage sees three slots past the check
  // stage. Each feed's entry is an (18,12) codeword, feed 0 in bits 17:0.
  // The tap never reads the address being written, so a read never meets a
  // write in the history RAM.
  stream_sym_t [1:0] held, held_late;
  stream_sym_t [1:0] held_last;
  entry_t [1:0]      history_in;
  code_t [1:0]       history_code, history_word;
  position_t         wr_addr, wr_next;
  logic [5:0]        ready;

  always_ff @(posedge clk) begin
    held      <= feed_stream;
    held_late <= held;
    held_last <= held_late;
  end

  function automatic logic [1:0] run_of(input logic en, input logic [3:1] ahead);
    if (ahead[1] != en) return 2'd0;
    if (ahead[2] != en) return 2'd1;
    if (ahead[3] != en) return 2'd2;
    return 2'd3;
  endfunction

  for (genvar f = 0; f < 2; f++) begin : g_entry
    assign history_in[f] = {run_of(held_last[f].en, {feed_stream[f].en, held[f].en, held_late[f].en}),
                            held_last[f]};
  end

  for (genvar f = 0; f < 2; f++) begin : g_encode
    hamming_encoder #(.DATA_BITS(ENTRY_BITS)) encoder (.data(history_in[f]), .code(history_code[f]));
  end

  assign wr_next = rst ? '0 : wr_addr + 1'b1;

  // ready[k] is set from slot 261 + k
  always_ff @(posedge clk) begin
    wr_addr <= wr_next;
    if (rst) ready <= '0;
    else     ready <= {ready[4:0], ready[0] | (wr_addr == 10'd260)};
  end

  // --------------------------------------------------------------------------
  // History injection
  // --------------------------------------------------------------------------
  // A sof of the chosen feed at the port input takes the arm. Symbol k of
  // that frame is written k + 3 slots later, and that write carries the
  // flips. The count runs out two slots before that write, so inject_write
  // is a flip-flop. A second arm is taken only once the first has been
  // written, so one pending flip is enough. The register file clears the arm
  // in the slot after the take, while the port is still busy, and an arm
  // still set after that was written again and is taken at the next sof.
  logic        inject_busy, inject_feed, inject_take, inject_last, inject_now, inject_write;
  logic [10:0] inject_count;
  code_t       inject_mask, inject_pattern;

  function automatic code_t bit_mask(input logic [4:0] index);
    return (index < 5'(CODE_BITS)) ? code_t'(1) << index : '0;
  endfunction

  assign inject_pattern = bit_mask(history_inject_bit_a)
                        ^ (history_inject_bit_b_en ? bit_mask(history_inject_bit_b) : '0);
  assign inject_take    = history_inject_arm & !inject_busy & !inject_now & !inject_write
                        & feed_stream[history_inject_feed].sof;
  assign inject_last    = inject_busy & (inject_count == '0);

  always_ff @(posedge clk)
    if (rst) begin
      inject_busy         <= 1'b0;
      inject_now          <= 1'b0;
      inject_write        <= 1'b0;
      inject_feed         <= 1'b0;
      inject_count        <= '0;
      inject_mask         <= '0;
      history_inject_done <= 1'b0;
    end else begin
      history_inject_done <= inject_take;
      inject_now          <= inject_last;
      inject_write        <= inject_now;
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
                           ^ ((inject_write && inject_feed == f) ? inject_mask : '0);
  end

  // --------------------------------------------------------------------------
  // Settings as seen by the rules
  // --------------------------------------------------------------------------
  // The settings come from register file flip-flops across the die, so they
  // are registered before any logic. The port inputs of slot t govern pin
  // slot t + 9. view holds them in slot t + 1 for the classification and
  // seen in slot t + 2 for the tap stage. open_tap holds the view of slot
  // t + 7 in slot t, each delay one slot less.
  setting_t view, seen;
  logic     view_tap_arm;
  logic     open_tap, open_read, open_fetch, open_raw, open_check, open_rule;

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
      open_raw   <= 1'b0;
      open_check <= 1'b0;
      open_rule  <= 1'b0;
    end else begin
      seen       <= view;
      open_read  <= open_tap;
      open_fetch <= open_read;
      open_raw   <= open_fetch;
      open_check <= open_raw;
      open_rule  <= open_check & ready[5];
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
  position_t  load_plain, load_older;

  logic comp_same;
  assign comp_same = ~|(view.comp ^ active_comp);

  always_ff @(posedge clk) begin : classify
    logic       closed, feed_differs, higher, unchanged, offset_set, offset_clear, offset_next;
    logic [8:0] difference;
    closed       = !(view.enable & view.link) | !open_tap | !ready[1];
    feed_differs = view.feed != active_feed;
    difference   = {1'b0, view.comp} - {1'b0, active_comp};
    higher       = !difference[8] & (difference[7:0] != '0);
    unchanged    = !feed_differs & comp_same;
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
    // wr_addr + 256 + c - o for o = 0 and o = 1, so that the offset only
    // selects in the tap stage
    load_plain <= wr_addr + {2'b11, view.comp} + position_t'(1);
    load_older <= wr_addr + {2'b11, view.comp};
  end

  // --------------------------------------------------------------------------
  // Tap stage
  // --------------------------------------------------------------------------
  logic [3:0] changed;
  logic       busy_after, check_later, pending, may_load, apply, jump, retap, tap_bad, check_bad;
  logic       mark_valid, at_mark;
  addr_t      mark;
  addr_t      rd_addr;
  position_t  read_next, load_addr, after_read;

  // Read stage tags
  logic       read_feed, read_fresh, read_pending, read_load, read_jump, read_offset;
  logic [7:0] read_comp;
  logic       offset_taken;

  // No change is taken in the four slots after another one, because the
  // look-ahead bits behind busy_after belong to the old tap until the first
  // entry of the new one reaches the rule stage. Nor is a load taken while
  // the rule or the check stage holds an uncorrectable entry, whose
  // look-ahead is not known. check_later is the check entry's en bit of
  // pin slot p-1, and it and check_bad come from flip-flops.
  assign pending  = rise_request & (changed == '0);
  assign may_load = load_request & (changed == '0) & !tap_bad;
  assign apply    = may_load & !check_bad & !(check_later & busy_after);
  assign jump     = pending & mark_valid & at_mark;
  assign retap    = apply | jump;

  // The read address is wr_addr + 256 + c - o. Both candidates are ready
  // before retap settles, which is the slowest signal in the port.
  assign load_addr = load_offset ? load_older : load_plain;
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
      changed      <= {changed[2:0], retap};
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
  // slots. slack is the idle run minus 12, saturating at 255. The sof is
  // taken one slot after it reaches the port input, when mark holds the
  // address before it (the sof is written three slots after it arrives),
  // and the tap jumps when the new tap would read the sof. The settings
  // cannot change in between, or mark_valid drops. The tap stage runs seven
  // slots ahead of its pin slot, so a sof that arrived in the first slot of
  // a pending run still counts, and the look-back is seven slots.
  logic [1:0][8:0] slack;
  logic [1:0]      sofs;
  logic [8:0]      watched_slack;
  logic            closing, closing_late, steady, was_steady;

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
      mark_valid   <= 1'b0;
      mark         <= '0;
      at_mark      <= 1'b0;
      was_steady   <= 1'b0;
      closing_late <= 1'b0;
    end else begin
      was_steady   <= steady;
      closing_late <= closing;
      mark_valid <= steady & (mark_valid | (closing_late & was_steady));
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
  // slot, and harmless, because muted_after then feeds only the start
  // condition of p-1 in busy_after, which no change uses in the four slots
  // after one.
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
  // Fetch and raw stages
  // --------------------------------------------------------------------------
  // The history is one DP16KD at 512 x 36. The array latch is the read stage
  // and the output register the fetch stage, whose active feed's codeword
  // the raw stage holds in flip-flops, so that the syndrome starts from a
  // flip-flop. The raw stage registers the corrected entry with its outcome
  // for the check stage.
  logic [35:0]           history_out;
  code_t                 fetched;
  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity, raw_in_range, raw_corrected, raw_bad;
  entry_t                raw_entry;
  symbol_t               raw_symbol;
  logic                  raw_feed, raw_fresh, raw_muted, raw_pending, raw_load, raw_jump, raw_offset;
  logic [7:0]            raw_comp;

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

  always_ff @(posedge clk)
    fetched <= fetch_feed ? history_out[2*CODE_BITS-1:CODE_BITS] : history_out[CODE_BITS-1:0];

  always_ff @(posedge clk)
    if (rst) begin
      raw_feed    <= 1'b0;
      raw_comp    <= '0;
      raw_fresh   <= 1'b0;
      raw_muted   <= 1'b0;
      raw_pending <= 1'b0;
      raw_load    <= 1'b0;
      raw_jump    <= 1'b0;
      raw_offset  <= 1'b0;
    end else begin
      raw_feed    <= fetch_feed;
      raw_comp    <= fetch_comp;
      raw_fresh   <= fetch_fresh;
      raw_muted   <= fetch_muted;
      raw_pending <= fetch_pending;
      raw_load    <= fetch_load;
      raw_jump    <= fetch_jump;
      raw_offset  <= fetch_offset;
    end

  hamming_syndrome #(.DATA_BITS(ENTRY_BITS)) check (.code(fetched), .syndrome(syndrome), .parity(parity));

  // Entries read before the rules check as clean
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  hamming_correct #(.DATA_BITS(ENTRY_BITS)) correct (
    .code(fetched), .syndrome(syndrome), .parity(parity & ready[4]),
    .data(raw_entry), .corrected(raw_corrected), .uncorrectable(unused_uncorrectable));

  assign raw_in_range = syndrome < CHECK_BITS'(CODE_BITS);
  assign raw_bad      = ready[4] & (parity ? !raw_in_range : syndrome != '0);

  assign raw_symbol.sym   = raw_entry.sym;
  assign raw_symbol.ahead = {raw_entry.sym.en ^ (raw_entry.run != 2'd3),
                             raw_entry.sym.en ^ !raw_entry.run[1],
                             raw_entry.sym.en ^ (raw_entry.run == 2'd0)};

  // --------------------------------------------------------------------------
  // Check stage
  // --------------------------------------------------------------------------
  // An uncorrectable entry keeps its raw data byte and takes its control
  // bits from the entry before it: en and the first two look-ahead bits are
  // that entry's look-ahead bits, and sof follows from them. Its last
  // look-ahead bit is unknown and reads 1. The entry before the first one
  // after a jump or a load belongs to the old tap, so there a jump's entry
  // is a sof, whose successors are preamble, and a load's entry is idle, as
  // is the first one of the rules.
  symbol_t    check_symbol, rebuilt, tap, tap_in;
  logic       check_corrected;
  logic       tap_trusted;
  logic       check_feed, check_fresh, check_muted, check_pending, check_load, check_jump, check_offset;
  logic [7:0] check_comp;
  logic       rule_feed, rule_fresh, rule_muted, rule_pending, rule_offset;
  logic       rule_fixed, rule_fatal;
  logic [7:0] rule_comp;

  always_ff @(posedge clk) begin
    check_symbol    <= raw_symbol;
    check_corrected <= raw_corrected;
    check_bad       <= raw_bad;
    check_later     <= raw_symbol.ahead[3];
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
      check_feed    <= raw_feed;
      check_comp    <= raw_comp;
      check_fresh   <= raw_fresh;
      check_muted   <= raw_muted;
      check_pending <= raw_pending;
      check_load    <= raw_load;
      check_jump    <= raw_jump;
      check_offset  <= raw_offset;
    end

  assign tap_in = check_bad ? rebuilt : check_symbol;

  always_comb begin
    rebuilt = check_symbol;
    if (check_jump) begin
      rebuilt.ahead   = 3'b111;
      rebuilt.sym.sof = 1'b1;
      rebuilt.sym.en  = 1'b1;
    end else if (check_load || !tap_trusted) begin
      rebuilt.ahead   = 3'b000;
      rebuilt.sym.sof = 1'b0;
      rebuilt.sym.en  = 1'b0;
    end else begin
      rebuilt.ahead   = {1'b1, tap.ahead[3:2]};
      rebuilt.sym.sof = tap.ahead[1] & !tap.sym.en;
      rebuilt.sym.en  = tap.ahead[1];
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
      tap_trusted  <= ready[5];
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
  logic       sending, start_ok;
  logic [3:0] idle;
  logic       start, sending_next, passed;
  logic [3:0] idle_next;
  logic [4:0] start_ok_ahead, start_ok_open;
  logic       muted_next;

  // muted_next is muted_after one slot on, which equals muted_read unless
  // the tap retapped in the slot before. It stands in for muted_read, which
  // sits behind the window's carry chains, in busy_after, whose value is
  // used only from the fifth slot after a retap.
  always_ff @(posedge clk)
    if (rst) muted_next <= 1'b0;
    else     muted_next <= muted_after;

  assign start        = tap.sym.sof & start_ok;
  assign sending_next = (sending & tap.sym.en) | start;
  assign idle_next    = sending_next ? 4'd0 : (idle == 4'(GAP_SLOTS) ? idle : idle + 1'b1);
  assign passed       = (tap.sym.sof & open_rule & !rule_muted & !start)
                      | (rule_fresh & open_rule & tap.sym.en & !tap.sym.sof);

  // The tap stage asks whether pin slot p-1 sends, while the rule stage is on
  // p-5. The rule entry's look-ahead bits are the en bits of p-4 to p-2, and
  // the check stage's last one that of p-1. start_ok_ahead[k] is the start
  // condition of the entry k slots after the one entering the rule stage,
  // when every slot between ends idle. busy_after tells whether p-1 sends if
  // its en is set.
  //
  // busy_after is a function of the rule stage's registers alone, so it is
  // registered from their inputs and reaches the read address from a
  // flip-flop. The egress unit testbench compares it in every usable slot
  // with its reference model's output of pin slot p-1.
  function automatic logic busy_of(input symbol_t rule_entry, input logic was_sending,
                                   input logic [4:0] ok);
    logic sends, sends_1, sends_2, sends_3;
    sends   = (was_sending & rule_entry.sym.en) | (rule_entry.sym.sof & ok[0]);
    sends_1 = rule_entry.ahead[1] & (sends | (!rule_entry.sym.en & ok[1]));
    sends_2 = rule_entry.ahead[2] & (sends_1 | (!rule_entry.ahead[1] & ok[2]));
    sends_3 = rule_entry.ahead[3] & (sends_2 | (!rule_entry.ahead[2] & ok[3]));
    return sends_3 | (!rule_entry.ahead[3] & ok[4]);
  endfunction

  assign start_ok_open[0]  = ready[5] & open_check & !check_muted;
  assign start_ok_open[1]  = ready[4] & open_raw & !raw_muted;
  assign start_ok_open[2]  = ready[3] & open_fetch & !fetch_muted;
  assign start_ok_open[3]  = ready[2] & open_read & !muted_next;
  assign start_ok_open[4]  = ready[1] & open_tap & !muted_after;

  for (genvar k = 0; k < 5; k++) begin : g_start_ok
    if (k == 0) begin : g_rule
      assign start_ok_ahead[k] = start_ok_open[k] & (idle_next == 4'(GAP_SLOTS));
    end else begin : g_ahead
      assign start_ok_ahead[k] = start_ok_open[k] & (idle_next >= 4'(GAP_SLOTS - k));
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      sending    <= 1'b0;
      idle       <= 4'(GAP_SLOTS);
      start_ok   <= 1'b0;
      busy_after <= 1'b0;
    end else begin
      sending    <= sending_next;
      idle       <= idle_next;
      start_ok   <= start_ok_ahead[0];
      busy_after <= busy_of(tap_in, sending_next, start_ok_ahead);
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
  assign body_flip   = (in_body & !tap.ahead[1]) ? (tap_bad ? 8'h07 : {7'd0, poisoned}) : 8'h00;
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
  // Preamble symbols 1 and 2 carry the release slot R, the pin slot of the
  // frame at c = 0. A frame started in pin slot n must have n + c = R mod
  // 1024. The port leaves reset three slots after the slot counter starts
  // (one per fan-out stage), so wr_addr reads S - 3 in slot S, and the rule
  // stage works on pin slot S + 2: n = wr_addr + FANOUT_STAGES + 2. The low
  // tag byte is compared in pin slot n + 1, against n + c.
  localparam int RULE_SLOT_AHEAD = FANOUT_STAGES + 2;

  logic [9:0] launch_slot;
  logic       audit_started, audit_armed, audit_low_ok, launch_error;
  logic [1:0] audit_high;

  assign started      = started_late | (start & rule_offset);

  // launch_slot is wr_addr + RULE_SLOT_AHEAD - 1 + rule_comp, registered
  // from the inputs of wr_addr and rule_comp. audit_base runs at wr_addr +
  // RULE_SLOT_AHEAD from the first slot of reset on.
  logic [9:0] audit_base;

  always_ff @(posedge clk) begin
    audit_base  <= rst ? 10'(RULE_SLOT_AHEAD) : audit_base + 1'b1;
    launch_slot <= rst ? 10'(RULE_SLOT_AHEAD - 1) : audit_base + {2'b0, check_comp};
  end
  assign launch_error = audit_armed & !tap_bad
                      & (!audit_low_ok | (tap.sym.data[1:0] != audit_high));

  always_ff @(posedge clk)
    if (rst) begin
      audit_started <= 1'b0;
      audit_armed   <= 1'b0;
      audit_low_ok  <= 1'b0;
      audit_high    <= '0;
      started_late  <= 1'b0;
    end else begin
      audit_started <= start;
      audit_armed   <= audit_started & !tap_bad;
      audit_low_ok  <= tap.sym.data == launch_slot[7:0];
      audit_high    <= launch_slot[9:8];
      started_late  <= offset & started;
    end

  // --------------------------------------------------------------------------
  // Epochs
  // --------------------------------------------------------------------------
  // An idle or sof entry that is not uncorrectable is an epoch symbol. The
  // first one after a change of the target that carries the target gives
  // the event. The epoch at the tap lies between the target less two and
  // the target, so a match modulo 4 is exact and a re-read gives nothing.
  logic [3:0] target;
  logic       epoch_symbol, snapshot_event, commit_event, snapshot_met, commit_met;

  assign epoch_symbol   = tap_trusted & !tap_bad & (!tap.sym.en | tap.sym.sof);
  assign snapshot_event = epoch_symbol & !snapshot_met & tap.sym.data[1:0] == target[1:0];
  assign commit_event   = epoch_symbol & !commit_met & tap.sym.data[3:2] == target[3:2];

  always_ff @(posedge clk)
    if (rst) begin
      target       <= '0;
      snapshot_met <= 1'b1;
      commit_met   <= 1'b1;
    end else begin
      target       <= epoch_target;
      snapshot_met <= (snapshot_met | snapshot_event) & epoch_target[1:0] == target[1:0];
      commit_met   <= (commit_met | commit_event) & epoch_target[3:2] == target[3:2];
    end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // ev_launch_error follows the frame's ev_sent by two slots
  always_ff @(posedge clk)
    if (rst) begin
      tx_en            <= 1'b0;
      tx_data          <= '0;
      st_sending       <= 1'b0;
      st_pending       <= 1'b0;
      st_feed          <= 1'b0;
      st_comp          <= '0;
      ev_sent          <= 1'b0;
      ev_octet         <= 1'b0;
      ev_passed        <= 1'b0;
      ev_launch_error  <= 1'b0;
      ev_history_fixed <= 1'b0;
      ev_history_fatal <= 1'b0;
      ev_snapshot      <= 1'b0;
      ev_commit        <= 1'b0;
    end else begin
      tx_en            <= sending_next;
      tx_data          <= sending_next ? wire_data : 8'd0;
      st_sending       <= sending_next;
      st_pending       <= rule_pending;
      st_feed          <= rule_feed;
      st_comp          <= rule_comp;
      ev_sent          <= start;
      ev_octet         <= sending_next & in_body;
      ev_passed        <= passed;
      ev_launch_error  <= launch_error;
      ev_history_fixed <= rule_fixed;
      ev_history_fatal <= rule_fatal;
      ev_snapshot      <= snapshot_event;
      ev_commit        <= commit_event;
    end

endmodule
