// Transmit commit unit: credit test, debit and challenge store at CM.
module qmv_tx_commit_unit (
  input  logic             valid,
  input  logic [13:0]      length,
  input  logic             challenge,
  input  logic [63:0]      stage_entry,
  input  logic [2:0]       forward_take,
  input  logic             forward_keep,
  input  logic [2:0][63:0] forward_entry,
  output logic             contend,
  output logic             commit,
  output logic             granted,
  output logic [63:0]      new_entry,
  output logic [23:0]      base_credit
);

  localparam logic [2:0] PENDING    = 3'd2;
  localparam logic [2:0] CHALLENGED = 3'd3;

  logic [63:0] base;
  logic [2:0]  base_state;
  logic        pending_or_challenged;
  logic [24:0] difference;
  logic        enough;

  // BASE ENTRY
  always_comb begin
    base = stage_entry & {64{forward_keep}};
    for (int r = 0; r < 3; r++)
      base = base | (forward_entry[r] & {64{forward_take[r]}});
  end

  assign base_state = base[26:24];
  assign base_credit = base[23:0];

  // CREDIT TEST
  assign pending_or_challenged = base_state == PENDING || base_state == CHALLENGED;
  assign difference = {1'b0, base_credit} - {11'b0, length};
  assign enough = !difference[24];

  assign contend = valid && pending_or_challenged;
  assign commit = contend && enough;
  assign granted = valid && (!pending_or_challenged || enough);

  // The epoch field is kept, since a transmit request never refreshes it.
  assign new_entry = {base[63:35], base[34:27] + 8'd1, challenge ? CHALLENGED : base_state, difference[23:0]};

endmodule
