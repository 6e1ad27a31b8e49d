// Ring side of the configuration crossing, one transfer open at a time.
module qmv_config_xfer (
  input  logic        clk,
  input  logic        ring_reset,
  input  logic        core_in_reset,
  input  logic        handshake_hold,
  input  logic [31:0] epoch_period,
  input  logic        epoch_write,
  input  logic        sweep_write,
  output logic        xfer_req,
  output logic [32:0] xfer_data,      // {sweep, EPOCH_PERIOD}
  input  logic        xfer_ack,       // clk_core
  output logic        pending
);

  logic ack_sync;
  logic ack_seen;
  logic ack_arrived;
  logic busy;
  logic queued;
  logic sweep_queued;
  logic start;

  qmv_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .d  (xfer_ack),
    .q  (ack_sync)
  );

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    ack_seen <= ack_sync;
  end

  assign ack_arrived = (ack_sync != ack_seen) & ~handshake_hold;

  // QUEUE
  // Either reset queues a resend of the whole configuration, without a sweep.
  assign start = queued & ~busy & ~handshake_hold;

  always_ff @(posedge clk) begin
    if (handshake_hold | epoch_write | sweep_write) begin
      queued <= 1'b1;
    end else if (start) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_reset | core_in_reset) begin
      sweep_queued <= 1'b0;
    end else if (sweep_write) begin
      sweep_queued <= 1'b1;
    end else if (start) begin
      sweep_queued <= 1'b0;
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (ring_reset) begin
      xfer_req <= 1'b0;
    end else if (start) begin
      xfer_req <= ~xfer_req;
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

  // The data is held from the request until the next start.
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_data <= {sweep_queued, epoch_period};
    end
  end

  // The hold counts too, since queued follows it by one cycle and STATUS bit 1 must
  // read 1 whenever bit 2 does
  assign pending = busy | queued | handshake_hold;

endmodule
