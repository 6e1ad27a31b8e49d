  // ENCODINGS
  localparam bit [2:0] ST_FREE = 3'd0;
  localparam bit [2:0] ST_BOUND = 3'd1;
  localparam bit [2:0] ST_PENDING = 3'd2;
  localparam bit [2:0] ST_CHALLENGED = 3'd3;
  localparam bit [2:0] ST_VALIDATED = 3'd4;
  localparam bit [1:0] VD_FORWARD = 2'd0;
  localparam bit [1:0] VD_HOLD = 2'd1;
  localparam bit [1:0] VD_DROP = 2'd2;
  localparam bit [1:0] VD_RETRY = 2'd3;
  localparam int PIPE0 = 0;
  localparam int PIPE1 = 1;
  localparam int TX = 2;
  localparam bit [31:0] EPOCH_DEFAULT = 32'h0010_0000;
  localparam int NEVER = 32'h3FFF_FFFF;

  // REQUESTS
  typedef struct {
    int        id;
    int        who;
    int        t_xfer;
    int        gen;
    bit [9:0]  path;
    bit        touches;        // reads and may write an entry
    bit [14:0] ctag;
    bit [11:0] atag;
    bit [15:0] len3;
    bit        resp;
    bit [63:0] data;
    bit [13:0] len;
    bit        chal_valid;
    bit [63:0] chal;
    bit [63:0] word;           // verdict word, or {gnt, retry, credit} for transmit
    int        cm_lo;
    int        cm_hi;
    int        t_out;
    bit [14:0] want;           // expectation of the test itself, see send_rx and send_tx
  } req_t;

  typedef struct {
    bit [14:0] ctag;
    bit [11:0] atag;
    bit [7:0]  version;
    bit [2:0]  state;
    bit [23:0] credit;
    int        stamp_lo;
    int        stamp_hi;
    int        stamp_seg;      // -1 when the epoch written is not known
  } entry_t;

  typedef struct {
    bit [63:0] word;
    bit        commit;
    bit        contend;
    entry_t    next;
    bit        token_write;
    bit        rtt;
  } result_t;

  // Version 5.046 of the simulator loses pushes made through an unpacked array of queues in a
  // subroutine, so every requester shares one queue and is picked out by req_t.who.
  req_t inflight [$];          // transferred, no verdict or grant seen yet
  req_t pending [$];           // verdict or grant seen, not yet applied to the model

  function automatic int first_inflight(int w);
    foreach (inflight[i])
      if (inflight[i].who == w)
        return i;
    return -1;
  endfunction

  function automatic int first_pending(int w);
    foreach (pending[i])
      if (pending[i].who == w)
        return i;
    return -1;
  endfunction
  int request_id = 0;
  int gen = 0;                 // sweeps and resets seen at the ports
  int model_gen = 0;           // sweeps and resets applied to the model

  typedef struct {
    int gen;
    bit reset;
  } boundary_t;
  boundary_t boundaries [$];

  // MODEL STATE
  entry_t table_m [1024];
  bit [63:0] token_m [1024];
  bit [31:0] count_m [15];
  bit stall_known = 1'b1;
  int stall_expected = 0;
  bit pri_valid = 1'b0;
  bit [9:0] pri_path = '0;
  int pri_set = 0;
  int pri_fuzzy_until = -1;

  // EPOCH SEGMENTS
  // The epoch counter phase is not visible at the ports. Each segment keeps the set of
  // counter start cycles that agree with every verdict seen so far.
  typedef struct {
    int          from;
    bit          known;
    int          period;       // 0 when the epoch holds for the rest of the run
    int          t0_base;
    bit [1023:0] cand;
  } segment_t;
  segment_t segments [$];

  // A period that the run can't reach holds the epoch.
  function automatic bit epoch_holds(bit [31:0] period);
    return period == 0 || period > 32'(watchdog_cycles);
  endfunction

  function automatic void segment_open(int from, bit known, int period, int t0_lo, int t0_hi);
    segment_t s;
    s.from = from;
    s.known = known;
    s.period = epoch_holds(32'(period)) ? 0 : period;
    if (t0_hi - t0_lo > 1023) begin
      t0_lo = t0_hi - 1023;
      if (s.period != 0)
        s.known = 0;
    end
    s.t0_base = t0_lo;
    s.cand = '0;
    for (int k = 0; k <= t0_hi - t0_lo; k++)
      s.cand[k] = 1'b1;
    segments.push_back(s);
  endfunction

  function automatic int segment_of(int t);
    int found;
    found = -1;
    foreach (segments[i])
      if (segments[i].from <= t)
        found = i;
    return found;
  endfunction

  function automatic int epoch_at(int t, int t0, int period);
    if (period == 0 || t < t0)
      return 0;
    return (t - t0) / period;
  endfunction

  // Bit d of the result is set when (epoch at the commit - epoch of the entry) mod 4 can be d.
  function automatic bit [3:0] epoch_steps(entry_t e, int c_lo, int c_hi);
    int seg;
    bit [3:0] mask;
    seg = segment_of(c_lo);
    if (e.stamp_seg < 0 || seg < 0 || segment_of(c_hi) != seg || e.stamp_seg != seg || !segments[seg].known)
      return 4'hF;
    if (segments[seg].period == 0)
      return 4'b0001;
    mask = 4'b0000;
    for (int k = 0; k < 1024; k++) begin
      if (segments[seg].cand[k]) begin
        int t0;
        int lo;
        int hi;
        t0 = segments[seg].t0_base + k;
        lo = epoch_at(c_lo, t0, segments[seg].period) - epoch_at(e.stamp_hi, t0, segments[seg].period);
        hi = epoch_at(c_hi, t0, segments[seg].period) - epoch_at(e.stamp_lo, t0, segments[seg].period);
        if (hi - lo >= 3)
          return 4'hF;
        for (int d = lo; d <= hi; d++)
          mask[d & 3] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic void epoch_narrow(entry_t e, int c, bit [3:0] allowed);
    int seg;
    seg = segment_of(c);
    if (e.stamp_seg < 0 || e.stamp_seg != seg || e.stamp_lo != e.stamp_hi || !segments[seg].known || segments[seg].period == 0)
      return;
    for (int k = 0; k < 1024; k++) begin
      if (segments[seg].cand[k]) begin
        int t0;
        int d;
        t0 = segments[seg].t0_base + k;
        d = epoch_at(c, t0, segments[seg].period) - epoch_at(e.stamp_lo, t0, segments[seg].period);
        if (!allowed[d & 3])
          segments[seg].cand[k] = 1'b0;
      end
    end
  endfunction

  function automatic void stamp(ref entry_t e, int c_lo, int c_hi);
    int seg;
    seg = segment_of(c_lo);
    e.stamp_lo = c_lo;
    e.stamp_hi = c_hi;
    e.stamp_seg = (seg >= 0 && seg == segment_of(c_hi) && segments[seg].known) ? seg : -1;
  endfunction

  // RULES
  function automatic bit [63:0] verdict_word(bit [1:0] verdict, bit [4:0] flags, entry_t e,
                                             bit [9:0] path, bit [11:0] atag);
    return {e.credit, atag, path, e.version, e.state, flags, verdict};
  endfunction

  function automatic bit [23:0] add_credit(bit [23:0] credit, bit [15:0] amount);
    bit [24:0] sum;
    sum = {1'b0, credit} + 25'(amount);
    return sum[24] ? 24'hFF_FFFF : sum[23:0];
  endfunction

  // step: epoch advance since the entry was last stamped, mod 4
  function automatic result_t eval_rx(entry_t e, req_t r, int step, bit [63:0] token);
    result_t res;
    bit [2:0] s;
    bit fresh;
    bit [1:0] verdict;
    bit [4:0] flags;        // committed, validated, opened, other_address, untracked
    s = (e.state > ST_VALIDATED) ? ST_FREE : e.state;
    fresh = (step == 0 || step == 1);
    res.next = e;
    res.commit = 1'b0;
    res.token_write = 1'b0;
    res.rtt = 1'b0;
    verdict = VD_FORWARD;
    flags = 5'b00000;
    if (s == ST_FREE || (r.ctag != e.ctag && !fresh)) begin
      res.next.ctag = r.ctag;
      res.next.atag = r.atag;
      res.next.state = ST_BOUND;
      res.next.credit = 24'd0;
      res.commit = 1'b1;
    end else if (r.ctag != e.ctag) begin
      flags[0] = 1'b1;
    end else if (r.atag == e.atag) begin
      if (s == ST_BOUND || s == ST_VALIDATED) begin
        res.commit = (step != 0);
      end else begin
        res.next.credit = add_credit(e.credit, r.len3);
        res.commit = 1'b1;
        if (r.resp && s == ST_CHALLENGED && r.data == token) begin
          res.next.state = ST_VALIDATED;
          res.rtt = 1'b1;
          flags[3] = 1'b1;
        end else if (r.resp) begin
          verdict = VD_DROP;
        end else begin
          verdict = VD_HOLD;
        end
      end
    end else if (s == ST_BOUND || s == ST_VALIDATED || !fresh) begin
      res.next.atag = r.atag;
      res.next.state = ST_PENDING;
      res.next.credit = 24'(r.len3);
      res.commit = 1'b1;
      verdict = VD_HOLD;
      flags[2] = 1'b1;
    end else begin
      flags[1] = 1'b1;
    end
    if (res.commit) begin
      res.next.version = e.version + 8'd1;
      flags[4] = 1'b1;
    end
    res.contend = res.commit;
    res.word = verdict_word(verdict, flags, res.commit ? res.next : e, r.path, r.atag);
    return res;
  endfunction

  function automatic result_t eval_tx(entry_t e, req_t r);
    result_t res;
    res.next = e;
    res.commit = 1'b0;
    res.contend = 1'b0;
    res.token_write = 1'b0;
    res.rtt = 1'b0;
    if (!r.touches) begin
      res.word = {38'd0, 1'b0, 1'b0, 24'd0};
      return res;
    end
    if (e.state == ST_PENDING || e.state == ST_CHALLENGED) begin
      res.contend = 1'b1;
      if (e.credit >= 24'(r.len)) begin
        res.next.credit = e.credit - 24'(r.len);
        res.next.version = e.version + 8'd1;
        if (r.chal_valid) begin
          res.next.state = ST_CHALLENGED;
          res.token_write = 1'b1;
        end
        res.commit = 1'b1;
        res.word = {38'd0, 1'b1, 1'b0, res.next.credit};
      end else begin
        res.word = {38'd0, 1'b0, 1'b0, e.credit};
      end
    end else begin
      res.word = {38'd0, 1'b1, 1'b0, e.credit};
    end
    return res;
  endfunction

  function automatic bit [63:0] retry_word(entry_t e, req_t r);
    if (r.who == TX)
      return {38'd0, 1'b0, 1'b1, e.credit};
    return verdict_word(VD_RETRY, 5'b00000, e, r.path, r.atag);
  endfunction

  // MERGED COMMITS
  // The second revision is built with MERGE_REVISION defined. The same stimulus then expects
  // pipe 1 to join pipe 0's commit where the base revision expects RETRY. The third revision
  // (FIX_REVISION) keeps the merge and counts other-address verdicts in counter 14.
`ifdef FIX_REVISION
  localparam bit fix_revision = 1'b1;
`else
  localparam bit fix_revision = 1'b0;
`endif

`ifdef MERGE_REVISION
  localparam bit merge_revision = 1'b1;
`else
  localparam bit merge_revision = fix_revision;
`endif

  localparam int L3_SUM_16_BITS = 65535;   // largest L3 sum of a pair that fits in 16 bits

  function automatic bit same_tags(req_t first, req_t second);
    return first.who == PIPE0 && second.who == PIPE1 && first.ctag == second.ctag && first.atag == second.atag;
  endfunction

  function automatic int pair_len3(req_t first, req_t second);
    return int'(first.len3) + int'(second.len3);
  endfunction

  // Only R4 without validation, R5 and R7 leave the entry PENDING or CHALLENGED. After R1,
  // R3 or a validation pipe 1 keeps its RETRY.
  function automatic bit merge_base(entry_t written);
    return written.state == ST_PENDING || written.state == ST_CHALLENGED;
  endfunction

  // Pipe 1 is applied to the entry as pipe 0 left it, in the current epoch, and the version
  // advances only once.
  function automatic result_t merge_second(entry_t written, req_t second, output entry_t merged);
    result_t r;
    r = eval_rx(written, second, 0, token_m[second.path]);
    merged = written;
    if (r.commit) begin
      merged = r.next;
      merged.version = written.version;
    end
    r.word = verdict_word(r.word[1:0], r.word[6:2], merged, second.path, second.atag);
    r.commit = 1'b0;
    return r;
  endfunction

  // Requests of one CM cycle on one path, in the order of the same-cycle rule.
  function automatic void eval_group(entry_t e, req_t members [$], bit tx_first, int step, int c_lo, int c_hi,
                                     output result_t results [$], output entry_t next, output int writer);
    int order [$];
    bit committed;
    results = {};
    for (int i = 0; i < members.size(); i++) begin
      result_t empty;
      empty = '{word: 64'd0, commit: 1'b0, contend: 1'b0, next: e, token_write: 1'b0, rtt: 1'b0};
      results.push_back(empty);
    end
    for (int w = 0; w < 3; w++)
      for (int i = 0; i < members.size(); i++)
        if (members[i].who == w)
          order.push_back(i);
    if (tx_first) begin
      for (int i = 0; i < order.size(); i++)
        if (members[order[i]].who == TX) begin
          int t;
          t = order[i];
          order.delete(i);
          order.push_front(t);
          break;
        end
    end
    next = e;
    writer = -1;
    committed = 1'b0;
    foreach (order[k]) begin
      int i;
      result_t r;
      i = order[k];
      if (members[i].who == TX)
        r = eval_tx(e, members[i]);
      else
        r = eval_rx(e, members[i], step, token_m[members[i].path]);
      if (r.contend && committed && merge_revision && same_tags(members[writer], members[i]) && merge_base(next)) begin
        entry_t merged;
        r = merge_second(next, members[i], merged);
        r.contend = 1'b1;
        next = merged;
      end else if (r.contend && committed) begin
        r.word = retry_word(e, members[i]);
        r.commit = 1'b0;
        r.token_write = 1'b0;
        r.rtt = 1'b0;
      end else if (r.commit && !committed) begin
        committed = 1'b1;
        next = r.next;
        writer = i;
        if (members[i].who != TX)
          stamp(next, c_lo, c_hi);
      end
      results[i] = r;
    end
    pairing_note(e, members, results, writer, tx_first);
  endfunction

  // SAME-PATH PAIRINGS
  // Every group with both pipes on one path is sorted into the pairings below, whichever
  // revision runs. The labels of the evaluation that agrees with the ports are kept by the
  // id of the pipe 1 request and tallied when that request is applied.
  localparam int PAIRINGS = 37;
  localparam int PAIR_CHALLENGED = 0;      // R4, 3 x 3 by kind: data, matching response, wrong response
  localparam int PAIR_PENDING = 9;         // R4, 2 x 2 by kind: data, response
  localparam int PAIR_REFRESH_BOUND = 13;
  localparam int PAIR_REFRESH_VALIDATED = 14;
  localparam int PAIR_INSTALL_FREE = 15;
  localparam int PAIR_INSTALL_STALE = 16;
  localparam int PAIR_OPEN_BOUND = 17;
  localparam int PAIR_OPEN_VALIDATED = 18;
  localparam int PAIR_OPEN_STALE = 19;
  localparam int PAIR_OPEN_RESPONSE = 20;
  localparam int PAIR_TX_BEHIND = 21;
  localparam int PAIR_TX_AHEAD_DENIED = 22;
  localparam int PAIR_SUM_SATURATES = 23;
  localparam int PAIR_SATURATED = 24;
  localparam int PAIR_ZERO_CREDIT = 25;
  localparam int PAIR_AFTER_RACE = 26;
  localparam int PAIR_AFTER_MERGE = 27;
  localparam int PAIR_TX_AHEAD_COMMITS = 28;
  localparam int PAIR_CTAG_DIFFERS = 29;
  localparam int PAIR_ATAG_DIFFERS = 30;
  localparam int PAIR_NO_COMMIT = 31;
  localparam int PAIR_R4_AT_LIMIT = 32;
  localparam int PAIR_OPEN_AT_LIMIT = 33;
  localparam int PAIR_R4_JUST_ABOVE = 34;
  localparam int PAIR_OPEN_JUST_ABOVE = 35;
  localparam int PAIR_ABOVE_LIMIT = 36;
  localparam bit [63:0] MERGE_RULES = 64'h0000_0000_000E_1FC7;   // rules under which pipe 1 merges

  int pairing_count [PAIRINGS] = '{default: 0};
  bit [63:0] pairing_stash [int];
  bit pairing_agreed [int];
  int race_at [1024] = '{default: -NEVER};       // latest CM cycle with a retry on the path
  int race_before [1024] = '{default: -NEVER};   // the one before it
  int merge_at [1024] = '{default: -NEVER};
  int merge_groups = 0;                          // groups that meet the merge condition
  int merges_seen = 0;                           // of those, groups where pipe 1 did not retry

  function automatic string pairing_name(int k);
    string kinds3 [3];
    string kinds2 [2];
    kinds3 = '{"data", "matching response", "wrong response"};
    kinds2 = '{"data", "response"};
    if (k < PAIR_PENDING && MERGE_RULES[k])
      return $sformatf("merge under R4 on CHALLENGED, %s + %s", kinds3[k / 3], kinds3[k % 3]);
    if (k < PAIR_PENDING)
      return $sformatf("no merge under R4 on CHALLENGED, %s + %s", kinds3[k / 3], kinds3[k % 3]);
    if (k < PAIR_REFRESH_BOUND)
      return $sformatf("merge under R4 on PENDING, %s + %s", kinds2[(k - PAIR_PENDING) / 2],
                       kinds2[(k - PAIR_PENDING) % 2]);
    case (k)
      PAIR_REFRESH_BOUND: return "no merge under R3, BOUND in an old epoch";
      PAIR_REFRESH_VALIDATED: return "no merge under R3, VALIDATED in an old epoch";
      PAIR_INSTALL_FREE: return "no merge under R1, FREE entry";
      PAIR_INSTALL_STALE: return "no merge under R1, stale entry of another connection";
      PAIR_OPEN_BOUND: return "merge under R5 on BOUND";
      PAIR_OPEN_VALIDATED: return "merge under R5 on VALIDATED";
      PAIR_OPEN_STALE: return "merge under R7";
      PAIR_OPEN_RESPONSE: return "merge at a new address, pipe 1 a response";
      PAIR_TX_BEHIND: return "merge, transmit behind it retries";
      PAIR_TX_AHEAD_DENIED: return "merge, transmit ahead of it denied";
      PAIR_SUM_SATURATES: return "merge, credit saturates only with pipe 1's share";
      PAIR_SATURATED: return "merge, credit already saturated";
      PAIR_ZERO_CREDIT: return "merge, credit exhausted before it";
      PAIR_AFTER_RACE: return "merge, one cycle after a race on the path";
      PAIR_AFTER_MERGE: return "merge, one cycle after a merge on the path";
      PAIR_TX_AHEAD_COMMITS: return "no merge, transmit ahead commits";
      PAIR_CTAG_DIFFERS: return "no merge, connection tags differ";
      PAIR_ATAG_DIFFERS: return "no merge, address tags differ";
      PAIR_R4_AT_LIMIT: return "merge under R4, L3 sum exactly 65,535";
      PAIR_OPEN_AT_LIMIT: return "merge at a new address, L3 sum exactly 65,535";
      PAIR_R4_JUST_ABOVE: return "merge under R4, L3 sum 65,538";
      PAIR_OPEN_JUST_ABOVE: return "merge at a new address, L3 sum 65,538";
      PAIR_ABOVE_LIMIT: return "merge, L3 sum above 65,535";
      default: return "no merge, pipe 0 does not commit";
    endcase
  endfunction

  function automatic int response_kind(entry_t e, req_t r);
    if (!r.resp)
      return 0;
    if (e.state != ST_CHALLENGED)
      return 1;
    return (r.data == token_m[r.path]) ? 1 : 2;
  endfunction

  // Both pipes carry the same tags, so pipe 0's rule on E names the pairing.
  function automatic int merge_rule(entry_t e, req_t p0);
    bit [2:0] s;
    s = (e.state > ST_VALIDATED) ? ST_FREE : e.state;
    if (s == ST_FREE)
      return PAIR_INSTALL_FREE;
    if (p0.ctag != e.ctag)
      return PAIR_INSTALL_STALE;
    if (p0.atag == e.atag && s == ST_CHALLENGED)
      return PAIR_CHALLENGED;
    if (p0.atag == e.atag && s == ST_PENDING)
      return PAIR_PENDING;
    if (p0.atag == e.atag)
      return (s == ST_BOUND) ? PAIR_REFRESH_BOUND : PAIR_REFRESH_VALIDATED;
    if (s == ST_BOUND)
      return PAIR_OPEN_BOUND;
    return (s == ST_VALIDATED) ? PAIR_OPEN_VALIDATED : PAIR_OPEN_STALE;
  endfunction

  function automatic bit [63:0] pairing_labels(entry_t e, req_t p0, req_t p1, bit p0_writes, bit p1_contends,
                                               bit tx_in, bit tx_first, bit tx_writes, bit tx_contends,
                                               bit tx_retried, bit both_contend);
    bit [63:0] labels;
    int rule;
    bit open;
    bit [24:0] first_sum;
    bit [25:0] sum;
    labels = '0;
    if (same_tags(p0, p1) && p0_writes && p1_contends) begin
      rule = merge_rule(e, p0);
      if (rule == PAIR_CHALLENGED)
        rule = PAIR_CHALLENGED + 3 * response_kind(e, p0) + response_kind(e, p1);
      else if (rule == PAIR_PENDING)
        rule = PAIR_PENDING + 2 * response_kind(e, p0) + response_kind(e, p1);
      open = (rule == PAIR_OPEN_BOUND || rule == PAIR_OPEN_VALIDATED || rule == PAIR_OPEN_STALE);
      labels[rule] = 1'b1;
      if (!MERGE_RULES[rule])
        return labels;
      // Every L3 is a multiple of 3, so 65,538 is the smallest sum that needs a seventeenth bit.
      if (pair_len3(p0, p1) > L3_SUM_16_BITS)
        labels[PAIR_ABOVE_LIMIT] = 1'b1;
      if (pair_len3(p0, p1) == L3_SUM_16_BITS + 3)
        labels[open ? PAIR_OPEN_JUST_ABOVE : PAIR_R4_JUST_ABOVE] = 1'b1;
      if (pair_len3(p0, p1) == L3_SUM_16_BITS)
        labels[open ? PAIR_OPEN_AT_LIMIT : PAIR_R4_AT_LIMIT] = 1'b1;
      if (open && p1.resp)
        labels[PAIR_OPEN_RESPONSE] = 1'b1;
      if (tx_in && !tx_first && tx_retried)
        labels[PAIR_TX_BEHIND] = 1'b1;
      if (tx_in && tx_first && tx_contends)
        labels[PAIR_TX_AHEAD_DENIED] = 1'b1;
      if (rule < PAIR_REFRESH_BOUND) begin
        first_sum = {1'b0, e.credit} + 25'(p0.len3);
        sum = {1'b0, first_sum} + 26'(p1.len3);
        if (e.credit == 24'hFF_FFFF)
          labels[PAIR_SATURATED] = 1'b1;
        else if (first_sum <= 25'hFF_FFFF && sum > 26'hFF_FFFF)
          labels[PAIR_SUM_SATURATES] = 1'b1;
        if (e.credit == 24'd0)
          labels[PAIR_ZERO_CREDIT] = 1'b1;
      end
    end else if (same_tags(p0, p1) && tx_first && tx_writes && both_contend) begin
      labels[PAIR_TX_AHEAD_COMMITS] = 1'b1;
    end else if (p0.ctag != p1.ctag) begin
      labels[PAIR_CTAG_DIFFERS] = 1'b1;
    end else if (p0.atag != p1.atag) begin
      labels[PAIR_ATAG_DIFFERS] = 1'b1;
    end else if (!p0_writes) begin
      labels[PAIR_NO_COMMIT] = 1'b1;
    end
    return labels;
  endfunction

  function automatic void pairing_note(entry_t e, req_t members [$], result_t results [$], int writer, bit tx_first);
    int i0;
    int i1;
    int it;
    int id;
    bit agreed;
    i0 = -1;
    i1 = -1;
    it = -1;
    agreed = 1'b1;
    foreach (members[i]) begin
      if (members[i].who == PIPE0)
        i0 = i;
      else if (members[i].who == PIPE1)
        i1 = i;
      else
        it = i;
      if (results[i].word != members[i].word)
        agreed = 1'b0;
    end
    if (i0 < 0 || i1 < 0)
      return;
    id = members[i1].id;
    if (pairing_stash.exists(id) && (pairing_agreed[id] || !agreed))
      return;
    pairing_agreed[id] = agreed;
    pairing_stash[id] = pairing_labels(e, members[i0], members[i1], writer == i0, results[i1].contend, it >= 0,
                                       tx_first, it >= 0 && writer == it, it >= 0 && results[it].contend,
                                       it >= 0 && results[it].word[24], results[i0].contend && results[i1].contend);
  endfunction

  // Called once for each applied request, with the word seen at the port.
  function automatic void pairing_tally(req_t r, bit [63:0] w);
    bit [63:0] labels;
    bit retried;
    retried = (r.who == TX) ? w[24] : (w[1:0] == VD_RETRY);
    if (r.who == PIPE1 && pairing_stash.exists(r.id)) begin
      labels = pairing_stash[r.id];
      pairing_stash.delete(r.id);
      pairing_agreed.delete(r.id);
      if ((labels & MERGE_RULES) != 0) begin
        if (race_at[r.path] == r.cm_lo - 1 || (race_at[r.path] == r.cm_lo && race_before[r.path] == r.cm_lo - 1))
          labels[PAIR_AFTER_RACE] = 1'b1;
        if (merge_at[r.path] == r.cm_lo - 1)
          labels[PAIR_AFTER_MERGE] = 1'b1;
        merge_at[r.path] = r.cm_lo;
        merge_groups = merge_groups + 1;
        if (!retried)
          merges_seen = merges_seen + 1;
      end
      for (int k = 0; k < PAIRINGS; k++)
        if (labels[k])
          pairing_count[k] = pairing_count[k] + 1;
    end
    if (retried && r.touches && race_at[r.path] != r.cm_lo) begin
      race_before[r.path] = race_at[r.path];
      race_at[r.path] = r.cm_lo;
    end
  endfunction

  // REPORTING
  function automatic string who_name(int who);
    return (who == TX) ? "transmit" : $sformatf("pipe %0d", who);
  endfunction

  function automatic string state_name(bit [2:0] s);
    case (s)
      ST_FREE: return "FREE";
      ST_BOUND: return "BOUND";
      ST_PENDING: return "PENDING";
      ST_CHALLENGED: return "CHALLENGED";
      ST_VALIDATED: return "VALIDATED";
      default: return $sformatf("state%0d", s);
    endcase
  endfunction

  function automatic string word_text(int who, bit [63:0] w);
    string names [4];
    names = '{"FORWARD", "HOLD", "DROP", "RETRY"};
    if (who == TX)
      return $sformatf("gnt %0d retry %0d credit %0d", w[25], w[24], w[23:0]);
    return $sformatf("%s untracked %0d other %0d opened %0d validated %0d committed %0d %s version %0d path %0d atag 0x%03h credit %0d",
                     names[w[1:0]], w[2], w[3], w[4], w[5], w[6], state_name(w[9:7]), w[17:10], w[27:18],
                     w[39:28], w[63:40]);
  endfunction

  function automatic string req_text(req_t r);
    if (r.who == TX)
      return $sformatf("transmit #%0d path %0d len %0d chal %0d/0x%016h accepted at cycle %0d, CM %0d..%0d",
                       r.id, r.path, r.len, r.chal_valid, r.chal, r.t_xfer, r.cm_lo, r.cm_hi);
    return $sformatf("pipe %0d #%0d path %0d ctag 0x%04h atag 0x%03h len3 %0d resp %0d data 0x%016h accepted at cycle %0d, CM %0d..%0d",
                     r.who, r.id, r.path, r.ctag, r.atag, r.len3, r.resp, r.data, r.t_xfer, r.cm_lo, r.cm_hi);
  endfunction

  function automatic string entry_text(entry_t e);
    return $sformatf("%s ctag 0x%04h atag 0x%03h version %0d credit %0d", state_name(e.state), e.ctag, e.atag,
                     e.version, e.credit);
  endfunction

  // MODEL UPDATES
  function automatic void model_clear_table();
    for (int p = 0; p < 1024; p++) begin
      table_m[p].ctag = '0;
      table_m[p].atag = '0;
      table_m[p].version = '0;
      table_m[p].state = ST_FREE;
      table_m[p].credit = '0;
      table_m[p].stamp_lo = 0;
      table_m[p].stamp_hi = 0;
      table_m[p].stamp_seg = -1;
    end
    pri_valid = 1'b0;
    pri_fuzzy_until = -1;
  endfunction

  function automatic void model_clear_counts();
    for (int i = 0; i < 15; i++)
      count_m[i] = '0;
    stall_known = 1'b1;
    stall_expected = 0;
  endfunction

  function automatic void count_result(req_t r, bit [63:0] w);
    pairing_tally(r, w);
    if (r.who == TX) begin
      if (w[25])
        count_m[10] = count_m[10] + 1;
      else if (w[24])
        count_m[12] = count_m[12] + 1;
      else
        count_m[11] = count_m[11] + 1;
    end else begin
      count_m[4 * r.who + int'(w[1:0])] = count_m[4 * r.who + int'(w[1:0])] + 1;
      if (w[4])
        count_m[8] = count_m[8] + 1;
      if (w[5])
        count_m[9] = count_m[9] + 1;
      if (w[2] || (fix_revision && w[3]))
        count_m[14] = count_m[14] + 1;
    end
  endfunction
