// Register ring node with one clk_ring stage for every word.
module qmv_ring_node #(
  parameter logic [5:0] NODE = 6'h11
) (
  input  logic        clk,
  input  logic        node_hold,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] reply_data
);

  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_REPLY = 2'd3;

  logic       word_valid;
  logic [1:0] kind;
  logic [5:0] node;
  logic       request;
  logic       access;

  // DECODE
  assign word_valid = ring_in_valid & ~node_hold;
  assign kind = ring_in_data[47:46];
  assign node = ring_in_data[45:40];
  assign access_address = ring_in_data[39:32];
  assign access_data = ring_in_data[31:0];

  assign request = (kind == KIND_READ) | (kind == KIND_WRITE);
  assign access = word_valid & request & (node == NODE);
  assign access_write = access & (kind == KIND_WRITE);

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    ring_out_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ring_out_data <= {KIND_REPLY, NODE, access_address, reply_data};
    end else if (word_valid) begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
