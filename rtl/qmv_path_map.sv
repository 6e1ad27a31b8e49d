// Path index, bank and row from the 16-bit index hash.
module qmv_path_map #(
  parameter int BANKS = 8
) (
  input  logic [15:0] h,
  output logic [9:0]  path,
  output logic [3:0]  bank,
  output logic [6:0]  row
);

  if (BANKS <= 8) begin : g_reduced
    // Capacity is 128 x BANKS, so path = (h x BANKS) >> 9, whose row is h[15:9]
    // and whose bank is the product of the low nine bits. No divider is needed.
    assign path = 10'((20'(h) * 20'(BANKS)) >> 9);
    assign bank = 4'((13'(h[8:0]) * 13'(BANKS)) >> 9);
    assign row = h[15:9];
  end else begin : g_full
    assign path = 10'((32'(h) * 1024) >> 16);

    qmv_path_split #(
      .BANKS (BANKS)
    ) u_split (
      .path (path),
      .bank (bank),
      .row  (row)
    );
  end

endmodule
