  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures = failures + 1;
    $display("BENCH FAIL %s: cycle %0d (%0t): %s", test_name, cyc, $time, message);
    $error("%s", message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // PIPE OBSERVATION STATE
  int vd_appear [2];
  bit vd_holding [2];
  bit [63:0] vd_held_word [2];
  int vd_last_out [2];
  int vd_last_lo [2];
  int latency_max = 0;
  int latency_min = NEVER;
  int latency_limit = 0;       // when nonzero, every verdict and grant must take exactly this many cycles
  bit [63:0] last_word [3];
  int last_latency [3];

  // Latencies by requester and transfer edge, kept while a test asks for them.
  typedef struct {
    int who;
    int t_xfer;
    int latency;
  } latency_t;
  latency_t latency_log [$];
  bit latency_logging = 1'b0;

  function automatic int latency_at(int who, int t_xfer);
    foreach (latency_log[i])
      if (latency_log[i].who == who && latency_log[i].t_xfer == t_xfer)
        return latency_log[i].latency;
    return -1;
  endfunction

  typedef struct {
    int t;
    int lane;
    bit [9:0] path;
  } rtt_t;
  rtt_t rtt_seen [$];

  function automatic int first_rtt(int lane);
    foreach (rtt_seen[i])
      if (rtt_seen[i].lane == lane)
        return i;
    return -1;
  endfunction

  function automatic void pipe_state_reset();
    for (int p = 0; p < 2; p++) begin
      vd_holding[p] = 1'b0;
      vd_last_out[p] = -NEVER;
      vd_last_lo[p] = -NEVER;
    end
  endfunction

  // REQUEST INTAKE
  function automatic void take_rx(int p, bit [383:0] desc, bit [7:0] want);
    req_t r;
    bit [31:0] c32;
    c32 = crc32c_of_cid(desc[383:224]);
    r.id = request_id;
    request_id = request_id + 1;
    r.who = p;
    r.t_xfer = cyc;
    r.gen = gen;
    r.path = path_of_hash(c32[15:0]);
    r.touches = 1'b1;
    r.ctag = c32[31:17];
    r.atag = atag_of(desc[223:80]);
    r.len3 = 16'(3 * int'(desc[15:2]));
    r.resp = desc[1];
    r.data = desc[79:16];
    r.len = desc[15:2];
    r.chal_valid = 1'b0;
    r.chal = '0;
    r.word = '0;
    r.cm_lo = 0;
    r.cm_hi = 0;
    r.t_out = 0;
    r.want = {5'd0, want};
    inflight.push_back(r);
  endfunction

  function automatic void take_tx(bit [9:0] path, bit [13:0] len, bit chal_valid, bit [63:0] chal, bit [2:0] want);
    req_t r;
    r.id = request_id;
    request_id = request_id + 1;
    r.who = TX;
    r.t_xfer = cyc;
    r.gen = gen;
    r.path = path;
    r.touches = (int'(path) < capacity);
    r.ctag = '0;
    r.atag = '0;
    r.len3 = '0;
    r.resp = 1'b0;
    r.data = '0;
    r.len = len;
    r.chal_valid = chal_valid;
    r.chal = chal;
    r.word = '0;
    r.cm_lo = 0;
    r.cm_hi = 0;
    r.t_out = 0;
    r.want = {10'd0, want};
    inflight.push_back(r);
  endfunction

  // OUTPUT INTAKE
  // A verdict that appears in the output register at sample edge A was committed at A-3 at
  // the latest. It was committed exactly then when the register was idle the cycle before,
  // or when the earliest possible commit cycle is A-3 as well.
  function automatic void take_verdict(int p, bit [63:0] word);
    req_t r;
    int lo;
    int hi;
    if (first_inflight(p) < 0) begin
      fail($sformatf("pipe %0d verdict without a descriptor: %s", p, word_text(p, word)));
      return;
    end
    r = inflight[first_inflight(p)];
    inflight.delete(first_inflight(p));
    r.word = word;
    r.t_out = cyc;
    lo = r.t_xfer + 6;
    if (vd_last_lo[p] + 1 > lo)
      lo = vd_last_lo[p] + 1;
    hi = vd_appear[p] - 3;
    if (hi < lo) begin
      fail($sformatf("pipe %0d verdict at cycle %0d is earlier than the pipeline allows for %s", p, cyc, req_text(r)));
      hi = lo;
    end
    if (vd_appear[p] > vd_last_out[p] + 1)
      lo = hi;
    r.cm_lo = lo;
    r.cm_hi = hi;
    vd_last_lo[p] = lo;
    vd_last_out[p] = cyc;
    if (cyc - r.t_xfer > latency_max)
      latency_max = cyc - r.t_xfer;
    if (cyc - r.t_xfer < latency_min)
      latency_min = cyc - r.t_xfer;
    if (latency_limit != 0 && cyc - r.t_xfer != latency_limit)
      fail($sformatf("pipe %0d latency %0d cycles, expected %0d without contention, for %s", p,
                     cyc - r.t_xfer, latency_limit, req_text(r)));
    last_word[p] = word;
    last_latency[p] = cyc - r.t_xfer;
    if (latency_logging)
      latency_log.push_back('{who: p, t_xfer: r.t_xfer, latency: cyc - r.t_xfer});
    if (r.want[7] && word[6:0] != r.want[6:0])
      fail($sformatf("pipe %0d verdict %s, the test expects verdict %0d with flags %b, for %s", p, word_text(p, word),
                     r.want[1:0], r.want[6:2], req_text(r)));
    pending.push_back(r);
  endfunction

  function automatic void take_grant(bit gnt, bit retry, bit [23:0] credit);
    req_t r;
    if (first_inflight(TX) < 0) begin
      fail($sformatf("grant without a transmit request: gnt %0d retry %0d credit %0d", gnt, retry, credit));
      return;
    end
    r = inflight[first_inflight(TX)];
    inflight.delete(first_inflight(TX));
    r.word = {38'd0, gnt, retry, credit};
    r.t_out = cyc;
    r.cm_lo = cyc - 4;
    r.cm_hi = cyc - 4;
    if (r.cm_lo < r.t_xfer + 5)
      fail($sformatf("grant at cycle %0d is earlier than the pipeline allows for %s", cyc, req_text(r)));
    if (latency_limit != 0 && cyc - r.t_xfer != latency_limit)
      fail($sformatf("transmit latency %0d cycles, expected %0d without contention, for %s", cyc - r.t_xfer,
                     latency_limit, req_text(r)));
    last_word[TX] = r.word;
    last_latency[TX] = cyc - r.t_xfer;
    if (latency_logging)
      latency_log.push_back('{who: TX, t_xfer: r.t_xfer, latency: cyc - r.t_xfer});
    if (r.want[2] && {gnt, retry} != r.want[1:0])
      fail($sformatf("grant %s, the test expects gnt %0d retry %0d, for %s", word_text(TX, r.word), r.want[1],
                     r.want[0], req_text(r)));
    pending.push_back(r);
  endfunction

  // ORDERING
  function automatic int lower_bound(req_t r);
    return r.t_xfer + ((r.who == TX) ? 5 : 6);
  endfunction

  function automatic int oldest_gen();
    int g;
    g = NEVER;
    foreach (pending[i])
      if (pending[i].gen < g)
        g = pending[i].gen;
    foreach (inflight[i])
      if (inflight[i].gen < g)
        g = inflight[i].gen;
    return g;
  endfunction

  // 0: wait, 1: apply now (members filled), 2: the order cannot be found from the ports
  function automatic int gather(int w, output req_t members [$]);
    req_t x;
    x = pending[first_pending(w)];
    members = {};
    members.push_back(x);
    if (!x.touches)
      return 1;
    for (int o = 0; o < 3; o++) begin
      int rank;
      if (o == w)
        continue;
      rank = -1;
      foreach (pending[i]) begin
        req_t y;
        y = pending[i];
        if (y.who != o)
          continue;
        rank = rank + 1;
        if (y.gen != x.gen || !y.touches || y.path != x.path)
          continue;
        if (y.cm_hi < x.cm_lo)
          return 0;
        if (y.cm_lo > x.cm_hi)
          break;
        if (x.cm_lo == x.cm_hi && y.cm_lo == y.cm_hi && x.cm_lo == y.cm_lo) begin
          if (rank != 0)
            return 0;
          members.push_back(y);
          break;
        end
        fail($sformatf("order of two requests on path %0d cannot be fixed from the ports: %s and %s",
                       x.path, req_text(x), req_text(y)));
        return 2;
      end
      foreach (inflight[i]) begin
        req_t y;
        y = inflight[i];
        if (y.who == o && y.gen == x.gen && y.touches && y.path == x.path && lower_bound(y) <= x.cm_hi)
          return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit [1:0] order_options(req_t members [$], int c_lo, int c_hi);
    bit has_tx;
    bit [9:0] path;
    has_tx = 1'b0;
    foreach (members[i])
      if (members[i].who == TX) begin
        has_tx = 1'b1;
        path = members[i].path;
      end
    if (!has_tx || members.size() == 1)
      return 2'b01;
    if (c_lo <= pri_fuzzy_until)
      return 2'b11;
    if (pri_valid && pri_path == path) begin
      if (c_hi - pri_set <= 60)
        return 2'b10;
      if (c_lo - pri_set >= 68)
        return 2'b01;
      return 2'b11;
    end
    return 2'b01;
  endfunction

  function automatic void pri_update(req_t r, bit [63:0] w);
    int c;
    c = r.cm_lo;
    if (!r.touches)
      return;
    if (w[24]) begin
      if (pri_valid && c - pri_set < 60) begin
        if (pri_path == r.path)
          pri_set = c;
      end else if (!pri_valid || c - pri_set >= 68) begin
        pri_valid = 1'b1;
        pri_path = r.path;
        pri_set = c;
      end else begin
        pri_valid = 1'b1;
        pri_path = r.path;
        pri_set = c;
        pri_fuzzy_until = c + 68;
      end
    end else if (pri_valid && pri_path == r.path) begin
      pri_valid = 1'b0;
    end
  endfunction

  function automatic void match_rtt(req_t r, bit expected);
    int p;
    int k;
    p = r.who;
    k = first_rtt(p);
    if (expected) begin
      if (k < 0) begin
        fail($sformatf("no RTT-reset event on lane %0d for validated %s", p, req_text(r)));
        return;
      end
      if (rtt_seen[k].path != r.path || rtt_seen[k].t - 2 < r.cm_lo || rtt_seen[k].t - 2 > r.cm_hi)
        fail($sformatf("RTT-reset event on lane %0d at cycle %0d path %0d does not match validated %s (expected at cycle %0d..%0d)",
                       p, rtt_seen[k].t, rtt_seen[k].path, req_text(r), r.cm_lo + 2, r.cm_hi + 2));
      rtt_seen.delete(k);
      k = first_rtt(p);
    end
    if (k >= 0 && rtt_seen[k].t - 2 < r.cm_lo)
      fail($sformatf("RTT-reset event on lane %0d at cycle %0d path %0d without a validated verdict", p,
                     rtt_seen[k].t, rtt_seen[k].path));
  endfunction

  int debug_path = -1;
  int verdicts_checked = 0;
  int grants_checked = 0;
  int epoch_fixed = 0;         // epoch-dependent receive outcomes the model knew in advance
  int epoch_narrowed = 0;      // resolved by the verdict, which narrowed the epoch phase
  int epoch_open = 0;          // resolved by the verdict with no phase information

  function automatic void apply_members(req_t members [$]);
    entry_t e;
    bit [9:0] path;
    int c_lo;
    int c_hi;
    bit [3:0] steps;
    bit [1:0] orders;
    bit found;
    bit [3:0] agreeing;
    result_t chosen [$];
    entry_t chosen_next;
    int chosen_writer;
    int first_step;
    bit first_order;
    path = members[0].path;
    c_lo = members[0].cm_lo;
    c_hi = members[0].cm_hi;
    e = members[0].touches ? table_m[path] : table_m[0];
    steps = (e.state == ST_FREE) ? 4'b0001 : epoch_steps(e, c_lo, c_hi);
    orders = order_options(members, c_lo, c_hi);
    found = 1'b0;
    agreeing = 4'b0000;
    first_step = -1;
    first_order = 1'b0;
    for (int o = 0; o < 2; o++) begin
      if (!orders[o])
        continue;
      for (int d = 0; d < 4; d++) begin
        result_t results [$];
        entry_t next;
        int writer;
        bit same;
        if (!steps[d])
          continue;
        if (first_step < 0) begin
          first_step = d;
          first_order = o[0];
        end
        eval_group(e, members, o[0], d, c_lo, c_hi, results, next, writer);
        same = 1'b1;
        foreach (members[i])
          if (results[i].word != members[i].word)
            same = 1'b0;
        if (same) begin
          agreeing[d] = 1'b1;
          if (!found) begin
            found = 1'b1;
            chosen = results;
            chosen_next = next;
            chosen_writer = writer;
          end
        end
      end
      if (found)
        break;
    end
    if (!found) begin
      result_t results [$];
      entry_t next;
      int writer;
      eval_group(e, members, first_order, first_step, c_lo, c_hi, results, next, writer);
      foreach (members[i])
        if (results[i].word != members[i].word)
          fail($sformatf("%s output at cycle %0d differs on %s against entry %s: expected %s, seen %s",
                         who_name(members[i].who), members[i].t_out, req_text(members[i]), entry_text(e),
                         word_text(members[i].who, results[i].word), word_text(members[i].who, members[i].word)));
      chosen = results;
      chosen_next = next;
      chosen_writer = writer;
    end else if (c_lo == c_hi && steps != agreeing) begin
      epoch_narrow(e, c_lo, agreeing);
    end
    if (e.state != ST_FREE && members[0].who != TX) begin
      if ($countones(steps) == 1 || steps == 4'b0011 || steps == 4'b1100)
        epoch_fixed = epoch_fixed + 1;
      else if (found && steps != agreeing && c_lo == c_hi && e.stamp_seg >= 0 && e.stamp_seg == segment_of(c_lo))
        epoch_narrowed = epoch_narrowed + 1;
      else
        epoch_open = epoch_open + 1;
    end
    if (members[0].touches) begin
      table_m[path] = chosen_next;
      if (chosen_writer >= 0 && chosen[chosen_writer].token_write)
        token_m[path] = members[chosen_writer].chal;
    end
    if (int'(path) == debug_path && members[0].touches)
      foreach (members[i])
        $display("path %0d: %s against %s gives %s, entry now %s", path, req_text(members[i]), entry_text(e),
                 word_text(members[i].who, members[i].word), entry_text(chosen_next));
    foreach (members[i]) begin
      if (members[i].who == TX)
        grants_checked = grants_checked + 1;
      else
        verdicts_checked = verdicts_checked + 1;
      count_result(members[i], members[i].word);
      if (members[i].who == TX)
        pri_update(members[i], members[i].word);
      else
        match_rtt(members[i], chosen[i].rtt);
    end
  endfunction

  task automatic apply_events();
    bit progress;
    progress = 1'b1;
    while (progress) begin
      progress = 1'b0;
      if (boundaries.size() > 0 && oldest_gen() >= boundaries[0].gen) begin
        if (debug_path >= 0)
          $display("cycle %0d: table cleared by a %s", cyc, boundaries[0].reset ? "core reset" : "sweep");
        model_clear_table();
        if (boundaries[0].reset) begin
          model_clear_counts();
          rtt_seen = {};
        end
        model_gen = boundaries[0].gen;
        void'(boundaries.pop_front());
        progress = 1'b1;
        continue;
      end
      for (int w = 0; w < 3; w++) begin
        req_t members [$];
        int verdict;
        if (first_pending(w) < 0 || pending[first_pending(w)].gen != model_gen)
          continue;
        verdict = gather(w, members);
        if (verdict == 0)
          continue;
        apply_members(members);
        foreach (members[i])
          pending.delete(first_pending(members[i].who));
        progress = 1'b1;
      end
    end
  endtask

  function automatic bit scoreboard_idle();
    return pending.size() == 0 && inflight.size() == 0 && boundaries.size() == 0;
  endfunction

  // Outputs that a core reset may still let out, and the requests that it drops.
  function automatic void core_reset_flush();
    inflight = {};
    pipe_state_reset();
    gen = gen + 1;
    boundaries.push_back('{gen: gen, reset: 1'b1});
  endfunction

  function automatic void sweep_boundary();
    gen = gen + 1;
    boundaries.push_back('{gen: gen, reset: 1'b0});
  endfunction
