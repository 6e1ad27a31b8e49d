// CRC-32C bits of one slice of a message, one XOR tree per output bit.
module qmv_crc32c #(
  parameter int MESSAGE_BYTES = 20,
  parameter int FIRST_BYTE    = 0,
  parameter int SLICE_BYTES   = 20,
  parameter bit SEEDED        = 1'b1,   // fold in the initial value and the final inversion
  parameter int LSB           = 0,
  parameter int WIDTH         = 32
) (
  input  logic [8*SLICE_BYTES-1:0] slice,   // first byte in the top bits
  output logic [WIDTH-1:0]         crc
);

  localparam int MESSAGE_BITS = 8 * MESSAGE_BYTES;
  localparam int SLICE_BITS = 8 * SLICE_BYTES;
  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  // REFERENCE SHIFT REGISTER
  function automatic logic [31:0] shift(input logic [31:0] state, input logic data);
    logic feedback;
    feedback = state[0] ^ data;
    return (state >> 1) ^ (feedback ? POLYNOMIAL : 32'h0);
  endfunction

  // Bytes go in first to last, each least significant bit first.
  function automatic int slice_index(input int position);
    int byte_index;
    byte_index = position / 8 - FIRST_BYTE;
    return 8 * (SLICE_BYTES - 1 - byte_index) + position % 8;
  endfunction

  // CONTRIBUTION OF EACH SLICE BIT
  function automatic logic [SLICE_BITS*32-1:0] columns();
    logic [31:0] state;
    logic [SLICE_BITS*32-1:0] result;
    state = shift(32'h0, 1'b1);
    result = '0;
    for (int position = MESSAGE_BITS - 1; position >= 0; position--) begin
      if (position >= 8 * FIRST_BYTE && position < 8 * (FIRST_BYTE + SLICE_BYTES))
        result[32 * slice_index(position) +: 32] = state;
      state = shift(state, 1'b0);
    end
    return result;
  endfunction

  localparam logic [SLICE_BITS*32-1:0] COLUMNS = columns();

  function automatic logic [SLICE_BITS-1:0] taps(input logic [4:0] bit_index);
    logic [SLICE_BITS-1:0] result;
    for (int index = 0; index < SLICE_BITS; index++)
      result[index] = COLUMNS[32 * index + bit_index];
    return result;
  endfunction

  // CONSTANT PART
  function automatic logic [31:0] seed();
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int position = 0; position < MESSAGE_BITS; position++)
      state = shift(state, 1'b0);
    return state ^ 32'hFFFF_FFFF;
  endfunction

  localparam logic [31:0] SEED = SEEDED ? seed() : 32'h0;

  // OUTPUT TREES
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    localparam logic [SLICE_BITS-1:0] TAPS = taps(5'(LSB + index));
    assign crc[index] = ^(slice & TAPS) ^ SEED[LSB+index];
  end

endmodule
