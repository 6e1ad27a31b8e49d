// Ring-side registers of the block and their reply values.
module qmv_ring_regs #(
  parameter int BANKS = 8
) (
  input  logic         clk,
  input  logic         ring_reset,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_data,
  output logic [31:0]  reply_data,
  output logic [31:0]  epoch_period,
  output logic         epoch_write,
  output logic         sweep_write,
  output logic         snapshot_write,
  input  logic         snapshot_valid,
  input  logic         config_pending,
  input  logic         core_in_reset,
  input  logic [479:0] snapshot          // clk_core
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_EPOCH_PERIOD = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h514D_5600 + 32'(BANKS);
  localparam logic [31:0] EPOCH_PERIOD_DEFAULT = 32'h0010_0000;

  logic        control_write;
  logic [3:0]  counter_index;
  logic        counter_select;
  logic [15:0][31:0] counter_words;
  logic [31:0] counter_value;
  logic [31:0] status;
  logic [31:0] read_value;

  // WRITES
  assign control_write = access_write & (access_address == ADDRESS_CONTROL);
  assign epoch_write = access_write & (access_address == ADDRESS_EPOCH_PERIOD);
  assign sweep_write = control_write & access_data[0];
  assign snapshot_write = control_write & access_data[1];

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      epoch_period <= EPOCH_PERIOD_DEFAULT;
    end else if (epoch_write) begin
      epoch_period <= access_data;
    end
  end

  // COUNTER COPIES
  // The holding register is only selected while the snapshot is valid, when the
  // core domain never loads it, so the reply flops see stable data.
  assign counter_index = access_address[3:0];
  assign counter_select = snapshot_valid & (access_address[7:4] == 4'h1) & (counter_index != 4'hF);

  assign counter_words = {32'd0, snapshot};
  assign counter_value = counter_select ? counter_words[counter_index] : 32'd0;

  // READS
  assign status = {29'd0, core_in_reset, config_pending, snapshot_valid};

  always_comb begin
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = status;
      ADDRESS_EPOCH_PERIOD: read_value = epoch_period;
      default: read_value = counter_value;
    endcase
  end

  // A write reply carries the value now in the register
  assign reply_data = epoch_write ? access_data : read_value;

endmodule
