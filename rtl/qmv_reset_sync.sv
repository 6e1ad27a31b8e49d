// Reset synchroniser of one clock domain with a scan bypass.
module qmv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset,
  output logic reset_q     // registered reset, the only copy seen by the other domain
);

  logic rst_n_sync;

  qmv_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n_sync;
  end

  // In scan mode the pin drives the domain's reset directly, so test controls it
  assign reset = scan_mode ? ~rst_n : reset_q;

endmodule
