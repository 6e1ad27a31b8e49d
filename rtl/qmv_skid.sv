// Two-entry input skid whose ready comes from a flop.
module qmv_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             ports_closed,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             ready_q;
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic accept;
  logic head_open;
  logic head_load;
  logic spare_load;
  logic spare_valid_next;

  // PORT
  // The reset term stops a transfer at the first edge of a core reset.
  assign in_ready = ready_q & ~core_reset;
  assign accept = in_valid & in_ready;

  // ENTRY MOVES
  // The spare entry is only filled while the head is held, and ready is
  // registered low in the same edge, so at most one entry waits in it.
  // The data enables use ready rather than valid, so the port valid reaches
  // only the valid and ready flops.
  assign head_open = ~head_valid | out_ready;
  assign head_load = head_open & (spare_valid | in_ready);
  assign spare_load = in_ready & ~head_open;
  assign spare_valid_next = ~head_open & (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready_q <= ~ports_closed & ~spare_valid_next;
      spare_valid <= spare_valid_next;
      if (head_open)
        head_valid <= spare_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_data <= spare_valid ? spare_data : in_data;
    if (spare_load)
      spare_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
