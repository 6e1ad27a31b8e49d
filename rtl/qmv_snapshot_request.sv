// Ring side of the snapshot crossing and the snapshot-valid flag.
module qmv_snapshot_request (
  input  logic clk,
  input  logic ring_reset,
  input  logic core_in_reset,
  input  logic handshake_hold,
  input  logic snapshot_write,
  output logic snap_req,
  input  logic snap_ack,         // clk_core
  output logic snapshot_valid
);

  logic ack_sync;
  logic ack_seen;
  logic ack_arrived;
  logic busy;
  logic queued;
  logic start;
  logic refuse;

  qmv_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .d  (snap_ack),
    .q  (ack_sync)
  );

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    ack_seen <= ack_sync;
  end

  assign ack_arrived = (ack_sync != ack_seen) & ~handshake_hold;

  // QUEUE
  // A request is refused while either domain is in reset. A request made in the
  // settling cycles after a reset waits for them.
  assign refuse = ring_reset | core_in_reset;
  assign start = queued & ~busy & ~handshake_hold;

  always_ff @(posedge clk) begin
    if (refuse) begin
      queued <= 1'b0;
    end else if (snapshot_write) begin
      queued <= 1'b1;
    end else if (start) begin
      queued <= 1'b0;
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (ring_reset) begin
      snap_req <= 1'b0;
    end else if (start) begin
      snap_req <= ~snap_req;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_hold) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (ack_arrived) begin
      busy <= 1'b0;
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    if (refuse | snapshot_write) begin
      snapshot_valid <= 1'b0;
    end else if (busy & ack_arrived & ~queued) begin
      snapshot_valid <= 1'b1;
    end
  end

endmodule
