// piccolo-QMV, the QUIC path-migration validator.
module qmv #(
  parameter int BANKS = 10
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         rx0_valid,
  input  logic [383:0] rx0_desc,
  output logic         rx0_ready,
  input  logic         rx1_valid,
  input  logic [383:0] rx1_desc,
  output logic         rx1_ready,

  output logic         vd0_valid,
  output logic [63:0]  vd0_data,
  input  logic         vd0_ready,
  output logic         vd1_valid,
  output logic [63:0]  vd1_data,
  input  logic         vd1_ready,

  input  logic         tx_req_valid,
  input  logic [9:0]   tx_req_path,
  input  logic [13:0]  tx_req_len,
  input  logic         tx_req_chal_valid,
  input  logic [63:0]  tx_req_chal,
  output logic         tx_req_ready,
  output logic         tx_gnt_valid,
  output logic         tx_gnt,
  output logic         tx_gnt_retry,
  output logic [23:0]  tx_gnt_credit,

  output logic [1:0]   rtt_valid,
  output logic [19:0]  rtt_path,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // Scan is stitched after placement, and the inserted clock gates take scan_en.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_mode,
  output logic [7:0]   scan_out
);

  assign scan_out = 8'h00;

  // CONTROL, RING AND RESETS
  logic        core_reset;
  logic [31:0] epoch_period;
  logic        sweep_request;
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

  qmv_control #(
    .BANKS (BANKS)
  ) u_control (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_reset     (core_reset),
    .epoch_period   (epoch_period),
    .sweep_request  (sweep_request),
    .ev_vd_valid    (ev_vd_valid),
    .ev_vd_kind0    (ev_vd_kind0),
    .ev_vd_kind1    (ev_vd_kind1),
    .ev_opened      (ev_opened),
    .ev_validated   (ev_validated),
    .ev_untracked   (ev_untracked),
    .ev_tx_valid    (ev_tx_valid),
    .ev_tx_granted  (ev_tx_granted),
    .ev_tx_retry    (ev_tx_retry),
    .ev_stalls      (ev_stalls)
  );

  // RECEIVE PIPES
  logic        ports_closed;

  logic        s20_valid;
  logic        s20_ready;
  logic [9:0]  s20_path;
  logic [3:0]  s20_bank;
  logic [6:0]  s20_row;
  logic [14:0] s20_ctag;
  logic [11:0] s20_atag;
  logic [15:0] s20_len3;
  logic        s20_resp;
  logic [63:0] s20_data;

  qmv_rx_pipe #(
    .BANKS (BANKS)
  ) u_rx0 (
    .clk          (clk_core),
    .core_reset   (core_reset),
    .ports_closed (ports_closed),
    .rx_valid     (rx0_valid),
    .rx_desc      (rx0_desc),
    .rx_ready     (rx0_ready),
    .s2_valid     (s20_valid),
    .s2_ready     (s20_ready),
    .s2_path      (s20_path),
    .s2_bank      (s20_bank),
    .s2_row       (s20_row),
    .s2_ctag      (s20_ctag),
    .s2_atag      (s20_atag),
    .s2_len3      (s20_len3),
    .s2_resp      (s20_resp),
    .s2_data      (s20_data)
  );

  logic        s21_valid;
  logic        s21_ready;
  logic [9:0]  s21_path;
  logic [3:0]  s21_bank;
  logic [6:0]  s21_row;
  logic [14:0] s21_ctag;
  logic [11:0] s21_atag;
  logic [15:0] s21_len3;
  logic        s21_resp;
  logic [63:0] s21_data;

  qmv_rx_pipe #(
    .BANKS (BANKS)
  ) u_rx1 (
    .clk          (clk_core),
    .core_reset   (core_reset),
    .ports_closed (ports_closed),
    .rx_valid     (rx1_valid),
    .rx_desc      (rx1_desc),
    .rx_ready     (rx1_ready),
    .s2_valid     (s21_valid),
    .s2_ready     (s21_ready),
    .s2_path      (s21_path),
    .s2_bank      (s21_bank),
    .s2_row       (s21_row),
    .s2_ctag      (s21_ctag),
    .s2_atag      (s21_atag),
    .s2_len3      (s21_len3),
    .s2_resp      (s21_resp),
    .s2_data      (s21_data)
  );

  // TRANSMIT PORT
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

  qmv_tx_port #(
    .BANKS (BANKS)
  ) u_tx (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .ports_closed      (ports_closed),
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
    .t_valid           (t_valid),
    .t_ready           (t_ready),
    .t_path            (t_path),
    .t_bank            (t_bank),
    .t_row             (t_row),
    .t_in_range        (t_in_range),
    .t_len             (t_len),
    .t_chal_valid      (t_chal_valid),
    .t_chal            (t_chal),
    .g_valid           (g_valid),
    .g_gnt             (g_gnt),
    .g_retry           (g_retry),
    .g_credit          (g_credit)
  );

  // STATE ENGINE
  qmv_engine #(
    .BANKS (BANKS)
  ) u_engine (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .epoch_period  (epoch_period),
    .sweep_request (sweep_request),
    .ports_closed  (ports_closed),
    .s20_valid     (s20_valid),
    .s20_ready     (s20_ready),
    .s20_path      (s20_path),
    .s20_bank      (s20_bank),
    .s20_row       (s20_row),
    .s20_ctag      (s20_ctag),
    .s20_atag      (s20_atag),
    .s20_len3      (s20_len3),
    .s20_resp      (s20_resp),
    .s20_data      (s20_data),
    .s21_valid     (s21_valid),
    .s21_ready     (s21_ready),
    .s21_path      (s21_path),
    .s21_bank      (s21_bank),
    .s21_row       (s21_row),
    .s21_ctag      (s21_ctag),
    .s21_atag      (s21_atag),
    .s21_len3      (s21_len3),
    .s21_resp      (s21_resp),
    .s21_data      (s21_data),
    .vd0_valid     (vd0_valid),
    .vd0_data      (vd0_data),
    .vd0_ready     (vd0_ready),
    .vd1_valid     (vd1_valid),
    .vd1_data      (vd1_data),
    .vd1_ready     (vd1_ready),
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

endmodule
