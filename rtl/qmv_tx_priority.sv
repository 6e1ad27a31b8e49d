// Transmit priority after a lost same-cycle race, held on the losing path.
module qmv_tx_priority (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,
  input  logic       request,       // transmit request in CM
  input  logic [9:0] path,
  input  logic       retry,
  output logic       first
);

  logic       priority_valid;
  logic [9:0] priority_path;
  logic [5:0] age;
  logic       path_match;

  assign path_match = priority_path == path;
  assign first = priority_valid && path_match;

  // A request for the held path goes first and so always completes, which
  // ends the priority.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      priority_valid <= 1'b0;
    end else if (priority_valid) begin
      if ((request && path_match) || age == 6'd63)
        priority_valid <= 1'b0;
    end else if (request && retry) begin
      priority_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (priority_valid)
      age <= age + 6'd1;
    else
      age <= 6'd0;
  end

  always_ff @(posedge clk) begin
    if (!priority_valid && request && retry)
      priority_path <= path;
  end

endmodule
