// CRC-16/CCITT-FALSE bits of one slice of a message, one XOR tree per output bit.
module qmv_crc16 #(
  parameter int MESSAGE_BYTES = 18,
  parameter int FIRST_BYTE    = 0,
  parameter int SLICE_BYTES   = 18,
  parameter bit SEEDED        = 1'b1,   // fold in the initial value
  parameter int LSB           = 0,
  parameter int WIDTH         = 16
) (
  input  logic [8*SLICE_BYTES-1:0] slice,   // first byte in the top bits
  output logic [WIDTH-1:0]         crc
);

  localparam int MESSAGE_BITS = 8 * MESSAGE_BYTES;
  localparam int SLICE_BITS = 8 * SLICE_BYTES;
  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // REFERENCE SHIFT REGISTER
  function automatic logic [15:0] shift(input logic [15:0] state, input logic data);
    logic feedback;
    feedback = state[15] ^ data;
    return {state[14:0], 1'b0} ^ (feedback ? POLYNOMIAL : 16'h0);
  endfunction

  // CONTRIBUTION OF EACH SLICE BIT
  // Bits go in most significant first, so the slice is already in stream order.
  function automatic logic [SLICE_BITS*16-1:0] columns();
    logic [15:0] state;
    logic [SLICE_BITS*16-1:0] result;
    state = shift(16'h0, 1'b1);
    result = '0;
    for (int position = MESSAGE_BITS - 1; position >= 0; position--) begin
      if (position >= 8 * FIRST_BYTE && position < 8 * (FIRST_BYTE + SLICE_BYTES))
        result[16 * (SLICE_BITS - 1 - (position - 8 * FIRST_BYTE)) +: 16] = state;
      state = shift(state, 1'b0);
    end
    return result;
  endfunction

  localparam logic [SLICE_BITS*16-1:0] COLUMNS = columns();

  function automatic logic [SLICE_BITS-1:0] taps(input logic [3:0] bit_index);
    logic [SLICE_BITS-1:0] result;
    for (int index = 0; index < SLICE_BITS; index++)
      result[index] = COLUMNS[16 * index + bit_index];
    return result;
  endfunction

  // CONSTANT PART
  function automatic logic [15:0] seed();
    logic [15:0] state;
    state = 16'hFFFF;
    for (int position = 0; position < MESSAGE_BITS; position++)
      state = shift(state, 1'b0);
    return state;
  endfunction

  localparam logic [15:0] SEED = SEEDED ? seed() : 16'h0;

  // OUTPUT TREES
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    localparam logic [SLICE_BITS-1:0] TAPS = taps(4'(LSB + index));
    assign crc[index] = ^(slice & TAPS) ^ SEED[LSB+index];
  end

endmodule
