module qmv_tb;

  // DESIGN PORTS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rx_valid_d [2] = '{1'b0, 1'b0};
  logic [383:0] rx_desc_d [2] = '{384'd0, 384'd0};
  logic vd_ready_d [2] = '{1'b1, 1'b1};
  logic tx_req_valid = 1'b0;
  logic [9:0] tx_req_path = '0;
  logic [13:0] tx_req_len = '0;
  logic tx_req_chal_valid = 1'b0;
  logic [63:0] tx_req_chal = '0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  int ring_in_id = 0;
  wire rx0_ready;
  wire rx1_ready;
  wire vd0_valid;
  wire vd1_valid;
  wire [63:0] vd0_data;
  wire [63:0] vd1_data;
  wire tx_req_ready;
  wire tx_gnt_valid;
  wire tx_gnt;
  wire tx_gnt_retry;
  wire [23:0] tx_gnt_credit;
  wire [1:0] rtt_valid;
  wire [19:0] rtt_path;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [7:0] scan_out;

  qmv dut (
    .clk_core          (clk_core),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_ring_n        (rst_ring_n),
    .rx0_valid         (rx_valid_d[0]),
    .rx0_desc          (rx_desc_d[0]),
    .rx0_ready         (rx0_ready),
    .rx1_valid         (rx_valid_d[1]),
    .rx1_desc          (rx_desc_d[1]),
    .rx1_ready         (rx1_ready),
    .vd0_valid         (vd0_valid),
    .vd0_data          (vd0_data),
    .vd0_ready         (vd_ready_d[0]),
    .vd1_valid         (vd1_valid),
    .vd1_data          (vd1_data),
    .vd1_ready         (vd_ready_d[1]),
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
    .scan_en           (1'b0),
    .scan_mode         (scan_mode),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  int cyc = 0;
  int ring_cyc = 0;
  int core_half_ps = 444;
  int watchdog_cycles = 40000;

  `include "qmv_tb_hash.svh"
  `include "qmv_tb_model.svh"
  `include "qmv_tb_score.svh"
  `include "qmv_tb_ports.svh"
  `include "qmv_tb_tests.svh"
  `include "qmv_tb_token.svh"
  `include "qmv_tb_status.svh"

  // CLOCKS
  // clk_ring starts at a phase that no clk_core edge ever meets.
  initial begin
    real period_ns;
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ps = int'(period_ns * 500.0);
    forever begin
      #(core_half_ps * 1ps);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #1317ps;
    forever begin
      #2000ps;
      clk_ring = ~clk_ring;
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end
  end

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("debug_path=%d", debug_path));
    void'($urandom(seed));
    bench_library::build_crc_tables();
    model_clear_table();
    model_clear_counts();
    pipe_state_reset();
    for (int p = 0; p < 1024; p++)
      token_m[p] = '0;
    if (!crc_self_check())
      fail("CRC tables do not give the published check values");
    start_up();
    case (test_name)
      "workload": test_workload();
      "migration": test_migration();
      "same_path": begin
        test_same_path();
        test_credit();
      end
      "conflicts": test_conflicts();
      "sweep": test_sweep();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring": test_ring();
      "counter_long": test_counter_long();
      "random": begin
        test_backpressure();
        test_random();
      end
      "token_wait": test_token_wait();
      "status_reset": test_status_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
