// Transmit credit port: east skid, transfer stages and east grant flops.
module qmv_tx_port #(
  parameter int BANKS = 8
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ports_closed,

  input  logic        tx_req_valid,
  input  logic [9:0]  tx_req_path,
  input  logic [13:0] tx_req_len,
  input  logic        tx_req_chal_valid,
  input  logic [63:0] tx_req_chal,
  output logic        tx_req_ready,

  output logic        tx_gnt_valid,
  output logic        tx_gnt,
  output logic        tx_gnt_retry,
  output logic [23:0] tx_gnt_credit,

  output logic        t_valid,
  input  logic        t_ready,
  output logic [9:0]  t_path,
  output logic [3:0]  t_bank,
  output logic [6:0]  t_row,
  output logic        t_in_range,
  output logic [13:0] t_len,
  output logic        t_chal_valid,
  output logic [63:0] t_chal,

  input  logic        g_valid,
  input  logic        g_gnt,
  input  logic        g_retry,
  input  logic [23:0] g_credit
);

  localparam int CAPACITY = (128 * BANKS < 1024) ? 128 * BANKS : 1024;

  // EAST SKID
  logic        head_valid;
  logic [9:0]  head_path;
  logic [13:0] head_len;
  logic        head_chal_valid;
  logic [63:0] head_chal;
  logic        stage_open;

  qmv_skid #(
    .WIDTH (89)
  ) u_skid (
    .clk          (clk),
    .core_reset   (core_reset),
    .ports_closed (ports_closed),
    .in_valid     (tx_req_valid),
    .in_data      ({tx_req_path, tx_req_len, tx_req_chal_valid, tx_req_chal}),
    .in_ready     (tx_req_ready),
    .out_valid    (head_valid),
    .out_data     ({head_path, head_len, head_chal_valid, head_chal}),
    .out_ready    (stage_open)
  );

  // CAPACITY CHECK AND BANK SPLIT
  logic       in_range;
  logic [3:0] bank;
  logic [6:0] row;

  if (CAPACITY < 1024) begin : g_partial
    assign in_range = head_path < 10'(CAPACITY);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  qmv_path_split #(
    .BANKS (BANKS)
  ) u_split (
    .path (head_path),
    .bank (bank),
    .row  (row)
  );

  // REQUEST TRANSFER STAGE
  assign stage_open = ~t_valid | t_ready;

  always_ff @(posedge clk) begin
    if (core_reset)
      t_valid <= 1'b0;
    else if (stage_open)
      t_valid <= head_valid;
  end

  always_ff @(posedge clk) begin
    if (stage_open & head_valid) begin
      t_path <= head_path;
      t_bank <= bank;
      t_row <= row;
      t_in_range <= in_range;
      t_len <= head_len;
      t_chal_valid <= head_chal_valid;
      t_chal <= head_chal;
    end
  end

  // GRANT TRANSFER STAGE
  // Grant and retry are forced low outside the valid cycle, because the
  // scheduler uses them unregistered.
  logic        grant_valid;
  logic        grant;
  logic        grant_retry;
  logic [23:0] grant_credit;

  always_ff @(posedge clk) begin
    if (core_reset)
      grant_valid <= 1'b0;
    else
      grant_valid <= g_valid;
  end

  always_ff @(posedge clk) begin
    grant <= g_valid & g_gnt;
    grant_retry <= g_valid & g_retry;
    if (g_valid)
      grant_credit <= g_credit;
  end

  // EAST GRANT FLOPS
  always_ff @(posedge clk) begin
    if (core_reset)
      tx_gnt_valid <= 1'b0;
    else
      tx_gnt_valid <= grant_valid;
  end

  always_ff @(posedge clk) begin
    tx_gnt <= ~core_reset & grant_valid & grant;
    tx_gnt_retry <= ~core_reset & grant_valid & grant_retry;
    if (grant_valid)
      tx_gnt_credit <= grant_credit;
  end

endmodule
