  // STIMULUS QUEUES
  typedef struct {
    bit [383:0] desc;
    int         not_before;
    bit [7:0]   want;          // bit 7 set: verdict bits [6:0] must equal want[6:0]
  } rx_stim_t;

  typedef struct {
    bit [9:0]  path;
    bit [13:0] len;
    bit        chal_valid;
    bit [63:0] chal;
    int        not_before;
    bit [2:0]  want;           // bit 2 set: {tx_gnt, tx_gnt_retry} must equal want[1:0]
  } tx_stim_t;

  rx_stim_t rx_stim0 [$];
  rx_stim_t rx_stim1 [$];

  function automatic int rx_stim_size(int p);
    return (p == 0) ? rx_stim0.size() : rx_stim1.size();
  endfunction

  function automatic rx_stim_t rx_stim_head(int p);
    return (p == 0) ? rx_stim0[0] : rx_stim1[0];
  endfunction

  function automatic void rx_stim_drop(int p);
    if (p == 0)
      void'(rx_stim0.pop_front());
    else
      void'(rx_stim1.pop_front());
  endfunction
  tx_stim_t tx_stim [$];
  int rx_gap_pct [2] = '{0, 0};
  int tx_gap_pct = 0;
  int vd_ready_pct [2] = '{100, 100};   // chance of vdp_ready high in a cycle
  int rx_taken [2] = '{0, 0};
  int tx_taken = 0;
  int taken_total_at_open = 0;

  // CORE SIDE SAMPLES
  // Outputs come from flops, so the value in mid-cycle is the value at the next edge.
  logic s_rx_ready [2];
  logic s_vd_valid [2];
  logic [63:0] s_vd_data [2];
  logic s_tx_req_ready;
  logic s_tx_gnt_valid;
  logic s_tx_gnt;
  logic s_tx_gnt_retry;
  logic [23:0] s_tx_gnt_credit;
  logic [1:0] s_rtt_valid;
  logic [19:0] s_rtt_path;

  always @(negedge clk_core) begin
    s_rx_ready[0] = rx0_ready;
    s_rx_ready[1] = rx1_ready;
    s_vd_valid[0] = vd0_valid;
    s_vd_valid[1] = vd1_valid;
    s_vd_data[0] = vd0_data;
    s_vd_data[1] = vd1_data;
    s_tx_req_ready = tx_req_ready;
    s_tx_gnt_valid = tx_gnt_valid;
    s_tx_gnt = tx_gnt;
    s_tx_gnt_retry = tx_gnt_retry;
    s_tx_gnt_credit = tx_gnt_credit;
    s_rtt_valid = rtt_valid;
    s_rtt_path = rtt_path;
  end

  // CORE RESET AND SWEEP TRACKING
  bit core_last_level = 1'b1;
  int core_fall = -NEVER;
  int core_rise = -NEVER;
  bit core_opened = 1'b1;
  bit [31:0] core_period = EPOCH_DEFAULT;
  bit [31:0] ring_period = EPOCH_DEFAULT;
  bit sweep_requested = 1'b0;
  int sweep_requested_at = 0;
  bit sweep_active = 1'b0;
  int sweep_low_from = 0;
  int all_low_run = 0;
  int sweeps_seen = 0;
  bit outputs_trusted = 1'b0;    // set once the first core reset has cleared every flop

  function automatic bit core_in_reset();
    return core_fall > core_rise;
  endfunction

  function automatic bit ready_must_be_low();
    if (core_fall > core_rise)
      return cyc >= core_fall + 3;
    return cyc <= core_rise + 128;
  endfunction

  task automatic core_reset_tracking();
    bit level;
    level = rst_core_n;
    if (!level && core_last_level)
      core_fall = cyc;
    if (level && !core_last_level)
      core_rise = cyc;
    core_last_level = level;
    if (cyc == core_fall + 5) begin
      outputs_trusted = 1'b1;
      core_reset_flush();
      core_opened = 1'b0;
      core_period = EPOCH_DEFAULT;
      sweep_requested = 1'b0;
      sweep_active = 1'b0;
    end
    if (ready_must_be_low() && (s_rx_ready[0] || s_rx_ready[1] || s_tx_req_ready))
      fail($sformatf("ready high while the core is in reset or in its init sweep (rx0 %0d rx1 %0d tx %0d), reset fell at %0d, rose at %0d",
                     s_rx_ready[0], s_rx_ready[1], s_tx_req_ready, core_fall, core_rise));
    if (core_fall < cyc - 4 && (core_in_reset() || cyc <= core_rise + 128) && (s_vd_valid[0] || s_vd_valid[1] || s_tx_gnt_valid || s_rtt_valid != 2'b00))
      fail($sformatf("output valid while the core is in reset or in its init sweep (vd %0d%0d gnt %0d rtt %b)",
                     s_vd_valid[1], s_vd_valid[0], s_tx_gnt_valid, s_rtt_valid));
    if (!core_opened && !core_in_reset() && cyc > core_rise + 2 && (s_rx_ready[0] || s_rx_ready[1] || s_tx_req_ready)) begin
      core_opened = 1'b1;
      taken_total_at_open = rx_taken[0] + rx_taken[1] + tx_taken;
      core_period = ring_period;
      segment_open(cyc, ring_period == EPOCH_DEFAULT, int'(ring_period), core_rise - 2, cyc + 4);
    end
    if (!core_opened && !core_in_reset() && cyc == core_rise + 220)
      fail("ports did not open within 220 cycles after the core reset ended");
  endtask

  task automatic sweep_tracking();
    if (!core_opened || core_in_reset())
      return;
    if (!s_rx_ready[0] && !s_rx_ready[1] && !s_tx_req_ready)
      all_low_run = all_low_run + 1;
    else
      all_low_run = 0;
    if (sweep_requested && !sweep_active && all_low_run == 16) begin
      sweep_active = 1'b1;
      sweep_low_from = cyc - 15;
      sweep_boundary();
    end
    if (sweep_active && (s_rx_ready[0] || s_rx_ready[1] || s_tx_req_ready)) begin
      sweep_active = 1'b0;
      sweep_requested = 1'b0;
      sweeps_seen = sweeps_seen + 1;
      check(cyc - sweep_low_from >= 128, $sformatf("ports reopened %0d cycles after closing for a sweep, under 128",
                                                   cyc - sweep_low_from));
      segment_open(cyc, 1'b1, int'(core_period), sweep_requested_at - 2, cyc + 4);
    end
  endtask

  // CORE EDGE
  event core_tick;

  task automatic core_edge();
    bit taken;
    cyc = cyc + 1;
    core_reset_tracking();

    // transfers into the design
    for (int p = 0; p < 2; p++) begin
      if (rx_valid_d[p] && s_rx_ready[p]) begin
        take_rx(p, rx_desc_d[p], rx_stim_head(p).want);
        rx_stim_drop(p);
        rx_taken[p] = rx_taken[p] + 1;
      end
    end
    if (tx_req_valid && s_tx_req_ready) begin
      take_tx(tx_req_path, tx_req_len, tx_req_chal_valid, tx_req_chal, tx_stim[0].want);
      void'(tx_stim.pop_front());
      tx_taken = tx_taken + 1;
    end

    // verdicts, grants and events; before the first reset has acted the flops hold anything
    for (int p = 0; p < 2 && outputs_trusted; p++) begin
      bit excused;
      excused = (cyc >= core_fall && cyc <= core_fall + 5);
      if (s_vd_valid[p]) begin
        if (!vd_holding[p]) begin
          vd_appear[p] = cyc;
          vd_holding[p] = 1'b1;
          vd_held_word[p] = s_vd_data[p];
        end else if (s_vd_data[p] != vd_held_word[p] && !excused) begin
          fail($sformatf("vd%0d_data changed while vd%0d_valid waited for ready", p, p));
          vd_held_word[p] = s_vd_data[p];
        end
        if (vd_ready_d[p]) begin
          take_verdict(p, s_vd_data[p]);
          vd_holding[p] = 1'b0;
        end
      end else if (vd_holding[p]) begin
        if (!excused)
          fail($sformatf("vd%0d_valid fell before the verdict was taken", p));
        vd_holding[p] = 1'b0;
      end
      if (s_rtt_valid[p])
        rtt_seen.push_back('{t: cyc, lane: p, path: s_rtt_path[10 * p +: 10]});
    end
    if (s_tx_gnt_valid && outputs_trusted)
      take_grant(s_tx_gnt, s_tx_gnt_retry, s_tx_gnt_credit);
    if (core_opened && !core_in_reset()) begin
      if ($isunknown({s_rx_ready[0], s_rx_ready[1], s_vd_valid[0], s_vd_valid[1], s_tx_req_ready, s_tx_gnt_valid, s_rtt_valid}))
        fail("unknown value on a control output after reset");
    end
    apply_events();
    sweep_tracking();

    // next inputs
    for (int p = 0; p < 2; p++) begin
      taken = rx_valid_d[p] && s_rx_ready[p];
      if (!rx_valid_d[p] || taken) begin
        if (rx_stim_size(p) > 0 && rx_stim_head(p).not_before <= cyc + 1 &&
            (rx_gap_pct[p] == 0 || $urandom_range(99) >= rx_gap_pct[p])) begin
          rx_valid_d[p] <= 1'b1;
          rx_desc_d[p] <= rx_stim_head(p).desc;
        end else begin
          rx_valid_d[p] <= 1'b0;
        end
      end
      vd_ready_d[p] <= (vd_ready_pct[p] >= 100) ? 1'b1 :
                       (vd_ready_pct[p] <= 0) ? 1'b0 : ($urandom_range(99) < vd_ready_pct[p]);
    end
    taken = tx_req_valid && s_tx_req_ready;
    if (!tx_req_valid || taken) begin
      if (tx_stim.size() > 0 && tx_stim[0].not_before <= cyc + 1 &&
          (tx_gap_pct == 0 || $urandom_range(99) >= tx_gap_pct)) begin
        tx_req_valid <= 1'b1;
        tx_req_path <= tx_stim[0].path;
        tx_req_len <= tx_stim[0].len;
        tx_req_chal_valid <= tx_stim[0].chal_valid;
        tx_req_chal <= tx_stim[0].chal;
      end else begin
        tx_req_valid <= 1'b0;
      end
    end
  endtask

  always @(posedge clk_core) begin
    core_edge();
    -> core_tick;
  end

  // RING SIDE
  localparam int RING_PASS = 0;
  localparam int RING_MAY = 1;
  localparam int RING_DROP = 2;

  typedef struct {
    bit        valid;
    bit [47:0] word;
    int        id;
  } ring_stim_t;

  ring_stim_t ring_stim [$];
  int ring_next_id = 1;
  int ring_done_id = 0;
  bit [47:0] ring_done_word;
  bit ring_done_valid;
  bit ring_last_level = 1'b1;
  int ring_fall = -NEVER;
  int ring_rise = -NEVER;
  bit prev_valid = 1'b0;
  bit [47:0] prev_word = '0;
  int prev_id = 0;
  int prev_class = RING_MAY;
  bit banks_known = 1'b0;
  event ring_tick;
  logic s_ring_out_valid;
  logic [47:0] s_ring_out_data;

  // Replies to reads of this node, kept while a test asks for them.
  typedef struct {
    int        t;
    bit [7:0]  addr;
    bit [31:0] data;
  } reply_t;
  reply_t read_replies [$];
  bit reply_logging = 1'b0;

  always @(negedge clk_ring) begin
    s_ring_out_valid = ring_out_valid;
    s_ring_out_data = ring_out_data;
  end

  function automatic int ring_class(int k);
    if (ring_fall > ring_rise)
      return (k >= ring_fall + 3) ? RING_DROP : RING_MAY;
    if (k <= ring_rise + 2 && k >= ring_fall + 3)
      return RING_DROP;
    if (k <= ring_rise + 5)
      return RING_MAY;
    return RING_PASS;
  endfunction

  function automatic bit ring_ready_for_words();
    return ring_fall < ring_rise && ring_cyc >= ring_rise + 6;
  endfunction

  // Checks the word that leaves the node against the word that entered one edge before.
  function automatic void ring_check(bit in_valid, bit [47:0] in_word, int in_class, bit out_valid, bit [47:0] out_word);
    bit [1:0] kind;
    bit [5:0] node;
    bit [7:0] addr;
    bit [31:0] data;
    bit [31:0] want;
    bit check_data;
    kind = in_word[47:46];
    node = in_word[45:40];
    addr = in_word[39:32];
    data = in_word[31:0];
    if (!in_valid || in_class == RING_DROP) begin
      if (out_valid && in_class != RING_MAY)
        fail($sformatf("ring word 0x%012h left the node after input 0x%012h (valid %0d) at ring cycle %0d%s", out_word,
                       in_word, in_valid, ring_cyc - 1, in_class == RING_DROP ? ", while the ring domain was in reset" : ""));
      return;
    end
    if (!out_valid) begin
      if (in_class == RING_PASS)
        fail($sformatf("ring word 0x%012h was lost in the node", in_word));
      return;
    end
    if (!((kind == 2'd1 || kind == 2'd2) && node == 6'h11)) begin
      if (out_word != in_word)
        fail($sformatf("ring word 0x%012h passed as 0x%012h", in_word, out_word));
      return;
    end
    if (out_word[47:46] != 2'd3 || out_word[45:40] != 6'h11 || out_word[39:32] != addr) begin
      fail($sformatf("ring reply 0x%012h to request 0x%012h has a wrong kind, node or address", out_word, in_word));
      return;
    end
    check_data = 1'b1;
    want = 32'd0;
    case (addr)
      8'h00: begin
        if (banks_known) begin
          want = 32'h514D_5600 + 32'(banks);
        end else begin
          check_data = 1'b0;
          if (out_word[31:8] != 24'h514D56 || out_word[7:0] < 8'd6 || out_word[7:0] > 8'd10)
            fail($sformatf("ID register reads 0x%08h", out_word[31:0]));
        end
      end
      8'h01: want = 32'd0;
      8'h02: check_data = 1'b0;
      8'h03: begin
        if (kind == 2'd2 && !(ring_fall > ring_rise))
          ring_period = data;
        want = ring_period;
      end
      default: begin
        if (addr >= 8'h10 && addr <= 8'h1E)
          check_data = 1'b0;
      end
    endcase
    if (check_data && out_word[31:0] != want)
      fail($sformatf("ring reply data 0x%08h to %s of register 0x%02h, expected 0x%08h", out_word[31:0],
                     kind == 2'd1 ? "a read" : "a write", addr, want));
  endfunction

  task automatic ring_edge();
    bit level;
    ring_cyc = ring_cyc + 1;

    // a word taken before this edge is judged before this edge's reset level is
    ring_check(prev_valid, prev_word, prev_class, s_ring_out_valid, s_ring_out_data);
    if (reply_logging && prev_valid && prev_class == RING_PASS && s_ring_out_valid && prev_word[47:46] == 2'd1 &&
        prev_word[45:40] == 6'h11)
      read_replies.push_back('{t: ring_cyc, addr: prev_word[39:32], data: s_ring_out_data[31:0]});
    if (prev_id != 0) begin
      ring_done_word = s_ring_out_data;
      ring_done_valid = s_ring_out_valid;
      ring_done_id = prev_id;
    end
    level = rst_ring_n;
    if (!level && ring_last_level) begin
      ring_fall = ring_cyc;
      ring_period = EPOCH_DEFAULT;
    end
    if (level && !ring_last_level)
      ring_rise = ring_cyc;
    ring_last_level = level;
    prev_valid = ring_in_valid;
    prev_word = ring_in_data;
    prev_class = ring_class(ring_cyc);
    prev_id = ring_in_valid ? ring_in_id : 0;

    if (ring_stim.size() > 0) begin
      ring_stim_t s;
      s = ring_stim.pop_front();
      ring_in_valid <= s.valid;
      ring_in_data <= s.word;
      ring_in_id <= s.id;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_id <= 0;
    end
  endtask

  always @(posedge clk_ring) begin
    ring_edge();
    -> ring_tick;
  end

  // RING TRANSACTIONS
  function automatic bit [47:0] ring_word(bit [1:0] kind, bit [5:0] node, bit [7:0] addr, bit [31:0] data);
    return {kind, node, addr, data};
  endfunction

  task automatic ring_wait_usable();
    int guard;
    guard = 0;
    while (!ring_ready_for_words()) begin
      @(ring_tick);
      guard = guard + 1;
      if (guard > 2000) begin
        fail("ring domain did not leave reset");
        return;
      end
    end
  endtask

  // Sends one word and returns the word that left the node one ring cycle later.
  task automatic serve_send(bit [47:0] word, output bit out_valid, output bit [47:0] out_word);
    int id;
    int guard;
    id = ring_next_id;
    ring_next_id = ring_next_id + 1;
    ring_stim.push_back('{valid: 1'b1, word: word, id: id});
    guard = 0;
    while (ring_done_id != id) begin
      @(ring_tick);
      guard = guard + 1;
      if (guard > 200) begin
        fail($sformatf("ring word 0x%012h got no answer", word));
        out_valid = 1'b0;
        out_word = '0;
        return;
      end
    end
    out_valid = ring_done_valid;
    out_word = ring_done_word;
  endtask

  task automatic serve_read(bit [7:0] addr, output bit [31:0] data);
    bit v;
    bit [47:0] w;
    ring_wait_usable();
    serve_send(ring_word(2'd1, 6'h11, addr, 32'd0), v, w);
    data = w[31:0];
    if (!v)
      fail($sformatf("no reply to a read of register 0x%02h", addr));
  endtask

  task automatic serve_write(bit [7:0] addr, bit [31:0] value);
    bit v;
    bit [47:0] w;
    ring_wait_usable();
    serve_send(ring_word(2'd2, 6'h11, addr, value), v, w);
    if (!v)
      fail($sformatf("no reply to a write of register 0x%02h", addr));
  endtask

  // Waits until the configuration crossing has no transfer in flight.
  task automatic serve_settle();
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      serve_read(8'h02, status);
      if (!status[1])
        return;
    end
    fail("configuration transfer still pending after 100 status reads");
  endtask

  task automatic serve_epoch(bit [31:0] value);
    int start;
    serve_settle();
    start = cyc;
    serve_write(8'h03, value);
    serve_settle();
    if (value != core_period) begin
      if (epoch_holds(value))
        segment_open(start - 2, 1'b0, 0, 0, 0);
      else
        segment_open(start - 2, 1'b0, int'(value), 0, 0);
      if (epoch_holds(value))
        segment_open(cyc + 2, 1'b1, 0, cyc, cyc);
    end
    core_period = value;
  endtask

  task automatic serve_sweep();
    serve_settle();
    sweep_requested = 1'b1;
    sweep_requested_at = cyc;
    serve_write(8'h01, 32'h1);
  endtask

  // COUNTER SNAPSHOT
  task automatic serve_snapshot_take();
    bit [31:0] status;
    serve_settle();
    serve_write(8'h01, 32'h2);
    for (int i = 0; i < 60; i++) begin
      serve_read(8'h02, status);
      if (status[0])
        return;
    end
    fail("counter snapshot not valid after 60 status reads");
  endtask

  task automatic serve_snapshot_read(output bit [31:0] values [15]);
    for (int i = 0; i < 15; i++)
      serve_read(8'h10 + 8'(i), values[i]);
  endtask

  task automatic serve_snapshot_check(string where);
    bit [31:0] values [15];
    string names [15];
    names = '{"p0 FORWARD", "p0 HOLD", "p0 DROP", "p0 RETRY", "p1 FORWARD", "p1 HOLD", "p1 DROP", "p1 RETRY",
              "paths opened", "paths validated", "transmit grants", "transmit denials", "transmit retries",
              "conflict stalls", fix_revision ? "untracked and other-address" : "untracked"};
    serve_quiet(24);
    serve_snapshot_take();
    serve_snapshot_read(values);
    for (int i = 0; i < 15; i++) begin
      if (i == 13 && !stall_known)
        continue;
      if (values[i] != ((i == 13) ? 32'(stall_expected) : count_m[i]))
        fail($sformatf("%s: counter %0d (%s) reads %0d, expected %0d", where, i, names[i], values[i],
                       (i == 13) ? 32'(stall_expected) : count_m[i]));
    end
  endtask

  // CORE SIDE WAITS
  task automatic wait_cycles(int n);
    repeat (n) @(core_tick);
  endtask

  task automatic wait_until(int t);
    while (cyc < t)
      @(core_tick);
  endtask

  // Waits until every stimulus was taken and every answer was checked, then n more cycles.
  task automatic serve_quiet(int n);
    int guard;
    guard = 0;
    while (rx_stim0.size() > 0 || rx_stim1.size() > 0 || tx_stim.size() > 0 || !scoreboard_idle()) begin
      @(core_tick);
      guard = guard + 1;
      if (guard > 20000) begin
        fail($sformatf("traffic did not drain: stimulus %0d/%0d/%0d, in flight %0d, unapplied %0d%s",
                       rx_stim0.size(), rx_stim1.size(), tx_stim.size(), inflight.size(), pending.size(),
                       (inflight.size() > 0) ? {", oldest ", req_text(inflight[0])} : ""));
        return;
      end
    end
    wait_cycles(n);
  endtask

  // COMMAND SERVER
  // The simulator inlines a task with timing at every call site, so the longer ring and drain
  // sequences run in this one process, and the tests only queue a command and wait for it.
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_SEND = 2;
  localparam int OP_SETTLE = 3;
  localparam int OP_EPOCH = 4;
  localparam int OP_SWEEP = 5;
  localparam int OP_SNAPSHOT = 6;
  localparam int OP_QUIET = 7;

  typedef struct {
    int        op;
    bit [31:0] a;
    bit [31:0] b;
    bit [47:0] word;
    string     text;
  } command_t;

  command_t commands [$];
  int commands_issued = 0;
  int commands_done = 0;
  bit [31:0] command_value;
  bit command_valid;
  bit [47:0] command_word;
  event command_posted;
  event command_finished;

  initial begin
    forever begin
      command_t c;
      while (commands.size() == 0)
        @(command_posted);
      c = commands.pop_front();
      case (c.op)
        OP_READ: serve_read(c.a[7:0], command_value);
        OP_WRITE: serve_write(c.a[7:0], c.b);
        OP_SEND: serve_send(c.word, command_valid, command_word);
        OP_SETTLE: serve_settle();
        OP_EPOCH: serve_epoch(c.a);
        OP_SWEEP: serve_sweep();
        OP_SNAPSHOT: serve_snapshot_check(c.text);
        default: serve_quiet(int'(c.a));
      endcase
      commands_done = commands_done + 1;
      -> command_finished;
    end
  end

  task automatic command(int op, bit [31:0] a, bit [31:0] b = 32'd0, bit [47:0] word = 48'd0, string text = "");
    int ticket;
    commands.push_back('{op: op, a: a, b: b, word: word, text: text});
    commands_issued = commands_issued + 1;
    ticket = commands_issued;
    -> command_posted;
    while (commands_done < ticket)
      @(command_finished);
  endtask

  task automatic ring_read(bit [7:0] addr, output bit [31:0] data);
    command(OP_READ, 32'(addr));
    data = command_value;
  endtask

  task automatic ring_status(output bit [31:0] status);
    ring_read(8'h02, status);
  endtask

  task automatic ring_write(bit [7:0] addr, bit [31:0] value);
    command(OP_WRITE, 32'(addr), value);
  endtask

  task automatic ring_send(bit [47:0] word, output bit out_valid, output bit [47:0] out_word);
    command(OP_SEND, 32'd0, 32'd0, word);
    out_valid = command_valid;
    out_word = command_word;
  endtask

  task automatic config_settle();
    command(OP_SETTLE, 32'd0);
  endtask

  task automatic set_epoch_period(bit [31:0] value);
    command(OP_EPOCH, value);
  endtask

  task automatic ring_sweep();
    command(OP_SWEEP, 32'd0);
  endtask

  task automatic snapshot_check(string where);
    command(OP_SNAPSHOT, 32'd0, 32'd0, 48'd0, where);
  endtask

  task automatic wait_quiet(int n);
    command(OP_QUIET, 32'(n));
  endtask

  task automatic wait_sweep_done(int sweeps_before);
    int guard;
    guard = 0;
    while (sweeps_seen <= sweeps_before) begin
      @(core_tick);
      guard = guard + 1;
      if (guard > 3000) begin
        fail("ring-started sweep did not finish within 3000 cycles");
        return;
      end
    end
  endtask

  task automatic sweep_and_wait();
    int sweeps_before;
    sweeps_before = sweeps_seen;
    ring_sweep();
    wait_sweep_done(sweeps_before);
  endtask

  // STIMULUS TASKS
  task automatic send_rx(int p, bit [383:0] desc, int at, bit [7:0] want = 8'h00);
    if (p == 0)
      rx_stim0.push_back('{desc: desc, not_before: at, want: want});
    else
      rx_stim1.push_back('{desc: desc, not_before: at, want: want});
  endtask

  task automatic send_tx(int path, int len, bit chal_valid, bit [63:0] chal, int at, bit [2:0] want = 3'b000);
    tx_stim.push_back('{path: 10'(path), len: 14'(len), chal_valid: chal_valid, chal: chal, not_before: at, want: want});
  endtask

  // RESET PULSES
  // Both reset pins are asynchronous, so each pulse starts at a random point of the cycle.
  task automatic core_reset_pulse(int length_ps);
    #((1 + $urandom_range(core_half_ps * 2 - 3)) * 1ps);
    rst_core_n = 1'b0;
    #(length_ps * 1ps);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int length_ps);
    #((1 + $urandom_range(3997)) * 1ps);
    rst_ring_n = 1'b0;
    #(length_ps * 1ps);
    rst_ring_n = 1'b1;
  endtask

  task automatic wait_core_open();
    int guard;
    guard = 0;
    while (!(core_opened && !core_in_reset())) begin
      @(core_tick);
      guard = guard + 1;
      if (guard > 1000) begin
        fail("core ports did not open after reset");
        return;
      end
    end
  endtask
