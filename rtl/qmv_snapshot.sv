// Core side of the snapshot crossing with the counter holding register.
module qmv_snapshot (
  input  logic         clk,
  input  logic         ring_in_reset,
  input  logic         handshake_hold,
  input  logic         snap_req,        // clk_ring
  input  logic [479:0] counters,
  output logic         snap_ack,
  output logic [479:0] snapshot
);

  logic req_sync;
  logic req_seen;
  logic accept;

  qmv_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (snap_req),
    .q  (req_sync)
  );

  // HANDSHAKE
  always_ff @(posedge clk) begin
    req_seen <= req_sync;
  end

  assign accept = (req_sync != req_seen) & ~handshake_hold;

  // The acknowledge is only cleared while the ring is in reset, when the ring
  // ignores it. Clearing it in a core reset could pass for an acknowledge.
  always_ff @(posedge clk) begin
    if (ring_in_reset) begin
      snap_ack <= 1'b0;
    end else if (accept) begin
      snap_ack <= ~snap_ack;
    end
  end

  // HOLDING REGISTER
  // No reset, so a core reset never changes what the ring may be reading.
  always_ff @(posedge clk) begin
    if (accept) begin
      snapshot <= counters;
    end
  end

endmodule
