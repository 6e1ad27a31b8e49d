`timescale 1ns/1ps

module engine_tb;

  parameter int BANKS = 8;

  localparam int CAPACITY = (128 * BANKS < 1024) ? 128 * BANKS : 1024;

  localparam logic [2:0] FREE       = 3'd0;
  localparam logic [2:0] BOUND      = 3'd1;
  localparam logic [2:0] PENDING    = 3'd2;
  localparam logic [2:0] CHALLENGED = 3'd3;
  localparam logic [2:0] VALIDATED  = 3'd4;

  localparam logic [1:0] FORWARD = 2'd0;
  localparam logic [1:0] HOLD    = 2'd1;
  localparam logic [1:0] DROP    = 2'd2;
  localparam logic [1:0] RETRY   = 2'd3;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        core_reset;
  logic [31:0] epoch_period;
  logic        sweep_request;
  logic        ports_closed;

  logic [1:0]       s2_valid;
  logic [1:0]       s2_ready;
  logic [1:0][9:0]  s2_path;
  logic [1:0][3:0]  s2_bank;
  logic [1:0][6:0]  s2_row;
  logic [1:0][14:0] s2_ctag;
  logic [1:0][11:0] s2_atag;
  logic [1:0][15:0] s2_len3;
  logic [1:0]       s2_resp;
  logic [1:0][63:0] s2_data;
  logic [1:0]       vd_valid;
  logic [1:0][63:0] vd_data;
  logic [1:0]       vd_ready;

  logic        t_valid;
  logic        t_ready;
  logic [9:0]  t_path;
  logic [3:0]  t_bank;
  logic [6:0]  t_row;
  logic        t_in_range;
  logic [13:0] t_len;
  logic        t_chal_valid;
  logic [63:0] t_chal;
  logic        g_valid;
  logic        g_gnt;
  logic        g_retry;
  logic [23:0] g_credit;

  logic [1:0]  rtt_valid;
  logic [19:0] rtt_path;
  logic [1:0]  ev_vd_valid;
  logic [1:0]  ev_vd_kind0;
  logic [1:0]  ev_vd_kind1;
  logic [1:0]  ev_opened;
  logic [1:0]  ev_validated;
  logic [1:0]  ev_untracked;
  logic        ev_tx_valid;
  logic        ev_tx_granted;
  logic        ev_tx_retry;
  logic [1:0]  ev_stalls;

  qmv_engine #(
    .BANKS (BANKS)
  ) dut (
    .clk           (clk),
    .core_reset    (core_reset),
    .epoch_period  (epoch_period),
    .sweep_request (sweep_request),
    .ports_closed  (ports_closed),
    .s20_valid     (s2_valid[0]),
    .s20_ready     (s2_ready[0]),
    .s20_path      (s2_path[0]),
    .s20_bank      (s2_bank[0]),
    .s20_row       (s2_row[0]),
    .s20_ctag      (s2_ctag[0]),
    .s20_atag      (s2_atag[0]),
    .s20_len3      (s2_len3[0]),
    .s20_resp      (s2_resp[0]),
    .s20_data      (s2_data[0]),
    .vd0_valid     (vd_valid[0]),
    .vd0_data      (vd_data[0]),
    .vd0_ready     (vd_ready[0]),
    .s21_valid     (s2_valid[1]),
    .s21_ready     (s2_ready[1]),
    .s21_path      (s2_path[1]),
    .s21_bank      (s2_bank[1]),
    .s21_row       (s2_row[1]),
    .s21_ctag      (s2_ctag[1]),
    .s21_atag      (s2_atag[1]),
    .s21_len3      (s2_len3[1]),
    .s21_resp      (s2_resp[1]),
    .s21_data      (s2_data[1]),
    .vd1_valid     (vd_valid[1]),
    .vd1_data      (vd_data[1]),
    .vd1_ready     (vd_ready[1]),
    .t_valid       (t_valid),
    .t_ready       (t_ready),
    .t_path        (t_path),
    .t_bank        (t_bank),
    .t_row         (t_row),
    .t_in_range    (t_in_range),
    .t_len         (t_len),
    .t_chal_valid  (t_chal_valid),
    .t_chal        (t_chal),
    .g_valid       (g_valid),
    .g_gnt         (g_gnt),
    .g_retry       (g_retry),
    .g_credit      (g_credit),
    .rtt_valid     (rtt_valid),
    .rtt_path      (rtt_path),
    .ev_vd_valid   (ev_vd_valid),
    .ev_vd_kind0   (ev_vd_kind0),
    .ev_vd_kind1   (ev_vd_kind1),
    .ev_opened     (ev_opened),
    .ev_validated  (ev_validated),
    .ev_untracked  (ev_untracked),
    .ev_tx_valid   (ev_tx_valid),
    .ev_tx_granted (ev_tx_granted),
    .ev_tx_retry   (ev_tx_retry),
    .ev_stalls     (ev_stalls)
  );

  // REQUEST QUEUES
  typedef struct {
    int          release_cycle;
    bit          in_front;       // already past the front's ready when ports close
    logic [9:0]  path;
    logic [14:0] ctag;
    logic [11:0] atag;
    logic [15:0] len3;
    logic        resp;
    logic [63:0] data;
  } pipe_item_t;

  typedef struct {
    int          release_cycle;
    bit          in_front;
    logic [9:0]  path;
    logic [13:0] len;
    logic        chal_valid;
    logic [63:0] chal;
  } tx_item_t;

  pipe_item_t pipe_queue0[$];
  pipe_item_t pipe_queue1[$];
  tx_item_t   tx_queue[$];

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  function automatic pipe_item_t packet(int release_cycle, int path, int ctag, int atag, int length,
                                        bit resp = 1'b0, logic [63:0] data = 64'd0);
    packet.release_cycle = release_cycle;
    packet.in_front = 1'b0;
    packet.path = 10'(path);
    packet.ctag = 15'(ctag);
    packet.atag = 12'(atag);
    packet.len3 = 16'(3 * length);
    packet.resp = resp;
    packet.data = data;
  endfunction

  function automatic tx_item_t send(int release_cycle, int path, int length,
                                    bit chal_valid = 1'b0, logic [63:0] chal = 64'd0);
    send.release_cycle = release_cycle;
    send.in_front = 1'b0;
    send.path = 10'(path);
    send.len = 14'(length);
    send.chal_valid = chal_valid;
    send.chal = chal;
  endfunction

  task automatic push_packet(int pipe, pipe_item_t item);
    if (pipe == 0)
      pipe_queue0.push_back(item);
    else
      pipe_queue1.push_back(item);
  endtask

  // DRIVERS
  // Inputs change at the falling edge, and the rising-edge block below sees
  // the values every DUT register sees.
  always @(negedge clk) begin
    s2_valid <= 2'b0;
    t_valid <= 1'b0;
    for (int p = 0; p < 2; p++) begin
      pipe_item_t item;
      bit present;
      present = 1'b0;
      if (p == 0 && pipe_queue0.size() > 0) begin
        item = pipe_queue0[0];
        present = 1'b1;
      end
      if (p == 1 && pipe_queue1.size() > 0) begin
        item = pipe_queue1[0];
        present = 1'b1;
      end
      if (present && item.release_cycle <= cycle && (!ports_closed || item.in_front) && !core_reset) begin
        s2_valid[p] <= 1'b1;
        s2_path[p] <= item.path;
        s2_bank[p] <= 4'(int'(item.path) % BANKS);
        s2_row[p] <= 7'(int'(item.path) / BANKS);
        s2_ctag[p] <= item.ctag;
        s2_atag[p] <= item.atag;
        s2_len3[p] <= item.len3;
        s2_resp[p] <= item.resp;
        s2_data[p] <= item.data;
      end else begin
        s2_path[p] <= 10'($urandom);
        s2_bank[p] <= 4'($urandom);
        s2_row[p] <= 7'($urandom);
        s2_resp[p] <= 1'($urandom);
      end
    end
    if (tx_queue.size() > 0 && tx_queue[0].release_cycle <= cycle && (!ports_closed || tx_queue[0].in_front) && !core_reset) begin
      t_valid <= 1'b1;
      t_path <= tx_queue[0].path;
      t_bank <= 4'(int'(tx_queue[0].path) % BANKS);
      t_row <= 7'(int'(tx_queue[0].path) / BANKS);
      t_in_range <= int'(tx_queue[0].path) < CAPACITY;
      t_len <= tx_queue[0].len;
      t_chal_valid <= tx_queue[0].chal_valid;
      t_chal <= tx_queue[0].chal;
    end
  end

  // REFERENCE MODEL
  logic [63:0] model_table [1024];
  logic [63:0] model_token [1024];
  int          model_count;
  logic [1:0]  model_epoch;
  logic [31:0] model_period;      // period of the previous cycle
  bit          priority_valid;
  logic [9:0]  priority_path;
  int          priority_age;

  pipe_item_t accepted_pipe [2][8];
  bit         accepted_pipe_valid [2][8];
  tx_item_t   accepted_tx [8];
  bit         accepted_tx_valid [8];

  logic [63:0] expect_verdict0[$];
  logic [63:0] expect_verdict1[$];
  int          accept_edge0[$];
  int          accept_edge1[$];

  typedef struct {
    int          edge_number;
    logic        gnt;
    logic        retry;
    logic [23:0] credit;
  } grant_t;

  typedef struct {
    int         edge_number;
    int         lane;
    logic [9:0] path;
  } rtt_t;

  grant_t expect_grant[$];
  rtt_t   expect_rtt[$];

  // totals from the model, compared with the event outputs at the end
  int model_kind [2][4];
  int model_opened;
  int model_validated;
  int model_untracked;
  int model_granted;
  int model_retried;
  int model_denied;
  int event_kind [2][4];
  int event_opened;
  int event_validated;
  int event_untracked;
  int event_granted;
  int event_retried;
  int event_denied;
  int event_stalls;
  int observed_stalls;
  int min_latency [2];
  int accepted_count [3];
  int occupancy [2];

  typedef struct {
    int         requester;
    logic [9:0] path;
    int         edge_number;
  } accept_t;

  accept_t accept_log[$];

  typedef struct {
    bit          commit;
    logic [63:0] entry;
    logic [1:0]  verdict;
    bit          untracked;
    bit          other_address;
    bit          opened;
    bit          validated;
  } rx_result_t;

  function automatic logic [2:0] state_of(logic [63:0] entry);
    logic [2:0] state;
    state = entry[26:24];
    return state > VALIDATED ? FREE : state;
  endfunction

  // Receive rules R1 to R7 as the interface specification states them.
  function automatic rx_result_t rx_rule(logic [63:0] entry, pipe_item_t item, logic [1:0] epoch,
                                         logic [63:0] token);
    rx_result_t result;
    logic [2:0] state;
    bit         free;
    bit         fresh;
    bit         ctag_match;
    bit         atag_match;
    logic [24:0] sum;

    state = state_of(entry);
    free = state == FREE;
    fresh = !free && (entry[36:35] == epoch || entry[36:35] == epoch - 2'd1);
    ctag_match = entry[63:49] == item.ctag;
    atag_match = entry[48:37] == item.atag;
    result = '{default: '0};
    result.entry = entry;
    result.verdict = FORWARD;

    if (free || (!ctag_match && !fresh)) begin
      result.commit = 1'b1;
      result.entry = {item.ctag, item.atag, epoch, entry[34:27] + 8'd1, BOUND, 24'd0};
    end else if (!ctag_match) begin
      result.untracked = 1'b1;
    end else if (atag_match && (state == BOUND || state == VALIDATED)) begin
      if (entry[36:35] != epoch) begin
        result.commit = 1'b1;
        result.entry = {entry[63:37], epoch, entry[34:27] + 8'd1, entry[26:0]};
      end
    end else if (atag_match) begin
      result.commit = 1'b1;
      sum = {1'b0, entry[23:0]} + {9'd0, item.len3};
      result.entry = {entry[63:37], epoch, entry[34:27] + 8'd1, entry[26:24],
                      sum[24] ? 24'hFF_FFFF : sum[23:0]};
      if (item.resp && state == CHALLENGED && item.data == token) begin
        result.validated = 1'b1;
        result.entry[26:24] = VALIDATED;
      end else if (item.resp) begin
        result.verdict = DROP;
      end else begin
        result.verdict = HOLD;
      end
    end else if (state == BOUND || state == VALIDATED || !fresh) begin
      result.commit = 1'b1;
      result.opened = 1'b1;
      result.verdict = HOLD;
      result.entry = {entry[63:49], item.atag, epoch, entry[34:27] + 8'd1, PENDING, 8'd0, item.len3};
    end else begin
      result.other_address = 1'b1;
    end
    return result;
  endfunction

  task automatic model_commit_cycle(int accept_edge);
    int         slot;
    int         order [3];
    bit         present [3];
    logic [9:0] path [3];
    bit         committed [3];
    bit         retried [3];
    logic [63:0] base [3];
    logic [63:0] result_entry [3];
    rx_result_t rx [2];
    bit         tx_contend;
    bit         tx_commit;
    bit         tx_grant;
    bit         tx_in_range;
    bit         transmit_first;
    tx_item_t   tx;

    slot = accept_edge % 8;
    for (int p = 0; p < 2; p++) begin
      present[p] = accepted_pipe_valid[p][slot];
      path[p] = accepted_pipe[p][slot].path;
    end
    present[2] = accepted_tx_valid[slot];
    tx = accepted_tx[slot];
    path[2] = tx.path;
    tx_in_range = int'(tx.path) < CAPACITY;
    transmit_first = present[2] && tx_in_range && priority_valid && priority_path == tx.path;
    if (transmit_first)
      order = '{2, 0, 1};
    else
      order = '{0, 1, 2};

    for (int r = 0; r < 3; r++) begin
      committed[r] = 1'b0;
      retried[r] = 1'b0;
      base[r] = model_table[path[r]];
    end

    for (int k = 0; k < 3; k++) begin
      int  r;
      bit  would_commit;
      bit  contend;
      bit  ahead;
      r = order[k];
      if (!present[r])
        continue;
      if (r < 2) begin
        rx[r] = rx_rule(base[r], accepted_pipe[r][slot], model_epoch, model_token[path[r]]);
        would_commit = rx[r].commit;
        contend = would_commit;
        result_entry[r] = rx[r].entry;
      end else begin
        logic [2:0] state;
        state = state_of(base[2]);
        tx_contend = tx_in_range && (state == PENDING || state == CHALLENGED);
        tx_grant = tx_in_range && (!tx_contend || base[2][23:0] >= 24'(tx.len));
        tx_commit = tx_contend && tx_grant;
        would_commit = tx_commit;
        contend = tx_contend;
        result_entry[2] = {base[2][63:27], tx.chal_valid ? CHALLENGED : base[2][26:24],
                           base[2][23:0] - 24'(tx.len)};
        result_entry[2][34:27] = base[2][34:27] + 8'd1;
      end
      ahead = 1'b0;
      for (int m = 0; m < k; m++) begin
        if (present[order[m]] && committed[order[m]] && path[order[m]] == path[r])
          ahead = 1'b1;
      end
      retried[r] = contend && ahead;
      committed[r] = would_commit && !retried[r];
    end

    // pipe verdicts and events
    for (int p = 0; p < 2; p++) begin
      logic [63:0] word;
      logic [63:0] after;
      if (!present[p])
        continue;
      after = committed[p] ? result_entry[p] : base[p];
      word[1:0] = retried[p] ? RETRY : rx[p].verdict;
      word[2] = rx[p].untracked;
      word[3] = rx[p].other_address;
      word[4] = rx[p].opened && committed[p];
      word[5] = rx[p].validated && committed[p];
      word[6] = committed[p];
      word[9:7] = after[26:24];
      word[17:10] = after[34:27];
      word[27:18] = path[p];
      word[39:28] = accepted_pipe[p][slot].atag;
      word[63:40] = after[23:0];
      if (p == 0)
        expect_verdict0.push_back(word);
      else
        expect_verdict1.push_back(word);
      model_kind[p][word[1:0]]++;
      if (word[4])
        model_opened++;
      if (word[5]) begin
        model_validated++;
        expect_rtt.push_back('{accept_edge + 5, p, path[p]});
      end
      if (word[2])
        model_untracked++;
    end

    if (present[2]) begin
      grant_t grant;
      grant.edge_number = accept_edge + 5;
      grant.retry = retried[2];
      grant.gnt = tx_grant && !retried[2];
      if (!tx_in_range)
        grant.credit = 24'd0;
      else
        grant.credit = committed[2] ? result_entry[2][23:0] : base[2][23:0];
      expect_grant.push_back(grant);
      if (grant.retry)
        model_retried++;
      else if (grant.gnt)
        model_granted++;
      else
        model_denied++;
    end

    // table and token updates
    for (int r = 0; r < 3; r++) begin
      if (committed[r])
        model_table[path[r]] = result_entry[r];
    end
    if (committed[2] && tx.chal_valid)
      model_token[path[2]] = tx.chal;

    // transmit priority, as the specification ages it
    if (priority_valid) begin
      if (present[2] && tx_in_range && tx.path == priority_path)
        priority_valid = 1'b0;
      else if (priority_age == 63)
        priority_valid = 1'b0;
      else
        priority_age++;
    end else if (present[2] && retried[2]) begin
      priority_valid = 1'b1;
      priority_path = tx.path;
      priority_age = 0;
    end
  endtask

  task automatic model_idle_priority();
    if (priority_valid) begin
      if (priority_age == 63)
        priority_valid = 1'b0;
      else
        priority_age++;
    end
  endtask

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // SAMPLING AND CHECKING
  always @(posedge clk) begin
    int edge_number;
    edge_number = cycle + 1;

    if (core_reset) begin
      for (int s = 0; s < 8; s++) begin
        accepted_pipe_valid[0][s] = 1'b0;
        accepted_pipe_valid[1][s] = 1'b0;
        accepted_tx_valid[s] = 1'b0;
      end
      model_count = 0;
      model_epoch = 2'd0;
      priority_valid = 1'b0;
    end else begin
      int cm_slot;
      // requests whose CM ends at this edge were accepted three edges ago
      cm_slot = (edge_number - 3) % 8;
      if (edge_number >= 3 && (accepted_pipe_valid[0][cm_slot] || accepted_pipe_valid[1][cm_slot]
                               || accepted_tx_valid[cm_slot]))
        model_commit_cycle(edge_number - 3);
      else
        model_idle_priority();
      if (edge_number >= 3) begin
        accepted_pipe_valid[0][cm_slot] = 1'b0;
        accepted_pipe_valid[1][cm_slot] = 1'b0;
        accepted_tx_valid[cm_slot] = 1'b0;
      end

      // sweep clears the table, the epoch and the transmit priority
      if (dut.sweep_active) begin
        for (int i = 0; i < 1024; i++)
          model_table[i] = 64'd0;
        model_count = 0;
        model_epoch = 2'd0;
        priority_valid = 1'b0;
      end else if (epoch_period != model_period) begin
        model_count = 0;
      end else if (epoch_period != 32'd0) begin
        if (model_count + 1 == int'(epoch_period)) begin
          model_count = 0;
          model_epoch = model_epoch + 2'd1;
        end else begin
          model_count++;
        end
      end
    end

    // accepts at this edge
    for (int p = 0; p < 2; p++) begin
      if (s2_valid[p] && s2_ready[p]) begin
        pipe_item_t item;
        if (p == 0)
          item = pipe_queue0.pop_front();
        else
          item = pipe_queue1.pop_front();
        check(item.path == s2_path[p], "driver and queue disagree");
        accepted_pipe[p][edge_number % 8] = item;
        accepted_pipe_valid[p][edge_number % 8] = 1'b1;
        accepted_count[p]++;
        accept_log.push_back('{p, item.path, edge_number});
        if (p == 0)
          accept_edge0.push_back(edge_number);
        else
          accept_edge1.push_back(edge_number);
      end
    end
    if (t_valid && t_ready) begin
      accepted_tx[edge_number % 8] = tx_queue.pop_front();
      accepted_tx_valid[edge_number % 8] = 1'b1;
      accepted_count[2]++;
      accept_log.push_back('{2, t_path, edge_number});
    end
    check(!(dut.sweep_active && (s2_ready != 2'b0 || t_ready)), "request accepted during the sweep");

    // verdicts in order
    for (int p = 0; p < 2; p++) begin
      if (vd_valid[p] && vd_ready[p]) begin
        logic [63:0] expected;
        int          accepted_at;
        if ((p == 0 ? expect_verdict0.size() : expect_verdict1.size()) == 0) begin
          check(1'b0, $sformatf("pipe %0d verdict without a request", p));
        end else begin
          expected = p == 0 ? expect_verdict0.pop_front() : expect_verdict1.pop_front();
          accepted_at = p == 0 ? accept_edge0.pop_front() : accept_edge1.pop_front();
          if (edge_number - accepted_at < min_latency[p])
            min_latency[p] = edge_number - accepted_at;
          check(vd_data[p] == expected,
                $sformatf("pipe %0d verdict %h, expected %h (path %0d)", p, vd_data[p], expected, expected[27:18]));
        end
      end
    end

    // grants and RTT events at their exact edge
    if (expect_grant.size() > 0 && expect_grant[0].edge_number == edge_number) begin
      grant_t grant;
      grant = expect_grant.pop_front();
      check(g_valid, "grant missing");
      check(g_gnt == grant.gnt && g_retry == grant.retry && g_credit == grant.credit,
            $sformatf("grant %b retry %b credit %0d, expected %b %b %0d",
                      g_gnt, g_retry, g_credit, grant.gnt, grant.retry, grant.credit));
    end else begin
      check(!g_valid, "unexpected grant");
    end
    for (int lane = 0; lane < 2; lane++) begin
      bit expected;
      expected = 1'b0;
      for (int i = 0; i < expect_rtt.size(); i++) begin
        if (expect_rtt[i].edge_number == edge_number && expect_rtt[i].lane == lane) begin
          expected = 1'b1;
          check(rtt_path[lane*10 +: 10] == expect_rtt[i].path, "RTT path");
          expect_rtt.delete(i);
          break;
        end
      end
      check(rtt_valid[lane] == expected, $sformatf("RTT lane %0d is %b", lane, rtt_valid[lane]));
    end

    // event outputs
    if (!core_reset) begin
      for (int p = 0; p < 2; p++) begin
        if (ev_vd_valid[p])
          event_kind[p][p == 0 ? ev_vd_kind0 : ev_vd_kind1]++;
      end
      event_opened += int'(ev_opened[0]) + int'(ev_opened[1]);
      event_validated += int'(ev_validated[0]) + int'(ev_validated[1]);
      event_untracked += int'(ev_untracked[0]) + int'(ev_untracked[1]);
      if (ev_tx_valid && ev_tx_granted)
        event_granted++;
      if (ev_tx_valid && ev_tx_retry)
        event_retried++;
      if (ev_tx_valid && !ev_tx_granted && !ev_tx_retry)
        event_denied++;
      event_stalls += int'(ev_stalls);
      for (int p = 0; p < 2; p++) begin
        if (s2_valid[p] && !s2_ready[p] && occupancy[p] < 8)
          observed_stalls++;
        occupancy[p] += int'(s2_valid[p] && s2_ready[p]) - int'(vd_valid[p] && vd_ready[p]);
      end
      if (t_valid && !t_ready)
        observed_stalls++;
    end else begin
      occupancy[0] = 0;
      occupancy[1] = 0;
    end

    model_period = epoch_period;
    cycle = edge_number;
  end

  // TEST TASKS
  task automatic set_period(int period);
    @(negedge clk);
    epoch_period = 32'(period);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    while (pipe_queue0.size() > 0 || pipe_queue1.size() > 0 || tx_queue.size() > 0)
      @(posedge clk);
    wait_cycles(12);
    while (expect_verdict0.size() > 0 || expect_verdict1.size() > 0)
      @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic reset_dut();
    core_reset = 1'b1;
    wait_cycles(20);
    @(negedge clk);
    core_reset = 1'b0;
    for (int i = 0; i < 1024; i++)
      model_table[i] = 64'd0;
    while (ports_closed)
      @(posedge clk);
  endtask

  // Brings a path to PENDING with a known credit: install, then a packet
  // from a second address opens it.
  task automatic open_path(int path, int ctag, int atag_old, int atag_new, int length);
    push_packet(0, packet(cycle, path, ctag, atag_old, 100));
    push_packet(0, packet(cycle, path, ctag, atag_new, length));
    drain();
  endtask

  function automatic int path_in_bank(int bank, int row);
    return row * BANKS + bank;
  endfunction

  // first path at or after start that the model holds as FREE
  function automatic int free_path(int start);
    for (int path = start; path < CAPACITY; path++) begin
      if (state_of(model_table[path]) == FREE)
        return path;
    end
    check(1'b0, "no free path left");
    return 0;
  endfunction

  // TESTS
  task automatic test_latency_and_install();
    int start;
    $display("test: install and latency");
    start = cycle;
    push_packet(0, packet(start, 5, 100, 7, 40));
    push_packet(1, packet(start, 6, 101, 8, 40));
    drain();
    check(min_latency[0] == 6 && min_latency[1] == 6,
          $sformatf("AR to verdict transfer %0d and %0d edges, expected 6", min_latency[0], min_latency[1]));
    for (int i = 0; i < 64; i++)
      push_packet(i % 2, packet(cycle, (i * 37 + 11) % CAPACITY, 200 + i, i, 10 + i));
    drain();
  endtask

  task automatic test_throughput();
    int start;
    int accepted_start;
    int accepted_end;
    $display("test: throughput");
    start = cycle + 2;
    for (int i = 0; i < 200; i++) begin
      push_packet(0, packet(start, path_in_bank(0, i % 100), 300, 1, 10));
      push_packet(1, packet(start, path_in_bank(1, i % 100), 301, 1, 10));
    end
    wait_cycles(12);
    accepted_start = accepted_count[0] + accepted_count[1];
    wait_cycles(100);
    accepted_end = accepted_count[0] + accepted_count[1];
    check(accepted_end - accepted_start == 200, $sformatf("accepted %0d descriptors in 100 cycles, expected 200", accepted_end - accepted_start));
    drain();
  endtask

  task automatic test_migration();
    int path;
    $display("test: open, challenge, response, validate");
    path = free_path(40);
    push_packet(0, packet(cycle, path, 500, 1, 100));
    push_packet(0, packet(cycle, path, 500, 1, 100));
    push_packet(1, packet(cycle + 4, path, 500, 2, 400));
    tx_queue.push_back(send(cycle + 10, path, 300, 1'b0));
    tx_queue.push_back(send(cycle + 12, path, 2000, 1'b0));
    tx_queue.push_back(send(cycle + 14, path, 200, 1'b1, 64'hDEAD_BEEF_0000_0001));
    push_packet(1, packet(cycle + 20, path, 500, 1, 100));
    push_packet(1, packet(cycle + 22, path, 500, 2, 30, 1'b1, 64'hDEAD_BEEF_0000_0002));
    push_packet(0, packet(cycle + 24, path, 500, 2, 30, 1'b1, 64'hDEAD_BEEF_0000_0001));
    push_packet(0, packet(cycle + 28, path, 500, 2, 30));
    tx_queue.push_back(send(cycle + 30, path, 5000, 1'b0));
    drain();
    check(state_of(model_table[path]) == VALIDATED, "migration did not reach VALIDATED");
    check(state_of(model_table[path]) == VALIDATED && model_validated == 1, "one validation expected");
  endtask

  // Same path, second request d cycles after the first, for every ordered
  // pair of requesters. Both requests commit, so a missed forward shows as a
  // wrong version or credit.
  task automatic test_distances();
    int case_number;
    int next_path;
    $display("test: same path at distances 0 to 5");
    case_number = 0;
    next_path = 100;
    for (int d = 0; d <= 5; d++) begin
      for (int first = 0; first < 3; first++) begin
        for (int second = 0; second < 3; second++) begin
          int path;
          int start;
          int first_edge;
          int second_edge;
          if (first == second && d == 0)
            continue;
          path = free_path(next_path);
          next_path = path + 1;
          case_number++;
          open_path(path, 600 + case_number, 1, 2, 5000);
          start = cycle + 3;
          for (int k = 0; k < 2; k++) begin
            int requester;
            int release_cycle;
            requester = k == 0 ? first : second;
            release_cycle = k == 0 ? start : start + d;
            if (requester == 2)
              tx_queue.push_back(send(release_cycle, path, 700 + k, 1'b1, 64'(case_number * 16 + k)));
            else
              push_packet(requester, packet(release_cycle, path, 600 + case_number, 2, 50 + k));
          end
          accept_log.delete();
          drain();
          first_edge = -1;
          second_edge = -1;
          foreach (accept_log[i]) begin
            if (accept_log[i].path == 10'(path) && accept_log[i].requester == first && first_edge < 0)
              first_edge = accept_log[i].edge_number;
            else if (accept_log[i].path == 10'(path) && accept_log[i].requester == second)
              second_edge = accept_log[i].edge_number;
          end
          check(first_edge >= 0 && second_edge - first_edge == d,
                $sformatf("distance %0d from %0d to %0d happened as %0d", d, first, second, second_edge - first_edge));
          // a response with the last stored token, right behind a challenge
          tx_queue.push_back(send(cycle + 2, path, 100, 1'b1, 64'hC0DE_0000 + 64'(case_number)));
          push_packet(second == 2 ? 0 : second, packet(cycle + 2 + d, path, 600 + case_number, 2, 10, 1'b1,
                                                       64'hC0DE_0000 + 64'(case_number)));
          drain();
        end
      end
    end
  endtask

  task automatic test_race();
    int path;
    int retried;
    $display("test: same-cycle race and transmit priority");
    path = free_path(300);
    retried = model_retried;
    open_path(path, 700, 1, 2, 3000);
    // all three on a PENDING path: pipe 0 commits, pipe 1 and transmit retry
    push_packet(0, packet(cycle + 2, path, 700, 2, 10));
    push_packet(1, packet(cycle + 2, path, 700, 2, 11));
    tx_queue.push_back(send(cycle + 2, path, 100, 1'b1, 64'h1111));
    // transmit now goes first: it commits and both pipes retry
    push_packet(0, packet(cycle + 12, path, 700, 2, 12));
    push_packet(1, packet(cycle + 12, path, 700, 2, 13));
    tx_queue.push_back(send(cycle + 12, path, 100, 1'b1, 64'h2222));
    drain();
    check(model_retried - retried == 1, "one transmit retry expected");
    // a retry whose priority expires unused
    push_packet(1, packet(cycle + 2, path, 700, 2, 14));
    tx_queue.push_back(send(cycle + 2, path, 100));
    push_packet(0, packet(cycle + 90, path, 700, 2, 15));
    tx_queue.push_back(send(cycle + 90, path, 100));
    drain();
    // races that do not contend, on BOUND and on FREE
    path = free_path(path + 1);
    push_packet(0, packet(cycle + 2, path, 710, 3, 10));
    push_packet(1, packet(cycle + 2, path, 710, 3, 10));
    tx_queue.push_back(send(cycle + 2, path, 10));
    push_packet(0, packet(cycle + 8, path, 710, 3, 10));
    push_packet(1, packet(cycle + 8, path, 711, 3, 10));
    tx_queue.push_back(send(cycle + 8, path, 10));
    drain();
  endtask

  task automatic test_bank_conflict();
    int stalls_start;
    int observed_start;
    int granted_start [3];
    $display("test: bank and token conflicts");
    for (int r = 0; r < 3; r++)
      granted_start[r] = accepted_count[r];
    stalls_start = event_stalls;
    observed_start = observed_stalls;
    for (int i = 0; i < 30; i++) begin
      push_packet(0, packet(cycle + 2, path_in_bank(3, 10 + i), 800, 1, 10));
      push_packet(1, packet(cycle + 2, path_in_bank(3, 50 + i), 801, 1, 10));
      tx_queue.push_back(send(cycle + 2, path_in_bank(3, 90 + i), 10));
    end
    wait_cycles(33);
    for (int r = 0; r < 3; r++)
      check(accepted_count[r] - granted_start[r] >= 9 && accepted_count[r] - granted_start[r] <= 11,
            $sformatf("requester %0d got %0d of 30 conflicting grants", r, accepted_count[r] - granted_start[r]));
    drain();
    // two responses on one token SRAM, and a response behind reservations
    push_packet(0, packet(cycle + 2, 400, 810, 1, 10, 1'b1, 64'h5));
    push_packet(1, packet(cycle + 2, 404, 811, 1, 10, 1'b1, 64'h6));
    for (int i = 0; i < 6; i++)
      tx_queue.push_back(send(cycle + 4, 408 + 4 * i, 10, 1'b1, 64'(i)));
    push_packet(0, packet(cycle + 8, 412, 812, 1, 10, 1'b1, 64'h7));
    drain();
    check(event_stalls - stalls_start == observed_stalls - observed_start && event_stalls > stalls_start,
          $sformatf("stall events %0d, observed %0d", event_stalls - stalls_start, observed_stalls - observed_start));
  endtask

  task automatic test_epoch();
    int path;
    $display("test: epoch ageing");
    set_period(16);
    path = free_path(500);
    // fresh entry of another connection, then stale and replaced
    push_packet(0, packet(cycle, path, 900, 1, 10));
    push_packet(1, packet(cycle + 4, path, 901, 1, 10));
    push_packet(1, packet(cycle + 40, path, 901, 1, 10));
    // refresh from the previous epoch, open, straggler, then a stale open
    push_packet(0, packet(cycle + 60, path, 901, 1, 10));
    push_packet(0, packet(cycle + 66, path, 901, 2, 10));
    push_packet(1, packet(cycle + 70, path, 901, 3, 10));
    push_packet(1, packet(cycle + 110, path, 901, 3, 10));
    push_packet(0, packet(cycle + 112, path, 901, 3, 10));
    drain();
    set_period(32'h0010_0000);
  endtask

  task automatic test_random(int count, int period);
    int paths [8];
    $display("test: random traffic, %0d requests per requester", count);
    set_period(period);
    paths[0] = path_in_bank(0, 20);
    paths[1] = path_in_bank(0, 21);
    paths[2] = path_in_bank(1, 20);
    paths[3] = path_in_bank(2, 22);
    paths[4] = paths[0] + 4 * BANKS;
    paths[5] = path_in_bank(4, 30);
    paths[6] = path_in_bank(5, 31);
    paths[7] = CAPACITY < 1024 ? 1000 : path_in_bank(6, 40);
    for (int i = 0; i < count; i++) begin
      for (int r = 0; r < 3; r++) begin
        int path;
        path = paths[$urandom_range(0, r == 2 ? 7 : 6)];
        if (r < 2)
          push_packet(r, packet(cycle + i + $urandom_range(0, 2), path, 1000 + $urandom_range(0, 1),
                                $urandom_range(1, 3), $urandom_range(1, 600), $urandom_range(0, 3) == 0,
                                64'($urandom_range(0, 2))));
        else
          tx_queue.push_back(send(cycle + i + $urandom_range(0, 2), path, $urandom_range(1, 1500),
                                  $urandom_range(0, 1) == 1, 64'($urandom_range(0, 2))));
      end
    end
    fork
      begin
        while (pipe_queue0.size() > 0 || pipe_queue1.size() > 0 || tx_queue.size() > 0) begin
          @(negedge clk);
          vd_ready[0] = $urandom_range(0, 9) < 7;
          vd_ready[1] = $urandom_range(0, 9) < 9;
        end
        vd_ready = 2'b11;
      end
    join
    drain();
    set_period(32'h0010_0000);
  endtask

  task automatic test_sweep();
    int path;
    int waited;
    $display("test: sweep in traffic");
    path = free_path(600);
    open_path(path, 950, 1, 2, 200);
    @(negedge clk);
    vd_ready[0] = 1'b0;
    for (int i = 0; i < 14; i++) begin
      pipe_item_t item;
      item = packet(cycle, path, 950, 2, 10);
      item.in_front = 1'b1;
      push_packet(0, item);
    end
    wait_cycles(20);
    @(negedge clk);
    sweep_request = 1'b1;
    @(negedge clk);
    sweep_request = 1'b0;
    push_packet(0, packet(cycle, path, 950, 2, 10));
    push_packet(1, packet(cycle, free_path(path + 1), 951, 2, 10));
    tx_queue.push_back(send(cycle, path, 10));
    wait_cycles(40);
    check(ports_closed && !dut.sweep_active, "sweep must wait for the held requests");
    @(negedge clk);
    vd_ready[0] = 1'b1;
    waited = 0;
    while (!dut.sweep_active && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(dut.sweep_active, "sweep did not start");
    drain();
    check(!ports_closed, "ports still closed after the sweep");
    check(state_of(model_table[path]) == BOUND, "swept path was not installed again");
  endtask

  // WATCHDOG
  // A lost request leaves drain() waiting, so the run is ended as a failure.
  localparam int CYCLE_LIMIT = 200000;

  always @(posedge clk) begin
    if (cycle >= CYCLE_LIMIT) begin
      $display("FAIL engine_tb BANKS=%0d stopped at cycle %0d, errors %0d", BANKS, cycle, errors);
      $finish;
    end
  end

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("seed %0d", seed);
    core_reset = 1'b1;
    epoch_period = 32'h0010_0000;
    sweep_request = 1'b0;
    vd_ready = 2'b11;
    min_latency[0] = 1000;
    min_latency[1] = 1000;
    reset_dut();

    test_latency_and_install();
    test_throughput();
    test_migration();
    test_distances();
    test_race();
    test_bank_conflict();
    test_epoch();
    test_random(3000, 0);
    test_random(3000, 40);
    test_sweep();
    test_random(1000, 25);

    // totals seen on the event outputs
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++)
        check(event_kind[p][k] == model_kind[p][k],
              $sformatf("pipe %0d kind %0d events %0d, model %0d", p, k, event_kind[p][k], model_kind[p][k]));
    check(event_opened == model_opened, "opened events");
    check(event_validated == model_validated, "validated events");
    check(event_untracked == model_untracked, "untracked events");
    check(event_granted == model_granted && event_retried == model_retried && event_denied == model_denied,
          "transmit events");
    check(expect_grant.size() == 0 && expect_rtt.size() == 0, "outputs left unseen");

    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE checks %0d", checks);
    $display("FIGURE verdicts %0d %0d", model_kind[0][0] + model_kind[0][1] + model_kind[0][2] + model_kind[0][3],
             model_kind[1][0] + model_kind[1][1] + model_kind[1][2] + model_kind[1][3]);
    $display("FIGURE kinds p0 %0d %0d %0d %0d p1 %0d %0d %0d %0d", model_kind[0][0], model_kind[0][1],
             model_kind[0][2], model_kind[0][3], model_kind[1][0], model_kind[1][1], model_kind[1][2],
             model_kind[1][3]);
    $display("FIGURE opened %0d validated %0d untracked %0d", model_opened, model_validated, model_untracked);
    $display("FIGURE transmit granted %0d denied %0d retried %0d", model_granted, model_denied, model_retried);
    $display("FIGURE stalls %0d", event_stalls);
    if (errors == 0)
      $display("PASS engine_tb BANKS=%0d", BANKS);
    else
      $display("FAIL engine_tb BANKS=%0d errors %0d", BANKS, errors);
    $finish;
  end

endmodule
