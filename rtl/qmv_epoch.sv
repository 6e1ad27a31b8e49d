// Epoch counter for ageing path entries.
module qmv_epoch (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [31:0] period,
  output logic [1:0]  epoch
);

  logic [31:0] count;
  logic [31:0] count_next;
  logic [31:0] period_seen;

  assign count_next = count + 32'd1;

  always_ff @(posedge clk) begin
    period_seen <= period;
  end

  // A new period restarts the count of the running epoch. The end test is
  // then an equality, which keeps a wide compare out of the counter.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= 32'd0;
      epoch <= 2'd0;
    end else if (period != period_seen) begin
      count <= 32'd0;
    end else if (period != 32'd0) begin
      if (count_next == period) begin
        count <= 32'd0;
        epoch <= epoch + 2'd1;
      end else begin
        count <= count_next;
      end
    end
  end

endmodule
