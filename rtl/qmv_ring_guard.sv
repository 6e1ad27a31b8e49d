// Ring-side view of the core reset and the hold windows after either reset.
module qmv_ring_guard (
  input  logic clk,
  input  logic ring_reset,
  input  logic core_reset_q,    // clk_core
  output logic core_in_reset,
  output logic node_hold,
  output logic handshake_hold
);

  logic [1:0] node_settle;
  logic [3:0] handshake_settle;

  qmv_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(clk),
    .d  (core_reset_q),
    .q  (core_in_reset)
  );

  // NODE
  always_ff @(posedge clk) begin
    node_settle <= {node_settle[0], ring_reset};
  end

  assign node_hold = ring_reset | (|node_settle);

  // HANDSHAKES
  // Acknowledges of transfers that were open when a reset began can still arrive
  // after it. They are absorbed for four cycles after either reset is seen to end.
  always_ff @(posedge clk) begin
    handshake_settle <= {handshake_settle[2:0], ring_reset | core_in_reset};
  end

  assign handshake_hold = ring_reset | core_in_reset | (|handshake_settle);

endmodule
