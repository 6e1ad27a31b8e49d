`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_HALF_PERIOD = 444;
  localparam int RING_HALF_PERIOD = 2000;
  localparam int RESET_LENGTH = 16000;     // minimum for both resets
  localparam int CORE_RESET_START = 3100;
  localparam int RING_RESET_START = 4700;  // a different phase of both clocks
  localparam int CHECK_CYCLES = 600;
  localparam int OUTPUTS = 9;

  // DESIGN PORTS
  // Every input starts unknown. Data inputs stay unknown for the whole run, since
  // nothing may depend on them while their valid is low.
  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         rx0_valid;
  logic [383:0] rx0_desc;
  logic         rx1_valid;
  logic [383:0] rx1_desc;
  logic         vd0_ready;
  logic         vd1_ready;
  logic         tx_req_valid;
  logic [9:0]   tx_req_path;
  logic [13:0]  tx_req_len;
  logic         tx_req_chal_valid;
  logic [63:0]  tx_req_chal;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;

  wire          rx0_ready;
  wire          rx1_ready;
  wire          vd0_valid;
  wire [63:0]   vd0_data;
  wire          vd1_valid;
  wire [63:0]   vd1_data;
  wire          tx_req_ready;
  wire          tx_gnt_valid;
  wire          tx_gnt;
  wire          tx_gnt_retry;
  wire [23:0]   tx_gnt_credit;
  wire [1:0]    rtt_valid;
  wire [19:0]   rtt_path;
  wire          ring_out_valid;
  wire [47:0]   ring_out_data;
  wire [7:0]    scan_out;

  qmv dut (
    .clk_core          (clk_core),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_ring_n        (rst_ring_n),
    .rx0_valid         (rx0_valid),
    .rx0_desc          (rx0_desc),
    .rx0_ready         (rx0_ready),
    .rx1_valid         (rx1_valid),
    .rx1_desc          (rx1_desc),
    .rx1_ready         (rx1_ready),
    .vd0_valid         (vd0_valid),
    .vd0_data          (vd0_data),
    .vd0_ready         (vd0_ready),
    .vd1_valid         (vd1_valid),
    .vd1_data          (vd1_data),
    .vd1_ready         (vd1_ready),
    .tx_req_valid      (tx_req_valid),
    .tx_req_path       (tx_req_path),
    .tx_req_len        (tx_req_len),
    .tx_req_chal_valid (tx_req_chal_valid),
    .tx_req_chal       (tx_req_chal),
    .tx_req_ready      (tx_req_ready),
    .tx_gnt_valid      (tx_gnt_valid),
    .tx_gnt            (tx_gnt),
    .tx_gnt_retry      (tx_gnt_retry),
    .tx_gnt_credit     (tx_gnt_credit),
    .rtt_valid         (rtt_valid),
    .rtt_path          (rtt_path),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CONTROL OUTPUTS
  // Data outputs carry meaning only while their valid is high, so they are left out.
  logic [7:0] control [OUTPUTS];

  always_comb begin
    control[0] = {7'd0, rx0_ready};
    control[1] = {7'd0, rx1_ready};
    control[2] = {7'd0, vd0_valid};
    control[3] = {7'd0, vd1_valid};
    control[4] = {7'd0, tx_req_ready};
    control[5] = {7'd0, tx_gnt_valid};
    control[6] = {6'd0, rtt_valid};
    control[7] = {7'd0, ring_out_valid};
    control[8] = scan_out;
  end

  string names [OUTPUTS] = '{"rx0_ready", "rx1_ready", "vd0_valid", "vd1_valid", "tx_req_ready",
                             "tx_gnt_valid", "rtt_valid", "ring_out_valid", "scan_out"};

  // CLOCKS
  initial begin
    clk_core = 1'bx;
    #1000;
    forever begin
      clk_core = 1'b0;
      #CORE_HALF_PERIOD;
      clk_core = 1'b1;
      #CORE_HALF_PERIOD;
    end
  end

  initial begin
    clk_ring = 1'bx;
    #1300;
    forever begin
      clk_ring = 1'b0;
      #RING_HALF_PERIOD;
      clk_ring = 1'b1;
      #RING_HALF_PERIOD;
    end
  end

  // RESETS AND STATIC INPUTS
  // +skip_reset=core or +skip_reset=ring takes the pin from unknown straight to high.
  string skipped = "";

  initial begin
    rst_core_n = 1'bx;
    rst_ring_n = 1'bx;
    {rx0_valid, rx1_valid, tx_req_valid, tx_req_chal_valid, ring_in_valid} = 'x;
    {vd0_ready, vd1_ready} = 'x;
    {rx0_desc, rx1_desc, tx_req_path, tx_req_len, tx_req_chal, ring_in_data} = 'x;
    {scan_en, scan_mode, scan_in} = 'x;
    void'($value$plusargs("skip_reset=%s", skipped));

    #900;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
  end

  initial begin
    #CORE_RESET_START;
    rst_core_n = (skipped == "core") ? 1'b1 : 1'b0;
    #RESET_LENGTH;
    rst_core_n = 1'b1;
  end

  initial begin
    #RING_RESET_START;
    rst_ring_n = (skipped == "ring") ? 1'b1 : 1'b0;
    #RESET_LENGTH;
    rst_ring_n = 1'b1;
  end

  // IDLE TRAFFIC
  // Valids and the verdict readies are driven once both reset pins are high.
  localparam int RESETS_END = RING_RESET_START + RESET_LENGTH;

  initial begin
    #RESETS_END;
    {rx0_valid, rx1_valid, tx_req_valid, tx_req_chal_valid, ring_in_valid} = '0;
    {vd0_ready, vd1_ready} = 2'b11;
  end

  // CHECK
  int unknown_samples = 0;
  int misses = 0;
  int open_cycle = -1;
  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    #RESETS_END;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (^control[index] === 1'bx) begin
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
          unknown_cycles[index]++;
          unknown_samples++;
        end
      end
      if (open_cycle < 0 && {rx0_ready, rx1_ready, tx_req_ready} === 3'b111)
        open_cycle = cycle;
    end

    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_cycles[index] > 0)
        $display("four_state: %s is X or Z in %0d of %0d cycles, first in cycle %0d after the resets",
                 names[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);

    // After the sweep the ports must be open, which shows that both resets took effect.
    if (unknown_samples == 0 && {rx0_ready, rx1_ready, tx_req_ready} !== 3'b111) begin
      $display("four_state: ready outputs are %b %b %b, not open after the sweep", rx0_ready, rx1_ready,
               tx_req_ready);
      misses++;
    end

    if (unknown_samples == 0 && misses == 0)
      $display("FOUR STATE PASS: %0d control outputs known in each of %0d clk_core cycles, ports open from cycle %0d",
               OUTPUTS, CHECK_CYCLES, open_cycle);
    else
      $display("FOUR STATE FAIL: %0d unknown samples, %0d other misses", unknown_samples, misses);
    $finish;
  end

endmodule
