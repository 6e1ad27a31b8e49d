// Event counters of the block, 32 bits each, cleared by the core reset.
module qmv_counters (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [1:0]   ev_vd_valid,
  input  logic [1:0]   ev_vd_kind0,
  input  logic [1:0]   ev_vd_kind1,
  input  logic [1:0]   ev_opened,
  input  logic [1:0]   ev_validated,
  input  logic [1:0]   ev_untracked,
  input  logic         ev_tx_valid,
  input  logic         ev_tx_granted,
  input  logic         ev_tx_retry,
  input  logic [1:0]   ev_stalls,
  output logic [479:0] counters
);

  localparam int COUNTERS = 15;

  logic [COUNTERS-1:0][1:0] event_count;
  logic [COUNTERS-1:0][1:0] increment;

  // EVENT DECODE
  for (genvar kind = 0; kind < 4; kind++) begin : g_verdict
    assign event_count[kind] = {1'b0, ev_vd_valid[0] & (ev_vd_kind0 == kind)};
    assign event_count[4+kind] = {1'b0, ev_vd_valid[1] & (ev_vd_kind1 == kind)};
  end

  assign event_count[8] = {1'b0, ev_opened[0]} + {1'b0, ev_opened[1]};
  assign event_count[9] = {1'b0, ev_validated[0]} + {1'b0, ev_validated[1]};
  assign event_count[10] = {1'b0, ev_tx_valid & ev_tx_granted};
  assign event_count[11] = {1'b0, ev_tx_valid & ~ev_tx_granted & ~ev_tx_retry};
  assign event_count[12] = {1'b0, ev_tx_valid & ev_tx_retry};
  assign event_count[13] = ev_stalls;
  assign event_count[14] = {1'b0, ev_untracked[0]} + {1'b0, ev_untracked[1]};

  // EVENT REGISTER
  // The events are registered first, so the adders start from a flop.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      increment <= '0;
    end else begin
      increment <= event_count;
    end
  end

  // COUNTERS
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] count;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        count <= 32'd0;
      end else if (increment[index] != 2'd0) begin
        count <= count + {30'd0, increment[index]};
      end
    end

    assign counters[index*32+:32] = count;
  end

endmodule
