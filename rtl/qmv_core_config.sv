// Core-side copy of the configuration and the sweep request.
module qmv_core_config (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_in_reset,
  input  logic        handshake_hold,
  input  logic        xfer_req,        // clk_ring
  input  logic [32:0] xfer_data,       // clk_ring, held while a request is open
  output logic        xfer_ack,
  output logic [31:0] epoch_period,
  output logic        sweep_request
);

  localparam logic [31:0] EPOCH_PERIOD_DEFAULT = 32'h0010_0000;

  logic req_sync;
  logic req_seen;
  logic accept;

  qmv_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (xfer_req),
    .q  (req_sync)
  );

  // HANDSHAKE
  // A toggle that arrives while the hold is on is absorbed and never acknowledged.
  always_ff @(posedge clk) begin
    req_seen <= req_sync;
  end

  assign accept = (req_sync != req_seen) & ~handshake_hold;

  // The acknowledge is only cleared while the ring is in reset, when the ring
  // ignores it. Clearing it in a core reset could pass for an acknowledge.
  always_ff @(posedge clk) begin
    if (ring_in_reset) begin
      xfer_ack <= 1'b0;
    end else if (accept) begin
      xfer_ack <= ~xfer_ack;
    end
  end

  // CONFIGURATION COPY
  always_ff @(posedge clk) begin
    if (core_reset) begin
      epoch_period <= EPOCH_PERIOD_DEFAULT;
    end else if (accept) begin
      epoch_period <= xfer_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_request <= 1'b0;
    end else begin
      sweep_request <= accept & xfer_data[32];
    end
  end

endmodule
