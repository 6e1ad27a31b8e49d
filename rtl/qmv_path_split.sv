// Bank and row of a path index below the capacity.
module qmv_path_split #(
  parameter int BANKS = 8
) (
  input  logic [9:0] path,
  output logic [3:0] bank,
  output logic [6:0] row
);

  // QUOTIENT AND REMAINDER TABLES
  // The index is split into two 5-bit digits, each looked up as {row, bank},
  // and one correction step replaces the divider. The tables are ANDed with a
  // one-hot digit because an indexed lookup becomes a ROM in synthesis, which
  // moves the register ahead of it behind the table.
  function automatic logic [11*32-1:0] digit_table(input int scale);
    logic [11*32-1:0] result;
    logic [10:0] entry;
    for (int value = 0; value < 32; value++) begin
      entry = {7'((value * scale) / BANKS), 4'((value * scale) % BANKS)};
      for (int index = 0; index < 11; index++)
        result[32 * index + value] = entry[index];
    end
    return result;
  endfunction

  localparam logic [11*32-1:0] HIGH_DIGIT = digit_table(32);
  localparam logic [11*32-1:0] LOW_DIGIT = digit_table(1);

  logic [10:0] high;
  logic [10:0] low;
  logic [31:0] high_select;
  logic [31:0] low_select;

  assign high_select = 32'b1 << path[9:5];
  assign low_select = 32'b1 << path[4:0];

  for (genvar index = 0; index < 11; index++) begin : g_digit
    assign high[index] = |(HIGH_DIGIT[32 * index +: 32] & high_select);
    assign low[index] = |(LOW_DIGIT[32 * index +: 32] & low_select);
  end

  // REMAINDER CORRECTION
  logic [4:0] remainder;
  logic       carry;

  assign remainder = 5'(high[3:0]) + 5'(low[3:0]);
  assign carry = remainder >= 5'(BANKS);
  assign bank = carry ? 4'(remainder - 5'(BANKS)) : remainder[3:0];
  assign row = high[10:4] + low[10:4] + 7'(carry);

endmodule
