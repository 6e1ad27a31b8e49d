// Bench model of the two-flop synchroniser whose first stage sometimes resolves late.
module qmv_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] resolved_late;

  // A changing input keeps the old value for one extra edge, at random, which
  // gives the three-edge latency of a metastable first stage.
  always_ff @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (d[index] != first_stage[index] && !resolved_late[index] && $urandom_range(1, 0) == 1) begin
        resolved_late[index] <= 1'b1;
      end else begin
        first_stage[index] <= d[index];
        resolved_late[index] <= 1'b0;
      end
    end
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
