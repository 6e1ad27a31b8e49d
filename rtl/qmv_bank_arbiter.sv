// Per-bank round-robin grant of one row among pipe 0, pipe 1 and transmit.
module qmv_bank_arbiter #(
  parameter int BANKS = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic [2:0]      request,
  input  logic [2:0][3:0] bank,
  input  logic [2:0][6:0] row,
  output logic [2:0]      accept
);

  logic [2:0] pointer [BANKS];   // one-hot, bit r = requester r first
  logic [2:0] bank_pointer [3];
  logic       same_bank [3][3];
  logic       same_row [3][3];
  logic       ahead [3][3];       // [j][i]: j is served before i on i's bank
  logic [2:0] winner;

  // PAIR COMPARES
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        same_bank[i][j] = bank[i] == bank[j];
        same_row[i][j] = row[i] == row[j];
      end
    end
  end

  // PRIORITY ORDER
  // Requester j precedes i when the pointer is at j, or at the third
  // requester k and j follows k in the cycle 0, 1, 2.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      bank_pointer[i] = 3'b001;
      for (int b = 0; b < BANKS; b++) begin
        if (bank[i] == 4'(b))
          bank_pointer[i] = pointer[b];
      end
    end
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        if (i == j)
          ahead[j][i] = 1'b0;
        else if ((j + 1) % 3 == i)
          ahead[j][i] = bank_pointer[i][j] | bank_pointer[i][3 - i - j];
        else
          ahead[j][i] = bank_pointer[i][j];
      end
    end
  end

  // WINNER AND SHARED READS
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      winner[i] = request[i];
      for (int j = 0; j < 3; j++) begin
        if (j != i && request[j] && same_bank[i][j] && ahead[j][i])
          winner[i] = 1'b0;
      end
    end
    for (int i = 0; i < 3; i++) begin
      accept[i] = request[i];
      for (int j = 0; j < 3; j++) begin
        if (j != i && winner[j] && same_bank[i][j] && !same_row[i][j])
          accept[i] = 1'b0;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset)
        pointer[b] <= 3'b001;
      else if (winner[0] && bank[0] == 4'(b))
        pointer[b] <= 3'b010;
      else if (winner[1] && bank[1] == 4'(b))
        pointer[b] <= 3'b100;
      else if (winner[2] && bank[2] == 4'(b))
        pointer[b] <= 3'b001;
    end
  end

endmodule
