// ============================================================================
// tb_egress.sv
// Fan-out and egress port testbench with reference model
// ============================================================================

module tb_egress;

  import mdr_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and timing
  // --------------------------------------------------------------------------
  localparam int SLOTS = 40000;
  localparam int K     = PIPE_K;
  localparam int LAG   = CONFIG_SEEN_LAG;
  localparam int F     = FANOUT_STAGES;
  localparam int SPAN  = 255;
  localparam int GAP   = GAP_SLOTS;
  localparam int WIRE  = PREAMBLE_SLOTS;
  localparam int READY = F + SPAN + K;  // first pin slot with the rules on
  localparam int TAG_SPAN = 1024;       // release slots are tagged modulo 1024

  // Rule and port timing
  localparam int SETTLE     = 4;  // slots after a change that take no change
  localparam int LOOK_BACK  = 7;  // slots a rise's sof may reach the port before its episode
  localparam int RETURN_LAG = 6;  // slots from a late start to the pending offset removal
  localparam int DONE_LEAD  = 5;  // slots from tap_inject_done to the offset's pin slot
  localparam int BUSY_AHEAD = 6;  // slots from busy_after to the pin slot it is about
  localparam int WRITE_LAG  = 3;  // slots from the port input to the history write

  // Epoch targets
  localparam int RULE_LEAD     = 2;                       // rule stage slot to its pin slot
  localparam int TARGET_LAG    = 1 + F + 1;               // register file, fan-out and port registers
  localparam int TARGET_SEEN   = TARGET_LAG + RULE_LEAD;  // take to the first pin slot on the new target
  localparam int WRITE_SPACING = 290;                     // least slots between host writes

  // Traffic segments (playout slots)
  localparam int B_FIRST = 9000;    // feed 0: 64-byte frames at line rate
  localparam int B_LAST  = 21000;
  localparam int C_LAST  = 25000;   // feed 0: line rate after a 20-slot gap
  localparam int L_FIRST = 12000;   // feed 1: 1522-byte frames at line rate
  localparam int L_LAST  = 20500;
  localparam int END_OF_TRAFFIC = SLOTS - 3000;

  typedef struct packed {
    logic       enable;
    logic       link;
    logic       feed;
    logic [7:0] comp;
  } setting_t;

  // --------------------------------------------------------------------------
  // Stimulus store
  // --------------------------------------------------------------------------
  stream_sym_t stream_at [2][SLOTS];
  int          run_before [2][SLOTS];
  int          frame_at [2][SLOTS];     // frame id of each symbol, -1 when idle
  setting_t    setting_at [PORTS][SLOTS];

  int frame_feed[$], frame_x[$], frame_len[$];
  logic [31:0] frame_fcs[$];
  int fault_no_tag;
  int cursor [2];

  // Frame bytes end with a valid FCS, so a corrupted frame can be told by
  // its CRC alone
  function automatic logic [7:0] body(int id, int i);
    if (i < 4)  return 8'((id >> (8 * i)) & 255);
    if (i == 4) return 8'(frame_feed[id]);
    return 8'((id * 29 + i * 7) & 255);
  endfunction

  function automatic logic [7:0] payload(int id, int i);
    int fcs_index = i - (frame_len[id] - 4);
    if (fcs_index < 0) return body(id, i);
    return 8'(frame_fcs[id] >> (8 * fcs_index));
  endfunction

  function automatic logic [7:0] wire_byte(int id, int i);
    if (i < WIRE - 1)  return 8'h55;
    if (i == WIRE - 1) return 8'hD5;
    return payload(id, i - WIRE);
  endfunction

  // Appends one frame after at least gap idle slots, returns its id
  function automatic int add_frame(int f, int gap, int len);
    int id, x;
    id = frame_feed.size();
    x  = cursor[f] + gap;
    frame_feed.push_back(f);
    frame_x.push_back(x);
    frame_len.push_back(len);
    begin
      logic [31:0] crc = CRC_INIT;
      for (int i = 0; i < len - 4; i++) crc = crc32_byte(crc, body(id, i));
      frame_fcs.push_back(~crc);
    end
    for (int i = 0; i < len + WIRE; i++) begin
      stream_at[f][x + i] = '{sof: (i == 0), en: 1'b1, data: stream_byte(id, x, i)};
      frame_at[f][x + i]  = id;
    end
    cursor[f] = x + len + WIRE;
    return id;
  endfunction

  // The playout puts the release slot R = x + K + 255 of the frame's first
  // symbol in preamble symbols 1 and 2. The sof carries the epochs, which
  // fill_epochs writes once every frame is in place.
  function automatic logic [7:0] stream_byte(int id, int x, int i);
    int release_slot = (x + K + SPAN) % TAG_SPAN;
    if (i == 0) return 8'h00;
    if (fault_no_tag) return wire_byte(id, i);
    if (i == 1) return 8'(release_slot);
    if (i == 2) return 8'(release_slot >> 8);
    return wire_byte(id, i);
  endfunction

  // SNAPSHOT and COMMIT takes (kind 0 and 1) in register file slots. Each
  // take advances both feeds at their first idle symbol at or after
  // take + EPOCH_LEAD, and every idle symbol and sof carries the number of
  // advances at or before it, modulo 4, snapshot in data bits 1:0, commit
  // in 3:2. Takes are at least WRITE_SPACING apart, and a take of a kind
  // waits for both advances of the one before, as the register file's
  // requests do.
  int take_at [2][$];
  int advance_at [2][2][$];      // [feed][kind], one per take
  int taken_by [2][SLOTS];       // takes of each kind in slots up to s
  int fault_no_epochs;

  function automatic int first_idle(int f, int x);
    while (x < SLOTS && stream_at[f][x].en) x++;
    return x;
  endfunction

  function automatic int last_advance(int s);
    int a0 = first_idle(0, s + EPOCH_LEAD), a1 = first_idle(1, s + EPOCH_LEAD);
    return a0 > a1 ? a0 : a1;
  endfunction

  function automatic bit take_fits(int k, int s);
    int previous = -1, next = SLOTS;
    for (int j = 0; j < 2; j++)
      foreach (take_at[j][i])
        if (take_at[j][i] > s - WRITE_SPACING && take_at[j][i] < s + WRITE_SPACING) return 0;
    foreach (take_at[k][i]) begin
      if (take_at[k][i] < s && take_at[k][i] > previous) previous = take_at[k][i];
      if (take_at[k][i] > s && take_at[k][i] < next)     next     = take_at[k][i];
    end
    if (previous >= 0 && s <= last_advance(previous)) return 0;
    return last_advance(s) < next && last_advance(s) < SLOTS;
  endfunction

  // A take that a scenario needs in slot s
  function automatic void add_take(int k, int s);
    if (!take_fits(k, s)) $fatal(1, "take of kind %0d in slot %0d breaks the request spacing", k, s);
    take_at[k].push_back(s);
  endfunction

  // Any other take, in the first slot from s on that fits
  function automatic void place_take(int k, int s);
    while (s < END_OF_TRAFFIC && !take_fits(k, s)) s++;
    add_take(k, s);
  endfunction

  function automatic int advances_by(int f, int kind, int x);
    int count = 0;
    foreach (advance_at[f][kind][i]) if (advance_at[f][kind][i] <= x) count++;
    return count;
  endfunction

  function automatic void fill_epochs();
    for (int f = 0; f < 2; f++)
      for (int x = 0; x < SLOTS; x++)
        if ((!stream_at[f][x].en || stream_at[f][x].sof) && !fault_no_epochs)
          stream_at[f][x].data = {4'd0, 2'(advances_by(f, 1, x)), 2'(advances_by(f, 0, x))};
  endfunction

  function automatic void finish_takes();
    for (int k = 0; k < 2; k++) begin
      int count = 0, i = 0;
      take_at[k].sort();
      for (int f = 0; f < 2; f++) begin
        advance_at[f][k].delete();
        foreach (take_at[k][j]) advance_at[f][k].push_back(first_idle(f, take_at[k][j] + EPOCH_LEAD));
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (i < take_at[k].size() && take_at[k][i] == s) begin
          count++;
          i++;
        end
        taken_by[k][s] = count;
      end
    end
    fill_epochs();
  endfunction

  function automatic int taken_upto(int k, int s);
    if (s < 0) return 0;
    return taken_by[k][s < SLOTS ? s : SLOTS - 1];
  endfunction

  // The register file's target output in slot s, the fan-out input
  function automatic logic [3:0] target_in(int s);
    return {2'(taken_upto(1, s - 1)), 2'(taken_upto(0, s - 1))};
  endfunction

  function automatic int request_of(int k, int s);
    foreach (take_at[k][i]) if (take_at[k][i] == s) return i;
    $fatal(1, "no take of kind %0d in slot %0d", k, s);
    return -1;
  endfunction

  // Pin slots whose events compare with the target of take i
  function automatic int window_start(int k, int i);
    return take_at[k][i] + TARGET_SEEN;
  endfunction

  function automatic int window_end(int k, int i);
    return i + 1 < take_at[k].size() ? take_at[k][i + 1] + TARGET_SEEN - 1 : SLOTS;
  endfunction

  function automatic int frame_id_at(int f, int x);
    if (x < 0 || x >= SLOTS) return -1;
    return frame_at[f][x];
  endfunction

  function automatic stream_sym_t sym_of(int f, int x);
    if (x < 0 || x >= SLOTS) return '0;
    return stream_at[f][x];
  endfunction

  function automatic int run_of(int f, int x);
    if (x < 0)      return 100000;
    if (x >= SLOTS) return 0;
    return run_before[f][x];
  endfunction

  function automatic setting_t view_of(int p, int n);
    if (n - LAG < 0 || n - LAG >= SLOTS) return '0;
    return setting_at[p][n - LAG];
  endfunction

  // Sets port p from slot w to the end of the run
  function automatic void set_port(int p, int w, bit enable, bit link, bit feed, int comp);
    for (int s = w; s < SLOTS; s++)
      setting_at[p][s] = '{enable: enable, link: link, feed: feed, comp: 8'(comp)};
  endfunction

  function automatic int first_frame(int f, int x_min);
    for (int id = 0; id < frame_x.size(); id++)
      if (frame_feed[id] == f && frame_x[id] >= x_min) return id;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Scenario parameters, filled in by build_stimulus
  // --------------------------------------------------------------------------
  int static_feed [PORTS];
  int static_comp [PORTS];
  bit is_static   [PORTS];

  int gap20_id, gap300_id, b_last_id, c_last_id;
  int fc_id, fc_write, ld_id, ld_write, dis_id, dis_write;
  int raise_write, raise255_write, r2_write;
  int gr_write, gr_sof_pin;
  int closed_id, closed_write;
  int open_id [2], open_write [2];
  int settle_jump_pin;
  int fifth_load_pin, fifth_jump_pin, fifth_jump_id;
  int reopen_pin [2];
  int look_id [2], look_jump_id [2], look_episode [2];
  int hold_bad_pin;
  int reread_x, reread_take, met_take, unmet_take;
  int twice_long, twice_take [4], twice_change [2], twice_comp;

  localparam int RAISE_PORT    = 10;
  localparam int REVIEW2_PORT  = 11;
  localparam int LOWER_PORT    = 12;
  localparam int FEED_PORT     = 13;
  localparam int LINK_PORT     = 14;
  localparam int DISABLE_PORT  = 15;
  localparam int RAISE255_PORT = 17;
  localparam int GAPRULE_PORT  = 23;
  localparam int COUPLED_PORT  = 24;
  localparam int COUPLE_SOURCE = LINK_PORT;
  localparam int SETTLE_FIRST  = 21;    // ports 21 and 22: feed change after a jump
  localparam int CLOSED_FIRST  = 28;    // ports 28 to 31: closed loads on one feed
  localparam int CLOSED_START  = 240;
  localparam int CLOSED_LOW    = 20;
  localparam int CLOSED_MIDDLE = 130;
  localparam int CLOSED_RAISED = 60;
  localparam int EXACT_PORT    = 20;    // closed stretch reread after a fall
  localparam int EXACT_CLOSE   = 9500;
  localparam int EXACT_OPEN    = 10500;
  localparam int EXACT_FALL    = 10520;
  localparam int EXACT_HIGH    = 255;
  localparam int AGED_CLOSE    = 12000;
  localparam int AGED_OPEN     = 12400;
  localparam int AGED_FALL     = 13174; // rereads the closed stretch's addresses one lap later
  localparam int AGED_HIGH     = 100;
  localparam int REOPEN_FIRST  = 28000; // port 20: closed for one slot while it rereads
  localparam int REOPEN_SECOND = 30000;
  localparam int FIFTH_FIRST   = 26000; // ports 21 and 22: a change in the fifth slot after another
  localparam int LOOK_FIRST    = 24000; // port 13: raises at the look-back limit
  localparam int LOOK_RISE     = 20;
  localparam int HOLD_FIRST    = 31000; // port 13: a load held by an uncorrectable entry
  localparam int HOLD_HIGH     = 128 + 2 * LOOK_RISE;

  // --------------------------------------------------------------------------
  // Injections
  // --------------------------------------------------------------------------
  // HISTORY_INJECT: the tb raises a port's arm in arm_slot and drops it after
  // the port's done pulse, as the register file does. The arm is taken by
  // the first sof of the feed at the port input, take_x is its playout slot,
  // and the word of playout slot take_x + index carries the flips.
  typedef struct {
    int    port;
    bit    feed;
    int    index;
    int    bit_a;
    int    bit_b;
    bit    b_en;
    int    arm_slot;
    int    take_x;
    int    id;
    bit    body;       // an uncorrectable word here corrupts the frame
    string what;
    int    comp;       // c of a port that is not static
  } history_plan_t;

  history_plan_t history_plans[$];
  int            history_mask [PORTS][int];   // playout slot -> codeword flips
  bit            history_feed [PORTS][int];
  int            tap_arm_slot [PORTS][$];

  function automatic int code_mask(int bit_a, int bit_b, bit b_en);
    int mask = 0;
    if (bit_a < 18) mask ^= 1 << bit_a;
    if (b_en && bit_b < 18) mask ^= 1 << bit_b;
    return mask;
  endfunction

  // Arms port p five slots before the sof of frame id reaches it, or in
  // slot arm_at when given
  function automatic void plan_history(int p, int id, int index, int bit_a, int bit_b, bit b_en,
                                       bit body, string what, int comp = 41, int arm_at = -1);
    history_plan_t h;
    int busy_until = -1;
    h = '{port: p, feed: frame_feed[id][0], index: index, bit_a: bit_a, bit_b: bit_b, b_en: b_en,
          arm_slot: arm_at >= 0 ? arm_at : frame_x[id] + F - 5, take_x: -1, id: id, body: body,
          what: what, comp: comp};
    // The port takes another arm from the slot after the flipped word is written
    foreach (history_plans[i])
      if (history_plans[i].port == p)
        busy_until = history_plans[i].take_x + F + WRITE_LAG + 1 + history_plans[i].index;
    for (int x = h.arm_slot - F; x < SLOTS && h.take_x < 0; x++)
      if (x >= 0 && stream_at[h.feed][x].sof && x + F >= busy_until) h.take_x = x;
    history_plans.push_back(h);
    if (code_mask(bit_a, bit_b, b_en) != 0) begin
      history_mask[p][h.take_x + index] = code_mask(bit_a, bit_b, b_en);
      history_feed[p][h.take_x + index] = h.feed;
    end
  endfunction

  // Flip positions within an (18,12) codeword: data bits 0 to 7 hold the
  // byte, 8 en, 9 sof, 10 and 11 the run
  localparam int DATA_POSITION [12] = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17};

  int fault_couple, fault_noresume, churn_min, churn_span;

  // Requested slots of the takes that no scenario places
  int snapshot_slots [9] = '{1500, 4500, 7000, 11300, 15500, 19500, 23000, 29000, 32000};
  int commit_slots   [5] = '{5500, 8000, 11800, 28200, 31000};

  task automatic build_stimulus(int seed);
    int id, churn_ports [$];
    int unsigned rnd;
    rnd = $urandom(seed);

    for (int f = 0; f < 2; f++) begin
      for (int x = 0; x < SLOTS; x++) begin
        stream_at[f][x] = '0;
        frame_at[f][x]  = -1;
      end
      cursor[f] = 0;
    end
    for (int p = 0; p < PORTS; p++) set_port(p, 0, 0, 0, 0, 0);

    // Feed 0: a frame right after reset, mixed traffic, then line rate
    void'(add_frame(0, 20, 64));
    while (cursor[0] < B_FIRST - 400)
      void'(add_frame(0, GAP + $urandom_range(48), 64 + $urandom_range(236)));
    cursor[0] = B_FIRST - GAP;
    while (cursor[0] < B_LAST) b_last_id = add_frame(0, GAP, 64);
    gap20_id = add_frame(0, 20, 64);
    while (cursor[0] < C_LAST) c_last_id = add_frame(0, GAP, 64);
    gap300_id = add_frame(0, 300, 64);
    void'(add_frame(0, GAP, 1522));
    while (cursor[0] < END_OF_TRAFFIC)
      void'(add_frame(0, GAP + $urandom_range(88), 64 + $urandom_range(336)));

    // Feed 1: sparse, then 1522-byte line rate, then mixed
    void'(add_frame(1, 40, 64));
    while (cursor[1] < L_FIRST - 1000)
      void'(add_frame(1, 300 + $urandom_range(600), 64 + $urandom_range(136)));
    cursor[1] = L_FIRST - GAP;
    while (cursor[1] < L_LAST) void'(add_frame(1, GAP, 1522));
    while (cursor[1] < END_OF_TRAFFIC)
      void'(add_frame(1, GAP + $urandom_range(88), 64 + $urandom_range(336)));

    for (int f = 0; f < 2; f++) begin
      int run = 100000;
      for (int x = 0; x < SLOTS; x++) begin
        run_before[f][x] = run;
        run = stream_at[f][x].en ? 0 : run + 1;
      end
    end

    // Static ports: launch slots and cross-port spread at the extremes
    for (int p = 0; p < PORTS; p++) is_static[p] = 0;
    begin
      int comps [5] = '{0, 1, 128, 254, 255};
      for (int i = 0; i < 10; i++) begin
        is_static[i]   = 1;
        static_feed[i] = i / 5;
        static_comp[i] = comps[i % 5];
      end
    end
    for (int p = 24; p < CLOSED_FIRST; p++) begin
      is_static[p]   = 1;
      static_feed[p] = p % 2;
      static_comp[p] = (p == 24) ? 0 : (p == 25) ? 255 : $urandom_range(255);
    end
    for (int p = 0; p < PORTS; p++)
      if (is_static[p]) set_port(p, 0, 1, 1, static_feed[p][0], static_comp[p]);

    // Raise by one during 64-byte line rate, waits for the 20-slot gap
    raise_write = 12000;
    set_port(RAISE_PORT, 0, 1, 1, 0, 40);
    set_port(RAISE_PORT, raise_write, 1, 1, 0, 41);

    // Feed change seen in the first and in the last settle slot after a
    // jump. The port starts the frame at the jump, so the change waits for
    // its end.
    settle_jump_pin = frame_x[gap20_id] + K + SPAN - 41;
    for (int k = 0; k < 2; k++) begin
      set_port(SETTLE_FIRST + k, 0, 1, 1, 0, 40);
      set_port(SETTLE_FIRST + k, raise_write, 1, 1, 0, 41);
      set_port(SETTLE_FIRST + k, settle_jump_pin + (k == 0 ? 1 : SETTLE) - LAG, 1, 1, 1, 41);
    end

    // Raise by 255 during line rate, waits for the 300-slot gap
    raise255_write = 22000;
    set_port(RAISE255_PORT, 0, 0, 1, 0, 255);
    set_port(RAISE255_PORT, raise255_write, 1, 1, 0, 255);

    // Port 17 before its raise: disabled at c = 255 since reset, then one
    // write enables it with c = 0, so the tap rereads 255 slots that went by
    // while it was closed. Later it is closed for two feed changes and
    // enabled with c = 0 again five slots after the second one. The frame
    // chosen each time has its sof 100 and 15 slots after the enable, inside
    // the reread span, and the second one follows a gap of at least 40.
    open_id[0] = first_frame(0, 4000);
    open_write[0] = pin_of(open_id[0], 0) - 100 - LAG;
    set_port(RAISE255_PORT, open_write[0], 1, 1, 0, 0);
    open_id[1] = first_frame(0, 5000);
    while (run_of(0, frame_x[open_id[1]]) < 40) open_id[1]++;
    open_write[1] = pin_of(open_id[1], 0) - 15 - LAG;
    set_port(RAISE255_PORT, open_write[1] - 10, 0, 1, 1, 0);
    set_port(RAISE255_PORT, open_write[1] - 5, 0, 1, 0, 255);
    set_port(RAISE255_PORT, open_write[1], 1, 1, 0, 0);
    set_port(RAISE255_PORT, raise255_write, 1, 1, 0, 255);

    // Disabled port at c = 0 enabled at c = 255 on sparse traffic
    r2_write = 8000;
    set_port(REVIEW2_PORT, 0, 0, 1, 1, 0);
    set_port(REVIEW2_PORT, r2_write, 1, 1, 1, 255);

    // Lowering mid-burst by 100, 1, 2 and 3
    set_port(LOWER_PORT, 0, 1, 1, 0, 200);
    set_port(LOWER_PORT, 10000, 1, 1, 0, 100);
    set_port(LOWER_PORT, 11000, 1, 1, 0, 99);
    set_port(LOWER_PORT, 11500, 1, 1, 0, 97);
    set_port(LOWER_PORT, 12500, 1, 1, 0, 94);

    // Feed change seen 20 slots into a frame
    set_port(FEED_PORT, 0, 1, 1, 0, 128);
    fc_id    = first_frame(0, 14000);
    fc_write = frame_x[fc_id] + K + SPAN - 128 + 20 - LAG;
    set_port(FEED_PORT, fc_write, 1, 1, 1, 128);

    // Link down seen 20 slots into a frame, up 3000 slots later
    set_port(LINK_PORT, 0, 1, 1, 0, 10);
    ld_id    = first_frame(0, 15000);
    ld_write = frame_x[ld_id] + K + SPAN - 10 + 20 - LAG;
    set_port(LINK_PORT, ld_write, 1, 0, 0, 10);

    // Meanwhile port 14 moves to feed 1 and back, each load landing inside
    // a frame, while three commits are taken. The first lands two symbols
    // into a long frame of feed 1 whose sof lies inside a frame of feed 0,
    // and the first commit is taken so that feed 1 advances just before
    // that sof and feed 0 after the frame the port leaves. The second
    // commit advances feed 1 at the end of the long frame, and the third is
    // taken in the slot after, so that feed 0 advances at the end of the
    // frame the port returns into. The fourth is taken so that ports at
    // c = 1 read the third one's advance on feed 0 in the last pin slot
    // that compares with the old target.
    twice_long = -1;
    for (int id = ld_id; id < frame_x.size() && twice_long < 0; id++) begin
      int x = frame_x[id], outer;
      if (frame_feed[id] != 1 || frame_len[id] != 1522 || x < frame_x[ld_id] + 1000) continue;
      outer = frame_id_at(0, x - 1);
      if (outer >= 0 && frame_x[outer] < x - 1 && frame_id_at(0, x + 1) == outer) twice_long = id;
    end
    if (twice_long < 0) $fatal(1, "no long frame of feed 1 for port %0d", LINK_PORT);
    begin
      int long_end = frame_x[twice_long] + frame_len[twice_long] + WIRE, inner, inner_end;
      twice_take[0]   = frame_x[twice_long] - 1 - EPOCH_LEAD;
      twice_take[1]   = twice_take[0] + 2 * WRITE_SPACING + 20;
      twice_take[2]   = long_end + 1;
      twice_change[0] = frame_x[twice_long] + 2 + K + SPAN - 10;
      twice_change[1] = long_end + K + SPAN - 10;
      inner = frame_id_at(0, twice_take[2] + EPOCH_LEAD);
      if (inner < 0 || frame_x[inner] >= twice_take[2] + EPOCH_LEAD)
        $fatal(1, "feed 0 is idle where port %0d returns", LINK_PORT);
      inner_end     = frame_x[inner] + frame_len[inner] + WIRE;
      twice_comp    = frame_x[inner] + (frame_len[inner] + WIRE) / 2 - twice_change[1] + K + SPAN;
      twice_take[3] = inner_end + K + SPAN - 1 - TARGET_SEEN + 1;
      if (twice_comp < 0 || twice_comp > 255 || twice_change[0] - LAG <= ld_write
          || twice_change[1] - LAG <= ld_write + 3000)
        $fatal(1, "port %0d cannot move inside frames while its link is down", LINK_PORT);
    end
    set_port(LINK_PORT, twice_change[0] - LAG, 1, 0, 1, 10);
    if (!fault_noresume) set_port(LINK_PORT, ld_write + 3000, 1, 1, 1, 10);
    set_port(LINK_PORT, twice_change[1] - LAG, 1, !fault_noresume, 0, twice_comp);

    // Disabled with a lower c seen 20 slots into a frame, enabled later
    set_port(DISABLE_PORT, 0, 1, 1, 0, 60);
    dis_id    = first_frame(0, 16000);
    dis_write = frame_x[dis_id] + K + SPAN - 60 + 20 - LAG;
    set_port(DISABLE_PORT, dis_write, 0, 1, 0, 30);
    if (!fault_noresume) set_port(DISABLE_PORT, dis_write + 2000, 1, 1, 0, 30);

    // Feed change applied after a frame, with the new feed's sof 3 slots
    // later, so the gap rule passes it over
    set_port(GAPRULE_PORT, 0, 1, 1, 0, 100);
    gr_write = -1;
    for (int id0 = first_frame(0, 2000); id0 >= 0 && frame_x[id0] < 8000 && gr_write < 0; id0++) begin
      int apply_pin;
      if (frame_feed[id0] != 0) continue;
      apply_pin = frame_x[id0] + K + SPAN - 100 + frame_len[id0] + WIRE + 1;
      for (int id1 = first_frame(1, 1000); id1 >= 0 && id1 < frame_x.size() && gr_write < 0; id1++) begin
        int c1 = frame_x[id1] - 3 - apply_pin + K + SPAN;
        if (frame_feed[id1] != 1 || c1 < 0 || c1 > 255) continue;
        gr_write   = frame_x[id0] + K + SPAN - 100 + 10 - LAG;
        gr_sof_pin = apply_pin + 3;
        set_port(GAPRULE_PORT, gr_write, 1, 1, 1, c1);
      end
    end

    // Closed loads that lower c by more than a short frame plus its gap, seen
    // three slots after that frame ends, so the tap rereads its sof after the
    // port opens again. Ports 28 to 31: link down for one slot, disabled for
    // one slot, disabled over two lowerings, and a lowering then a raise. The
    // second change comes one slot after the settle slots of the first.
    closed_id = -1;
    for (int id = 0; id < frame_x.size() && closed_id < 0; id++)
      if (frame_feed[id] == 1 && frame_x[id] >= 1500 && frame_len[id] <= 90) closed_id = id;
    closed_write = -1;
    for (int p = CLOSED_FIRST; p < PORTS; p++) set_port(p, 0, 1, 1, 1, CLOSED_START);
    if (closed_id >= 0) begin
      int w;
      w = frame_x[closed_id] + K + SPAN - CLOSED_START + frame_len[closed_id] + WIRE + 3 - LAG;
      closed_write = w;
      set_port(CLOSED_FIRST,     w,     1, 0, 1, CLOSED_LOW);
      set_port(CLOSED_FIRST,     w + 1, 1, 1, 1, CLOSED_LOW);
      set_port(CLOSED_FIRST + 1, w,     0, 1, 1, CLOSED_LOW);
      set_port(CLOSED_FIRST + 1, w + 1, 1, 1, 1, CLOSED_LOW);
      set_port(CLOSED_FIRST + 2, w,              0, 1, 1, CLOSED_MIDDLE);
      set_port(CLOSED_FIRST + 2, w + SETTLE + 2, 0, 1, 1, CLOSED_LOW);
      set_port(CLOSED_FIRST + 2, w + SETTLE + 3, 1, 1, 1, CLOSED_LOW);
      set_port(CLOSED_FIRST + 3, w,              1, 0, 1, CLOSED_LOW);
      set_port(CLOSED_FIRST + 3, w + 1,          1, 1, 1, CLOSED_LOW);
      set_port(CLOSED_FIRST + 3, w + SETTLE + 2, 0, 1, 1, CLOSED_RAISED);
      set_port(CLOSED_FIRST + 3, w + SETTLE + 3, 1, 1, 1, CLOSED_RAISED);
    end

    // Random changes, with back-to-back writes and overlapping lowerings
    churn_ports = '{16, 18, 19};
    foreach (churn_ports[i]) begin
      int p = churn_ports[i];
      setting_t s;
      int w = 0;
      s = '{enable: 1'b1, link: 1'b1, feed: 1'($urandom_range(1)), comp: 8'($urandom_range(255))};
      set_port(p, 0, s.enable, s.link, s.feed, s.comp);
      while (w < END_OF_TRAFFIC) begin
        int kind = $urandom_range(9);
        w += churn_min + $urandom_range(churn_span);
        case (kind)
          0, 1:    s.comp = 8'($urandom_range(255));
          2:       s.comp = 8'(s.comp > 5 ? s.comp - $urandom_range(1, 5) : s.comp);
          3:       s.comp = 8'(s.comp < 250 ? s.comp + $urandom_range(1, 5) : s.comp);
          4:       s.feed = !s.feed;
          5:       s.enable = !s.enable;
          6:       s.link = !s.link;
          7: begin
            s.comp = 8'($urandom_range(255));
            set_port(p, w, s.enable, s.link, s.feed, s.comp);
            w += 1;
            s.comp = 8'($urandom_range(255));
          end
          default: begin
            s.comp = 8'(s.comp > 40 ? s.comp - 20 : s.comp + 100);
            set_port(p, w, s.enable, s.link, s.feed, s.comp);
            w += 30 + $urandom_range(60);
            s.comp = 8'(s.comp > 40 ? s.comp - 20 : s.comp);
          end
        endcase
        if (!s.enable && $urandom_range(1)) s.enable = 1;
        if (!s.link && $urandom_range(1)) s.link = 1;
        set_port(p, w, s.enable, s.link, s.feed, s.comp);
      end
    end

    // Closed, reopened, then lowered by more than it has been open. A second
    // closed stretch is reread at the same addresses one lap later, where
    // all of it was read open.
    set_port(EXACT_PORT, 0, 1, 1, 0, EXACT_HIGH);
    set_port(EXACT_PORT, EXACT_CLOSE, 0, 1, 0, EXACT_HIGH);
    set_port(EXACT_PORT, EXACT_OPEN, 1, 1, 0, EXACT_HIGH);
    set_port(EXACT_PORT, EXACT_FALL, 1, 1, 0, 0);
    set_port(EXACT_PORT, AGED_CLOSE, 0, 1, 0, AGED_HIGH);
    set_port(EXACT_PORT, AGED_OPEN, 1, 1, 0, AGED_HIGH);
    set_port(EXACT_PORT, AGED_FALL, 1, 1, 0, 0);

    // Closed for one slot while rereading, then lowered by one, which is
    // taken in the slot after the reopened read only if the suppression of
    // that read's next symbol is predicted from the closing. First a sof
    // inside a closed stretch right after the reopened slot: closed for 500
    // slots, enabled with c lowered by 180, so the tap rereads the stretch.
    // Then a sof two slots after the closed one, in the window of an open
    // fall by 200 after the stretch has aged out.
    begin
      int load_pin, x_sof, frontier;
      load_pin = REOPEN_FIRST + 500 + LAG;
      do begin
        load_pin += 20;
        if (load_pin > REOPEN_FIRST + 2000) $fatal(1, "no sof in a closed stretch of port %0d", EXACT_PORT);
        x_sof = load_pin - K - SPAN + 20 + 30;
        while (x_sof < load_pin - K - SPAN + 200 && !(sym_of(0, x_sof).sof && run_of(0, x_sof) >= 2)) x_sof++;
      end while (x_sof >= load_pin - K - SPAN + 200);
      set_port(EXACT_PORT, REOPEN_FIRST, 0, 1, 0, 200);
      set_port(EXACT_PORT, load_pin - LAG, 1, 1, 0, 20);
      reopen_pin[0] = x_sof + K + SPAN - 20;
      set_port(EXACT_PORT, reopen_pin[0] - 1 - LAG, 0, 1, 0, 20);
      set_port(EXACT_PORT, reopen_pin[0] - LAG, 1, 1, 0, 20);
      set_port(EXACT_PORT, reopen_pin[0] + 1 - LAG, 1, 1, 0, 19);

      // The fall waits for an idle pin slot, and the port sends every frame
      set_port(EXACT_PORT, REOPEN_SECOND, 0, 1, 0, 19);
      set_port(EXACT_PORT, REOPEN_SECOND + 500, 1, 1, 0, 230);
      load_pin = REOPEN_SECOND + 1200 + LAG;
      do begin
        load_pin += 20;
        if (load_pin > REOPEN_SECOND + 3000) $fatal(1, "no sof in the reread window of port %0d", EXACT_PORT);
        x_sof = load_pin;
        while (sym_of(0, x_sof - 1 - K - SPAN + 230).en) x_sof++;
        frontier = x_sof - K - SPAN + 230;
        x_sof = x_sof - K - SPAN + 30 + GAP + 3;
        while (x_sof < frontier - 4 && !(sym_of(0, x_sof).sof && run_of(0, x_sof) >= 3)) x_sof++;
      end while (x_sof >= frontier - 4);
      set_port(EXACT_PORT, load_pin - LAG, 1, 1, 0, 30);
      reopen_pin[1] = x_sof + K + SPAN - 30;
      set_port(EXACT_PORT, reopen_pin[1] - 2 - LAG, 0, 1, 0, 30);
      set_port(EXACT_PORT, reopen_pin[1] - 1 - LAG, 1, 1, 0, 30);
      set_port(EXACT_PORT, reopen_pin[1] + 1 - LAG, 1, 1, 0, 29);
    end

    // A change seen in the fifth slot after another one, when the new tap's
    // first symbols differ from the old tap's. Port 21 is enabled with c
    // lowered by 100 after a long closure, lands inside a frame where the old
    // tap would have read idle, and sees c lowered by one more five slots
    // later. Port 22 jumps onto a sof by a raise of 30 and is disabled with a
    // lower c three slots later, so the load is held into the fifth slot and
    // then waits for that frame's end.
    begin
      int x_land;
      set_port(SETTLE_FIRST, FIFTH_FIRST, 0, 1, 1, 200);
      fifth_load_pin = FIFTH_FIRST + 600 + LAG;
      x_land = fifth_load_pin - K - SPAN + 100;
      while (x_land < FIFTH_FIRST + 3000
             && !(sym_of(1, x_land).en && !sym_of(1, x_land).sof && sym_of(1, x_land + SETTLE).en
                  && !sym_of(1, x_land + 99).en && !sym_of(1, x_land + 100).en
                  && !sym_of(1, x_land + 101).en && !sym_of(1, x_land + 102).en)) x_land++;
      if (x_land >= FIFTH_FIRST + 3000) $fatal(1, "no landing inside a frame for port %0d", SETTLE_FIRST);
      fifth_load_pin = x_land + K + SPAN - 100;
      set_port(SETTLE_FIRST, fifth_load_pin - LAG, 1, 1, 1, 100);
      set_port(SETTLE_FIRST, fifth_load_pin + SETTLE + 1 - LAG, 1, 1, 1, 99);

      set_port(SETTLE_FIRST + 1, FIFTH_FIRST, 1, 1, 1, 71);
      fifth_jump_id = first_frame(1, FIFTH_FIRST + LAG - F - LOOK_BACK);
      while (run_of(1, frame_x[fifth_jump_id]) < GAP + 30) fifth_jump_id++;
      fifth_jump_pin = pin_of(fifth_jump_id, 71);
      set_port(SETTLE_FIRST + 1, fifth_jump_pin + SETTLE - 1 - LAG, 0, 1, 1, 60);
      set_port(SETTLE_FIRST + 1, fifth_jump_pin + SETTLE - 1 - LAG + 1000, 1, 1, 1, 60);
    end

    // Raises by 20 on port 13 at the limit of the look-back: the first
    // episode begins seven slots after the sof of a long enough gap reached
    // the port, which the port jumps onto; the second begins eight slots after
    // one, which it passes over for the next long enough gap.
    for (int k = 0; k < 2; k++) begin
      int id = first_frame(1, LOOK_FIRST + 1500 * k);
      while (run_of(1, frame_x[id]) < GAP + LOOK_RISE) id++;
      look_id[k]      = id;
      look_episode[k] = frame_x[id] + F + LOOK_BACK + k;
      id++;
      while (run_of(1, frame_x[id]) < GAP + LOOK_RISE) id++;
      look_jump_id[k] = k == 0 ? look_id[k] : id;
      set_port(FEED_PORT, look_episode[k] - LAG, 1, 1, 1, 128 + LOOK_RISE * (k + 1));
    end

    // HISTORY_INJECT on static ports: single and double flips in the sof,
    // a preamble symbol, a body byte, the last FCS byte and an idle symbol
    for (int p = 0; p < PORTS; p++) history_mask[p].delete();
    begin
      int id;
      id = first_frame(0, 2000);
      plan_history(0, id, 0, 14, 0, 0, 0, "sof single");
      id = first_frame(0, 3000);
      plan_history(0, id, 0, 13, 14, 1, 0, "sof double (en, sof)");
      // Armed again in the slot in which the done pulse would clear the arm,
      // so the arm never falls and the next sof takes it
      plan_history(0, first_frame(0, frame_x[id] + 1), 0, 14, 0, 0, 0, "sof single, armed through the done",
                   41, history_plans[$].take_x + F + 2);
      id = first_frame(0, 4000);
      plan_history(1, id, 3, 5, 0, 0, 0, "preamble single");
      id = first_frame(0, 5000);
      plan_history(1, id, 3, 1, 2, 1, 0, "preamble double");
      id = first_frame(0, 2000);
      plan_history(2, id, 20, 9, 0, 0, 0, "body single");
      id = first_frame(0, 3000);
      plan_history(2, id, 20, 3, 9, 1, 1, "body double");
      id = first_frame(0, 2500);
      plan_history(3, id, frame_len[id] + WIRE - 1, 12, 0, 0, 0, "last byte single");
      id = first_frame(0, 3500);
      plan_history(3, id, frame_len[id] + WIRE - 1, 3, 1, 1, 1, "last byte double (data bit 0, check bit 1)");
      id = first_frame(0, 4500);
      plan_history(3, id, frame_len[id] + WIRE - 2, 0, 17, 1, 1, "FCS byte double");
      id = first_frame(0, 2000);
      plan_history(4, id, frame_len[id] + WIRE + 3, 0, 0, 0, 0, "idle single (parity bit)");
      id = first_frame(0, 3000);
      plan_history(4, id, frame_len[id] + WIRE + 3, 15, 17, 1, 0, "idle double");
      id = first_frame(0, 2000);
      plan_history(5, id, 20, 3, 9, 1, 0, "other feed double");
      id = first_frame(1, 1500);
      plan_history(6, id, 30, 4, 16, 1, 1, "body double, feed 1");
      id = first_frame(1, 4000);
      plan_history(6, id, 30, 20, 25, 1, 0, "bits 18 and up");
      id = first_frame(1, 6000);
      plan_history(6, id, 30, 7, 7, 1, 0, "bit B equal to bit A");
      id = first_frame(1, 13000);
      plan_history(7, id, 1000, 6, 11, 1, 1, "body double, long frame");
      plan_history(RAISE_PORT, gap20_id, 0, 13, 17, 1, 0, "sof double at a jump");

      // Port 13 sees c lowered by one four slots after an uncorrectable idle
      // entry, which holds the load for two slots
      id = first_frame(1, HOLD_FIRST);
      plan_history(FEED_PORT, id, frame_len[id] + WIRE + 3, 15, 17, 1, 0, "idle double before a load",
                   HOLD_HIGH);
      hold_bad_pin = pin_of(id, HOLD_HIGH) + frame_len[id] + WIRE + 3;
      set_port(FEED_PORT, hold_bad_pin + 4 - LAG, 1, 1, 1, HOLD_HIGH - 1);
    end

    // Epoch takes. A commit advances feed 0 at port 4's uncorrectable idle
    // entry, a snapshot in the stretch that port 12 reads before its fall
    // by 100 and again after it, and a commit in the gap that port 10
    // jumps over, where ports 21 and 22 meet it before they move to feed 1.
    // Port 13 meets a snapshot on feed 0 before its move and misses a
    // commit there, and feed 1 advances both where port 13's new tap reads
    // them. A snapshot and a commit are taken inside the long frame of
    // feed 0 and advance it at one idle symbol. The rest are spread out,
    // and feed 0's snapshot epoch wraps.
    for (int k = 0; k < 2; k++) take_at[k].delete();
    foreach (history_plans[i])
      if (history_plans[i].what == "idle double" && history_plans[i].port == 4)
        add_take(1, history_plans[i].take_x + history_plans[i].index - EPOCH_LEAD);

    reread_x = 10000 + LAG - K - SPAN + 200 - 20;
    while (sym_of(0, reread_x).en) reread_x--;
    reread_take = reread_x - EPOCH_LEAD;
    add_take(0, reread_take);

    begin
      int landing = frame_x[fc_id] + frame_len[fc_id] + WIRE + 1, outer = frame_id_at(1, landing);
      unmet_take = landing - EPOCH_LEAD;
      met_take   = unmet_take - WRITE_SPACING - 110;
      if (sym_of(0, landing).en || outer < 0 || frame_x[outer] >= met_take + EPOCH_LEAD
          || first_idle(0, met_take + EPOCH_LEAD) >= landing - 1)
        $fatal(1, "no stream for port %0d to meet one request and miss another before its move", FEED_PORT);
      add_take(0, met_take);
      add_take(1, unmet_take);
    end

    foreach (twice_take[i]) add_take(1, twice_take[i]);
    add_take(1, frame_x[gap20_id] - 1 - EPOCH_LEAD);
    if (frame_feed[gap300_id + 1] != 0 || frame_len[gap300_id + 1] != 1522) $fatal(1, "no long frame of feed 0");
    add_take(0, frame_x[gap300_id + 1] + 100);
    add_take(1, frame_x[gap300_id + 1] + 100 + WRITE_SPACING + 10);

    foreach (snapshot_slots[i]) place_take(0, snapshot_slots[i]);
    foreach (commit_slots[i])   place_take(1, commit_slots[i]);
    finish_takes();

    // TAP_INJECT: during 64-byte line rate, the offset returns only at the
    // 20-slot gap; on sparse traffic after one frame; again at line rate
    for (int p = 0; p < PORTS; p++) tap_arm_slot[p].delete();
    tap_arm_slot[LOWER_PORT].push_back(15000);
    tap_arm_slot[GAPRULE_PORT].push_back(10000);
    tap_arm_slot[GAPRULE_PORT].push_back(14000);
  endtask

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   slot = -9;

  always #4 clk = ~clk;

  stream_sym_t [1:0]        stream;
  stream_sym_t [31:0][1:0]  port_stream;
  logic [PORTS-1:0]         enable, feed, link_up;
  logic [PORTS-1:0][7:0]    comp;
  logic [PORTS-1:0]         tx_en, st_sending, st_pending, st_feed, ev_sent, ev_passed;
  logic [PORTS-1:0]         ev_octet;
  int                       octet_position [PORTS];
  logic [PORTS-1:0][7:0]    tx_data, st_comp;
  logic [PORTS-1:0]         port_rst, ev_launch_error, ev_history_fixed, ev_history_fatal;
  logic [PORTS-1:0]         ev_snapshot, ev_commit;
  logic [PORTS-1:0]         history_arm, history_arm_feed, history_b_en, history_done;
  logic [PORTS-1:0][10:0]   history_index;
  logic [PORTS-1:0][4:0]    history_bit_a, history_bit_b;
  logic [PORTS-1:0]         tap_arm, tap_done;
  logic [3:0]               epoch_target;
  logic [31:0][3:0]         port_target;

  // The ports leave reset through the fan-out tree, as in the core
  stream_fanout u_fanout (.clk, .rst, .stream, .epoch_target, .port_stream, .port_target, .port_rst);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic port_link;
    if (p == COUPLED_PORT) begin : g_couple
      assign port_link = fault_couple ? link_up[p] & link_up[COUPLE_SOURCE] : link_up[p];
    end else begin : g_plain
      assign port_link = link_up[p];
    end
    egress_port u_port (
      .clk,
      .rst                     (port_rst[p]),
      .feed_stream             (port_stream[p]),
      .history_inject_arm      (history_arm[p]),
      .history_inject_feed     (history_arm_feed[p]),
      .history_inject_index    (history_index[p]),
      .history_inject_bit_a    (history_bit_a[p]),
      .history_inject_bit_b    (history_bit_b[p]),
      .history_inject_bit_b_en (history_b_en[p]),
      .history_inject_done     (history_done[p]),
      .tap_inject_arm          (tap_arm[p]),
      .tap_inject_done         (tap_done[p]),
      .epoch_target            (port_target[p]),
      .ev_launch_error         (ev_launch_error[p]),
      .ev_history_fixed        (ev_history_fixed[p]),
      .ev_history_fatal        (ev_history_fatal[p]),
      .ev_snapshot             (ev_snapshot[p]),
      .ev_commit               (ev_commit[p]),
      .enable      (enable[p]),
      .feed        (feed[p]),
      .comp        (comp[p]),
      .link_up     (port_link),
      .tx_en       (tx_en[p]),
      .tx_data     (tx_data[p]),
      .st_sending  (st_sending[p]),
      .st_pending  (st_pending[p]),
      .st_feed     (st_feed[p]),
      .st_comp     (st_comp[p]),
      .ev_sent     (ev_sent[p]),
      .ev_octet    (ev_octet[p]),
      .ev_passed   (ev_passed[p]));
  end

  // Stream and settings change at the rising edge that begins their slot
  always @(posedge clk) begin
    int s;
    s = slot + 1;
    slot   <= s;
    rst    <= s < 0;
    stream <= {sym_of(1, s), sym_of(0, s)};
    epoch_target <= target_in(s);
    for (int p = 0; p < PORTS; p++) begin
      setting_t v;
      v = (s >= 0 && s < SLOTS) ? setting_at[p][s] : '0;
      enable[p]  <= v.enable;
      link_up[p] <= v.link;
      feed[p]    <= v.feed;
      comp[p]    <= v.comp;
    end

    // Injection arms, dropped after the done pulse like the register file
    for (int p = 0; p < PORTS; p++) begin
      if (history_done[p]) history_arm[p] <= 1'b0;
      if (tap_done[p])     tap_arm[p]     <= 1'b0;
      foreach (tap_arm_slot[p][i]) if (tap_arm_slot[p][i] == s) tap_arm[p] <= 1'b1;
    end
    foreach (history_plans[i])
      if (history_plans[i].arm_slot == s) begin
        automatic history_plan_t h = history_plans[i];
        history_arm[h.port]      <= 1'b1;
        history_arm_feed[h.port] <= h.feed;
        history_index[h.port]    <= 11'(h.index);
        history_bit_a[h.port]    <= 5'(h.bit_a);
        history_bit_b[h.port]    <= 5'(h.bit_b);
        history_b_en[h.port]     <= h.b_en;
      end
  end

  initial begin
    history_arm      = '0;
    history_arm_feed = '0;
    history_index    = '0;
    history_bit_a    = '0;
    history_bit_b    = '0;
    history_b_en     = '0;
    tap_arm          = '0;
    epoch_target     = '0;
  end

  // --------------------------------------------------------------------------
  // Check bookkeeping
  // --------------------------------------------------------------------------
  int checks [string];
  int errors [string];

  function automatic void check(string name, bit ok, string message);
    if (!checks.exists(name)) begin
      checks[name] = 0;
      errors[name] = 0;
    end
    checks[name]++;
    if (!ok) begin
      if (errors[name] < 5) $display("ERROR %s: %s", name, message);
      errors[name]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Registered look-ahead
  // --------------------------------------------------------------------------
  // busy_after of slot t tells whether pin slot t + 6 sends if its en is
  // set. It is compared with the model's output of that pin slot once the
  // model reaches it (BUSY in the output loop).
  logic [PORTS-1:0] busy_after;
  logic [BUSY_AHEAD-1:0] busy_history [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_busy
    assign busy_after[p] = g_port[p].u_port.busy_after;
  end

  // --------------------------------------------------------------------------
  // Reference model, one pin slot per port per cycle
  // --------------------------------------------------------------------------
  // A tap symbol with the en bits of the three symbols after it
  typedef struct packed {
    bit [3:1]    ahead;
    stream_sym_t sym;
  } tap_t;

  typedef struct {
    bit       feed;
    int       comp;
    bit       offset;
    int       late_since;       // first pin slot whose offset may return
    bit       tap_taken;
    bit       sending;
    int       idle;
    bit [7:0] changes;          // changes applied in pin slots n-1 to n-8
    int       window_start;
    int       window_stop;
    int       frontier;
    bit       was_open;
    int       episode;
    setting_t episode_view;
    bit       was_pending;
    tap_t     prev_tap;
    bit [7:0] bad_before;       // uncorrectable entries of pin slots n-1 to n-8
    int       sent_count;
    bit       poisoned;
    int       frame_pin;
    bit       audit_started;
    bit       audit_armed;
    bit       audit_low_ok;
    int       audit_high;
    bit [1:0] met;              // snapshot and commit target met since it changed
  } model_t;

  typedef struct {
    bit       en;
    bit [7:0] data;
    bit       sending, pending, feed, sent, passed;
    bit       launch_error, fixed, fatal;
    bit       snapshot, commit;
    int       comp;
    bit       tap_en;           // en of the tap symbol
    bit       settled;          // no change in this or the three slots before
    bit       trusted;          // no uncorrectable entry in this or the four slots before
  } expect_t;

  localparam int NONE = -1000000;

  model_t model [PORTS];
  int     reach [PORTS];   // position after the highest one tapped
  int     exact_fall_x;    // first position read after the fall on EXACT_PORT

  // Launches the model expects with a corrupted frame or a late start
  bit     poisoned_pin [PORTS][int];
  bit     late_pin     [PORTS][int];
  int     start_id     [PORTS][int];
  int     tap_done_pin [PORTS][$];

  // Coverage of the model's rule paths
  int seen [string];

  function automatic void note(string name, bit hit);
    if (!seen.exists(name)) seen[name] = 0;
    if (hit) seen[name]++;
  endfunction

  function automatic void model_reset();
    foreach (reach[p]) reach[p] = NONE;
    exact_fall_x = NONE;
    for (int p = 0; p < PORTS; p++) begin
      model[p] = '{feed: 0, comp: 0, offset: 0, late_since: 0, tap_taken: 0, sending: 0, idle: GAP,
                   changes: '0, window_start: NONE, window_stop: NONE,
                   frontier: NONE, was_open: 0, episode: 0, episode_view: '0, was_pending: 0,
                   prev_tap: '0, bad_before: '0, sent_count: 0, poisoned: 0, frame_pin: 0,
                   audit_started: 0, audit_armed: 0, audit_low_ok: 0, audit_high: 0,
                   met: 2'b11};
      busy_history[p] = '0;
      poisoned_pin[p].delete();
      late_pin[p].delete();
      start_id[p].delete();
      tap_done_pin[p].delete();
    end
  endfunction

  // Decode of an entry whose codeword has the flips in mask: 0 clean,
  // 1 corrected, 2 uncorrectable with the raw data bits in entry
  // ({run, sof, en, byte})
  function automatic int decode(int mask, inout bit [11:0] entry);
    int syndrome = 0, parity = 0;
    for (int j = 0; j < 18; j++)
      if (mask[j]) begin
        parity ^= 1;
        syndrome ^= j;
      end
    if (parity == 0 && syndrome == 0) return 0;
    if (parity == 1 && syndrome < 18) return 1;
    for (int i = 0; i < 12; i++) entry[i] ^= mask[DATA_POSITION[i]];
    return 2;
  endfunction

  function automatic int decode_outcome(int mask);
    bit [11:0] entry = '0;
    return decode(mask, entry);
  endfunction

  // Symbols after x, up to three, whose en equals that of x, counted up to
  // the first that differs
  function automatic int en_run(int f, int x);
    int run = 0;
    while (run < 3 && sym_of(f, x + run + 1).en == sym_of(f, x).en) run++;
    return run;
  endfunction

  function automatic bit view_arm(int p, int n);
    foreach (tap_arm_slot[p][i]) if (n - LAG >= tap_arm_slot[p][i] && i >= tap_done_pin[p].size()) return 1;
    return 0;
  endfunction

  function automatic expect_t model_step(int p, int n);
    setting_t    v, vp;
    bit          open_now, closed, differs_feed, lower, higher, unchanged, load, raise;
    bit          set_offset, clear_offset, rising, settling;
    bit          apply, jump, pending, fresh, muted, start, in_window, risen, bad, in_body;
    int          source, outcome, frame_index;
    bit [7:0]    flip;
    bit [11:0]   entry;
    tap_t        tap;
    stream_sym_t sym;
    expect_t     e;
    v  = view_of(p, n);
    vp = view_of(p, n - 1);
    open_now     = v.enable & v.link & (n >= READY);
    closed       = !(v.enable & v.link) | !(vp.enable & vp.link) | (n - 1 < READY);
    differs_feed = v.feed != model[p].feed;
    lower        = int'(v.comp) < model[p].comp;
    higher       = int'(v.comp) > model[p].comp;
    unchanged    = !differs_feed & !lower & !higher;
    load         = (n >= READY) & (differs_feed | lower | (higher & closed));
    raise        = (n >= READY) & !differs_feed & higher & !closed;
    set_offset   = (n >= READY) & unchanged & view_arm(p, n) & !model[p].offset;
    clear_offset = (n >= READY) & unchanged & model[p].offset & (n >= model[p].late_since);
    settling     = model[p].changes[SETTLE-1:0] != '0;
    apply   = 0;
    jump    = 0;
    pending = 0;
    rising  = 0;
    if (!settling) begin
      apply   = (load | set_offset) & !model[p].sending & !model[p].bad_before[3] & !model[p].bad_before[4];
      pending = raise | clear_offset;
      rising  = raise;
      if (pending) begin
        int rise, x_new;
        if (!model[p].was_pending || model[p].episode_view != v) begin
          model[p].episode      = n;
          model[p].episode_view = v;
        end
        rise  = raise ? int'(v.comp) - model[p].comp : 1;
        x_new = n - K - SPAN + int'(v.comp) - (raise ? int'(model[p].offset) : 0);
        jump  = sym_of(model[p].feed, x_new).sof && run_of(model[p].feed, x_new) >= GAP + rise
                && x_new + F + LOOK_BACK >= model[p].episode;
      end
    end
    note("change deferred by settle", settling & (load | raise));
    note("change in the fifth slot", !settling & model[p].changes[SETTLE] & (load | raise));
    note("change waits for frame end", !settling & load & model[p].sending);
    note("load held by an uncorrectable entry", !settling & load & !model[p].sending
                                               & (model[p].bad_before[3] | model[p].bad_before[4]));
    note("load, port closed", apply & closed);
    note("load, feed change", apply & !closed & differs_feed);
    note("load, lower c", apply & !closed & !differs_feed & lower);
    note("raise pending", pending & raise);
    note("raise jump", jump & raise);
    note("offset set", apply & set_offset);
    note("offset return pending", pending & clear_offset);
    note("offset return", jump & clear_offset);
    in_window = n - K - SPAN + model[p].comp - model[p].offset < model[p].frontier;
    note("load, closed, lower c", apply & closed & !differs_feed & lower);
    note("load, closed, lower c in window", apply & closed & !differs_feed & lower & in_window);
    risen = (apply | jump) & !differs_feed & higher & in_window;
    note("jump in window", jump & in_window);
    model[p].was_pending = pending;
    fresh       = apply & differs_feed;
    if (apply | jump) begin
      model[p].feed = v.feed;
      model[p].comp = int'(v.comp);
      if (apply & set_offset) begin
        model[p].offset = 1;
        model[p].late_since = 1 << 30;
        tap_done_pin[p].push_back(n);
      end
      if (jump & clear_offset) model[p].offset = 0;
    end
    model[p].changes = {model[p].changes[6:0], apply | jump};

    // Tap read and its decode
    source = n - K - SPAN + model[p].comp - model[p].offset;
    if (p == EXACT_PORT && apply && lower && n >= EXACT_FALL + LAG && exact_fall_x == NONE) exact_fall_x = source;
    sym    = sym_of(model[p].feed, source);
    entry  = {2'(en_run(model[p].feed, source)), sym};
    outcome = 0;
    if (history_mask[p].exists(source) && history_feed[p][source] == model[p].feed)
      outcome = decode(history_mask[p][source], entry);
    tap.sym   = entry[9:0];
    tap.ahead = {sym_of(model[p].feed, source + 3).en, sym_of(model[p].feed, source + 2).en,
                 sym_of(model[p].feed, source + 1).en};
    bad = outcome == 2 && n >= READY;
    if (bad) begin
      tap_t previous = model[p].prev_tap;
      if (jump) begin
        tap.ahead   = 3'b111;
        tap.sym.sof = 1;
        tap.sym.en  = 1;
      end else if (apply || n == READY) begin
        tap.ahead   = 3'b000;
        tap.sym.sof = 0;
        tap.sym.en  = 0;
      end else begin
        tap.sym.en  = previous.ahead[1];
        tap.sym.sof = previous.ahead[1] & !previous.sym.en;
        tap.ahead   = {1'b1, previous.ahead[3:2]};
      end
    end
    sym = tap.sym;
    note("history corrected", outcome == 1 && n >= READY);
    note("history uncorrectable", bad);
    note("history uncorrectable after a jump", bad && jump);

    // Suppression window: [window_start, window_stop) is the last closed
    // stretch, and a symbol is suppressed before it or between its stop and
    // the frontier
    if (fresh) begin
      muted = 0;
      model[p].window_start = open_now ? source + 1 : source - SPAN;
      model[p].window_stop  = source + 1;
      model[p].frontier     = source + 1;
    end else begin
      muted = source < model[p].window_start
           || (source >= model[p].window_stop && source < model[p].frontier);
      note("closed stretch reread", open_now && source >= model[p].window_start
                                    && source < model[p].window_stop && source < model[p].frontier);
      if (open_now) begin
        if (source >= model[p].window_start && source < model[p].window_stop)
          model[p].window_start = source + 1;
        if (source >= model[p].frontier) model[p].frontier = source + 1;
      end else begin
        if (model[p].was_open) model[p].window_start = model[p].frontier;
        if (source >= model[p].frontier) model[p].frontier = source + 1;
        model[p].window_stop = model[p].frontier;
      end
    end
    model[p].was_open = open_now;

    start = sym.sof & open_now & (model[p].idle >= GAP) & !muted;
    model[p].sending = (model[p].sending & sym.en) | start;
    model[p].idle    = model[p].sending ? 0 : (model[p].idle >= GAP ? GAP : model[p].idle + 1);

    // Launch audit, judged on the two symbols after the start against the
    // start slot n - 1 or n - 2 plus c
    e.launch_error = model[p].audit_armed && !bad
                  && (!model[p].audit_low_ok || int'(sym.data[1:0]) != model[p].audit_high);
    model[p].audit_armed   = model[p].audit_started && !bad;
    model[p].audit_started = start;
    model[p].audit_low_ok  = int'(sym.data) == (n - 1 + model[p].comp) % 256;
    model[p].audit_high    = ((n - 1 + model[p].comp) % TAG_SPAN) / 256;

    // Epochs: an idle or sof entry that is not uncorrectable is an epoch
    // symbol. After each change of the target that the port sees, the first
    // one that carries the target gives the event.
    begin
      bit epoch_symbol;
      bit [1:0] hit;
      epoch_symbol = n >= READY && !bad && (!sym.en || sym.sof);
      for (int k = 0; k < 2; k++) begin
        int       seen_count = taken_upto(k, n - TARGET_SEEN);
        int       tap_count  = advances_by(model[p].feed, k, source);
        bit [1:0] epoch      = k == 0 ? sym.data[1:0] : sym.data[3:2];
        if (2'(seen_count) != 2'(taken_upto(k, n - 1 - TARGET_SEEN))) model[p].met[k] = 0;
        hit[k] = epoch_symbol && !model[p].met[k] && epoch == 2'(seen_count);
        if (hit[k]) model[p].met[k] = 1;
        // The takes must keep every tap within two advances of its target,
        // or the compare modulo 4 would not be exact
        if (n >= READY && (tap_count > seen_count || tap_count + 2 < seen_count))
          $fatal(1, "stimulus: port %0d pin %0d reads epoch %0d of kind %0d against target %0d", p, n, tap_count, k,
                 seen_count);
        note("epoch event", hit[k]);
        note("epoch event on the old target", hit[k] && taken_upto(k, n - RULE_LEAD) != seen_count);
        note("epoch target met, read again", epoch_symbol && model[p].met[k] && !hit[k] && epoch == 2'(seen_count));
        note("epoch two behind the target", n >= READY && tap_count + 2 == seen_count);
      end
      e.snapshot = hit[0];
      e.commit   = hit[1];
    end
    if (start) begin
      model[p].frame_pin = n;
      start_id[p][n] = frame_id_at(model[p].feed, source);
      if (model[p].offset) begin
        late_pin[p][n] = 1;
        if (model[p].late_since > n + RETURN_LAG) model[p].late_since = n + RETURN_LAG;
      end
    end

    // Preamble regeneration and the flips of a corrupted frame
    frame_index = start ? 0 : model[p].sent_count;
    in_body     = frame_index >= WIRE;
    flip        = (in_body && !tap.ahead[1]) ? (bad ? 8'h07 : 8'(model[p].poisoned)) : 8'h00;
    if (model[p].sending && flip != 0) poisoned_pin[p][model[p].frame_pin] = 1;
    e.data = !model[p].sending ? 8'h00 : in_body ? sym.data ^ flip : frame_index == WIRE - 1 ? 8'hD5 : 8'h55;
    model[p].sent_count = !model[p].sending ? 0 : in_body ? frame_index : frame_index + 1;
    model[p].poisoned   = model[p].sending & (model[p].poisoned | (in_body & bad));
    model[p].prev_tap   = tap;
    model[p].bad_before = {model[p].bad_before[6:0], bad};

    e.en      = model[p].sending;
    e.sending = model[p].sending;
    e.pending = rising & !jump;
    e.feed    = model[p].feed;
    e.comp    = model[p].comp;
    e.sent    = start;
    e.passed  = (sym.sof & open_now & !muted & !start) | (fresh & open_now & sym.en & !sym.sof);
    e.fixed   = outcome == 1 && n >= READY;
    e.fatal   = bad;
    e.tap_en  = sym.en;
    e.settled = model[p].changes[SETTLE-1:0] == '0;
    e.trusted = model[p].bad_before[SETTLE:0] == '0;
    note("rise in window, window left", risen & muted);
    note("rise in window, window ends", risen & !muted);
    note("sof suppressed", muted & sym.sof);
    note("sof reread, went by closed", sym.sof & open_now & !muted & (source < reach[p]));
    if (fresh || source >= reach[p]) reach[p] = source + 1;
    note("suppressed slot", muted);
    note("passed, gap rule", sym.sof & open_now & !muted & !start);
    note("passed, lands mid-frame", fresh & open_now & sym.en & !sym.sof);
    note("start", start);
    note("late start", start & model[p].offset);
    note("frame sent while closed", model[p].sending & !open_now);
    return e;
  endfunction

  // --------------------------------------------------------------------------
  // Output capture
  // --------------------------------------------------------------------------
  typedef struct {
    int pin;
    int id;
    int comp;
    int length;
    bit bytes_ok;
  } launch_t;

  launch_t launches [PORTS][$];
  bit      capturing [PORTS];
  int      cap_pin [PORTS], cap_comp [PORTS], idle_run [PORTS];
  bit [7:0] cap_bytes [PORTS][$];

  int      tap_done_slot [PORTS][$];
  int      launch_errors [PORTS];
  bit      fixed_at   [PORTS][SLOTS];
  bit      fatal_at   [PORTS][SLOTS];

  bit      pending_at [PORTS][SLOTS];
  int      comp_at    [PORTS][SLOTS];
  bit      passed_at  [PORTS][SLOTS];
  bit      feed_at    [PORTS][SLOTS];
  bit      snapshot_at [PORTS][SLOTS];
  bit      commit_at   [PORTS][SLOTS];

  function automatic void close_capture(int p);
    launch_t l;
    int      id = -1;
    l.pin    = cap_pin[p];
    l.comp   = cap_comp[p];
    l.length = cap_bytes[p].size();
    if (l.length >= WIRE + 4)
      id = int'(cap_bytes[p][WIRE]) | int'(cap_bytes[p][WIRE + 1]) << 8
         | int'(cap_bytes[p][WIRE + 2]) << 16 | int'(cap_bytes[p][WIRE + 3]) << 24;
    // A frame the model expects corrupted must leave with its own length,
    // the preamble and a bad FCS
    if (poisoned_pin[p].exists(l.pin)) begin
      logic [31:0] crc = CRC_INIT;
      bit          preamble_ok = 1;
      id = start_id[p][l.pin];
      for (int i = WIRE; i < l.length; i++) crc = crc32_byte(crc, cap_bytes[p][i]);
      for (int i = 0; i < WIRE && i < l.length; i++) preamble_ok &= cap_bytes[p][i] == wire_byte(id, i);
      check("FCS_BAD", id >= 0 && l.length == frame_len[id] + WIRE && preamble_ok && crc != CRC_RESIDUE,
            $sformatf("port %0d frame %0d at pin %0d, %0d bytes, crc %h", p, id, l.pin, l.length, crc));
      l.bytes_ok = 0;
      l.id       = id;
      launches[p].push_back(l);
      capturing[p] = 0;
      return;
    end
    l.bytes_ok = id >= 0 && id < frame_x.size() && l.length == frame_len[id] + WIRE;
    if (l.bytes_ok)
      for (int i = 0; i < l.length; i++)
        if (cap_bytes[p][i] != wire_byte(id, i)) l.bytes_ok = 0;
    l.id = l.bytes_ok ? id : -1;
    check("BYTES", l.bytes_ok, $sformatf("port %0d frame at pin %0d, %0d bytes, id %0d", p, l.pin, l.length, id));
    launches[p].push_back(l);
    capturing[p] = 0;
  endfunction

  always @(negedge clk) begin
    if (slot >= 0 && slot < SLOTS) begin
      int n;
      n = slot + 1;

      // Fan-out: every port input is the playout output and the target
      // FANOUT_STAGES slots late
      for (int p = 0; p < PORTS; p++) begin
        for (int f = 0; f < 2; f++)
          check("FANOUT", port_stream[p][f] == sym_of(f, slot - F),
                $sformatf("slot %0d port %0d feed %0d", slot, p, f));
        check("FANOUT", port_target[p] == target_in(slot - F),
              $sformatf("slot %0d port %0d target %h, expected %h", slot, p, port_target[p], target_in(slot - F)));
      end

      for (int p = 0; p < PORTS; p++) begin
        expect_t e;
        e = model_step(p, n);

        // busy_after of slot n - 6, where the rule stage is on pin slot n - 4,
        // against the model's output of pin slot n. It is exact when neither a
        // change nor an uncorrectable entry lies between.
        busy_history[p] = {busy_history[p][BUSY_AHEAD-2:0], busy_after[p]};
        if (e.tap_en && e.settled && e.trusted && n - BUSY_AHEAD + 2 >= READY)
          check("BUSY", busy_history[p][BUSY_AHEAD-1] == e.en,
                $sformatf("slot %0d port %0d: busy_after %b, pin slot %0d sends %b", n - BUSY_AHEAD, p,
                          busy_history[p][BUSY_AHEAD-1], n, e.en));
        check("REF", tx_en[p] == e.en && tx_data[p] == e.data && st_sending[p] == e.sending
                     && st_pending[p] == e.pending && st_feed[p] == e.feed
                     && int'(st_comp[p]) == e.comp && ev_sent[p] == e.sent && ev_passed[p] == e.passed
                     && ev_launch_error[p] == e.launch_error && ev_history_fixed[p] == e.fixed
                     && ev_history_fatal[p] == e.fatal && ev_snapshot[p] == e.snapshot && ev_commit[p] == e.commit,
              $sformatf("pin %0d port %0d: dut en %b data %h snd %b pnd %b feed %b c %0d sent %b pass %b late %b fix %b fatal %b epochs %b%b, model en %b data %h snd %b pnd %b feed %b c %0d sent %b pass %b late %b fix %b fatal %b epochs %b%b",
                        n, p, tx_en[p], tx_data[p], st_sending[p], st_pending[p], st_feed[p], st_comp[p],
                        ev_sent[p], ev_passed[p], ev_launch_error[p], ev_history_fixed[p], ev_history_fatal[p],
                        ev_snapshot[p], ev_commit[p],
                        e.en, e.data, e.sending, e.pending, e.feed, e.comp,
                        e.sent, e.passed, e.launch_error, e.fixed, e.fatal, e.snapshot, e.commit));
        snapshot_at[p][slot] = ev_snapshot[p];
        commit_at[p][slot]   = ev_commit[p];

        // OCTETS_SENT event: a frame byte after the preamble and SFD, on the
        // pins checked above
        octet_position[p] = ev_sent[p] ? 0 : octet_position[p] + 1;
        check("OCTET", ev_octet[p] == (tx_en[p] && !ev_sent[p] && octet_position[p] >= 8),
              $sformatf("pin %0d port %0d: ev_octet %b, tx_en %b, frame symbol %0d", n, p, ev_octet[p],
                        tx_en[p], octet_position[p]));

        fixed_at[p][slot] = ev_history_fixed[p];
        fatal_at[p][slot] = ev_history_fatal[p];
        launch_errors[p] += ev_launch_error[p];
        if (tap_done[p]) tap_done_slot[p].push_back(slot);
        begin
          bit expected;
          expected = 0;
          foreach (history_plans[i])
            if (history_plans[i].port == p && history_plans[i].take_x + F + 1 == slot) expected = 1;
          check("INJECT_DONE", history_done[p] == expected,
                $sformatf("port %0d slot %0d history done %b, expected %b", p, slot, history_done[p], expected));
        end

        pending_at[p][slot] = st_pending[p];
        comp_at[p][slot]    = int'(st_comp[p]);
        passed_at[p][slot]  = ev_passed[p];
        feed_at[p][slot]    = st_feed[p];

        if (tx_en[p] && !capturing[p]) begin
          check("GAP", idle_run[p] >= GAP, $sformatf("port %0d pin %0d after %0d idle slots", p, n, idle_run[p]));
          capturing[p] = 1;
          cap_pin[p]   = n;
          cap_comp[p]  = int'(st_comp[p]);
          cap_bytes[p].delete();
        end
        if (!tx_en[p] && capturing[p]) close_capture(p);
        if (tx_en[p]) begin
          cap_bytes[p].push_back(tx_data[p]);
          idle_run[p] = 0;
        end else begin
          idle_run[p]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // End-of-run checks
  // --------------------------------------------------------------------------
  function automatic int pin_of(int id, int c);
    return frame_x[id] + K + SPAN - c;
  endfunction

  function automatic int count_sent(int p, int id);
    int count = 0;
    foreach (launches[p][i]) if (launches[p][i].id == id) count++;
    return count;
  endfunction

  function automatic launch_t find_launch(int p, int id);
    launch_t none = '{pin: -1, id: -1, comp: -1, length: 0, bytes_ok: 0};
    foreach (launches[p][i]) if (launches[p][i].id == id) return launches[p][i];
    return none;
  endfunction

  function automatic bit event_at(int p, int k, int pin);
    if (pin < 1 || pin > SLOTS) return 0;
    return k == 0 ? snapshot_at[p][pin - 1] : commit_at[p][pin - 1];
  endfunction

  function automatic int events_in(int p, int k, int from, int to);
    int count = 0;
    for (int n = from > 1 ? from : 1; n <= to && n <= SLOTS; n++) count += event_at(p, k, n);
    return count;
  endfunction

  function automatic bit epoch_symbol_of(int p, int f, int x);
    stream_sym_t s = sym_of(f, x);
    if (history_mask[p].exists(x) && history_feed[p][x] == f && decode_outcome(history_mask[p][x]) == 2) return 0;
    return !s.en || s.sof;
  endfunction

  // Tap position of pin slot n from the reported c, for a port without
  // TAP_INJECT
  function automatic int tap_x(int p, int n);
    return n - K - SPAN + comp_at[p][n - 1];
  endfunction

  // First pin slot from..to whose tap reads an epoch symbol of feed f at or
  // after position x, -1 if none
  function automatic int first_read(int p, int f, int x, int from, int to);
    for (int n = from > READY ? from : READY; n <= to && n <= SLOTS; n++)
      if (feed_at[p][n - 1] == f && tap_x(p, n) >= x && epoch_symbol_of(p, f, tap_x(p, n))) return n;
    return -1;
  endfunction

  task automatic final_checks();
    int last_pin = SLOTS - 400;

    // Static ports: exact launch slot, every frame exactly once
    for (int p = 0; p < PORTS; p++) begin
      if (!is_static[p]) continue;
      foreach (launches[p][i])
        if (launches[p][i].id >= 0)
          check("LAUNCH", launches[p][i].pin == pin_of(launches[p][i].id, static_comp[p]),
                $sformatf("port %0d c %0d frame %0d at pin %0d, expected %0d", p, static_comp[p],
                          launches[p][i].id, launches[p][i].pin, pin_of(launches[p][i].id, static_comp[p])));
      for (int id = 0; id < frame_x.size(); id++)
        if (frame_feed[id] == static_feed[p] && pin_of(id, static_comp[p]) >= READY
            && pin_of(id, static_comp[p]) < last_pin)
          check("COMPLETE", count_sent(p, id) == 1,
                $sformatf("port %0d frame %0d sent %0d times", p, id, count_sent(p, id)));
    end

    // Cross-port spread after compensation
    for (int id = 0; id < frame_x.size(); id++) begin
      int seen = 0, reference = 0;
      for (int p = 0; p < PORTS; p++)
        foreach (launches[p][i])
          if (launches[p][i].id == id && !late_pin[p].exists(launches[p][i].pin)) begin
            int aligned = launches[p][i].pin + launches[p][i].comp;
            if (seen == 0) reference = aligned;
            seen++;
            check("SPREAD", aligned == reference && aligned == frame_x[id] + K + SPAN,
                  $sformatf("frame %0d port %0d pin %0d + c %0d, first port gave %0d", id, p,
                            launches[p][i].pin, launches[p][i].comp, reference));
          end
    end

    // Raise by 1 and by 255: no frame lost or repeated, pending until the gap
    begin
      int ports [2] = '{RAISE_PORT, RAISE255_PORT};
      int olds  [2] = '{40, 0};
      int news  [2] = '{41, 255};
      int gaps  [2] = '{gap20_id, gap300_id};
      int writes[2] = '{raise_write, raise255_write};
      for (int k = 0; k < 2; k++) begin
        int p = ports[k], jump_pin = pin_of(gaps[k], news[k]);
        for (int id = first_frame(0, B_FIRST); id < frame_x.size(); id++) begin
          if (frame_feed[id] != 0 || pin_of(id, olds[k]) >= last_pin) continue;
          check("R3_ONCE", count_sent(p, id) == 1,
                $sformatf("port %0d frame %0d sent %0d times", p, id, count_sent(p, id)));
          if (count_sent(p, id) == 1)
            check("R3_LAUNCH", find_launch(p, id).pin == pin_of(id, id < gaps[k] ? olds[k] : news[k]),
                  $sformatf("port %0d frame %0d at pin %0d", p, id, find_launch(p, id).pin));
        end
        for (int s = writes[k] + LAG + 2; s < SLOTS; s++)
          if (s <= jump_pin - 3)
            check("R3_PENDING", pending_at[p][s] && comp_at[p][s] == olds[k],
                  $sformatf("port %0d slot %0d pending %b c %0d", p, s, pending_at[p][s], comp_at[p][s]));
          else if (s >= jump_pin)
            check("R3_PENDING", !pending_at[p][s] && comp_at[p][s] == news[k],
                  $sformatf("port %0d slot %0d pending %b c %0d", p, s, pending_at[p][s], comp_at[p][s]));
      end
    end

    // Enabled with c lowered by 255 on the same feed: every frame from the
    // enabling slot on is sent once at c = 0, nothing is passed
    for (int k = 0; k < 2; k++) begin
      int first_pin = open_write[k] + LAG;
      int last      = k == 0 ? open_write[1] - 10 + LAG : pin_of(first_frame(0, B_FIRST), 0);
      int passed    = 0;
      check("OPEN_LOWER", frame_feed[open_id[k]] == 0 && frame_x[open_id[k]] < B_FIRST - 400,
            $sformatf("no frame of feed 0 for enable %0d", k));
      for (int id = 0; id < frame_x.size(); id++) begin
        if (frame_feed[id] != 0 || pin_of(id, 0) < first_pin || pin_of(id, 0) >= last) continue;
        check("OPEN_LOWER", count_sent(RAISE255_PORT, id) == 1
                            && find_launch(RAISE255_PORT, id).pin == pin_of(id, 0),
              $sformatf("enable %0d frame %0d sent %0d times, at pin %0d, expected %0d", k, id,
                        count_sent(RAISE255_PORT, id), find_launch(RAISE255_PORT, id).pin, pin_of(id, 0)));
      end
      for (int s = first_pin - 1; s < last - 1; s++) passed += passed_at[RAISE255_PORT][s];
      check("OPEN_LOWER", passed == 0, $sformatf("enable %0d passed %0d", k, passed));
    end
    foreach (launches[RAISE255_PORT][i])
      check("OPEN_LOWER", launches[RAISE255_PORT][i].pin >= open_write[0] + LAG,
            $sformatf("launch at pin %0d while disabled", launches[RAISE255_PORT][i].pin));

    // Review case 2: loads at once, launches at R - 255
    for (int s = 0; s < SLOTS; s++) begin
      check("R2_LOAD", !pending_at[REVIEW2_PORT][s], $sformatf("slot %0d pending", s));
      if (s >= r2_write + LAG - 1)
        check("R2_LOAD", comp_at[REVIEW2_PORT][s] == 255, $sformatf("slot %0d c %0d", s, comp_at[REVIEW2_PORT][s]));
    end
    for (int id = 0; id < frame_x.size(); id++) begin
      if (frame_feed[id] != 1) continue;
      if (pin_of(id, 255) >= r2_write + LAG + GAP && pin_of(id, 255) < last_pin)
        check("R2_LAUNCH", find_launch(REVIEW2_PORT, id).pin == pin_of(id, 255) && count_sent(REVIEW2_PORT, id) == 1,
              $sformatf("frame %0d at pin %0d, expected %0d", id, find_launch(REVIEW2_PORT, id).pin, pin_of(id, 255)));
    end
    foreach (launches[REVIEW2_PORT][i])
      check("R2_LAUNCH", launches[REVIEW2_PORT][i].pin >= r2_write + LAG,
            $sformatf("launch at pin %0d while disabled", launches[REVIEW2_PORT][i].pin));

    // Feed change after a jump: the frame at the jump completes at c = 41,
    // then the new feed loads in the slot after its first idle slot
    for (int p = SETTLE_FIRST; p < SETTLE_FIRST + 2; p++) begin
      launch_t l = find_launch(p, gap20_id);
      int load_pin = settle_jump_pin + frame_len[gap20_id] + WIRE + 1;
      check("SETTLE_JUMP", l.bytes_ok && l.pin == settle_jump_pin && l.comp == 41,
            $sformatf("port %0d frame %0d at pin %0d c %0d, jump at %0d", p, gap20_id, l.pin, l.comp,
                      settle_jump_pin));
      for (int n = settle_jump_pin; n <= load_pin; n++)
        check("SETTLE_JUMP", feed_at[p][n - 1] == (n == load_pin),
              $sformatf("port %0d pin %0d feed %b", p, n, feed_at[p][n - 1]));
    end

    // A change in the fifth slot after another: port 21 takes its second
    // lowering there, port 22 finishes the frame it jumped onto first
    check("FIFTH_SLOT", comp_at[SETTLE_FIRST][fifth_load_pin - 1] == 100
                        && comp_at[SETTLE_FIRST][fifth_load_pin + SETTLE - 1] == 100
                        && comp_at[SETTLE_FIRST][fifth_load_pin + SETTLE] == 99,
          $sformatf("port %0d c %0d, %0d, %0d at pins %0d, %0d, %0d", SETTLE_FIRST,
                    comp_at[SETTLE_FIRST][fifth_load_pin - 1], comp_at[SETTLE_FIRST][fifth_load_pin + SETTLE - 1],
                    comp_at[SETTLE_FIRST][fifth_load_pin + SETTLE], fifth_load_pin, fifth_load_pin + SETTLE,
                    fifth_load_pin + SETTLE + 1));
    begin
      launch_t l = find_launch(SETTLE_FIRST + 1, fifth_jump_id);
      int load_pin = fifth_jump_pin + frame_len[fifth_jump_id] + WIRE + 1;
      check("FIFTH_SLOT", l.bytes_ok && l.pin == fifth_jump_pin && l.comp == 71,
            $sformatf("port %0d frame %0d at pin %0d c %0d bytes_ok %b, jump at %0d", SETTLE_FIRST + 1,
                      fifth_jump_id, l.pin, l.comp, l.bytes_ok, fifth_jump_pin));
      for (int n = fifth_jump_pin; n <= load_pin; n++)
        check("FIFTH_SLOT", comp_at[SETTLE_FIRST + 1][n - 1] == (n == load_pin ? 60 : 71),
              $sformatf("port %0d pin %0d c %0d", SETTLE_FIRST + 1, n, comp_at[SETTLE_FIRST + 1][n - 1]));
    end

    // Look-back limit: the raise is pending from the first slot of its
    // episode to the jump, and every frame around it leaves once
    for (int k = 0; k < 2; k++) begin
      int old_comp  = 128 + LOOK_RISE * k;
      int new_comp  = old_comp + LOOK_RISE;
      int jump_pin  = pin_of(look_jump_id[k], new_comp);
      launch_t l    = find_launch(FEED_PORT, look_id[k]);
      check("R3_LOOK_BACK", look_id[k] >= 0 && frame_feed[look_id[k]] == 1
                            && l.pin == pin_of(look_id[k], k == 0 ? new_comp : old_comp),
            $sformatf("frame %0d, sof at the port %0d slots before the episode, at pin %0d c %0d",
                      look_id[k], look_episode[k] - frame_x[look_id[k]] - F, l.pin, l.comp));
      for (int n = look_episode[k]; n <= jump_pin; n++)
        check("R3_LOOK_BACK", pending_at[FEED_PORT][n - 1] == (n < jump_pin)
                              && comp_at[FEED_PORT][n - 1] == (n < jump_pin ? old_comp : new_comp),
              $sformatf("episode %0d pin %0d pending %b c %0d, jump expected at %0d", k, n,
                        pending_at[FEED_PORT][n - 1], comp_at[FEED_PORT][n - 1], jump_pin));
      for (int id = 0; id < frame_x.size(); id++)
        if (frame_feed[id] == 1 && pin_of(id, old_comp) >= look_episode[k] - 200 && pin_of(id, new_comp) < jump_pin + 500)
          check("R3_LOOK_BACK", count_sent(FEED_PORT, id) == 1,
                $sformatf("episode %0d frame %0d sent %0d times", k, id, count_sent(FEED_PORT, id)));
    end

    // Load after an uncorrectable entry: held while the entry is four and
    // five slots back, taken in the next slot
    check("HIST_HOLD", comp_at[FEED_PORT][hold_bad_pin + 4] == HOLD_HIGH
                       && comp_at[FEED_PORT][hold_bad_pin + 5] == HOLD_HIGH - 1
                       && fatal_at[FEED_PORT][hold_bad_pin - 1],
          $sformatf("uncorrectable at pin %0d %b, c %0d, %0d at pins %0d, %0d", hold_bad_pin,
                    fatal_at[FEED_PORT][hold_bad_pin - 1], comp_at[FEED_PORT][hold_bad_pin + 4],
                    comp_at[FEED_PORT][hold_bad_pin + 5], hold_bad_pin + 5, hold_bad_pin + 6));

    // Closed for one slot while rereading: the sof after it is suppressed,
    // and the lowering by one is taken in the slot after that sof's slot
    for (int k = 0; k < 2; k++) begin
      int sof_pin = reopen_pin[k];
      int load_pin = reopen_pin[k] + 1;
      int low = k == 0 ? 19 : 29;
      bit launched = 0;
      foreach (launches[EXACT_PORT][i]) if (launches[EXACT_PORT][i].pin == sof_pin) launched = 1;
      check("REOPEN", !launched && !passed_at[EXACT_PORT][sof_pin - 1],
            $sformatf("sof at pin %0d sent %b passed %b", sof_pin, launched, passed_at[EXACT_PORT][sof_pin - 1]));
      check("REOPEN", comp_at[EXACT_PORT][load_pin - 2] == low + 1 && comp_at[EXACT_PORT][load_pin - 1] == low,
            $sformatf("c %0d, %0d at pins %0d, %0d", comp_at[EXACT_PORT][load_pin - 2],
                      comp_at[EXACT_PORT][load_pin - 1], load_pin - 1, load_pin));
    end

    // Lowering mid-burst: every burst frame exactly once
    for (int id = first_frame(0, B_FIRST); id <= b_last_id; id++)
      check("LOWER_ONCE", count_sent(LOWER_PORT, id) == 1,
            $sformatf("frame %0d sent %0d times", id, count_sent(LOWER_PORT, id)));

    // Feed change mid-frame: the frame completes, one frame passed
    begin
      launch_t l = find_launch(FEED_PORT, fc_id);
      int expected = 0, passed = 0, resume_pin, x;
      check("FC_COMPLETE", l.bytes_ok && l.pin == pin_of(fc_id, 128),
            $sformatf("frame %0d pin %0d bytes_ok %b", fc_id, l.pin, l.bytes_ok));
      // The change is applied one slot after the first idle output slot
      resume_pin = pin_of(fc_id, 128) + frame_len[fc_id] + WIRE + 1;
      x = resume_pin - K - SPAN + 128;
      if (sym_of(1, x).en && !sym_of(1, x).sof) expected++;
      for (int y = x; y < x + GAP - 1; y++) if (sym_of(1, y).sof) expected++;
      for (int s = fc_write; s < fc_write + 3000; s++) passed += passed_at[FEED_PORT][s];
      check("FC_PASSED", expected == 1 && passed == expected,
            $sformatf("passed %0d, expected %0d", passed, expected));
      foreach (launches[FEED_PORT][i])
        if (launches[FEED_PORT][i].pin > resume_pin)
          check("FC_FEED", launches[FEED_PORT][i].id >= 0 && frame_feed[launches[FEED_PORT][i].id] == 1,
                $sformatf("launch at pin %0d frame %0d", launches[FEED_PORT][i].pin, launches[FEED_PORT][i].id));
      check("FC_FEED", launches[FEED_PORT].size() > 0 &&
                       launches[FEED_PORT][launches[FEED_PORT].size() - 1].pin > resume_pin,
            "no frame sent after the feed change");
    end

    // Gap rule after a feed change: passed over and counted once
    begin
      int passed = 0;
      for (int s = gr_write; s < gr_write + 2000; s++) passed += passed_at[GAPRULE_PORT][s];
      check("GAP_PASS", gr_write > 0 && passed == 1 && passed_at[GAPRULE_PORT][gr_sof_pin - 1],
            $sformatf("write %0d, passed %0d, at sof pin %0d %b", gr_write, passed, gr_sof_pin,
                      passed_at[GAPRULE_PORT][gr_sof_pin - 1]));
      foreach (launches[GAPRULE_PORT][i])
        check("GAP_PASS", launches[GAPRULE_PORT][i].pin != gr_sof_pin,
              $sformatf("frame started at pin %0d", gr_sof_pin));
    end

    // Closed loads on one feed: every frame once, the reread sof not counted
    check("CLOSED_ONCE", closed_id >= 0, "no short frame of feed 1 for the closed loads");
    if (closed_id >= 0)
      for (int p = CLOSED_FIRST; p < PORTS; p++) begin
        int final_comp = (p == CLOSED_FIRST + 3) ? CLOSED_RAISED : CLOSED_LOW;
        int passed = 0;
        check("CLOSED_ONCE", find_launch(p, closed_id).pin == pin_of(closed_id, CLOSED_START),
              $sformatf("port %0d frame %0d at pin %0d, expected %0d", p, closed_id,
                        find_launch(p, closed_id).pin, pin_of(closed_id, CLOSED_START)));
        for (int id = 0; id < frame_x.size(); id++)
          if (frame_feed[id] == 1 && pin_of(id, CLOSED_START) >= READY + GAP
              && pin_of(id, final_comp) < last_pin)
            check("CLOSED_ONCE", count_sent(p, id) == 1,
                  $sformatf("port %0d frame %0d sent %0d times", p, id, count_sent(p, id)));
        for (int s = closed_write; s < closed_write + 2 * SPAN; s++) passed += passed_at[p][s];
        check("CLOSED_ONCE", passed == 0, $sformatf("port %0d passed %0d", p, passed));
      end

    // HISTORY_INJECT: the read of the flipped word counts once, and only a
    // double flip in a frame byte corrupts the frame, on that port alone
    foreach (history_plans[i]) begin
      history_plan_t h = history_plans[i];
      int      p = h.port, weight = $countones(code_mask(h.bit_a, h.bit_b, h.b_en));
      bit      own = is_static[p] ? static_feed[p] == h.feed : 1;
      bit      corrupt = own && weight == 2 && h.body;
      string   name = weight == 1 ? "HIST_SINGLE" : weight == 2 && own ? "HIST_DOUBLE" : "HIST_NONE";
      launch_t l = find_launch(p, h.id);
      int      c = is_static[p] ? static_comp[p] : h.comp;
      int      read_pin = h.take_x + h.index + K + SPAN - c;
      check(name, h.take_x == frame_x[h.id] && read_pin < SLOTS,
            $sformatf("%s on port %0d: taken at %0d, frame %0d at %0d", h.what, p, h.take_x, h.id, frame_x[h.id]));
      check(name, fixed_at[p][read_pin - 1] == (own && weight == 1) && fatal_at[p][read_pin - 1] == (own && weight == 2),
            $sformatf("%s on port %0d: pin %0d fixed %b fatal %b", h.what, p, read_pin,
                      fixed_at[p][read_pin - 1], fatal_at[p][read_pin - 1]));
      if (own)
        check(name, count_sent(p, h.id) == 1 && l.pin == pin_of(h.id, c) && l.bytes_ok == !corrupt
                    && poisoned_pin[p].exists(l.pin) == corrupt,
              $sformatf("%s on port %0d: frame %0d sent %0d times at pin %0d, bytes_ok %b", h.what, p, h.id,
                        count_sent(p, h.id), l.pin, l.bytes_ok));
      for (int q = 0; q < PORTS; q++) begin
        bit own_plan = 0;
        foreach (history_plans[j]) own_plan |= history_plans[j].port == q && history_plans[j].id == h.id;
        if (q != p && !own_plan && is_static[q] && static_feed[q] == frame_feed[h.id])
          check(name, find_launch(q, h.id).bytes_ok, $sformatf("%s: port %0d frame %0d not intact", h.what, q, h.id));
      end
    end

    // Launch audit: silent on every port without TAP_INJECT, one error per
    // late frame on the others, and every late frame exactly one slot late
    for (int p = 0; p < PORTS; p++) begin
      if (tap_arm_slot[p].size() == 0) begin
        check("AUDIT_QUIET", launch_errors[p] == 0, $sformatf("port %0d: %0d launch errors", p, launch_errors[p]));
        continue;
      end
      check("AUDIT_FIRES", launch_errors[p] == late_pin[p].size() && late_pin[p].size() >= tap_arm_slot[p].size(),
            $sformatf("port %0d: %0d launch errors, %0d late frames", p, launch_errors[p], late_pin[p].size()));
      foreach (launches[p][i])
        if (late_pin[p].exists(launches[p][i].pin))
          check("AUDIT_FIRES", launches[p][i].id >= 0
                               && launches[p][i].pin == pin_of(launches[p][i].id, launches[p][i].comp) + 1,
                $sformatf("port %0d late frame %0d at pin %0d c %0d", p, launches[p][i].id, launches[p][i].pin,
                          launches[p][i].comp));

      // The offset is set once per arm, at the slot the model gives, and
      // returns: the frames after the last late one leave on time
      check("OFFSET_RETURN", tap_done_slot[p].size() == tap_done_pin[p].size()
                             && tap_done_pin[p].size() == tap_arm_slot[p].size(),
            $sformatf("port %0d: %0d done pulses, %0d sets expected", p, tap_done_slot[p].size(), tap_done_pin[p].size()));
      foreach (tap_done_slot[p][i])
        if (i < tap_done_pin[p].size())
          check("OFFSET_RETURN", tap_done_slot[p][i] == tap_done_pin[p][i] - DONE_LEAD,
                $sformatf("port %0d: done at %0d, offset set at pin %0d", p, tap_done_slot[p][i], tap_done_pin[p][i]));
      begin
        int last_late = -1, on_time = 0;
        foreach (late_pin[p][pin]) if (pin > last_late) last_late = pin;
        foreach (launches[p][i])
          if (launches[p][i].pin > last_late && launches[p][i].id >= 0) begin
            on_time++;
            check("OFFSET_RETURN", launches[p][i].pin == pin_of(launches[p][i].id, launches[p][i].comp),
                  $sformatf("port %0d frame %0d at pin %0d after the return", p, launches[p][i].id, launches[p][i].pin));
          end
        check("OFFSET_RETURN", last_late > 0 && on_time > 0,
              $sformatf("port %0d: last late frame at %0d, %0d frames after it", p, last_late, on_time));
      end
    end

    // Exact window: a fall by more than the port has been open rereads the
    // closed stretch from where the load lands, and each of its frames is
    // sent or passed; frames read open are not sent again, also when their
    // addresses come round again. The load waits for the frame on the pins,
    // so a frame that starts before it lands is not reread.
    begin
      int x_reopen  = EXACT_OPEN + LAG - K - SPAN + EXACT_HIGH;
      int x_fall    = exact_fall_x;
      int handled   = 0;
      check("EXACT_WINDOW", x_fall >= EXACT_FALL + LAG - K - SPAN && x_fall < EXACT_FALL + LAG - K - SPAN + 84,
            $sformatf("the fall lands at position %0d", x_fall));
      for (int id = 0; id < frame_x.size(); id++) begin
        int pin;
        if (frame_feed[id] != 0) continue;
        pin = pin_of(id, 0);
        if (frame_x[id] >= x_fall && frame_x[id] < x_reopen) begin
          handled++;
          check("EXACT_WINDOW", count_sent(EXACT_PORT, id) + int'(passed_at[EXACT_PORT][pin - 1]) == 1,
                $sformatf("frame %0d went by closed: sent %0d times, passed %b", id, count_sent(EXACT_PORT, id),
                          passed_at[EXACT_PORT][pin - 1]));
        end
        if (frame_x[id] >= x_reopen && frame_x[id] < x_fall + EXACT_HIGH)
          check("EXACT_WINDOW", count_sent(EXACT_PORT, id) == 1 && !passed_at[EXACT_PORT][pin - 1],
                $sformatf("frame %0d read open: sent %0d times, passed %b", id, count_sent(EXACT_PORT, id),
                          passed_at[EXACT_PORT][pin - 1]));
        if (frame_x[id] >= AGED_FALL + LAG - K - SPAN && frame_x[id] < AGED_FALL + LAG - K - SPAN + AGED_HIGH)
          check("EXACT_AGED", count_sent(EXACT_PORT, id) == 1 && !passed_at[EXACT_PORT][pin - 1],
                $sformatf("frame %0d reread one lap after a closed stretch: sent %0d times, passed %b", id,
                          count_sent(EXACT_PORT, id), passed_at[EXACT_PORT][pin - 1]));
      end
      check("EXACT_WINDOW", handled >= 2, $sformatf("%0d frames in the closed stretch", handled));
    end


    // Epochs on static ports: the event in the pin slot of the first epoch
    // symbol at or after each advance, unless the next take of the kind
    // reached the port before it (then none)
    for (int p = 0; p < PORTS; p++) begin
      if (!is_static[p]) continue;
      for (int k = 0; k < 2; k++)
        foreach (take_at[k][i]) begin
          int f = static_feed[p], x = advance_at[f][k][i], pin;
          while (!epoch_symbol_of(p, f, x)) x++;
          pin = x + K + SPAN - static_comp[p];
          if (pin >= SLOTS) continue;
          check("EPOCH_EVENTS", event_at(p, k, pin) == (pin <= window_end(k, i)),
                $sformatf("port %0d: event %b of kind %0d in pin slot %0d for the advance at %0d, target seen until %0d",
                          p, event_at(p, k, pin), k, pin, advance_at[f][k][i], window_end(k, i)));
        end
    end

    // No event before the first take, and at most one per take on every
    // port, across falls, jumps and changes of feed. A port without
    // TAP_INJECT that stays on one feed gives it where its tap, at its
    // reported c, first reads an epoch symbol at or after the advance,
    // unless the next take reaches it first.
    for (int p = 0; p < PORTS; p++) begin
      bit one_feed = 1;
      int f = setting_at[p][0].feed;
      for (int w = 0; w < SLOTS; w++) one_feed &= setting_at[p][w].feed == f;
      for (int k = 0; k < 2; k++) begin
        check("EPOCH_ONCE", events_in(p, k, 1, window_start(k, 0) - 1) == 0,
              $sformatf("port %0d: event of kind %0d before the first take", p, k));
        foreach (take_at[k][i]) begin
          int count = events_in(p, k, window_start(k, i), window_end(k, i)), pin;
          if (!one_feed || tap_arm_slot[p].size() != 0) begin
            check("EPOCH_ONCE", count <= 1, $sformatf("port %0d: %0d events of kind %0d for the take in slot %0d", p,
                                                      count, k, take_at[k][i]));
            continue;
          end
          pin = first_read(p, f, advance_at[f][k][i], window_start(k, i), window_end(k, i));
          check("EPOCH_ONCE", count == int'(pin > 0) && (pin < 0 || event_at(p, k, pin)),
                $sformatf("port %0d: %0d events of kind %0d for the take in slot %0d, tap reads its advance at pin %0d",
                          p, count, k, take_at[k][i], pin));
        end
      end
    end

    // Port 12 reads the snapshot advance before its fall and again after
    // it, with one event
    begin
      int i = request_of(0, reread_take), reads = 0;
      for (int n = window_start(0, i); n <= window_end(0, i) && n <= SLOTS; n++)
        reads += int'(feed_at[LOWER_PORT][n - 1] == 0 && tap_x(LOWER_PORT, n) == reread_x);
      check("EPOCH_ONCE", reads >= 2 && events_in(LOWER_PORT, 0, window_start(0, i), window_end(0, i)) == 1,
            $sformatf("port %0d reads the advance at %0d %0d times, %0d events", LOWER_PORT, reread_x, reads,
                      events_in(LOWER_PORT, 0, window_start(0, i), window_end(0, i))));
    end

    // Changes of feed. Ports 13, 21 and 22 meet a request on feed 0 and give
    // no event when their tap on feed 1 reads its advance there. Port 13
    // leaves feed 0 before its tap reaches a commit's advance and gives the
    // event at its first epoch symbol on feed 1 that carries it.
    begin
      int ports [4] = '{FEED_PORT, SETTLE_FIRST, SETTLE_FIRST + 1, FEED_PORT};
      int kinds [4] = '{0, 1, 1, 1};
      int takes [4] = '{met_take, frame_x[gap20_id] - 1 - EPOCH_LEAD, frame_x[gap20_id] - 1 - EPOCH_LEAD, unmet_take};
      foreach (ports[j]) begin
        int p = ports[j], k = kinds[j], i = request_of(k, takes[j]), from, to, change = -1, old_pin, new_pin;
        string name = j < 3 ? "EPOCH_MET" : "EPOCH_UNMET";
        from = window_start(k, i);
        to   = window_end(k, i);
        for (int n = from + 1; n <= to && n <= SLOTS && change < 0; n++)
          if (feed_at[p][n - 1] != feed_at[p][n - 2]) change = n;
        if (change < 0) begin
          check(name, 0, $sformatf("port %0d does not change feed while the take in slot %0d is its target", p,
                                   takes[j]));
          continue;
        end
        old_pin = first_read(p, feed_at[p][change - 2], advance_at[feed_at[p][change - 2]][k][i], from, change - 1);
        new_pin = first_read(p, feed_at[p][change - 1], advance_at[feed_at[p][change - 1]][k][i], change, to);
        check(name, (j < 3) == (old_pin > 0) && new_pin > 0,
              $sformatf("port %0d, kind %0d: change of feed at pin %0d, advance read at %0d before and %0d after", p,
                        k, change, old_pin, new_pin));
        if (new_pin > 0)
          check(name, events_in(p, k, from, to) == 1 && event_at(p, k, j < 3 ? old_pin : new_pin)
                      && event_at(p, k, new_pin) == (j == 3),
                $sformatf("port %0d, kind %0d: %0d events, at pin %0d %b, at pin %0d %b", p, k,
                          events_in(p, k, from, to), old_pin, event_at(p, k, old_pin), new_pin,
                          event_at(p, k, new_pin)));
      end
    end

    // Port 14 moves to feed 1 and back inside frames while three commits
    // are taken. The first epoch symbol it reads after that is three
    // commit advances past the last one it read before, and gives the
    // third commit's event. The fourth commit's event comes where its tap
    // reads that advance.
    begin
      int p = LINK_PORT, third = request_of(1, twice_take[2]), last_x, after_pin, fourth_pin, ahead;
      bit landed = 1;
      foreach (twice_change[j]) begin
        int n = twice_change[j];
        stream_sym_t s = sym_of(j == 0, tap_x(p, n));
        landed &= feed_at[p][n - 1] == (j == 0) && feed_at[p][n - 2] == (j != 0) && s.en && !s.sof;
      end
      last_x = tap_x(p, twice_change[0] - 1);
      while (last_x > 0 && !epoch_symbol_of(p, 0, last_x)) last_x--;
      after_pin = first_read(p, 0, 0, twice_change[1], SLOTS);
      ahead = after_pin > 0 ? advances_by(0, 1, tap_x(p, after_pin)) - advances_by(0, 1, last_x) : -1;
      check("EPOCH_TWICE", landed && ahead == 3 && first_read(p, 1, 0, twice_change[0], twice_change[1] - 1) < 0
                           && after_pin >= window_start(1, third) && after_pin <= window_end(1, third),
            $sformatf("port %0d: loads at pins %0d and %0d inside frames %b, first epoch symbol after them at pin %0d, %0d commits ahead",
                      p, twice_change[0], twice_change[1], landed, after_pin, ahead));
      check("EPOCH_TWICE", events_in(p, 1, twice_change[0], after_pin - 1) == 0 && event_at(p, 1, after_pin),
            $sformatf("port %0d: %0d commit events between its moves, event %b at pin %0d", p,
                      events_in(p, 1, twice_change[0], after_pin - 1), event_at(p, 1, after_pin), after_pin));
      fourth_pin = first_read(p, 0, advance_at[0][1][third + 1], window_start(1, third + 1), window_end(1, third + 1));
      check("EPOCH_TWICE", fourth_pin > 0 && event_at(p, 1, fourth_pin)
                           && events_in(p, 1, window_start(1, third + 1), window_end(1, third + 1)) == 1,
            $sformatf("port %0d: tap reads the fourth commit's advance at pin %0d, event %b", p, fourth_pin,
                      fourth_pin > 0 && event_at(p, 1, fourth_pin)));
    end

    // The fourth commit is taken so that port 1 (c = 1) reads the third
    // one's advance in the last pin slot compared with the old target and
    // ports 0 and 24 (c = 0) in the first compared with the new one
    begin
      int third = request_of(1, twice_take[2]), ports [3] = '{1, 0, 24};
      foreach (ports[j]) begin
        int p = ports[j], pin = advance_at[0][1][third] + K + SPAN - static_comp[p];
        bit early = static_comp[p] == 1;
        check("EPOCH_HOLD", is_static[p] && static_feed[p] == 0 && pin == window_end(1, third) + int'(!early),
              $sformatf("port %0d reads the advance at pin %0d, the target changes after %0d", p, pin,
                        window_end(1, third)));
        check("EPOCH_HOLD", event_at(p, 1, pin) == early
                            && events_in(p, 1, window_start(1, third), window_end(1, third)) == int'(early),
              $sformatf("port %0d: event %b at pin %0d, %0d for the third commit", p, event_at(p, 1, pin), pin,
                        events_in(p, 1, window_start(1, third), window_end(1, third))));
      end
    end

    // Link down and disable mid-frame: frame completes, silence, resume
    begin
      int ports [2] = '{LINK_PORT, DISABLE_PORT};
      int ids   [2] = '{ld_id, dis_id};
      int writes[2] = '{ld_write, dis_write};
      int comps [2] = '{10, 60};
      int ups   [2] = '{ld_write + 3000, dis_write + 2000};
      int after [2] = '{10, 30};
      for (int k = 0; k < 2; k++) begin
        int p = ports[k], stop_pin, resumed = 0;
        launch_t l = find_launch(p, ids[k]);
        stop_pin = pin_of(ids[k], comps[k]) + frame_len[ids[k]] + WIRE;
        check("STOP_COMPLETE", l.bytes_ok && l.pin == pin_of(ids[k], comps[k]),
              $sformatf("port %0d frame %0d pin %0d bytes_ok %b", p, ids[k], l.pin, l.bytes_ok));
        foreach (launches[p][i]) begin
          if (launches[p][i].pin >= stop_pin && launches[p][i].pin < ups[k] + LAG)
            check("STOP_SILENT", 0, $sformatf("port %0d launch at pin %0d", p, launches[p][i].pin));
          if (launches[p][i].pin >= ups[k] + LAG) resumed++;
        end
        check("STOP_SILENT", 1, "");
        for (int id = 0; id < frame_x.size(); id++)
          if (frame_feed[id] == 0 && pin_of(id, after[k]) >= ups[k] + LAG + 2000 && pin_of(id, after[k]) < ups[k] + LAG + 6000)
            check("STOP_RESUME", count_sent(p, id) == 1,
                  $sformatf("port %0d frame %0d sent %0d times", p, id, count_sent(p, id)));
        check("STOP_RESUME", resumed > 0, $sformatf("port %0d never resumed", p));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    fault_couple   = $test$plusargs("fault_couple");
    fault_noresume = $test$plusargs("fault_noresume");
    fault_no_tag   = $test$plusargs("fault_no_tag");
    fault_no_epochs = $test$plusargs("fault_no_epochs");
    if (TARGET_LAG != EVENT_HOLD) $fatal(1, "the target reaches the ports %0d slots after a take, EVENT_HOLD is %0d",
                                         TARGET_LAG, EVENT_HOLD);
    churn_min  = 300;
    churn_span = 2200;
    if ($test$plusargs("stress")) begin
      churn_min  = 2;
      churn_span = 150;
    end
    build_stimulus(seed);
    model_reset();
    for (int p = 0; p < PORTS; p++) begin
      capturing[p]     = 0;
      idle_run[p]      = GAP;
      launch_errors[p] = 0;
    end
    $display("tb_egress: %0d frames, K %0d, seed %0d", frame_x.size(), K, seed);

    wait (slot == SLOTS);
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) if (capturing[p]) close_capture(p);
    final_checks();
    foreach (seen[name]) $display("cover %-28s %8d", name, seen[name]);
    for (int k = 0; k < 2; k++) begin
      $display("takes of kind %0d: %p", k, take_at[k]);
      for (int f = 0; f < 2; f++) $display("advances of feed %0d kind %0d: %p", f, k, advance_at[f][k]);
    end

    begin
      automatic int failed = 0;
      automatic string names [45] = '{"FANOUT", "REF", "OCTET", "BYTES", "GAP", "GAP_PASS", "LAUNCH", "SPREAD", "COMPLETE",
                            "R3_ONCE", "R3_LAUNCH", "R3_PENDING", "R2_LOAD", "R2_LAUNCH", "SETTLE_JUMP",
                            "LOWER_ONCE", "CLOSED_ONCE", "OPEN_LOWER", "FC_COMPLETE", "FC_PASSED",
                            "FC_FEED", "STOP_COMPLETE", "STOP_SILENT", "STOP_RESUME",
                            "INJECT_DONE", "HIST_SINGLE", "HIST_DOUBLE", "HIST_NONE", "FCS_BAD",
                            "AUDIT_QUIET", "AUDIT_FIRES", "OFFSET_RETURN", "EXACT_WINDOW", "EXACT_AGED",
                            "FIFTH_SLOT", "REOPEN", "R3_LOOK_BACK", "HIST_HOLD", "BUSY",
                            "EPOCH_EVENTS", "EPOCH_ONCE", "EPOCH_HOLD", "EPOCH_MET", "EPOCH_UNMET",
                            "EPOCH_TWICE"};
      foreach (names[i]) begin
        automatic int runs = checks.exists(names[i]) ? checks[names[i]] : 0;
        automatic int bad  = errors.exists(names[i]) ? errors[names[i]] : 0;
        $display("%-14s %8d checks %6d errors%s", names[i], runs, bad,
                 runs == 0 ? "  NOT RUN" : bad != 0 ? "  FAIL" : "");
        if (runs == 0 || bad != 0) failed++;
      end
      if (failed == 0) $display("tb_egress: PASS");
      else             $display("tb_egress: FAIL (%0d checks)", failed);
    end
    $finish;
  end

endmodule
