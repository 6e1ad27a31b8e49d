// Receive pipe stages S0 to S2: input skid, key hash and path mapping.
module qmv_rx_pipe #(
  parameter int BANKS = 8
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         ports_closed,

  input  logic         rx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [383:0] rx_desc,   // flags[0] has no effect in this block
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rx_ready,

  output logic         s2_valid,
  input  logic         s2_ready,
  output logic [9:0]   s2_path,
  output logic [3:0]   s2_bank,
  output logic [6:0]   s2_row,
  output logic [14:0]  s2_ctag,
  output logic [11:0]  s2_atag,
  output logic [15:0]  s2_len3,
  output logic         s2_resp,
  output logic [63:0]  s2_data
);

  // S0 INPUT SKID
  logic         s0_valid;
  logic [383:1] s0_desc;
  logic         s1_open;

  qmv_skid #(
    .WIDTH (383)
  ) u_skid (
    .clk          (clk),
    .core_reset   (core_reset),
    .ports_closed (ports_closed),
    .in_valid     (rx_valid),
    .in_data      (rx_desc[383:1]),
    .in_ready     (rx_ready),
    .out_valid    (s0_valid),
    .out_data     (s0_desc),
    .out_ready    (s1_open)
  );

  // S1 HASH, FIRST HALF
  // Each CRC is split into two slices whose partial sums meet in S2.
  logic [1:0][14:0] ctag_part;
  logic [1:0][15:0] hash_part;
  logic [1:0][11:0] atag_part;

  for (genvar half = 0; half < 2; half++) begin : g_half
    localparam int ID_MSB = 383 - 80 * half;
    localparam int ADDRESS_MSB = 223 - 72 * half;

    qmv_crc32c #(
      .MESSAGE_BYTES (20),
      .FIRST_BYTE    (10 * half),
      .SLICE_BYTES   (10),
      .SEEDED        (half == 0),
      .LSB           (17),
      .WIDTH         (15)
    ) u_ctag (
      .slice (s0_desc[ID_MSB -: 80]),
      .crc   (ctag_part[half])
    );

    qmv_crc32c #(
      .MESSAGE_BYTES (20),
      .FIRST_BYTE    (10 * half),
      .SLICE_BYTES   (10),
      .SEEDED        (half == 0),
      .LSB           (0),
      .WIDTH         (16)
    ) u_hash (
      .slice (s0_desc[ID_MSB -: 80]),
      .crc   (hash_part[half])
    );

    qmv_crc16 #(
      .MESSAGE_BYTES (18),
      .FIRST_BYTE    (9 * half),
      .SLICE_BYTES   (9),
      .SEEDED        (half == 0),
      .LSB           (0),
      .WIDTH         (12)
    ) u_atag (
      .slice (s0_desc[ADDRESS_MSB -: 72]),
      .crc   (atag_part[half])
    );
  end

  logic        s1_valid;
  logic [1:0][14:0] s1_ctag_part;
  logic [1:0][15:0] s1_hash_part;
  logic [1:0][11:0] s1_atag_part;
  logic [15:0] s1_len3;
  logic        s1_resp;
  logic [63:0] s1_data;
  logic        s2_open;

  assign s1_open = ~s1_valid | s2_open;

  always_ff @(posedge clk) begin
    if (core_reset)
      s1_valid <= 1'b0;
    else if (s1_open)
      s1_valid <= s0_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_open & s0_valid) begin
      s1_ctag_part <= ctag_part;
      s1_hash_part <= hash_part;
      s1_atag_part <= atag_part;
      s1_len3 <= 16'(s0_desc[15:2]) + {1'b0, s0_desc[15:2], 1'b0};
      s1_resp <= s0_desc[1];
      s1_data <= s0_desc[79:16];
    end
  end

  // S2 HASH, SECOND HALF, AND PATH MAPPING
  logic [15:0] hash;
  logic [9:0]  path;
  logic [3:0]  bank;
  logic [6:0]  row;

  assign hash = s1_hash_part[0] ^ s1_hash_part[1];

  qmv_path_map #(
    .BANKS (BANKS)
  ) u_map (
    .h    (hash),
    .path (path),
    .bank (bank),
    .row  (row)
  );

  assign s2_open = ~s2_valid | s2_ready;

  always_ff @(posedge clk) begin
    if (core_reset)
      s2_valid <= 1'b0;
    else if (s2_open)
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_open & s1_valid) begin
      s2_path <= path;
      s2_bank <= bank;
      s2_row <= row;
      s2_ctag <= s1_ctag_part[0] ^ s1_ctag_part[1];
      s2_atag <= s1_atag_part[0] ^ s1_atag_part[1];
      s2_len3 <= s1_len3;
      s2_resp <= s1_resp;
      s2_data <= s1_data;
    end
  end

endmodule
