// Resets, register ring node, clock-domain crossings and counters of the block.
module qmv_control #(
  parameter int BANKS = 8
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        scan_mode,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        core_reset,
  output logic [31:0] epoch_period,
  output logic        sweep_request,
  input  logic [1:0]  ev_vd_valid,
  input  logic [1:0]  ev_vd_kind0,
  input  logic [1:0]  ev_vd_kind1,
  input  logic [1:0]  ev_opened,
  input  logic [1:0]  ev_validated,
  input  logic [1:0]  ev_untracked,
  input  logic        ev_tx_valid,
  input  logic        ev_tx_granted,
  input  logic        ev_tx_retry,
  input  logic [1:0]  ev_stalls
);

  // RESETS
  logic ring_reset;
  logic ring_reset_q;
  logic core_reset_q;
  logic core_in_reset;
  logic node_hold;
  logic ring_hold;
  logic core_hold;
  logic ring_in_reset;

  qmv_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_mode(scan_mode),
    .reset    (core_reset),
    .reset_q  (core_reset_q)
  );

  qmv_reset_sync u_ring_reset_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_n),
    .scan_mode(scan_mode),
    .reset    (ring_reset),
    .reset_q  (ring_reset_q)
  );

  qmv_ring_guard u_ring_guard (
    .clk           (clk_ring),
    .ring_reset    (ring_reset),
    .core_reset_q  (core_reset_q),
    .core_in_reset (core_in_reset),
    .node_hold     (node_hold),
    .handshake_hold(ring_hold)
  );

  qmv_core_guard u_core_guard (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .ring_reset_q  (ring_reset_q),
    .ring_in_reset (ring_in_reset),
    .handshake_hold(core_hold)
  );

  // RING NODE AND REGISTERS
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_data;
  logic [31:0]  reply_data;
  logic [31:0]  ring_epoch_period;
  logic         epoch_write;
  logic         sweep_write;
  logic         snapshot_write;
  logic         snapshot_valid;
  logic         config_pending;
  logic [479:0] snapshot;

  qmv_ring_node u_ring_node (
    .clk           (clk_ring),
    .node_hold     (node_hold),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .access_write  (access_write),
    .access_address(access_address),
    .access_data   (access_data),
    .reply_data    (reply_data)
  );

  qmv_ring_regs #(
    .BANKS(BANKS)
  ) u_ring_regs (
    .clk           (clk_ring),
    .ring_reset    (ring_reset),
    .access_write  (access_write),
    .access_address(access_address),
    .access_data   (access_data),
    .reply_data    (reply_data),
    .epoch_period  (ring_epoch_period),
    .epoch_write   (epoch_write),
    .sweep_write   (sweep_write),
    .snapshot_write(snapshot_write),
    .snapshot_valid(snapshot_valid),
    .config_pending(config_pending),
    .core_in_reset (core_in_reset),
    .snapshot      (snapshot)
  );

  // CONFIGURATION CROSSING
  logic        xfer_req;
  logic [32:0] xfer_data;
  logic        xfer_ack;

  qmv_config_xfer u_config_xfer (
    .clk           (clk_ring),
    .ring_reset    (ring_reset),
    .core_in_reset (core_in_reset),
    .handshake_hold(ring_hold),
    .epoch_period  (ring_epoch_period),
    .epoch_write   (epoch_write),
    .sweep_write   (sweep_write),
    .xfer_req      (xfer_req),
    .xfer_data     (xfer_data),
    .xfer_ack      (xfer_ack),
    .pending       (config_pending)
  );

  qmv_core_config u_core_config (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .ring_in_reset (ring_in_reset),
    .handshake_hold(core_hold),
    .xfer_req      (xfer_req),
    .xfer_data     (xfer_data),
    .xfer_ack      (xfer_ack),
    .epoch_period  (epoch_period),
    .sweep_request (sweep_request)
  );

  // COUNTERS AND SNAPSHOT CROSSING
  logic [479:0] counters;
  logic         snap_req;
  logic         snap_ack;

  qmv_counters u_counters (
    .clk          (clk_core),
    .core_reset   (core_reset),
    .ev_vd_valid  (ev_vd_valid),
    .ev_vd_kind0  (ev_vd_kind0),
    .ev_vd_kind1  (ev_vd_kind1),
    .ev_opened    (ev_opened),
    .ev_validated (ev_validated),
    .ev_untracked (ev_untracked),
    .ev_tx_valid  (ev_tx_valid),
    .ev_tx_granted(ev_tx_granted),
    .ev_tx_retry  (ev_tx_retry),
    .ev_stalls    (ev_stalls),
    .counters     (counters)
  );

  qmv_snapshot u_snapshot (
    .clk           (clk_core),
    .ring_in_reset (ring_in_reset),
    .handshake_hold(core_hold),
    .snap_req      (snap_req),
    .counters      (counters),
    .snap_ack      (snap_ack),
    .snapshot      (snapshot)
  );

  qmv_snapshot_request u_snapshot_request (
    .clk           (clk_ring),
    .ring_reset    (ring_reset),
    .core_in_reset (core_in_reset),
    .handshake_hold(ring_hold),
    .snapshot_write(snapshot_write),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snapshot_valid(snapshot_valid)
  );

endmodule
