// One token SRAM: a 256x64 single-port macro with a registered read address.
module qmv_token_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data
);

  logic       read_enable_q;
  logic [7:0] read_row_q;
  logic       chip_enable;
  logic [7:0] address;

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

  // PORT SHARING
  // The reservation at AR keeps reads out of write cycles, so the write
  // simply takes the address when it is present.
  assign chip_enable = read_enable_q | write_enable;
  assign address = write_enable ? write_row : read_row_q;

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(read_enable_q && write_enable));
  end

  // MACRO
  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
