// One path-state bank: a 128x64 1R1W register file with a registered read address.
module qmv_state_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  logic       read_enable_q;
  logic [6:0] read_row_q;

  // READ ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      read_enable_q <= 1'b0;
    else
      read_enable_q <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_row_q <= read_row;
  end

  // MACRO
  fakeregfile_128x64 macro (
    .rclk      (clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_row_q),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
