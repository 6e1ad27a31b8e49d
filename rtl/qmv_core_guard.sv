// Core-side view of the ring reset and hold of the incoming handshakes.
module qmv_core_guard (
  input  logic clk,
  input  logic core_reset,
  input  logic ring_reset_q,    // clk_ring
  output logic ring_in_reset,
  output logic handshake_hold
);

  logic [2:0] settle_count;

  qmv_sync #(
    .WIDTH(1)
  ) u_ring_reset_sync (
    .clk(clk),
    .d  (ring_reset_q),
    .q  (ring_in_reset)
  );

  // The ring can send a toggle up to three clk_ring cycles after the core reset started,
  // before it sees the reset. Such a toggle is ignored for seven cycles after the
  // reset ends, and the ring's own resend after the reset arrives later than that.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle_count <= 3'd7;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign handshake_hold = core_reset | ring_in_reset | (settle_count != 3'd0);

endmodule
