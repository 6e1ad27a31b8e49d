`timescale 1ns / 1ps

module qmv_front_tb;

  localparam int VECTORS = 512;
  localparam realtime PERIOD = 0.888;

  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // EXPECTED VALUES
  logic [567:0] vectors [VECTORS];

  initial
    $readmemh("tests/cases/front_vectors.hex", vectors);

  function automatic logic [383:0] vector_desc(input int index);
    return vectors[index % VECTORS][567:184];
  endfunction

  function automatic logic [31:0] vector_crc32(input int index);
    return vectors[index % VECTORS][183:152];
  endfunction

  function automatic logic [15:0] vector_crc16(input int index);
    return vectors[index % VECTORS][151:136];
  endfunction

  function automatic logic [15:0] vector_len3(input int index);
    return vectors[index % VECTORS][135:120];
  endfunction

  // path, bank and row for 6 to 10 banks
  function automatic logic [23:0] vector_map(input int index, input int banks);
    return vectors[index % VECTORS][24 * (10 - banks) +: 24];
  endfunction

  // CRC CHECK VALUES
  logic [71:0] check_text = "123456789";
  logic [31:0] check_crc32;
  logic [15:0] check_crc16;

  qmv_crc32c #(
    .MESSAGE_BYTES (9),
    .FIRST_BYTE    (0),
    .SLICE_BYTES   (9)
  ) u_check_crc32 (
    .slice (check_text),
    .crc   (check_crc32)
  );

  qmv_crc16 #(
    .MESSAGE_BYTES (9),
    .FIRST_BYTE    (0),
    .SLICE_BYTES   (9)
  ) u_check_crc16 (
    .slice (check_text),
    .crc   (check_crc16)
  );

  // Whole-message CRCs of the vectors, all bits
  logic [383:0] crc_desc;
  logic [31:0]  full_crc32;
  logic [15:0]  full_crc16;

  qmv_crc32c u_full_crc32 (
    .slice (crc_desc[383:224]),
    .crc   (full_crc32)
  );

  qmv_crc16 u_full_crc16 (
    .slice (crc_desc[223:80]),
    .crc   (full_crc16)
  );

  bit crc_done = 1'b0;

  initial begin : crc_test
    #0.01;
    if (check_crc32 !== 32'hE306_9283)
      fail($sformatf("CRC-32C check value %h", check_crc32));
    if (check_crc16 !== 16'h29B1)
      fail($sformatf("CRC-16 check value %h", check_crc16));
    for (int index = 0; index < VECTORS; index++) begin
      crc_desc = vector_desc(index);
      #0.01;
      if (full_crc32 !== vector_crc32(index))
        fail($sformatf("vector %0d CRC-32C %h, expected %h", index, full_crc32, vector_crc32(index)));
      if (full_crc16 !== vector_crc16(index))
        fail($sformatf("vector %0d CRC-16 %h, expected %h", index, full_crc16, vector_crc16(index)));
    end
    $display("crc: check values and %0d vectors compared", VECTORS);
    crc_done = 1'b1;
  end

  // PATH MAPPING, EVERY HASH AND EVERY INDEX
  logic [15:0] map_hash;
  logic [9:0]  split_path;
  logic [9:0]  map_path [6:10];
  logic [3:0]  map_bank [6:10];
  logic [6:0]  map_row [6:10];
  logic [3:0]  split_bank [6:10];
  logic [6:0]  split_row [6:10];

  for (genvar banks = 6; banks <= 10; banks++) begin : g_map
    qmv_path_map #(
      .BANKS (banks)
    ) u_map (
      .h    (map_hash),
      .path (map_path[banks]),
      .bank (map_bank[banks]),
      .row  (map_row[banks])
    );

    qmv_path_split #(
      .BANKS (banks)
    ) u_split (
      .path (split_path),
      .bank (split_bank[banks]),
      .row  (split_row[banks])
    );
  end

  bit map_done = 1'b0;

  initial begin : map_test
    int capacity;
    int path;
    for (int value = 0; value < 65536; value++) begin
      map_hash = 16'(value);
      split_path = 10'(value);
      #0.001;
      for (int banks = 6; banks <= 10; banks++) begin
        capacity = (banks < 8) ? 128 * banks : 1024;
        path = (value * capacity) >> 16;
        if (map_path[banks] != 10'(path) || map_bank[banks] != 4'(path % banks)
            || map_row[banks] != 7'(path / banks))
          fail($sformatf("map BANKS %0d h %0d: %0d %0d %0d", banks, value,
                         map_path[banks], map_bank[banks], map_row[banks]));
        if (value < capacity && (split_bank[banks] != 4'(value % banks)
            || split_row[banks] != 7'(value / banks)))
          fail($sformatf("split BANKS %0d path %0d: %0d %0d", banks, value,
                         split_bank[banks], split_row[banks]));
      end
    end
    $display("map: 65536 hashes and every path below the capacity at 6 to 10 banks");
    map_done = 1'b1;
  end

  // DEVICES UNDER TEST
  // Two receive pipes and two transmit ports run in lock step at different BANKS.
  localparam int RX_BANKS [2] = '{8, 10};
  localparam int TX_BANKS [2] = '{8, 6};

  logic         core_reset = 1'b1;
  logic         ports_closed = 1'b1;

  logic         rx_valid = 1'b0;
  logic [383:0] rx_desc = '0;
  logic         s2_ready = 1'b0;
  logic         rx_ready [2];
  logic         s2_valid [2];
  logic [9:0]   s2_path [2];
  logic [3:0]   s2_bank [2];
  logic [6:0]   s2_row [2];
  logic [14:0]  s2_ctag [2];
  logic [11:0]  s2_atag [2];
  logic [15:0]  s2_len3 [2];
  logic         s2_resp [2];
  logic [63:0]  s2_data [2];

  logic         tx_req_valid = 1'b0;
  logic [9:0]   tx_req_path = '0;
  logic [13:0]  tx_req_len = '0;
  logic         tx_req_chal_valid = 1'b0;
  logic [63:0]  tx_req_chal = '0;
  logic         t_ready = 1'b0;
  logic         tx_req_ready [2];
  logic         tx_gnt_valid [2];
  logic         tx_gnt [2];
  logic         tx_gnt_retry [2];
  logic [23:0]  tx_gnt_credit [2];
  logic         t_valid [2];
  logic [9:0]   t_path [2];
  logic [3:0]   t_bank [2];
  logic [6:0]   t_row [2];
  logic         t_in_range [2];
  logic [13:0]  t_len [2];
  logic         t_chal_valid [2];
  logic [63:0]  t_chal [2];
  logic         g_valid [2];
  logic         g_gnt [2];
  logic         g_retry [2];
  logic [23:0]  g_credit [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_dut
    qmv_rx_pipe #(
      .BANKS (RX_BANKS[unit])
    ) u_rx (
      .clk          (clk),
      .core_reset   (core_reset),
      .ports_closed (ports_closed),
      .rx_valid     (rx_valid),
      .rx_desc      (rx_desc),
      .rx_ready     (rx_ready[unit]),
      .s2_valid     (s2_valid[unit]),
      .s2_ready     (s2_ready),
      .s2_path      (s2_path[unit]),
      .s2_bank      (s2_bank[unit]),
      .s2_row       (s2_row[unit]),
      .s2_ctag      (s2_ctag[unit]),
      .s2_atag      (s2_atag[unit]),
      .s2_len3      (s2_len3[unit]),
      .s2_resp      (s2_resp[unit]),
      .s2_data      (s2_data[unit])
    );

    qmv_tx_port #(
      .BANKS (TX_BANKS[unit])
    ) u_tx (
      .clk               (clk),
      .core_reset        (core_reset),
      .ports_closed      (ports_closed),
      .tx_req_valid      (tx_req_valid),
      .tx_req_path       (tx_req_path),
      .tx_req_len        (tx_req_len),
      .tx_req_chal_valid (tx_req_chal_valid),
      .tx_req_chal       (tx_req_chal),
      .tx_req_ready      (tx_req_ready[unit]),
      .tx_gnt_valid      (tx_gnt_valid[unit]),
      .tx_gnt            (tx_gnt[unit]),
      .tx_gnt_retry      (tx_gnt_retry[unit]),
      .tx_gnt_credit     (tx_gnt_credit[unit]),
      .t_valid           (t_valid[unit]),
      .t_ready           (t_ready),
      .t_path            (t_path[unit]),
      .t_bank            (t_bank[unit]),
      .t_row             (t_row[unit]),
      .t_in_range        (t_in_range[unit]),
      .t_len             (t_len[unit]),
      .t_chal_valid      (t_chal_valid[unit]),
      .t_chal            (t_chal[unit]),
      .g_valid           (g_valid[unit]),
      .g_gnt             (g_gnt[unit]),
      .g_retry           (g_retry[unit]),
      .g_credit          (g_credit[unit])
    );
  end

  // STIMULUS SETTINGS
  int  rx_valid_percent = 0;
  int  s2_ready_percent = 100;
  int  tx_valid_percent = 0;
  int  t_ready_percent = 100;
  bit  check_latency = 1'b0;
  bit  ready_probe = 1'b0;

  // RECEIVE SCOREBOARD
  int rx_next = 0;           // next vector offered
  int rx_expected [$];       // accepted and not yet taken at AR
  int rx_accept_cycle [$];
  int rx_taken = 0;
  bit ports_closed_before = 1'b1;

  always @(posedge clk) begin : rx_check
    int index;
    int accepted;
    if (rx_ready[0] !== rx_ready[1] || s2_valid[0] !== s2_valid[1])
      fail("receive pipes out of lock step");
    // Ready is registered, so it may stay high for one edge after the ports close.
    if (ports_closed && ports_closed_before && (rx_ready[0] || tx_req_ready[0]))
      fail("ready high while the ports are closed");
    ports_closed_before <= ports_closed;
    if (core_reset && rx_ready[0])
      fail("rx_ready high in core reset");
    if (core_reset) begin
      rx_expected.delete();
      rx_accept_cycle.delete();
    end

    // A take at a reset edge is reset in the engine as well.
    if (s2_valid[0] && s2_ready && !core_reset) begin
      if (rx_expected.size() == 0) begin
        fail("descriptor taken at AR that was never accepted");
      end else begin
        index = rx_expected.pop_front();
        accepted = rx_accept_cycle.pop_front();
        rx_taken++;
        if (check_latency && cycle - accepted != 3)
          fail($sformatf("vector %0d taken %0d cycles after its transfer", index, cycle - accepted));
        for (int unit = 0; unit < 2; unit++) begin
          logic [23:0] map;
          map = vector_map(index, RX_BANKS[unit]);
          if (s2_path[unit] !== map[21:12] || s2_bank[unit] !== map[11:8] || s2_row[unit] !== map[6:0])
            fail($sformatf("vector %0d BANKS %0d path %0d bank %0d row %0d, expected %0d %0d %0d",
                           index, RX_BANKS[unit], s2_path[unit], s2_bank[unit], s2_row[unit],
                           map[21:12], map[11:8], map[6:0]));
          if (s2_ctag[unit] !== vector_crc32(index)[31:17] || s2_atag[unit] !== vector_crc16(index)[11:0])
            fail($sformatf("vector %0d tags %h %h", index, s2_ctag[unit], s2_atag[unit]));
          if (s2_len3[unit] !== vector_len3(index) || s2_resp[unit] !== vector_desc(index)[1]
              || s2_data[unit] !== vector_desc(index)[79:16])
            fail($sformatf("vector %0d payload", index));
        end
      end
    end

    if (rx_valid && rx_ready[0]) begin
      rx_expected.push_back(rx_next);
      rx_accept_cycle.push_back(cycle);
      rx_next++;
    end
  end

  // Held output must not move while AR refuses it
  logic [383:0] s2_held;
  bit           s2_was_held = 1'b0;

  always @(posedge clk) begin : rx_hold_check
    logic [383:0] s2_now;
    s2_now = {s2_path[0], s2_bank[0], s2_row[0], s2_ctag[0], s2_atag[0], s2_len3[0], s2_resp[0], s2_data[0]};
    if (s2_was_held && s2_valid[0] && s2_now !== s2_held)
      fail("S2 changed while held");
    s2_was_held <= s2_valid[0] && !s2_ready;
    s2_held <= s2_now;
  end

  // TRANSMIT SCOREBOARD AND ENGINE MODEL
  // The model answers at its VD register four edges after AR: grant for an
  // even length, retry for an odd length with challenge data, credit {path, len}.
  typedef struct packed {
    logic [9:0]  path;
    logic [13:0] len;
    logic        chal_valid;
    logic [63:0] chal;
  } request_t;

  typedef struct packed {
    logic        valid;
    logic        gnt;
    logic        retry;
    logic [23:0] credit;
  } answer_t;

  request_t tx_offer;
  request_t tx_expected [$];
  int       tx_accept_cycle [$];
  answer_t  gnt_expected [$];
  int       gnt_due_cycle [$];
  answer_t  model [4:0];     // AR, RD, RQ, CM, VD
  int       tx_accepted = 0;
  int       tx_taken = 0;
  int       tx_granted = 0;
  int       tx_out_of_range = 0;

  assign g_valid[0] = model[4].valid;
  assign g_gnt[0] = model[4].gnt;
  assign g_retry[0] = model[4].retry;
  assign g_credit[0] = model[4].credit;
  assign g_valid[1] = model[4].valid;
  assign g_gnt[1] = model[4].gnt;
  assign g_retry[1] = model[4].retry;
  assign g_credit[1] = model[4].credit;

  always @(posedge clk) begin : tx_check
    request_t request;
    answer_t  answer;
    int       accepted;
    answer = '0;
    if (tx_req_ready[0] !== tx_req_ready[1] || t_valid[0] !== t_valid[1]
        || tx_gnt_valid[0] !== tx_gnt_valid[1])
      fail("transmit ports out of lock step");
    if (core_reset && tx_req_ready[0])
      fail("tx_req_ready high in core reset");
    if (core_reset) begin
      tx_expected.delete();
      tx_accept_cycle.delete();
      gnt_expected.delete();
      gnt_due_cycle.delete();
    end

    if (t_valid[0] && t_ready && !core_reset) begin
      if (tx_expected.size() == 0) begin
        fail("transmit request taken at AR that was never accepted");
      end else begin
        request = tx_expected.pop_front();
        accepted = tx_accept_cycle.pop_front();
        tx_taken++;
        if (check_latency && cycle - accepted != 2)
          fail($sformatf("transmit request taken %0d cycles after its transfer", cycle - accepted));
        for (int unit = 0; unit < 2; unit++) begin
          int capacity;
          capacity = (TX_BANKS[unit] < 8) ? 128 * TX_BANKS[unit] : 1024;
          if (t_path[unit] !== request.path || t_len[unit] !== request.len
              || t_chal_valid[unit] !== request.chal_valid || t_chal[unit] !== request.chal)
            fail("transmit request fields");
          if (t_in_range[unit] !== (int'(request.path) < capacity))
            fail($sformatf("BANKS %0d path %0d in range %b", TX_BANKS[unit], request.path, t_in_range[unit]));
          if (t_in_range[unit] && (t_bank[unit] !== 4'(request.path % TX_BANKS[unit])
                                   || t_row[unit] !== 7'(request.path / TX_BANKS[unit])))
            fail($sformatf("BANKS %0d path %0d bank %0d row %0d", TX_BANKS[unit], request.path,
                           t_bank[unit], t_row[unit]));
        end
        if (int'(request.path) >= 768)
          tx_out_of_range++;
        answer.valid = 1'b1;
        answer.gnt = ~request.len[0];
        answer.retry = request.len[0] & request.chal_valid;
        answer.credit = {request.path, request.len};
        gnt_expected.push_back(answer);
        gnt_due_cycle.push_back(accepted + 9);
      end
    end

    model[0] <= core_reset ? '0 : answer;
    for (int stage = 1; stage <= 4; stage++)
      model[stage] <= core_reset ? '0 : model[stage - 1];

    for (int unit = 0; unit < 2; unit++)
      if (!tx_gnt_valid[unit] && (tx_gnt[unit] !== 1'b0 || tx_gnt_retry[unit] !== 1'b0))
        fail("tx_gnt or tx_gnt_retry high outside a grant");

    if (tx_gnt_valid[0] && !core_reset) begin
      if (gnt_expected.size() == 0) begin
        fail("grant without a request");
      end else begin
        answer = gnt_expected.pop_front();
        accepted = gnt_due_cycle.pop_front();
        tx_granted++;
        if (check_latency && cycle != accepted)
          fail($sformatf("grant at cycle %0d, expected %0d", cycle, accepted));
        for (int unit = 0; unit < 2; unit++)
          if (tx_gnt[unit] !== answer.gnt || tx_gnt_retry[unit] !== answer.retry
              || tx_gnt_credit[unit] !== answer.credit)
            fail("grant fields");
      end
    end

    if (tx_req_valid && tx_req_ready[0]) begin
      tx_expected.push_back(tx_offer);
      tx_accept_cycle.push_back(cycle);
      tx_accepted++;
    end
  end

  // DRIVERS
  // Inputs change 100 ps after the edge. With the probe on, the stall inputs
  // are redrawn 300 ps later and both readies must stay put.
  initial begin : drive
    logic rx_ready_before;
    logic tx_ready_before;
    forever begin
      @(posedge clk);
      #0.1;
      rx_valid = ($urandom_range(99) < rx_valid_percent);
      rx_desc = vector_desc(rx_next);
      s2_ready = ($urandom_range(99) < s2_ready_percent);

      tx_offer.path = 10'($urandom());
      tx_offer.len = 14'($urandom());
      tx_offer.chal_valid = 1'($urandom());
      tx_offer.chal = {$urandom(), $urandom()};
      tx_req_valid = ($urandom_range(99) < tx_valid_percent);
      tx_req_path = tx_offer.path;
      tx_req_len = tx_offer.len;
      tx_req_chal_valid = tx_offer.chal_valid;
      tx_req_chal = tx_offer.chal;
      t_ready = ($urandom_range(99) < t_ready_percent);

      if (ready_probe) begin
        #0.2;
        rx_ready_before = rx_ready[0];
        tx_ready_before = tx_req_ready[0];
        s2_ready = ~s2_ready;
        t_ready = ~t_ready;
        #0.1;
        if (rx_ready[0] !== rx_ready_before || tx_req_ready[0] !== tx_ready_before)
          fail("a ready output followed the stall input in the same cycle");
      end
    end
  end

  task automatic run(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic drain();
    rx_valid_percent = 0;
    tx_valid_percent = 0;
    s2_ready_percent = 100;
    t_ready_percent = 100;
    run(20);
    if (rx_expected.size() != 0 || tx_expected.size() != 0 || gnt_expected.size() != 0)
      fail($sformatf("not drained: %0d descriptors, %0d requests, %0d grants", rx_expected.size(),
                     tx_expected.size(), gnt_expected.size()));
  endtask

  // SEQUENCE
  initial begin : sequence_main
    run(4);
    @(posedge clk);
    #0.1;
    core_reset = 1'b0;
    run(3);
    if (rx_ready[0] || tx_req_ready[0])
      fail("ready high while the ports are closed");
    #0.1;
    ports_closed = 1'b0;

    // full rate, no stalls, exact latency
    check_latency = 1'b1;
    rx_valid_percent = 100;
    tx_valid_percent = 100;
    run(200);
    if (rx_taken < 195 || tx_taken < 195)
      fail($sformatf("full rate: %0d descriptors and %0d requests in 200 cycles", rx_taken, tx_taken));
    $display("full rate: %0d descriptors and %0d requests taken in 200 cycles", rx_taken, tx_taken);
    check_latency = 1'b0;

    // random traffic and stalls, readies probed
    ready_probe = 1'b1;
    for (int round = 0; round < 8; round++) begin
      rx_valid_percent = 30 + 10 * round;
      tx_valid_percent = 100 - 10 * round;
      s2_ready_percent = 20 + 10 * round;
      t_ready_percent = 90 - 10 * round;
      run(500);
    end
    ready_probe = 1'b0;
    drain();
    $display("stalls: %0d descriptors, %0d requests, %0d grants", rx_taken, tx_taken, tx_granted);

    // ports closed in traffic: accepted work drains and nothing new enters
    rx_valid_percent = 100;
    tx_valid_percent = 100;
    s2_ready_percent = 50;
    t_ready_percent = 50;
    run(30);
    @(posedge clk);
    #0.1;
    ports_closed = 1'b1;
    run(2);
    rx_valid_percent = 100;
    begin
      int rx_before;
      int tx_before;
      rx_before = rx_next;
      tx_before = tx_accepted;
      run(40);
      if (rx_next != rx_before || tx_accepted != tx_before)
        fail("transfer while the ports are closed");
    end
    if (rx_expected.size() != 0 || tx_expected.size() != 0)
      fail("ports closed: work left before AR");
    #0.1;
    ports_closed = 1'b0;
    drain();

    // core reset in traffic drops everything in flight
    rx_valid_percent = 100;
    tx_valid_percent = 100;
    s2_ready_percent = 30;
    t_ready_percent = 30;
    run(25);
    @(posedge clk);
    #0.1;
    core_reset = 1'b1;
    #0.1;
    if (rx_ready[0] || tx_req_ready[0])
      fail("ready high in the cycle the core reset starts");
    run(5);
    #0.1;
    core_reset = 1'b0;
    run(40);
    drain();

    wait (crc_done && map_done);
    $display("totals: %0d descriptors, %0d requests (%0d beyond 768), %0d grants",
             rx_taken, tx_taken, tx_out_of_range, tx_granted);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #50000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
