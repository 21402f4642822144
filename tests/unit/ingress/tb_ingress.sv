// ============================================================================
// tb_ingress.sv
// Self-checking testbench for ingress_port
// ============================================================================

`timescale 1fs/1fs

module tb_ingress;

  import mdr_pkg::*;

  parameter int SLOT_BITS = 24;

  localparam int MAX_EDGES  = 1 << 17;
  localparam int MAX_ERRORS = 10;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // Every period is a multiple of 800 fs and the rx edges sit 400 fs off that
  // grid from the tx edges, so no rx edge ever meets a tx edge.
  longint tx_period = 64'd8_000_000;
  longint rx_period;
  longint tx_origin = 64'd1_000_000;
  int     ppm       = 100;
  int     overrun   = 0;
  longint jitter    = 0;
  string  break_mode;

  int lag_a;
  int lag_y;
  int lag_x;
  int quiet_limit;

  initial begin
    if (!$value$plusargs("ppm=%d", ppm))
      ppm = 100;
    if (!$value$plusargs("overrun=%d", overrun))
      overrun = 0;
    if (!$value$plusargs("txperiod=%d", tx_period))
      tx_period = 64'd8_000_000;
    if (!$value$plusargs("break=%s", break_mode))
      break_mode = "none";
    if (!$value$plusargs("jitter=%d", jitter))
      jitter = 0;
    rx_period = 64'd8_000_000 - 64'(ppm) * 8;
    if ($value$plusargs("rxperiod=%d", rx_period))
      ppm = 0;
    if (rx_period % 800 != 0 || tx_period % 800 != 0 || jitter % 800 != 0) begin
      $display("RESULT: FAIL (periods and jitter must be multiples of 800 fs)");
      $finish;
    end

    lag_a       = STAMP_LAG      + (break_mode == "stamp"   ? 1 : 0);
    lag_y       = FIFO_WRITE_LAG - (break_mode == "wlag"    ? 1 : 0);
    lag_x       = FIFO_READ_LAG  + (break_mode == "rlag"    ? 1 : 0);
    quiet_limit = 16             - (break_mode == "monitor" ? 1 : 0);
  end

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  // A planted fault stops the run at its first error
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t fs: %s", $time, message);
    if (errors >= MAX_ERRORS || break_mode != "none") begin
      $display("RESULT: FAIL");
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks, power-on reset and slot counter
  // ==========================================================================
  logic                 tx_clk = 1'b0;
  logic                 rst    = 1'b1;
  longint               slot_u = 0;
  logic [SLOT_BITS-1:0] slot;

  initial begin : tx_clock
    longint t;
    #1;
    t = tx_origin;
    forever begin
      #(t - $time) tx_clk = 1'b1;
      #(tx_period / 2) tx_clk = 1'b0;
      t = t + tx_period;
    end
  end

  initial begin
    repeat (8) @(posedge tx_clk);
    rst <= 1'b0;
  end

  always @(posedge tx_clk)
    slot_u <= rst ? 0 : slot_u + 1;

  assign slot = slot_u[SLOT_BITS-1:0];

  // ==========================================================================
  // DUT with a behavioural IDDRX1F per pin
  // ==========================================================================
  logic       rx_clk = 1'b0;
  logic [3:0] rxd_pin = '0;
  logic       ctl_pin = 1'b0;

  logic [3:0] rxd_rise, rxd_fall, rxd_q0, rxd_q1;
  logic       ctl_rise, ctl_fall, ctl_q0, ctl_q1;

  always @(posedge rx_clk) begin
    rxd_q0   <= rxd_rise;
    rxd_q1   <= rxd_fall;
    ctl_q0   <= ctl_rise;
    ctl_q1   <= ctl_fall;
    rxd_rise <= rxd_pin;
    ctl_rise <= ctl_pin;
  end

  always @(negedge rx_clk) begin
    rxd_fall <= rxd_pin;
    ctl_fall <= ctl_pin;
  end

  logic         sym_valid;
  ingress_sym_t sym;
  logic         sym_bad;
  logic         ev_fifo_fixed;
  logic         ingress_reset;
  logic         rx_active;
  logic         inject_arm      = 1'b0;
  logic [10:0]  inject_index    = '0;
  logic [5:0]   inject_bit_a    = '0;
  logic [5:0]   inject_bit_b    = '0;
  logic         inject_bit_b_en = 1'b0;
  logic         inject_done;

  ingress_port #(.SLOT_BITS(SLOT_BITS)) dut (
    .rx_clk        (rx_clk),
    .rxd_q0        (rxd_q0),
    .rxd_q1        (rxd_q1),
    .ctl_q0        (ctl_q0),
    .ctl_q1        (ctl_q1),
    .clk           (tx_clk),
    .rst           (rst),
    .slot            (slot),
    .inject_arm      (inject_arm),
    .inject_index    (inject_index),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_bit_b_en (inject_bit_b_en),
    .inject_done     (inject_done),
    .sym_valid       (sym_valid),
    .sym             (sym),
    .sym_bad         (sym_bad),
    .ev_fifo_fixed   (ev_fifo_fixed),
    .ingress_reset   (ingress_reset),
    .rx_active       (rx_active)
  );

  // ==========================================================================
  // Extended Hamming (36,29), written from the code's definition
  // ==========================================================================
  // Bit 0 is the overall parity, check bit i sits at position 2^i and data
  // bits fill the other positions upwards from position 3.
  function automatic logic [35:0] encode(input logic [28:0] data);
    logic [35:0] code;
    int          k;
    code = '0;
    k    = 0;
    for (int p = 1; p < 36; p++)
      if ((p & (p - 1)) != 0)
        code[p] = data[k++];
    for (int i = 0; i < 6; i++)
      for (int p = 1; p < 36; p++)
        if ((p & (p - 1)) != 0 && ((p >> i) & 1) != 0)
          code[1 << i] ^= code[p];
    code[0] = ^code[35:1];
    return code;
  endfunction

  // {outcome, data}, outcome 0 clean, 1 corrected, 2 uncorrectable
  function automatic logic [30:0] decode(input logic [35:0] code);
    logic [28:0] data;
    int          syndrome;
    int          outcome;
    int          k;
    syndrome = 0;
    for (int p = 1; p < 36; p++)
      if (code[p])
        syndrome ^= p;
    if (^code == 1'b0)
      outcome = syndrome == 0 ? 0 : 2;
    else if (syndrome < 36) begin
      outcome = 1;
      code[syndrome] = ~code[syndrome];
    end else
      outcome = 2;
    k = 0;
    for (int p = 1; p < 36; p++)
      if ((p & (p - 1)) != 0)
        data[k++] = code[p];
    return {2'(outcome), data};
  endfunction

  // ==========================================================================
  // Stimulus and expectations
  // ==========================================================================
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_DATA = 2'd1;
  localparam logic [1:0] TAG_LAST = 2'd2;
  localparam logic [1:0] TAG_END  = 2'd3;

  // One rx cycle. A stop entry drives no edge and holds RXC low for pause
  // tx periods, and its tag is set when the stop must reset the port.
  typedef struct packed {
    logic [7:0]  data;
    logic        dv;
    logic        er;
    logic        x_low;
    logic [1:0]  tag;
    logic [2:0]  status;
    logic        may_cut;
    logic        stop;
    logic        probe;
    logic [7:0]  offset;
    logic [31:0] frame;
    logic [31:0] pause;
    logic        arm;
    logic [24:0] arm_fields;
  } cycle_t;

  // Expected FIFO write. edge_j is the rx edge of the byte, or of the frame's
  // last forwarded byte for an END.
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  status;
    logic [7:0]  data;
    logic        may_cut;
    logic [31:0] frame;
    logic [31:0] edge_j;
  } expect_t;

  // Symbol seen written, with its write edge
  typedef struct packed {
    logic [35:0] sym;
    logic [31:0] edge_w;
  } written_t;

  logic [$bits(cycle_t)-1:0]   stimulus [$];
  logic [$bits(expect_t)-1:0]  write_queue [$];
  logic [$bits(written_t)-1:0] read_queue [$];

  longint edge_slot [0:MAX_EDGES-1];
  int     rx_edges = 0;

  int frame_id      = 0;
  int cut_frame     = -1;
  int writes        = 0;
  int reads         = 0;
  int ends_seen     = 0;
  int cuts          = 0;
  int last_frame    = -1;

  // Clock stop bookkeeping
  int     stop_active   = 0;
  int     stop_expected = 0;
  longint stop_slot     = 0;
  int     stop_last     = 0;
  int     stop_reset    = 0;
  int     long_stops    = 0;
  int     probes        = 0;

  // Injection requests of the stimulus, and the injection reference
  bit          arm_next = 0;
  logic [24:0] arm_next_fields;
  bit          arm_request = 0;
  logic [24:0] arm_fields;
  bit          inj_pending = 0;
  longint      inj_arm_slot;
  bit          inj_active  = 0;
  int          inj_count;
  int          inj_index;
  logic [35:0] inj_mask;
  bit          rd_between  = 1;
  longint      done_seen [$];
  longint      fixed_due [$];
  int          takes     = 0;
  int          corrected_words = 0;
  int          bad_words = 0;

  // Monitor reference
  int     tx_edges   = 0;
  int     rx_count [0:MAX_EDGES-1];
  int     ref_quiet  = 16;
  int     ref_run    = 0;
  int     even_run   = 0;
  int     even_most  = 0;
  int     edges_last = 0;
  logic   ref_reset  = 1'b1;
  logic   ref_active = 1'b0;
  longint prev_slot  = -1000;
  logic   reset_was  = 1'b1;

  // Frame builder
  logic [7:0] frame_bytes [0:9999];
  int         seed          = 7;
  bit         corrupt_next  = 0;
  int         forced_status = -1;

  function automatic logic [SLOT_BITS-1:0] stamp_of(input int j);
    return SLOT_BITS'(edge_slot[j + lag_a] - lag_a);
  endfunction

  task automatic push_expect(input logic [1:0] kind, input cycle_t c, input int j);
    expect_t e;
    e.kind    = kind;
    e.status  = kind == SYM_END ? c.status : 3'd0;
    e.data    = c.data;
    e.may_cut = c.may_cut;
    e.frame   = c.frame;
    e.edge_j  = j;
    write_queue.push_back(e);
  endtask

  // ==========================================================================
  // Write side check, sampled just before each rx rising edge
  // ==========================================================================
  task automatic drop_frame(input int frame);
    expect_t e;
    cut_frame = frame;
    while (write_queue.size() > 0) begin
      e = write_queue[0];
      if (e.frame != frame)
        break;
      void'(write_queue.pop_front());
    end
  endtask

  // Frame marks as the MAC must write them: the END count since the rx
  // reset, modulo 2, and the first DATA of each frame
  bit wr_parity = 0;
  bit wr_first  = 1;

  function automatic logic [35:0] expected_code(input logic [1:0] kind, input logic [2:0] status,
                                                input logic [23:0] value);
    return encode({kind == SYM_DATA ? kind : {1'b1, wr_parity}, status,
                   kind == SYM_DATA ? {14'd0, wr_first, wr_parity, value[7:0]} : value});
  endfunction

  function automatic void note_write(input logic [1:0] kind);
    if (kind == SYM_DATA) begin
      wr_first = 0;
    end else begin
      wr_parity = !wr_parity;
      wr_first  = 1;
    end
  endfunction

  task automatic check_write(input int n);
    logic         we;
    logic [35:0]  wd;
    expect_t      e;
    written_t     w;
    int           due;
    logic [23:0]  value;

    we = dut.fifo.wr_en;
    wd = dut.fifo.wr_data;
    if ((^we) === 1'bx || (we && (^wd) === 1'bx)) begin
      fail($sformatf("unknown FIFO write at edge %0d", n));
      return;
    end

    if (write_queue.size() == 0) begin
      if (we)
        fail($sformatf("unexpected write %h at edge %0d", wd, n));
      return;
    end

    e   = write_queue[0];
    due = e.edge_j + lag_y + (e.kind == SYM_END ? 1 : 0);

    // Overrun: the frame ends early with RX_ERROR, or is never started
    if (e.may_cut && e.kind == SYM_DATA && due == n) begin
      if (we && wd[35]) begin
        if (wd != expected_code(SYM_END, RX_ERROR, 24'(stamp_of(e.edge_j - 1))))
          fail($sformatf("overrun END %h at edge %0d", wd, n));
        note_write(SYM_END);
        w.sym    = wd;
        w.edge_w = n;
        read_queue.push_back(w);
        writes++;
        ends_seen++;
        cuts++;
        last_frame = e.frame;
        drop_frame(e.frame);
        return;
      end
      if (!we && e.frame != last_frame) begin
        cuts++;
        drop_frame(e.frame);
        return;
      end
    end

    if (!we) begin
      if (due == n)
        fail($sformatf("missing write of frame %0d at edge %0d", e.frame, n));
      else if (due < n)
        fail($sformatf("write of frame %0d overdue at edge %0d", e.frame, n));
      return;
    end

    value = e.kind == SYM_END ? 24'(stamp_of(e.edge_j)) : {16'd0, e.data};
    if (due != n)
      fail($sformatf("write %h at edge %0d, expected at edge %0d", wd, n, due));
    else if (wd != expected_code(e.kind, e.status, value))
      fail($sformatf("write %h at edge %0d, expected kind %0d status %0d value %h (frame %0d)",
                     wd, n, e.kind, e.status, value, e.frame));
    note_write(e.kind);
    void'(write_queue.pop_front());
    w.sym    = wd;
    w.edge_w = n;
    read_queue.push_back(w);
    writes++;
    last_frame = e.frame;
    if (e.kind == SYM_END)
      ends_seen++;
  endtask

  // ==========================================================================
  // RGMII driver
  // ==========================================================================
  task automatic wait_until(input longint t);
    if (t > $time)
      #(t - $time);
  endtask

  function automatic longint align_rx(input longint t);
    longint offset;
    offset = (t - tx_origin) % 800;
    return t + ((400 - offset + 800) % 800);
  endfunction

  // ==========================================================================
  // Release probe
  // ==========================================================================
  // After a restart the MAC evaluates bytes from pin edge n_R1 - 1 on, where
  // n_R1 is the first rx edge after the tx edge that releases the rx side.
  // The probe predicts that edge from the monitor reference and drops RX_DV
  // for one cycle at edge n_R1 - 1 + offset inside a long run of preamble.
  // Only an offset of zero or more may let the following frame through. The
  // SFD follows at once, so that the first write comes as early as it can
  // after the release.
  // Rising edge n sits off its nominal time by the jitter, early on even
  // edges and late on odd ones
  function automatic longint edge_jitter(input int n);
    return n % 2 == 0 ? -jitter : jitter;
  endfunction

  // Edges of a restarted clock before time t, edge n_first being the first
  function automatic int edges_before(input longint t, input longint t_first, input int n_first);
    int i;
    i = t > t_first + rx_period ? int'((t - t_first) / rx_period) - 1 : 0;
    while (t_first + 64'(i) * rx_period + edge_jitter(n_first + i) < t)
      i++;
    return i;
  endfunction

  // The Gray count of rx edges shows a change unless a multiple of four
  // edges fell between the two samples
  function automatic bit shows_change(input int edges);
    return edges % 4 != 0;
  endfunction

  function automatic int count_before(input int k, input longint t_first, input int count_first);
    if (k < tx_edges)
      return rx_count[k];
    return count_first + edges_before(tx_origin + 64'(k) * tx_period, t_first, count_first);
  endfunction

  function automatic longint predict_rx_release(input longint t_first, input int count_first);
    int quiet;
    int run;
    int change;
    quiet = ref_quiet;
    run   = ref_run;
    for (int c = tx_edges; c < tx_edges + 4000; c++) begin
      change = shows_change(count_before(c - 2, t_first, count_first) -
                            count_before(c - 3, t_first, count_first));
      if (change != 0)
        quiet = 0;
      else if (quiet < 16)
        quiet++;
      if (quiet >= 16)
        run = 0;
      else if (run < 260)
        run++;
      if (run >= 256)
        return tx_origin + 64'(c) * tx_period;
    end
    return 0;
  endfunction

  logic [$bits(cycle_t)-1:0] probe_cycles [$];

  task automatic insert_probe(input int n_first, input longint t_first, input int offset);
    longint t_release;
    int     n_release;
    int     low_edge;
    bit     accept;
    cycle_t c;

    t_release = predict_rx_release(t_first, rx_edges);
    n_release = n_first + edges_before(t_release, t_first, n_first);
    low_edge  = n_release - 1 + offset;
    accept    = (offset >= 0) != (break_mode == "probe");
    probes++;

    frame_id++;
    c       = '0;
    c.frame = frame_id;
    c.dv    = 1'b1;
    c.data  = 8'h55;
    for (int k = n_first; k < low_edge; k++)
      probe_cycles.push_back(c);
    c.dv   = 1'b0;
    c.data = 8'h00;
    probe_cycles.push_back(c);
    c.dv   = 1'b1;
    c.data = 8'hD5;
    probe_cycles.push_back(c);
    build_frame(64, 1);
    for (int i = 0; i < 64; i++) begin
      c.data = frame_bytes[i];
      c.tag  = !accept ? TAG_NONE : i == 63 ? TAG_LAST : TAG_DATA;
      probe_cycles.push_back(c);
    end
    c = '0;
    c.frame = frame_id;
    for (int i = 0; i < 12; i++)
      probe_cycles.push_back(c);

    while (probe_cycles.size() > 0)
      stimulus.push_front(probe_cycles.pop_back());
  endtask

  initial begin : rx_driver
    longint t_rise;
    cycle_t c;
    expect_t e;
    int n;

    #2;
    t_rise = align_rx(tx_origin + 64'd3_000_000);
    n = 0;
    forever begin
      if (stimulus.size() > 0)
        c = stimulus.pop_front();
      else
        c = '0;

      if (c.stop) begin
        stop_active   = 1;
        stop_expected = c.tag != TAG_NONE;
        stop_last     = n - 1;
        stop_slot     = edge_slot[n - 1];
        stop_reset    = 0;
        wait_until(t_rise + 64'(c.pause) * tx_period);
        t_rise = align_rx($time + rx_period / 2);
        // A reset during the stop flushed the rx pipeline, so the writes
        // still expected can never happen.
        if (stop_reset) begin
          long_stops++;
          wr_parity = 0;
          wr_first  = 1;
          while (write_queue.size() > 0) begin
            e = write_queue.pop_front();
            if (e.edge_j + lag_y + (e.kind == SYM_END ? 1 : 0) <= stop_last)
              fail($sformatf("write of frame %0d lost by the stop", e.frame));
            cut_frame = e.frame;
          end
        end else if (stop_expected) begin
          fail("ingress_reset did not assert during the clock stop");
        end
        stop_active = 0;
        if (c.probe)
          insert_probe(n, t_rise, $signed(c.offset));
        continue;
      end

      if (c.arm) begin
        arm_request = 1;
        arm_fields  = c.arm_fields;
      end

      wait_until(t_rise - rx_period / 4);
      rxd_pin = c.x_low ? 4'bx : c.data[3:0];
      ctl_pin = c.dv;

      wait_until(t_rise + edge_jitter(n));
      if (n >= MAX_EDGES - 8) begin
        fail("edge table full");
        $finish;
      end
      check_write(n);
      edge_slot[n] = slot_u;
      rx_clk = 1'b1;
      rx_edges++;
      if (c.frame != cut_frame) begin
        case (c.tag)
          TAG_DATA: push_expect(SYM_DATA, c, n);
          TAG_LAST: begin
            push_expect(SYM_DATA, c, n);
            push_expect(SYM_END, c, n);
          end
          TAG_END:  push_expect(SYM_END, c, n);
          default: ;
        endcase
      end
      n++;

      wait_until(t_rise + rx_period / 4);
      rxd_pin = c.data[7:4];
      ctl_pin = c.dv ^ c.er;

      wait_until(t_rise + rx_period / 2);
      rx_clk = 1'b0;
      t_rise = t_rise + rx_period;
    end
  end

  // ==========================================================================
  // Read side and reset checks, once per slot
  // ==========================================================================
  // Reference for the clock monitor. In cycle m the synchronized Gray count
  // compares its samples from tx edges m-1 and m-2, so a change shows when
  // the rx edges between those two tx edges are not a multiple of four. A
  // jittered clock must also show a stretch of cycles holding two rx edges
  // and none in turn, where a single toggle would look quiet.
  // Injection reference. The arm of slot t is taken by the first frame
  // symbol presented in slot t + 3 or later, which is index 0, and its done
  // pulse comes a slot before that symbol. A symbol after an END, or a DATA
  // with the first flag, starts a frame.

  function automatic logic [35:0] flip_mask(input logic [24:0] fields);
    logic [35:0] mask;
    mask = '0;
    if (fields[16:11] < 36)
      mask[fields[16:11]] = 1'b1;
    if (fields[23] && fields[22:17] < 36)
      mask[fields[22:17]] ^= 1'b1;
    return mask;
  endfunction

  task automatic inject_read(inout logic [35:0] code, input longint at);
    bit          is_first;
    logic [35:0] mask;
    mask     = '0;
    is_first = code[35] ? rd_between : (code[34] && code[14]);
    if (inj_pending && at - 3 >= inj_arm_slot && is_first) begin
      inj_pending = 0;
      inj_active  = 1;
      inj_count   = 0;
      inj_mask    = flip_mask(arm_fields);
      inj_index   = int'(arm_fields[10:0]);
      takes++;
      if (done_seen.size() == 0 || done_seen[0] != at - 1)
        fail($sformatf("slot %0d: no inject_done for the take", at - 1));
      else
        void'(done_seen.pop_front());
    end
    if (inj_active) begin
      if (inj_count == inj_index) begin
        mask       = inj_mask;
        inj_active = 0;
      end else if (code[35]) begin
        inj_active = 0;
      end
      inj_count++;
    end
    rd_between = code[35];
    code       = code ^ mask;
  endtask

  always @(posedge tx_clk) begin : slot_check
    int           m;
    int           edges;
    written_t     w;
    int           due;
    logic         change;
    logic [35:0]  code;
    logic [28:0]  data;
    int           outcome;
    ingress_sym_t want;

    m = tx_edges;
    rx_count[m] = rx_edges;
    tx_edges++;

    // Cycle m-1, the cycle that this edge closes
    if (!rst && m > 16) begin
      // Reduction XOR, because Icarus misreads $isunknown of a concatenation
      if ((^{sym_valid, ingress_reset, rx_active}) === 1'bx || (^sym) === 1'bx)
        fail($sformatf("unknown output in slot %0d", slot_u));

      if (ingress_reset !== ref_reset || rx_active !== ref_active)
        fail($sformatf("slot %0d: ingress_reset %b rx_active %b, expected %b %b",
                       slot_u, ingress_reset, rx_active, ref_reset, ref_active));

      if (ingress_reset && !reset_was && stop_active) begin
        stop_reset = 1;
        if (slot_u != stop_slot + 19 || slot_u > stop_slot + 16 + 4)
          fail($sformatf("ingress_reset rose in slot %0d, last rx edge in slot %0d",
                         slot_u, stop_slot));
      end
      if (stop_active && stop_expected && !stop_reset && slot_u > stop_slot + 20) begin
        fail("ingress_reset late after the clock stop");
        stop_reset = 1;
      end

      if (inject_done === 1'b1) begin
        done_seen.push_back(slot_u);
        inject_arm <= 1'b0;
      end
      if (ev_fifo_fixed !== (fixed_due.size() > 0 && fixed_due[0] == slot_u))
        fail($sformatf("slot %0d: ev_fifo_fixed %b", slot_u, ev_fifo_fixed));
      while (fixed_due.size() > 0 && fixed_due[0] <= slot_u)
        void'(fixed_due.pop_front());
      if (sym_bad === 1'b1 && sym_valid !== 1'b1)
        fail($sformatf("slot %0d: sym_bad without a symbol", slot_u));

      if (ingress_reset) begin
        if (sym_valid)
          fail($sformatf("symbol presented in reset, slot %0d", slot_u));
        read_queue.delete();
        prev_slot  = -1000;
        rd_between = 1;
        inj_active = 0;
      end else if (read_queue.size() > 0) begin
        w   = read_queue[0];
        due = edge_slot[w.edge_w] + lag_x;
        if (prev_slot + 1 > due)
          due = prev_slot + 1;
        if (slot_u == due) begin
          code = w.sym;
          inject_read(code, slot_u);
          {outcome[1:0], data} = decode(code);
          outcome[31:2] = '0;
          want    = '0;
          if (outcome != 2) begin
            want.kind   = sym_kind_e'(data[28:27]);
            want.status = rx_status_e'(data[26:24]);
            want.value  = data[23:0];
          end
          if (outcome == 1) begin
            fixed_due.push_back(slot_u + 1);
            corrected_words++;
          end
          bad_words += int'(outcome == 2);
          if (!sym_valid)
            fail($sformatf("symbol %h due in slot %0d not presented", w.sym, due));
          else if (sym !== want || sym_bad !== (outcome == 2))
            fail($sformatf("slot %0d: symbol %h bad %b, expected %h bad %b", slot_u, sym,
                           sym_bad, want, outcome == 2));
          void'(read_queue.pop_front());
          prev_slot = slot_u;
          reads++;
        end else if (sym_valid) begin
          fail($sformatf("slot %0d: symbol %h early, due in slot %0d", slot_u, sym, due));
        end else if (slot_u > due) begin
          fail($sformatf("symbol %h overdue in slot %0d", w.sym, slot_u));
          void'(read_queue.pop_front());
        end
      end else if (sym_valid) begin
        fail($sformatf("slot %0d: unexpected symbol %h", slot_u, sym));
      end
      reset_was = ingress_reset;
    end

    // Arm requested by the stimulus, high from the next slot
    if (arm_request) begin
      arm_request     = 0;
      inj_pending     = 1;
      inj_arm_slot    = slot_u + 1;
      inject_arm      <= 1'b1;
      inject_index    <= arm_fields[10:0];
      inject_bit_a    <= arm_fields[16:11];
      inject_bit_b    <= arm_fields[22:17];
      inject_bit_b_en <= arm_fields[23];
    end

    // Reference values for cycle m
    if (rst) begin
      ref_quiet = 16;
      ref_run   = 0;
    end else begin
      edges  = m >= 3 ? rx_count[m-2] - rx_count[m-3] : 0;
      change = shows_change(edges);
      if (edges == 2 || (edges == 0 && edges_last == 2))
        even_run++;
      else
        even_run = 0;
      if (even_run > even_most)
        even_most = even_run;
      edges_last = edges;
      if (change)
        ref_quiet = 0;
      else if (ref_quiet < quiet_limit)
        ref_quiet++;
      if (ref_quiet >= quiet_limit)
        ref_run = 0;
      else if (ref_run < 260)
        ref_run++;
    end
    ref_reset  = ref_run < 260;
    ref_active = ref_quiet < quiet_limit;
  end

  // ==========================================================================
  // Frame builder
  // ==========================================================================
  task automatic build_frame(input int length, input bit fcs_good);
    logic [31:0] crc;
    crc = CRC_INIT;
    for (int i = 0; i < length; i++) begin
      frame_bytes[i] = 8'($random(seed));
      if (i < length - 4)
        crc = crc32_byte(crc, frame_bytes[i]);
    end
    if (length >= 4) begin
      for (int i = 0; i < 4; i++)
        frame_bytes[length - 4 + i] = ~crc[8*i +: 8];
      if (!fcs_good)
        frame_bytes[length - 1] ^= 8'h10;
    end
  endtask

  function automatic logic [2:0] frame_status(input int length, input bit fcs_good, input int error_at);
    int received;
    received = length < MAX_FRAME + 1 ? length : MAX_FRAME + 1;
    if (error_at >= 0 && error_at < received)
      return RX_ERROR;
    if (length > MAX_FRAME)
      return RX_OVERSIZE;
    if (length < MIN_FRAME)
      return RX_RUNT;
    if (!fcs_good)
      return RX_FCS_BAD;
    return RX_GOOD;
  endfunction

  task automatic push_cycle(input logic [7:0] data, input logic dv, input logic er,
                            input logic [1:0] tag, input logic [2:0] status, input bit may_cut);
    cycle_t c;
    c         = '0;
    c.data    = data;
    c.dv      = dv;
    c.er      = er;
    c.tag     = tag;
    c.status  = status;
    c.may_cut = may_cut;
    c.frame   = frame_id;
    c.arm        = arm_next;
    c.arm_fields = arm_next_fields;
    arm_next     = 0;
    stimulus.push_back(c);
  endtask

  // Arms INGRESS_INJECT with the next rx cycle of the stimulus. The idle
  // cycles before it let the previous arm be taken first.
  task automatic arm_inject(input int index, input int bit_a, input int bit_b = 63,
                            input bit b_en = 0, input int wait_cycles = 30);
    idle(wait_cycles);
    arm_next        = 1;
    arm_next_fields = {1'b0, b_en, 6'(bit_b), 6'(bit_a), 11'(index)};
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      push_cycle(8'h00, 1'b0, 1'b0, TAG_NONE, 3'd0, 1'b0);
  endtask

  task automatic stop_clock(input int pause, input bit expect_reset,
                            input bit probe = 0, input int offset = 0);
    cycle_t c;
    c        = '0;
    c.stop   = 1'b1;
    c.tag    = expect_reset ? TAG_DATA : TAG_NONE;
    c.probe  = probe;
    c.offset = 8'(offset);
    c.pause  = pause;
    c.frame  = frame_id;
    stimulus.push_back(c);
  endtask

  // Sends one burst. stop_at >= 0 stops RXC before that byte for pause tx
  // periods. A pause of 20 or more must reset the port, so only the bytes
  // before the stop are expected. expect_frame = 0 sends the burst with no
  // expected symbols.
  task automatic send(input int length, input bit fcs_good = 1, input int gap = 12,
                      input int error_at = -1, input int preamble = 7,
                      input int preamble_error = -1, input bit expect_frame = 1,
                      input bit may_cut = 0, input int stop_at = -1, input int pause = 0,
                      input int forward_limit = MAX_FRAME, input int x_at = -1,
                      input int arm_at = -1);
    logic [2:0] status;
    int         last;
    bit         cut;
    cycle_t     c;

    frame_id++;
    build_frame(length, fcs_good && !corrupt_next);
    status = frame_status(length, fcs_good, error_at);
    if (forced_status >= 0)
      status = 3'(forced_status);
    corrupt_next  = 0;
    forced_status = -1;
    last   = (length < forward_limit ? length : forward_limit) - 1;
    cut    = stop_at >= 0 && pause >= 20;

    for (int i = 0; i < preamble; i++)
      push_cycle(8'h55, 1'b1, i == preamble_error, TAG_NONE, status, may_cut);
    push_cycle(8'hD5, 1'b1, preamble_error == preamble,
               (expect_frame && length == 0) ? TAG_END : TAG_NONE, status, may_cut);

    for (int i = 0; i < length; i++) begin
      if (i == stop_at)
        stop_clock(break_mode == "reset" ? 12 : pause, pause >= 20);
      push_cycle(frame_bytes[i], 1'b1, i == error_at,
                 !expect_frame || i > last || (cut && i >= stop_at) ? TAG_NONE :
                 i == last && !cut ? TAG_LAST : TAG_DATA,
                 status, may_cut);
      if (i == arm_at)
        arm_inject(1, 4, 63, 0, 0);
      if (i == x_at) begin
        c = stimulus.pop_back();
        c.x_low = 1'b1;
        stimulus.push_back(c);
      end
    end
    idle(gap);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin : test_sequence
    int release_cycles;
    #3;
    release_cycles = int'((300 * tx_period) / rx_period) + 50;
    idle(release_cycles);

    if (overrun) begin
      // tx_clk far slower than rx_clk fills the FIFO inside a long frame
      for (int i = 0; i < 4; i++)
        send(1522, 1, 12, -1, 7, -1, 1, break_mode != "overrun");
      idle(4000);
      send(64);
      send(400);
      send(65);
    end else begin
      // Good frames
      corrupt_next = break_mode == "fcs";
      send(64);
      send(65);
      send(1522);

      // Upsets in the FIFO word: single flips are corrected, double ones
      // leave as uncorrectable symbols. The END of a 64-byte frame is
      // symbol 64, and bits 34 and 35 are its kind.
      arm_inject(0, 5);         send(64);
      arm_inject(0, 14);        send(64);
      arm_inject(0, 0);         send(64);
      arm_inject(0, 3, 5, 1);   send(64);
      arm_inject(63, 7, 9, 1);  send(64);
      arm_inject(64, 35);       send(64);
      arm_inject(64, 34, 35, 1); send(64, 1, 1);
      send(64);
      arm_inject(64, 3, 33, 1); send(64);
      arm_inject(64, 1, 2, 1);  send(64);
      arm_inject(65, 3, 5, 1);  send(64);
      send(64);
      arm_inject(10, 36);       send(64);
      arm_inject(10, 20, 20, 1); send(64);
      arm_inject(0, 2, 6, 1);   send(0);
      arm_inject(0, 9);         send(0);
      send(64);
      // An arm raised mid-frame is taken by the next frame
      send(100, 1, 12, -1, 7, -1, 1, 0, -1, 0, MAX_FRAME, -1, 50);
      send(64);

      // FCS, runt and oversize
      send(64, 0);
      if (break_mode == "runt")
        forced_status = RX_RUNT;
      send(break_mode == "runt" ? 64 : 63);
      send(63, 0);
      send(1);
      send(0);
      send(1523);
      send(9018, 1, 12, -1, 7, -1, 1, 0, -1, 0,
           break_mode == "oversize" ? MAX_FRAME + 1 : MAX_FRAME);
      send(1600, 0);

      // RX_ER
      if (break_mode == "rxer") begin
        frame_id++;
        build_frame(100, 1);
        for (int i = 0; i < 7; i++)
          push_cycle(8'h55, 1'b1, 1'b0, TAG_NONE, RX_ERROR, 1'b0);
        push_cycle(8'hD5, 1'b1, 1'b0, TAG_NONE, RX_ERROR, 1'b0);
        for (int i = 0; i < 100; i++)
          push_cycle(frame_bytes[i], 1'b1, 1'b0, i == 99 ? TAG_LAST : TAG_DATA, RX_ERROR, 1'b0);
        idle(12);
      end else begin
        send(100, 1, 12, 50);
      end
      send(64, 1, 12, 63);
      send(30, 1, 12, 0);
      send(1600, 1, 12, 1000);
      send(1600, 1, 12, 1522);
      send(1600, 1, 12, 1523);
      send(64, 1, 12, -1, 7, 2);
      send(64, 1, 12, -1, 7, 7);

      // RX_ER with RX_DV low (false carrier) is ignored
      push_cycle(8'h0E, 1'b0, 1'b1, TAG_NONE, 3'd0, 1'b0);
      push_cycle(8'h0E, 1'b0, 1'b1, TAG_NONE, 3'd0, 1'b0);
      idle(4);
      send(64);

      // Bursts without a usable SFD are dropped unseen
      frame_id++;
      for (int i = 0; i < 3; i++)
        push_cycle(8'h55, 1'b1, 1'b0, TAG_NONE, 3'd0, 1'b0);
      push_cycle(8'h5D, 1'b1, 1'b0, TAG_NONE, 3'd0, 1'b0);
      push_cycle(8'hD5, 1'b1, 1'b0, TAG_NONE, 3'd0, 1'b0);
      build_frame(64, 1);
      for (int i = 0; i < 64; i++)
        push_cycle(frame_bytes[i], 1'b1, 1'b0, TAG_NONE, 3'd0, 1'b0);
      idle(12);
      frame_id++;
      for (int i = 0; i < 7; i++)
        push_cycle(8'h55, 1'b1, 1'b0, TAG_NONE, 3'd0, 1'b0);
      idle(12);
      send(64, 1, 12, -1, 0);
      send(64, 1, 1);
      send(65, 1, 1);

      // Line rate
      for (int i = 0; i < 30; i++)
        send(64);
      for (int i = 0; i < 3; i++) begin
        send(1522);
        send(64);
        send(65);
      end

      // Short pause of RXC, below the loss limit: the frame survives
      send(1522, 1, 12, -1, 7, -1, 1, 0, 600, 10);

      // RXC lost mid-frame. The PHY resumes inside a burst that looks like a
      // whole frame, which the MAC must skip, and the next frame passes.
      if (break_mode == "restart") begin
        send(710, 1, 40, -1, 7, -1, 1, 0, 700, 250);
      end else begin
        send(700, 1, 0, -1, 7, -1, 1, 0, 699, 250);
        frame_id++;
        for (int i = 0; i < 400; i++)
          push_cycle(8'h55, 1'b1, 1'b0, TAG_NONE, 3'd0, 1'b0);
        push_cycle(8'hD5, 1'b1, 1'b0, TAG_NONE, 3'd0, 1'b0);
        build_frame(64, 1);
        for (int i = 0; i < 64; i++)
          push_cycle(frame_bytes[i], 1'b1, 1'b0, TAG_NONE, 3'd0, 1'b0);
        idle(12);
      end
      send(64);
      send(1522);
      for (int i = 0; i < 10; i++)
        send(64);

      // Release probes around the first byte that the MAC evaluates
      for (int offset = -2; offset <= 1; offset++) begin
        stop_clock(250, 1, 1, offset);
        idle(100);
        send(64);
      end
    end

    idle(1000);
    if (break_mode == "xprop") begin
      send(64, 1, 12, -1, 7, -1, 1, 0, -1, 0, MAX_FRAME, 20);
      idle(100);
    end

    while (stimulus.size() > 0)
      @(posedge tx_clk);
    repeat (200) @(posedge tx_clk);

    if (break_mode == "drain")
      write_queue.push_back({SYM_END, 3'd0, 8'd0, 1'b0, 32'd0, 32'(MAX_EDGES - 1)});

    // Final checks
    if (write_queue.size() != 0)
      fail($sformatf("%0d expected writes never seen", write_queue.size()));
    if (read_queue.size() != 0)
      fail($sformatf("%0d written symbols never presented", read_queue.size()));
    if (overrun && cuts == 0)
      fail("the overrun run cut no frame");
    if (!overrun && (long_stops != 5 || probes != 4))
      fail("the clock stops did not all reset the port");
    if (ends_seen == 0)
      fail("no frame seen");
    if (jitter != 0 && even_most < 2 * 16)
      fail($sformatf("the jittered clock straddled the tx edges for %0d cycles at most", even_most));
    if (done_seen.size() != 0)
      fail($sformatf("%0d inject_done pulses without a take", done_seen.size()));
    if (!overrun && (takes != 15 || corrected_words != 6 || bad_words != 6 || inj_pending))
      fail($sformatf("injection: %0d takes, %0d corrected, %0d uncorrectable",
                     takes, corrected_words, bad_words));

    $display("tb_ingress: rx period %0d fs, jitter %0d fs, tx period %0d fs, SLOT_BITS %0d, break %s: %0d edges, %0d writes, %0d reads, %0d ends, %0d cuts, %0d takes, %0d corrected, %0d uncorrectable, %0d straddled, %0d errors",
             rx_period, jitter, tx_period, SLOT_BITS, break_mode, rx_edges, writes, reads, ends_seen, cuts,
             takes, corrected_words, bad_words, even_most, errors);
    if (errors == 0)
      $display("RESULT: PASS");
    else
      $display("RESULT: FAIL");
    $finish;
  end

endmodule
