  // CONNECTIONS
  typedef struct {
    bit [159:0] cid;
    bit [143:0] addr;
    bit [143:0] old_addr;
    int         path;
    bit [63:0]  token;
  } conn_t;

  function automatic bit [63:0] random64();
    return bench_library::random64();
  endfunction

  function automatic conn_t conn_on(int path, int k);
    conn_t c;
    c.cid = bench_library::pool_cid[path][k];
    c.addr = bench_library::random_addr();
    c.old_addr = addr_other_than(c.addr);
    c.path = path;
    c.token = random64();
    return c;
  endfunction

  function automatic int fresh_path_in_bank(int b);
    return bench_library::fresh_path_in_bank(b);
  endfunction

  function automatic int fresh_path();
    return fresh_path_in_bank($urandom_range(banks - 1));
  endfunction

  // A path that shares its token SRAM with the given one and lies in another bank.
  function automatic int fresh_path_same_token(int other);
    int p;
    p = fresh_path();
    for (int guard = 0; guard < 4096 && (p % 4 != other % 4 || bank_of(p) == bank_of(other)); guard++) begin
      bench_library::path_used[p] = 1'b0;
      p = fresh_path();
    end
    return p;
  endfunction

  function automatic bit [383:0] pkt(conn_t c, bit [143:0] addr, int len);
    return make_desc(c.cid, addr, random64(), 14'(len), 1'b0, 1'($urandom_range(1)));
  endfunction

  function automatic bit [383:0] resp(conn_t c, bit [143:0] addr, bit [63:0] data, int len);
    return make_desc(c.cid, addr, data, 14'(len), 1'b1, 1'b0);
  endfunction

  function automatic bit [7:0] want_rx(bit [1:0] verdict, bit committed, bit validated = 1'b0, bit opened = 1'b0,
                                       bit other = 1'b0, bit untracked = 1'b0);
    return {1'b1, committed, validated, opened, other, untracked, verdict};
  endfunction

  localparam bit [7:0] WANT_RETRY_RX = 8'b1000_0011;
  localparam bit [2:0] WANT_GRANT = 3'b110;
  localparam bit [2:0] WANT_DENY = 3'b100;
  localparam bit [2:0] WANT_RETRY = 3'b101;

  // START AND FINISH
  task automatic start_up();
    bit [31:0] id;
    #40123ps;
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    ring_wait_usable();
    ring_read(8'h00, id);
    if (id[31:8] != 24'h514D56 || id[7:0] < 8'd6 || id[7:0] > 8'd10) begin
      fail($sformatf("ID register reads 0x%08h", id));
      set_banks(8);
    end else begin
      set_banks(int'(id[7:0]));
    end
    banks_known = 1'b1;
    bench_library::build_pool();
    wait_core_open();
  endtask

  task automatic finish_run();
    wait_quiet(40);
    if (rtt_seen.size() > 0)
      fail($sformatf("RTT-reset event on lane %0d at cycle %0d path %0d without a validated verdict",
                     rtt_seen[0].lane, rtt_seen[0].t, rtt_seen[0].path));
    $display("%0d verdicts and %0d grants checked in %0d clk_core cycles, %0d sweeps, %0d ring transactions", verdicts_checked,
             grants_checked, cyc, sweeps_seen, ring_next_id - 1);
    $display("epoch-dependent receive outcomes: %0d known in advance, %0d narrowed the epoch phase, %0d open",
             epoch_fixed, epoch_narrowed, epoch_open);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d check(s) failed", failures);
    $finish;
  endtask

  // RANDOM TRAFFIC
  conn_t traffic_conns [$];
  int traffic_set [3][64];
  int traffic_set_size [3];

  function automatic void traffic_set_add(int w, int i);
    traffic_set[w][traffic_set_size[w]] = i;
    traffic_set_size[w] = traffic_set_size[w] + 1;
  endfunction

  task automatic traffic_setup(int n, bit disjoint);
    traffic_conns = {};
    for (int w = 0; w < 3; w++)
      traffic_set_size[w] = 0;
    if (!disjoint) begin
      for (int i = 0; i < n; i++) begin
        if (i % 4 == 3)
          traffic_conns.push_back(conn_on(traffic_conns[i - 1].path, 1));
        else
          traffic_conns.push_back(conn_on(fresh_path(), 0));
        for (int w = 0; w < 3; w++)
          traffic_set_add(w, i);
      end
    end else begin
      for (int w = 0; w < 3; w++)
        for (int i = 0; i < n; i++) begin
          traffic_set_add(w, traffic_conns.size());
          traffic_conns.push_back(conn_on(fresh_path(), 0));
        end
    end
  endtask

  // Opens a path on every connection of one set, so that transmit requests meet credit.
  task automatic traffic_prime(int w, int len);
    for (int k = 0; k < traffic_set_size[w]; k++) begin
      int i;
      i = traffic_set[w][k];
      send_rx(0, pkt(traffic_conns[i], traffic_conns[i].old_addr, 100), 0);
      send_rx(0, pkt(traffic_conns[i], traffic_conns[i].addr, len), 0);
    end
    wait_quiet(4);
  endtask

  function automatic bit [383:0] traffic_packet(int i);
    int r;
    int len;
    r = $urandom_range(99);
    len = $urandom_range(1500);
    if (r < 55)
      return pkt(traffic_conns[i], traffic_conns[i].addr, len);
    if (r < 63) begin
      traffic_conns[i].old_addr = traffic_conns[i].addr;
      traffic_conns[i].addr = addr_other_than(traffic_conns[i].addr);
      return pkt(traffic_conns[i], traffic_conns[i].addr, len);
    end
    if (r < 73)
      return pkt(traffic_conns[i], traffic_conns[i].old_addr, len);
    if (r < 90)
      return resp(traffic_conns[i], traffic_conns[i].addr, traffic_conns[i].token, len);
    return resp(traffic_conns[i], traffic_conns[i].addr, random64(), len);
  endfunction

  task automatic traffic_transmit(int i, int at);
    bit chal_valid;
    chal_valid = ($urandom_range(99) < 35);
    if (chal_valid)
      traffic_conns[i].token = random64();
    send_tx(traffic_conns[i].path, $urandom_range(1200), chal_valid, traffic_conns[i].token, at);
  endtask

  function automatic int traffic_pick(int w);
    return traffic_set[w][$urandom_range(traffic_set_size[w] - 1)];
  endfunction

  // Keeps up to three requests queued per port for traffic_left cycles, or without end at -1.
  int traffic_left = 0;
  int traffic_rx_pct = 0;
  int traffic_tx_pct = 0;

  initial begin
    forever begin
      @(core_tick);
      if (traffic_left != 0) begin
        for (int p = 0; p < 2; p++)
          if (rx_stim_size(p) < 3 && traffic_set_size[p] > 0 && $urandom_range(99) < traffic_rx_pct)
            send_rx(p, traffic_packet(traffic_pick(p)), 0);
        if (tx_stim.size() < 3 && traffic_set_size[TX] > 0 && $urandom_range(99) < traffic_tx_pct)
          traffic_transmit(traffic_pick(TX), 0);
        if (traffic_left > 0)
          traffic_left = traffic_left - 1;
      end
    end
  end

  task automatic traffic_run(int cycles, int rx_pct, int tx_pct);
    traffic_rx_pct = rx_pct;
    traffic_tx_pct = tx_pct;
    traffic_left = cycles;
    while (traffic_left != 0)
      @(core_tick);
  endtask

  task automatic traffic_start(int rx_pct, int tx_pct);
    traffic_rx_pct = rx_pct;
    traffic_tx_pct = tx_pct;
    traffic_left = -1;
  endtask

  task automatic traffic_stop();
    traffic_left = 0;
    wait_cycles(2);
  endtask

  // TEST: SUSTAINED WORKLOAD
  // Every AR cycle gives pipe 0, pipe 1 and the transmit port three different banks, and a
  // PATH_RESPONSE never meets a challenge reservation or another response on its token SRAM.
  task automatic test_workload();
    localparam int CYCLES = 2000;
    localparam int PER_BANK = 6;
    int bank_conns [10][PER_BANK];
    conn_t conns [$];
    bit moved [$];
    bit has_token [$];
    int chal_sram [];
    int start;
    int window_lo;
    int window_hi;
    int taken_lo;
    int taken_hi;
    real rate;
    watchdog_cycles = 12000;
    for (int b = 0; b < banks; b++)
      for (int i = 0; i < PER_BANK; i++) begin
        bank_conns[b][i] = conns.size();
        conns.push_back(conn_on(fresh_path_in_bank(b), 0));
        moved.push_back(1'b0);
        has_token.push_back(1'b0);
      end
    chal_sram = new[CYCLES];
    start = cyc + 8;
    for (int t = 0; t < CYCLES; t++) begin
      int a;
      int pipe_bank [2];
      int resp_sram;
      a = start + 3 + t;
      pipe_bank[0] = a % banks;
      pipe_bank[1] = (a + 3) % banks;
      resp_sram = -1;
      chal_sram[t] = -1;
      for (int p = 0; p < 2; p++) begin
        int i;
        int r;
        int len;
        bit [383:0] d;
        i = bank_conns[pipe_bank[p]][$urandom_range(PER_BANK - 1)];
        r = $urandom_range(99);
        len = 40 + $urandom_range(1460);
        d = pkt(conns[i], conns[i].addr, len);
        if (!moved[i]) begin
          if (r < 5) begin
            conns[i].old_addr = conns[i].addr;
            conns[i].addr = addr_other_than(conns[i].addr);
            moved[i] = 1'b1;
            d = pkt(conns[i], conns[i].addr, len);
          end else if (r < 10) begin
            d = pkt(conns[i], conns[i].old_addr, len);
          end
        end else begin
          if (r < 25 && has_token[i] && conns[i].path % 4 != resp_sram &&
              (t < 3 || conns[i].path % 4 != chal_sram[t - 3])) begin
            d = resp(conns[i], conns[i].addr, conns[i].token, len);
            resp_sram = conns[i].path % 4;
            moved[i] = 1'b0;
            has_token[i] = 1'b0;
          end else if (r < 32) begin
            d = pkt(conns[i], conns[i].old_addr, len);
          end
        end
        send_rx(p, d, a - 3);
      end
      if ($urandom_range(99) < 75) begin
        int i;
        bit chal_valid;
        i = bank_conns[(a + 1) % banks][$urandom_range(PER_BANK - 1)];
        chal_valid = moved[i] && ($urandom_range(99) < 40);
        if (chal_valid) begin
          conns[i].token = random64();
          has_token[i] = 1'b1;
          chal_sram[t] = conns[i].path % 4;
        end
        send_tx(conns[i].path, $urandom_range(300), chal_valid, conns[i].token, a - 2);
      end
    end
    latency_limit = 9;
    window_lo = start + 20;
    window_hi = start + CYCLES - 20;
    wait_until(window_lo);
    taken_lo = rx_taken[0] + rx_taken[1];
    wait_until(window_hi);
    taken_hi = rx_taken[0] + rx_taken[1];
    wait_quiet(16);
    latency_limit = 0;
    rate = real'(taken_hi - taken_lo) / real'(window_hi - window_lo);
    $display("FIGURE descriptors_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    check(rate >= 2.0, $sformatf("sustained rate %0.3f descriptors per cycle, both pipes together, under 2", rate));
    snapshot_check("after the workload");
  endtask

  // TEST: MIGRATION
  task automatic test_migration();
    localparam int PERIOD = 512;
    conn_t a;
    conn_t b;
    conn_t c;
    conn_t d;
    conn_t x;
    conn_t y;
    conn_t z;
    bit [143:0] a2;
    bit [143:0] b2;
    bit [143:0] d2;
    bit [143:0] d3;
    bit [63:0] token;
    int t;
    int s;
    int sx;
    int sz;
    watchdog_cycles = 12000;
    set_epoch_period(PERIOD);
    sweep_and_wait();

    // one NAT rebinding with old-address packets around challenge and response
    a = conn_on(fresh_path(), 0);
    a2 = addr_other_than(a.addr);
    token = random64();
    t = cyc + 6;
    send_rx(0, pkt(a, a.addr, 100), t, want_rx(VD_FORWARD, 1));
    t += 3;
    send_rx(1, pkt(a, a.addr, 100), t);
    t += 3;
    send_rx(0, pkt(a, a2, 200), t, want_rx(VD_HOLD, 1, 0, 1));
    t += 3;
    send_rx(1, pkt(a, a.addr, 80), t, want_rx(VD_FORWARD, 0, 0, 0, 1));
    t += 3;
    send_tx(a.path, 300, 1'b1, token, t, WANT_GRANT);
    t += 3;
    send_rx(0, pkt(a, a.addr, 80), t, want_rx(VD_FORWARD, 0, 0, 0, 1));
    t += 3;
    send_rx(1, pkt(a, a2, 50), t, want_rx(VD_HOLD, 1));
    t += 3;
    send_rx(0, resp(a, a2, ~token, 60), t, want_rx(VD_DROP, 1));
    t += 3;
    send_rx(1, pkt(a, a.addr, 80), t, want_rx(VD_FORWARD, 0, 0, 0, 1));
    t += 3;
    send_rx(0, resp(a, a2, token, 60), t, want_rx(VD_FORWARD, 1, 1));
    t += 3;
    send_rx(1, pkt(a, a.addr, 80), t, want_rx(VD_HOLD, 1, 0, 1));
    t += 3;
    send_rx(0, pkt(a, a2, 80), t, want_rx(VD_FORWARD, 0, 0, 0, 1));
    t += 3;

    // two connections on one path index, one migrating
    b = conn_on(fresh_path(), 0);
    c = conn_on(b.path, 1);
    b2 = addr_other_than(b.addr);
    token = random64();
    send_rx(0, pkt(b, b.addr, 100), t, want_rx(VD_FORWARD, 1));
    t += 3;
    send_rx(1, pkt(c, c.addr, 100), t, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
    t += 3;
    send_rx(0, pkt(b, b2, 300), t, want_rx(VD_HOLD, 1, 0, 1));
    t += 3;
    send_rx(1, pkt(c, c.addr, 100), t, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
    t += 3;
    send_tx(b.path, 100, 1'b1, token, t, WANT_GRANT);
    t += 3;
    send_rx(1, pkt(c, c.addr, 100), t, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
    t += 3;
    send_rx(0, resp(b, b2, token, 100), t, want_rx(VD_FORWARD, 1, 1));
    t += 3;
    send_rx(1, pkt(c, c.addr, 100), t, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
    t += 3;

    // an unanswered validation goes stale and a later move opens a new path
    d = conn_on(fresh_path(), 0);
    d2 = addr_other_than(d.addr);
    d3 = addr_other_than(d2);
    x = conn_on(fresh_path(), 0);
    y = conn_on(x.path, 1);
    z = conn_on(fresh_path(), 0);
    token = random64();
    send_rx(0, pkt(d, d.addr, 100), t, want_rx(VD_FORWARD, 1));
    t += 3;
    s = t;
    send_rx(0, pkt(d, d2, 400), t, want_rx(VD_HOLD, 1, 0, 1));
    t += 3;
    send_tx(d.path, 100, 1'b1, token, t, WANT_GRANT);
    t += 3;
    sx = t;
    send_rx(1, pkt(x, x.addr, 100), t, want_rx(VD_FORWARD, 1));
    t += 3;
    sz = t;
    send_rx(1, pkt(z, z.addr, 100), t, want_rx(VD_FORWARD, 1));
    send_rx(1, pkt(d, d.addr, 100), s + PERIOD / 2, want_rx(VD_FORWARD, 0, 0, 0, 1));
    send_rx(0, pkt(y, y.addr, 100), s + PERIOD / 2 + 3, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
    send_tx(d.path, 1, 1'b0, 64'd0, s + 3 * PERIOD / 2, WANT_GRANT);
    send_rx(0, pkt(z, z.addr, 100), sz + 3 * PERIOD / 2, want_rx(VD_FORWARD, 1));
    send_rx(0, pkt(d, d3, 100), s + 5 * PERIOD / 2, want_rx(VD_HOLD, 1, 0, 1));
    send_rx(1, pkt(y, y.addr, 100), sx + 5 * PERIOD / 2, want_rx(VD_FORWARD, 1));
    wait_quiet(8);

    // Another connection one cycle behind a granted send on a stale PENDING entry. Its base
    // is the transmit commit, which keeps the old epoch, so the packet installs its own
    // connection. The pipe 1 case runs 10 cycles later, since the transmit port takes one
    // request a cycle.
    t = cyc + 6;
    for (int p = 0; p < 2; p++) begin
      conn_t m;
      conn_t n;
      m = conn_on(fresh_path_in_bank(p), 0);
      n = conn_on(m.path, 1);
      send_rx(p, pkt(m, m.addr, 100), t + 10 * p, want_rx(VD_FORWARD, 1));
      send_rx(p, pkt(m, addr_other_than(m.addr), 400), t + 10 * p + 3, want_rx(VD_HOLD, 1, 0, 1));
      send_tx(m.path, 10, 1'b0, 64'd0, t + 10 * p + 3 + 5 * PERIOD / 2, WANT_GRANT);
      send_rx(p, pkt(n, n.addr, 100), t + 10 * p + 3 + 5 * PERIOD / 2, want_rx(VD_FORWARD, 1));
    end
    wait_quiet(8);
    snapshot_check("after the migration cases");
  endtask

  // TEST: SAME PATH
  task automatic test_same_path();
    conn_t s;
    conn_t q0;
    conn_t q1;
    conn_t pc;
    conn_t qc;
    bit [143:0] s2;
    bit [143:0] a2;
    int t;
    int grants_p;
    watchdog_cycles = 12000;

    // pairs at CM distances 0 to 5 on a PENDING entry
    s = conn_on(fresh_path(), 0);
    s2 = addr_other_than(s.addr);
    t = cyc + 6;
    send_rx(0, pkt(s, s.addr, 100), t, want_rx(VD_FORWARD, 1));
    t += 3;
    send_rx(0, pkt(s, s2, 5000), t, want_rx(VD_HOLD, 1, 0, 1));
    t += 12;
    for (int d = 0; d <= 5; d++) begin
      send_rx(0, pkt(s, s2, 10), t, want_rx(VD_HOLD, 1));
      send_rx(1, pkt(s, s2, 10), t + d, (d == 0) ? WANT_RETRY_RX : want_rx(VD_HOLD, 1));
      t += 14;
      send_rx(0, pkt(s, s2, 10), t, want_rx(VD_HOLD, 1));
      send_tx(s.path, 5, 1'b0, 64'd0, t + 1 + d, (d == 0) ? WANT_RETRY : WANT_GRANT);
      t += 14;
      send_tx(s.path, 5, 1'b0, 64'd0, t + 1, WANT_GRANT);
      send_rx(1, pkt(s, s2, 10), t + d, (d == 0) ? WANT_RETRY_RX : want_rx(VD_HOLD, 1));
      t += 14;
      send_rx(1, pkt(s, s2, 10), t, (d == 0) ? WANT_RETRY_RX : want_rx(VD_HOLD, 1));
      send_rx(0, pkt(s, s2, 10), t + d, want_rx(VD_HOLD, 1));
      t += 80;
    end

    // a PATH_RESPONSE at CM distances 0 to 5 behind its own challenge
    for (int d = 0; d <= 5; d++) begin
      conn_t r;
      bit [143:0] r2;
      bit [63:0] token;
      r = conn_on(fresh_path(), 0);
      r2 = addr_other_than(r.addr);
      token = random64();
      send_rx(0, pkt(r, r.addr, 100), t, want_rx(VD_FORWARD, 1));
      send_rx(0, pkt(r, r2, 1000), t + 3, want_rx(VD_HOLD, 1, 0, 1));
      t += 14;
      send_tx(r.path, 100, 1'b1, token, t, (d == 0) ? WANT_RETRY : WANT_GRANT);
      send_rx(1, resp(r, r2, token, 20), t - 1 + d, (d == 0) ? want_rx(VD_DROP, 1) : want_rx(VD_FORWARD, 1, 1));
      t += 80;
    end

    // same-cycle races: a non-contending untracked packet, then triples with and without priority
    q0 = conn_on(fresh_path(), 0);
    q1 = conn_on(q0.path, 1);
    a2 = addr_other_than(q0.addr);
    send_rx(0, pkt(q0, q0.addr, 100), t, want_rx(VD_FORWARD, 1));
    send_rx(0, pkt(q0, a2, 1000), t + 3, want_rx(VD_HOLD, 1, 0, 1));
    t += 14;
    send_rx(0, pkt(q1, q1.addr, 10), t, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
    send_rx(1, pkt(q0, a2, 10), t, want_rx(VD_HOLD, 1));
    t += 14;
    send_rx(0, pkt(q0, a2, 10), t, want_rx(VD_HOLD, 1));
    send_rx(1, pkt(q0, a2, 10), t, WANT_RETRY_RX);
    send_tx(q0.path, 10, 1'b0, 64'd0, t + 1, WANT_RETRY);
    t += 20;
    send_rx(0, pkt(q0, a2, 10), t, WANT_RETRY_RX);
    send_rx(1, pkt(q0, a2, 10), t, WANT_RETRY_RX);
    send_tx(q0.path, 10, 1'b0, 64'd0, t + 1, WANT_GRANT);
    t += 80;

    // starvation pattern: pipe 0 on P and pipe 1 on Q every cycle, transmit alternating
    pc = conn_on(fresh_path(), 0);
    qc = conn_on(fresh_path_in_bank((bank_of(pc.path) + 1) % banks), 0);
    send_rx(0, pkt(pc, pc.old_addr, 100), t);
    send_rx(1, pkt(qc, qc.old_addr, 100), t);
    send_rx(0, pkt(pc, pc.addr, 2000), t + 3, want_rx(VD_HOLD, 1, 0, 1));
    send_rx(1, pkt(qc, qc.addr, 2000), t + 3, want_rx(VD_HOLD, 1, 0, 1));
    t += 14;
    for (int k = 0; k < 48; k++) begin
      send_rx(0, pkt(pc, pc.addr, 10), t + k);
      send_rx(1, pkt(qc, qc.addr, 10), t + k);
      send_tx((k % 2 == 0) ? pc.path : qc.path, 1, 1'b0, 64'd0, t + k + 1);
    end
    grants_p = count_m[10];
    wait_quiet(4);
    t = cyc + 80;
    check(count_m[10] - grants_p >= 12, $sformatf("only %0d of 48 alternating transmit requests were granted",
                                                  count_m[10] - grants_p));

    // PATH_RESPONSE one cycle behind a granted and behind a denied challenge
    for (int k = 0; k < 4; k++) begin
      conn_t r;
      bit [143:0] r2;
      bit [63:0] first;
      bit [63:0] second;
      bit granted;
      r = conn_on(fresh_path(), 0);
      r2 = addr_other_than(r.addr);
      first = random64();
      second = random64();
      granted = (k < 2);
      send_rx(0, pkt(r, r.addr, 100), t, want_rx(VD_FORWARD, 1));
      send_rx(0, pkt(r, r2, 100), t + 3, want_rx(VD_HOLD, 1, 0, 1));
      send_tx(r.path, 100, 1'b1, first, t + 6, WANT_GRANT);
      t += 20;
      send_tx(r.path, granted ? 100 : 1000, 1'b1, second, t, granted ? WANT_GRANT : WANT_DENY);
      if (k % 2 == 0)
        send_rx(0, resp(r, r2, granted ? second : first, 30), t, want_rx(VD_FORWARD, 1, 1));
      else
        send_rx(0, resp(r, r2, granted ? first : second, 30), t, want_rx(VD_DROP, 1));
      t += 30;
    end
    wait_quiet(8);
    stall_known = 1'b0;
    snapshot_check("after the same-path cases");
  endtask

  // TEST: CREDIT
  task automatic test_credit();
    conn_t k;
    conn_t m;
    conn_t n;
    bit [143:0] k2;
    bit [63:0] token;
    int t;
    watchdog_cycles = 12000;
    k = conn_on(fresh_path(), 0);
    k2 = addr_other_than(k.addr);
    t = cyc + 6;
    send_rx(0, pkt(k, k.addr, 100), t, want_rx(VD_FORWARD, 1));
    send_rx(0, pkt(k, k2, 100), t + 3, want_rx(VD_HOLD, 1, 0, 1));
    t += 12;
    for (int i = 0; i < 3; i++)
      send_tx(k.path, 100, 1'b0, 64'd0, t + 3 * i, WANT_GRANT);
    t += 9;
    send_tx(k.path, 1, 1'b0, 64'd0, t, WANT_DENY);
    send_tx(k.path, 0, 1'b0, 64'd0, t + 3, WANT_GRANT);
    send_tx(k.path, 16383, 1'b1, random64(), t + 6, WANT_DENY);
    t += 12;
    send_rx(1, pkt(k, k2, 50), t, want_rx(VD_HOLD, 1));
    send_tx(k.path, 151, 1'b0, 64'd0, t + 6, WANT_DENY);
    send_tx(k.path, 150, 1'b0, 64'd0, t + 9, WANT_GRANT);
    send_tx(k.path, 1, 1'b0, 64'd0, t + 12, WANT_DENY);
    t += 24;
    wait_quiet(2);
    check(last_word[TX][23:0] == 24'd0, $sformatf("credit after exhaustion reads %0d", last_word[TX][23:0]));

    // saturation at 2^24-1 on two paths at once
    m = conn_on(fresh_path(), 0);
    n = conn_on(fresh_path_in_bank((bank_of(m.path) + 1) % banks), 0);
    t = cyc + 6;
    send_rx(0, pkt(m, m.old_addr, 100), t);
    send_rx(1, pkt(n, n.old_addr, 100), t);
    send_rx(0, pkt(m, m.addr, 16383), t + 3, want_rx(VD_HOLD, 1, 0, 1));
    send_rx(1, pkt(n, n.addr, 16383), t + 3, want_rx(VD_HOLD, 1, 0, 1));
    for (int i = 0; i < 345; i++) begin
      send_rx(0, pkt(m, m.addr, 16383), t + 6 + i, want_rx(VD_HOLD, 1));
      send_rx(1, pkt(n, n.addr, 16383), t + 6 + i, want_rx(VD_HOLD, 1));
    end
    wait_quiet(2);
    check(last_word[PIPE0][63:40] == 24'hFF_FFFF && last_word[PIPE1][63:40] == 24'hFF_FFFF,
          $sformatf("credit did not saturate: pipe 0 %0d, pipe 1 %0d", last_word[PIPE0][63:40], last_word[PIPE1][63:40]));
    token = random64();
    t = cyc + 6;
    send_tx(m.path, 16383, 1'b0, 64'd0, t, WANT_GRANT);
    send_tx(m.path, 16383, 1'b1, token, t + 3, WANT_GRANT);
    send_rx(0, resp(m, m.addr, token, 16383), t + 8, want_rx(VD_FORWARD, 1, 1));
    send_tx(m.path, 16383, 1'b0, 64'd0, t + 12, WANT_GRANT);
    send_tx(n.path, 16383, 1'b1, random64(), t + 15, WANT_GRANT);
    t += 24;

    // path indices at or above the capacity
    for (int p = capacity; p < 1024 && p < capacity + 8; p++) begin
      send_tx(p, 0, 1'b1, random64(), t, WANT_DENY);
      t += 2;
    end
    wait_quiet(8);
    snapshot_check("after the credit cases");
  endtask

  // TEST: CONFLICTS
  task automatic test_conflicts();
    int bank;
    int t;
    int done_at [2];
    int response_wait;
    conn_t x;
    bit [143:0] x2;
    bit [63:0] token;
    int deny_paths [$];
    watchdog_cycles = 12000;
    bank = $urandom_range(banks - 1);

    // two pipes on one bank, other rows, meeting at AR in the same cycle
    for (int i = 0; i < 10; i++) begin
      conn_t u;
      conn_t v;
      u = conn_on(fresh_path_in_bank(bank), 0);
      v = conn_on(fresh_path_in_bank(bank), 0);
      t = cyc + 4;
      send_rx(0, pkt(u, u.addr, 100), t);
      send_rx(1, pkt(v, v.addr, 100), t);
      wait_quiet(4);
      check((last_latency[0] == 9 && last_latency[1] == 10) || (last_latency[0] == 10 && last_latency[1] == 9),
            $sformatf("bank conflict pair %0d gave latencies %0d and %0d, expected 9 and 10", i, last_latency[0],
                      last_latency[1]));
      stall_expected += 1;
    end

    // three requesters on one bank
    for (int i = 0; i < 6; i++) begin
      conn_t u;
      conn_t v;
      int w;
      int extra;
      u = conn_on(fresh_path_in_bank(bank), 0);
      v = conn_on(fresh_path_in_bank(bank), 0);
      w = fresh_path_in_bank(bank);
      t = cyc + 4;
      send_rx(0, pkt(u, u.addr, 100), t);
      send_rx(1, pkt(v, v.addr, 100), t);
      send_tx(w, 10, 1'b0, 64'd0, t + 1);
      wait_quiet(4);
      extra = last_latency[0] + last_latency[1] + last_latency[TX] - 27;
      check(extra == 3 && last_latency[0] != last_latency[1] && last_latency[1] != last_latency[TX] && last_latency[0] != last_latency[TX],
            $sformatf("three-way bank conflict %0d gave latencies %0d, %0d and %0d", i, last_latency[0],
                      last_latency[1], last_latency[TX]));
      stall_expected += 3;
    end

    // round-robin order on every bank after each possible winner: a lone request of
    // requester w, then all three on other rows of the bank in the next cycle, which pass
    // in the order w+1, w+2, w
    latency_logging = 1'b1;
    for (int b = 0; b < banks; b++) begin
      for (int w = 0; w < 3; w++) begin
        int paths [4];
        int sent [3];
        int a;
        for (int i = 0; i < 4; i++)
          paths[i] = fresh_path_in_bank(b);
        a = cyc + 8;
        for (int r = 0; r < 3; r++) begin
          int at;
          at = (r == TX) ? a - 1 : a - 2;
          sent[r] = at;
          if (r == w) begin
            if (r == TX) begin
              send_tx(paths[3], 10, 1'b0, 64'd0, at - 1, WANT_GRANT);
            end else begin
              conn_t lone;
              lone = conn_on(paths[3], 0);
              send_rx(r, pkt(lone, lone.addr, 100), at - 1, want_rx(VD_FORWARD, 1));
            end
          end
          if (r == TX) begin
            send_tx(paths[r], 10, 1'b0, 64'd0, at, WANT_GRANT);
          end else begin
            conn_t c;
            c = conn_on(paths[r], 0);
            send_rx(r, pkt(c, c.addr, 100), at, want_rx(VD_FORWARD, 1));
          end
        end
        wait_quiet(2);
        for (int k = 0; k < 3; k++) begin
          int r;
          r = (w + 1 + k) % 3;
          check(latency_at(r, sent[r]) == 9 + k,
                $sformatf("bank %0d after a lone %s: %s took %0d cycles, expected %0d as number %0d of the round-robin order",
                          b, who_name(w), who_name(r), latency_at(r, sent[r]), 9 + k, k + 1));
        end
        stall_expected += 3;
      end
    end
    latency_logging = 1'b0;

    // two PATH_RESPONSE reads on one token SRAM
    for (int i = 0; i < 5; i++) begin
      conn_t u;
      conn_t v;
      u = conn_on(fresh_path(), 0);
      v = conn_on(fresh_path_same_token(u.path), 0);
      t = cyc + 4;
      send_rx(0, resp(u, u.addr, random64(), 10), t);
      send_rx(1, resp(v, v.addr, random64(), 10), t);
      wait_quiet(4);
      check(last_latency[0] == 9 && last_latency[1] == 10,
            $sformatf("token SRAM conflict %0d gave latencies %0d and %0d, expected 9 and 10", i, last_latency[0],
                      last_latency[1]));
      stall_expected += 1;
    end
    snapshot_check("after counted conflicts");

    // sustained contention on one bank: round-robin lets both pipes through at half rate
    t = cyc + 4;
    for (int i = 0; i < 16; i++) begin
      conn_t u;
      conn_t v;
      u = conn_on(fresh_path_in_bank(bank), 0);
      v = conn_on(fresh_path_in_bank(bank), 0);
      send_rx(0, pkt(u, u.addr, 100), t + i);
      send_rx(1, pkt(v, v.addr, 100), t + i);
    end
    done_at = '{0, 0};
    while (done_at[0] == 0 || done_at[1] == 0) begin
      @(core_tick);
      for (int p = 0; p < 2; p++)
        if (done_at[p] == 0 && rx_stim_size(p) == 0 && first_inflight(p) < 0)
          done_at[p] = cyc;
      if (cyc > t + 200)
        break;
    end
    check(done_at[0] != 0 && done_at[1] != 0 && done_at[0] <= t + 9 + 34 && done_at[1] <= t + 9 + 34 &&
          done_at[0] - done_at[1] <= 2 && done_at[1] - done_at[0] <= 2,
          $sformatf("sustained bank contention from cycle %0d: pipe 0 done at %0d, pipe 1 at %0d", t, done_at[0],
                    done_at[1]));
    wait_quiet(4);
    stall_known = 1'b0;

    // denied challenge sends re-offered every cycle against one PATH_RESPONSE
    x = conn_on(fresh_path(), 0);
    x2 = addr_other_than(x.addr);
    token = random64();
    t = cyc + 4;
    send_rx(0, pkt(x, x.addr, 100), t);
    send_rx(0, pkt(x, x2, 1000), t + 3);
    send_tx(x.path, 10, 1'b1, token, t + 6, WANT_GRANT);
    for (int i = 0; i < 4; i++) begin
      conn_t u;
      u = conn_on(fresh_path_same_token(x.path), 0);
      deny_paths.push_back(u.path);
      send_rx(1, pkt(u, u.addr, 100), t + 2 * i);
      send_rx(1, pkt(u, u.old_addr, 0), t + 2 * i + 12);
    end
    wait_quiet(4);
    t = cyc + 4;
    for (int i = 0; i < 40; i++)
      send_tx(deny_paths[i % 4], 10, 1'b1, random64(), t + i, WANT_DENY);
    send_rx(0, resp(x, x2, token, 10), t + 19, want_rx(VD_FORWARD, 1, 1));
    wait_quiet(4);
    response_wait = last_latency[0] - 9;
    stall_known = 1'b0;
    snapshot_check("after the reservation pattern");
    check(response_wait <= 4, $sformatf("PATH_RESPONSE waited %0d cycles for its token read, over four", response_wait));

    test_token_wait();
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    int t;
    int taken;
    watchdog_cycles = 12000;
    traffic_setup(10, 1'b1);
    traffic_prime(TX, 600);

    // pipe 1 stopped: its FIFO fills, rx1_ready falls and nothing is lost
    vd_ready_pct[1] = 0;
    traffic_run(20, 100, 100);
    taken = rx_taken[1];
    traffic_run(100, 100, 100);
    check(rx_taken[1] - taken <= 2, $sformatf("pipe 1 took %0d descriptors in 100 cycles with vd1_ready low",
                                             rx_taken[1] - taken));
    check(!s_rx_ready[1], "rx1_ready still high after 120 cycles with vd1_ready low");

    // both pipes random, transmit at full rate
    vd_ready_pct[0] = 30;
    vd_ready_pct[1] = 50;
    rx_gap_pct[0] = 10;
    traffic_run(600, 100, 100);
    vd_ready_pct[0] = 100;
    vd_ready_pct[1] = 100;
    rx_gap_pct[0] = 0;
    wait_quiet(8);
    stall_known = 1'b0;
    snapshot_check("after backpressure");
  endtask

  // TEST: SWEEP
  task automatic test_sweep();
    int sweeps_before;
    int paths [$];
    int low_run;
    int max_low;
    watchdog_cycles = 12000;

    // state on many paths, then disjoint traffic with vd0_ready low across the sweep request
    traffic_setup(12, 1'b0);
    traffic_run(200, 90, 60);
    wait_quiet(4);
    foreach (traffic_conns[i])
      paths.push_back(traffic_conns[i].path);
    traffic_setup(10, 1'b1);
    traffic_prime(TX, 500);
    foreach (traffic_conns[i])
      paths.push_back(traffic_conns[i].path);
    vd_ready_pct[0] = 0;
    traffic_start(100, 80);
    wait_cycles(40);
    sweeps_before = sweeps_seen;
    ring_sweep();
    wait_cycles(60);
    traffic_stop();
    vd_ready_pct[0] = 100;
    while (!sweep_active && sweeps_seen == sweeps_before)
      @(core_tick);
    wait_cycles(50);
    check(sweep_active, "sweep ended within 50 cycles of the ports closing");

    // a second request while the sweep runs is ignored
    config_settle();
    ring_write(8'h01, 32'h1);
    wait_sweep_done(sweeps_before);
    max_low = 0;
    low_run = 0;
    for (int i = 0; i < 300; i++) begin
      @(core_tick);
      low_run = (!s_rx_ready[0] && !s_rx_ready[1] && !s_tx_req_ready) ? low_run + 1 : 0;
      if (low_run > max_low)
        max_low = low_run;
    end
    check(max_low < 16, $sformatf("ports closed again for %0d cycles after the sweep: the second request was not ignored",
                                  max_low));

    // every entry written before the sweep is FREE again: a new connection installs at version 1,
    // except on paths that requests queued before the sweep have written since
    wait_quiet(4);
    paths = paths.unique();
    foreach (paths[i]) begin
      conn_t c;
      c = conn_on(paths[i], 2);
      send_rx(i % 2, pkt(c, c.addr, 100), 0, (table_m[paths[i]].state == ST_FREE) ? want_rx(VD_FORWARD, 1) : 8'h00);
    end
    for (int i = 0; i < 32; i++) begin
      conn_t c;
      c = conn_on(fresh_path(), 2);
      send_rx(i % 2, pkt(c, c.addr, 100), 0, want_rx(VD_FORWARD, 1));
    end
    wait_quiet(8);
    stall_known = 1'b0;
    snapshot_check("after the sweep");

    // Ring sweeps with gaps on every request port and verdicts held back on both pipes,
    // so that the drain meets bubbles at S2 as well as full verdict FIFOs. Each round
    // opens the transmit paths again, so that requests accepted before the close meet
    // state that a swept row would not give back.
    traffic_setup(12, 1'b1);
    for (int round = 0; round < 6; round++) begin
      sweeps_before = sweeps_seen;
      traffic_prime(TX, 500);
      rx_gap_pct[0] = 20 + 10 * round;
      rx_gap_pct[1] = 70 - 10 * round;
      tx_gap_pct = 30;
      vd_ready_pct[0] = (round % 2 == 0) ? 20 : 60;
      vd_ready_pct[1] = (round % 3 == 0) ? 30 : 70;
      traffic_start(100, 60);
      wait_cycles(60 + 13 * round);
      ring_sweep();
      wait_sweep_done(sweeps_before);
      wait_cycles(30);
      traffic_stop();
      rx_gap_pct = '{0, 0};
      tx_gap_pct = 0;
      vd_ready_pct = '{100, 100};
      wait_quiet(4);
    end
    stall_known = 1'b0;
    snapshot_check("after the sweeps with gaps");
  endtask

  // RESET TASKS
  function automatic int taken_total();
    return rx_taken[0] + rx_taken[1] + tx_taken;
  endfunction

  task automatic both_reset_pulse(int length_ps);
    #((20 + $urandom_range(core_half_ps * 2 - 60)) * 1ps);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(length_ps * 1ps);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  // Reads STATUS from the start of a core reset until the ports open, and checks bit 2.
  task automatic status_during_core_reset();
    bit [31:0] status;
    bit seen;
    seen = 1'b0;
    while (rst_core_n)
      @(ring_tick);
    while (!(core_opened && !core_in_reset())) begin
      ring_status(status);
      if (status[2])
        seen = 1'b1;
    end
    check(seen, "STATUS bit 2 never showed the core reset");
    repeat (6) @(ring_tick);
    ring_status(status);
    check(!status[2], "STATUS bit 2 still set after the core reset");
  endtask

  task automatic pass_words(int n);
    for (int i = 0; i < n; i++) begin
      bit [5:0] node;
      node = 6'($urandom_range(63));
      if (node == 6'h11)
        node = 6'h12;
      ring_stim.push_back('{valid: 1'b1, word: {2'($urandom_range(3)), node, 8'($urandom()), $urandom()}, id: 0});
    end
  endtask

  task automatic ring_defaults_check();
    bit [31:0] value;
    ring_read(8'h03, value);
    check(value == EPOCH_DEFAULT, $sformatf("EPOCH_PERIOD reads 0x%08h after reset", value));
    ring_read(8'h01, value);
    ring_read(8'h00, value);
    config_settle();
    ring_status(value);
    check(value[2:0] == 3'b000, $sformatf("STATUS reads 0x%08h after reset", value));
  endtask

  // A packet of a new connection on a free path, which gets FORWARD.
  task automatic send_install(int p);
    conn_t c;
    c = conn_on(fresh_path(), 0);
    send_rx(p, pkt(c, c.addr, 100), 0, want_rx(VD_FORWARD, 1));
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_reset_core();
    watchdog_cycles = 40000;
    traffic_setup(16, 1'b0);

    // in mid-traffic, traffic held valid through the reset
    for (int i = 0; i < 3; i++) begin
      bit done;
      traffic_start(70, 50);
      wait_cycles(80 + $urandom_range(120));
      done = 1'b0;
      fork
        begin
          status_during_core_reset();
          done = 1'b1;
        end
      join_none
      core_reset_pulse(16000);
      wait_core_open();
      check(taken_total() > taken_total_at_open, "no transfer in the first cycle after the init sweep");
      wait_cycles(60);
      traffic_stop();
      while (!done)
        @(core_tick);
      wait_quiet(8);
      stall_known = 1'b0;
      snapshot_check($sformatf("after core reset %0d in traffic", i));
    end

    // In each cycle of a counter snapshot transfer. Counter 0 is read in every ring cycle
    // from the write on, and may return only 0 or the count before the write, never the
    // copy of an earlier snapshot. A packet on a new path moves counter 0 past that copy.
    for (int k = 0; k < 20; k++) begin
      int id;
      bit done;
      bit [31:0] status;
      bit [31:0] counted;
      int write_edge;
      traffic_run(12, 60, 40);
      send_install(0);
      wait_quiet(4);
      counted = count_m[0];
      id = ring_next_id;
      done = 1'b0;
      fork
        begin
          bit v;
          bit [47:0] w;
          ring_send(ring_word(2'd2, 6'h11, 8'h01, 32'h2), v, w);
          done = 1'b1;
        end
      join_none
      while (prev_id != id)
        @(ring_tick);
      write_edge = ring_cyc;
      read_replies = {};
      reply_logging = 1'b1;
      for (int i = 0; i < 16; i++)
        ring_stim.push_back('{valid: 1'b1, word: ring_word(2'd1, 6'h11, 8'h10, 32'd0), id: 0});
      wait_cycles(k);
      core_reset_pulse(16000);
      while (!done)
        @(ring_tick);
      wait_core_open();
      reply_logging = 1'b0;
      check(read_replies.size() == 16, $sformatf("%0d of 16 counter reads answered around a core reset %0d cycles into a snapshot transfer",
                                                 read_replies.size(), k));
      foreach (read_replies[i])
        check(read_replies[i].data == 0 || read_replies[i].data == counted,
              $sformatf("counter 0 read %0d ring cycles after a SNAPSHOT write returned %0d, expected 0 or %0d, with a core reset %0d cycles into the transfer",
                        read_replies[i].t - write_edge, read_replies[i].data, counted, k));
      repeat (4) @(ring_tick);
      ring_status(status);
      check(!status[0], $sformatf("snapshot still valid after a core reset %0d cycles into its transfer", k));
      traffic_run(6, 100, 100);
      send_install(0);
      wait_quiet(4);
      stall_known = 1'b0;
      snapshot_check($sformatf("after core reset %0d cycles into a snapshot transfer", k));
    end

    // In each cycle of a configuration transfer: a core reset k clk_core cycles after the
    // ring edge that sampled an EPOCH_PERIOD write. The ring resends after the reset, so the
    // core then runs with the written period and refreshes an entry once it has passed.
    for (int k = 0; k < 27; k += 3) begin
      int id;
      bit done;
      bit [31:0] period;
      conn_t e;
      int t;
      period = (k % 2 == 0) ? 32'd64 : 32'd96;
      config_settle();
      id = ring_next_id;
      done = 1'b0;
      fork
        begin
          bit v;
          bit [47:0] w;
          ring_send(ring_word(2'd2, 6'h11, 8'h03, period), v, w);
          done = 1'b1;
        end
      join_none
      while (prev_id != id)
        @(ring_tick);
      wait_cycles(k);
      core_reset_pulse(16000);
      while (!done)
        @(ring_tick);
      wait_core_open();
      e = conn_on(fresh_path(), 0);
      t = cyc + 6;
      send_rx(0, pkt(e, e.addr, 100), t, want_rx(VD_FORWARD, 1));
      send_rx(0, pkt(e, e.addr, 100), t + int'(period) + 20, want_rx(VD_FORWARD, 1));
      wait_quiet(4);
    end
  endtask

  // TEST: RING RESET ALONE
  task automatic test_reset_ring();
    conn_t e;
    int t;
    watchdog_cycles = 30000;
    traffic_setup(16, 1'b0);
    traffic_start(60, 40);
    for (int k = 0; k < 6; k++) begin
      int id;
      bit done;
      config_settle();
      segment_open(cyc - 2, 1'b0, 0, 0, 0);
      id = ring_next_id;
      done = 1'b0;
      fork
        begin
          bit v;
          bit [47:0] w;
          ring_send(ring_word(2'd2, 6'h11, 8'h03, 32'd96 + 32'(k)), v, w);
          done = 1'b1;
        end
      join_none
      while (prev_id != id)
        @(ring_tick);
      repeat (k) @(ring_tick);
      pass_words(8);
      ring_reset_pulse(16000);
      while (!done)
        @(ring_tick);
      ring_wait_usable();
      config_settle();
      segment_open(cyc + 2, 1'b1, 0, cyc, cyc);
      core_period = EPOCH_DEFAULT;
      ring_defaults_check();
    end
    traffic_stop();
    wait_quiet(4);

    // the core follows the default EPOCH_PERIOD again: no refresh after 2.5 short periods
    e = conn_on(fresh_path(), 0);
    t = cyc + 6;
    send_rx(0, pkt(e, e.addr, 100), t, want_rx(VD_FORWARD, 1));
    send_rx(0, pkt(e, e.addr, 100), t + 240, want_rx(VD_FORWARD, 0));
    wait_quiet(4);
    stall_known = 1'b0;
    snapshot_check("after ring resets");
  endtask

  // TEST: BOTH RESETS
  task automatic test_reset_both();
    watchdog_cycles = 30000;
    traffic_setup(16, 1'b0);
    for (int i = 0; i < 3; i++) begin
      traffic_start(80, 60);
      wait_cycles(100 + $urandom_range(100));
      pass_words(10);
      both_reset_pulse(16000);
      wait_core_open();
      check(taken_total() > taken_total_at_open, "no transfer in the first cycle after the init sweep");
      ring_defaults_check();
      wait_cycles(40);
      traffic_stop();
      wait_quiet(8);
      stall_known = 1'b0;
      snapshot_check($sformatf("after reset %0d of both domains", i));
    end

    // A core reset inside a long ring reset. The ring cannot resend, so the core runs with
    // the reset value of EPOCH_PERIOD and not with the short period that the ring sent
    // before: no refresh after one short period and no replacement after two and a half.
    set_epoch_period(512);
    wait_cycles(20);
    #((1 + $urandom_range(3997)) * 1ps);
    rst_ring_n = 1'b0;
    wait_cycles(40);
    core_reset_pulse(16000);
    wait_core_open();
    begin
      conn_t e;
      conn_t e2;
      int t;
      e = conn_on(fresh_path(), 0);
      e2 = conn_on(e.path, 1);
      t = cyc + 6;
      send_rx(0, pkt(e, e.addr, 100), t, want_rx(VD_FORWARD, 1));
      send_rx(0, pkt(e, e.addr, 100), t + 600, want_rx(VD_FORWARD, 0));
      send_rx(1, pkt(e2, e2.addr, 100), t + 1400, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
      wait_quiet(4);
    end
    #((1 + $urandom_range(3997)) * 1ps);
    rst_ring_n = 1'b1;
    ring_defaults_check();
    stall_known = 1'b0;
    snapshot_check("after a core reset inside a ring reset");

    // scan_mode bypasses the reset synchronisers: with both reset pins high it
    // must not reset either domain, so traffic carries on. Ready may fall when a
    // skid fills, but a core reset holds it low until its sweep ends, so no pipe
    // may see 100 low cycles in a row.
    traffic_start(80, 0);
    wait_cycles(50);
    scan_mode = 1'b1;
    begin
      int low [2];
      low = '{0, 0};
      for (int i = 0; i < 200; i++) begin
        @(core_tick);
        low[0] = rx0_ready ? 0 : low[0] + 1;
        low[1] = rx1_ready ? 0 : low[1] + 1;
        check(low[0] < 100 && low[1] < 100, "receive ready low for 100 cycles with scan_mode high and both reset pins high");
      end
    end
    scan_mode = 1'b0;
    wait_cycles(20);
    traffic_stop();
    wait_quiet(8);
    snapshot_check("after scan_mode was raised in traffic");
  endtask

  // TEST: RING
  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] held;
    bit v;
    bit [47:0] w;
    conn_t f;
    conn_t g;
    conn_t h;
    conn_t h2;
    conn_t e;
    int t;
    bit [7:0] unused_addresses [6];
    unused_addresses = '{8'h04, 8'h0F, 8'h1F, 8'h20, 8'h80, 8'hFF};
    watchdog_cycles = 20000;

    // registers
    ring_read(8'h00, value);
    ring_read(8'h01, value);
    ring_read(8'h03, value);
    ring_status(value);
    check(value[2:0] == 3'b000, $sformatf("STATUS reads 0x%08h at start", value));
    foreach (unused_addresses[i])
      ring_read(unused_addresses[i], value);
    ring_write(8'h05, 32'hDEAD_BEEF);
    ring_read(8'h05, value);
    ring_write(8'h00, 32'h1234_5678);
    ring_read(8'h00, value);
    ring_write(8'h01, 32'h0);

    // a write of EPOCH_PERIOD starts a configuration transfer, which is still
    // pending when STATUS is read right behind it
    config_settle();
    ring_stim.push_back('{valid: 1'b1, word: ring_word(2'd2, 6'h11, 8'h03, EPOCH_DEFAULT), id: 0});
    ring_status(value);
    check(value[1], "STATUS shows no pending transfer right after an EPOCH_PERIOD write");
    config_settle();
    ring_status(value);
    check(!value[1], "STATUS still shows a pending transfer after the crossing settled");
    set_epoch_period(32'h0000_1234);
    ring_read(8'h03, value);
    set_epoch_period(EPOCH_DEFAULT);

    // words of other nodes pass unchanged, with and without gaps
    for (int i = 0; i < 40; i++) begin
      if (i % 7 == 3)
        ring_stim.push_back('{valid: 1'b0, word: 48'd0, id: 0});
      else if (i % 9 == 4)
        ring_stim.push_back('{valid: 1'b1, word: {2'd3, 6'h11, 8'($urandom()), $urandom()}, id: 0});
      else if (i % 11 == 5)
        ring_stim.push_back('{valid: 1'b1, word: {2'd0, 6'h11, 8'($urandom()), $urandom()}, id: 0});
      else
        pass_words(1);
    end
    ring_send(ring_word(2'd1, 6'h12, 8'h00, 32'd0), v, w);

    // counters against the scoreboard, and the holding register between snapshots
    traffic_setup(12, 1'b0);
    traffic_run(250, 80, 60);
    wait_quiet(4);
    stall_known = 1'b0;
    snapshot_check("after traffic");
    ring_read(8'h10, held);
    traffic_run(100, 80, 60);
    wait_quiet(4);
    ring_read(8'h10, value);
    check(value == held, $sformatf("counter 0 changed from %0d to %0d without a snapshot request", held, value));
    ring_stim.push_back('{valid: 1'b1, word: ring_word(2'd2, 6'h11, 8'h01, 32'h2), id: 0});
    ring_stim.push_back('{valid: 1'b0, word: 48'd0, id: 0});
    ring_status(value);
    check(!value[0], "snapshot still valid right after a new snapshot request");
    snapshot_check("after more traffic");

    // EPOCH_PERIOD: refresh after one period, replacement after two and a half, nothing at zero
    set_epoch_period(512);
    sweep_and_wait();
    f = conn_on(fresh_path(), 0);
    g = conn_on(fresh_path(), 0);
    h = conn_on(fresh_path(), 0);
    h2 = conn_on(h.path, 1);
    t = cyc + 6;
    send_rx(0, pkt(f, f.addr, 100), t, want_rx(VD_FORWARD, 1));
    send_rx(1, pkt(g, g.addr, 100), t, want_rx(VD_FORWARD, 1));
    send_rx(0, pkt(h, h.addr, 100), t + 3, want_rx(VD_FORWARD, 1));
    for (int i = 1; i <= 12; i++)
      send_rx(1, pkt(g, g.addr, 100), t + 64 * i);
    send_rx(0, pkt(f, f.addr, 100), t + 768, want_rx(VD_FORWARD, 1));
    send_rx(0, pkt(h2, h2.addr, 100), t + 3 + 256, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
    send_rx(0, pkt(h2, h2.addr, 100), t + 3 + 1280, want_rx(VD_FORWARD, 1));
    wait_quiet(4);
    set_epoch_period(0);
    e = conn_on(fresh_path(), 0);
    t = cyc + 6;
    send_rx(0, pkt(e, e.addr, 100), t, want_rx(VD_FORWARD, 1));
    send_rx(0, pkt(e, e.addr, 100), t + 1400, want_rx(VD_FORWARD, 0));
    wait_quiet(4);
    snapshot_check("after the epoch cases");
    test_epoch_long();
  endtask

  // LONG COUNTS
  // Bit 22 of the epoch counter is first set in an epoch longer than 2^22 cycles, so the
  // ring run ends with one such epoch (about 4.2 million cycles). Bit 26 of a counter
  // needs 2^26 verdicts, over 67 million cycles, so +test=counter_long is no sign-off run
  // and runs under make long-mutants.
  localparam int LONG_EPOCH_PERIOD = 32'h0040_0001;
  localparam int LONG_HOLDS = 32'h0400_0000;

  task automatic test_epoch_long();
    conn_t f;
    int t;
    int verdicts_before;
    watchdog_cycles = cyc + LONG_EPOCH_PERIOD + 20000;
    set_epoch_period(LONG_EPOCH_PERIOD);
    sweep_and_wait();

    // opened in epoch 0, no refresh before the period ends, refresh after it
    f = conn_on(fresh_path(), 0);
    t = cyc + 6;
    verdicts_before = verdicts_checked;
    send_rx(0, pkt(f, f.addr, 100), t, want_rx(VD_FORWARD, 1));
    send_rx(0, pkt(f, f.addr, 100), t + LONG_EPOCH_PERIOD - 1000, want_rx(VD_FORWARD, 0));
    send_rx(0, pkt(f, f.addr, 100), t + LONG_EPOCH_PERIOD + 1000, want_rx(VD_FORWARD, 1));
    wait_until(t + LONG_EPOCH_PERIOD + 1000);
    wait_quiet(4);
    check(verdicts_checked == verdicts_before + 3,
          $sformatf("%0d verdicts in the long epoch, expected 3", verdicts_checked - verdicts_before));
    snapshot_check("after the long epoch");
  endtask

  // TEST: 2^26 HOLD VERDICTS ON PIPE 1
  task automatic test_counter_long();
    conn_t c [16];
    int sent;
    watchdog_cycles = cyc + LONG_HOLDS + 40000;
    set_epoch_period(0);
    sweep_and_wait();

    // sixteen PENDING paths, then a stream of held packets over them
    for (int i = 0; i < 16; i++) begin
      c[i] = conn_on(fresh_path(), 0);
      send_rx(1, pkt(c[i], c[i].old_addr, 100), 0, want_rx(VD_FORWARD, 1));
      send_rx(1, pkt(c[i], c[i].addr, 100), 0, want_rx(VD_HOLD, 1, 0, 1));
    end
    wait_quiet(4);
    sent = 0;
    while (sent < LONG_HOLDS) begin
      while (rx_stim_size(1) < 8 && sent < LONG_HOLDS) begin
        send_rx(1, pkt(c[sent % 16], c[sent % 16].addr, 100), 0, want_rx(VD_HOLD, 1));
        sent = sent + 1;
      end
      @(core_tick);
    end
    wait_quiet(4);
    check(count_m[5] > 32'(LONG_HOLDS), $sformatf("%0d HOLD verdicts on pipe 1, expected over 2^26", count_m[5]));
    snapshot_check("after 2^26 HOLD verdicts on pipe 1");
  endtask

  // TEST: RANDOM
  task automatic test_random();
    watchdog_cycles = 20000;

    // shared paths with vd_ready high, so that every commit cycle is known
    traffic_setup(20, 1'b0);
    rx_gap_pct[0] = 20;
    rx_gap_pct[1] = 30;
    traffic_run(700, 90, 60);
    wait_quiet(4);
    stall_known = 1'b0;
    snapshot_check("after shared random traffic");

    // a sweep in traffic
    traffic_start(80, 50);
    wait_cycles(50);
    sweep_and_wait();
    wait_cycles(100);
    traffic_stop();
    wait_quiet(4);

    // disjoint paths with random vd_ready
    traffic_setup(12, 1'b1);
    traffic_prime(TX, 400);
    vd_ready_pct[0] = 40 + $urandom_range(40);
    vd_ready_pct[1] = 20 + $urandom_range(60);
    traffic_run(600, 95, 80);
    vd_ready_pct[0] = 100;
    vd_ready_pct[1] = 100;
    rx_gap_pct[0] = 0;
    rx_gap_pct[1] = 0;
    wait_quiet(8);
    snapshot_check("after random traffic");
  endtask
