// Transmit commit unit: credit test, debit and challenge store at CM.
module qmv_tx_commit_unit (
  input  logic             valid,
  input  logic [13:0]      length,
  input  logic             challenge,
  input  logic [63:0]      stage_entry,
  input  logic [2:0]       forward_take,
  input  logic             forward_keep,
  input  logic [2:0][63:0] forward_entry,
  input  logic [2:0][63:0] forward_base,
  output logic             contend,
  output logic             commit,
  output logic             granted,
  output logic [63:0]      new_entry,
  output logic [23:0]      base_credit
);

  localparam logic [2:0] PENDING    = 3'd2;
  localparam logic [2:0] CHALLENGED = 3'd3;

  // Source s: 0 to 2 the commit registers of pipe 0, pipe 1 and transmit,
  // 3 the RQ entry.
  logic [3:0][63:0] source_entry;
  logic [3:0][63:0] source_base;
  logic [3:0]       source_take;

  // Credit tests read the loop copies of the commit registers and the
  // carried fields come from the write-back copies.
  assign source_entry = {stage_entry, forward_entry};
  assign source_base = {stage_entry, forward_base};
  assign source_take = {forward_keep, forward_take};

  // CREDIT TEST FOR EVERY SOURCE
  // The difference and its sign are formed from each source before the
  // registered select, which keeps the select off the loop.
  logic [3:0]       source_pending_or_challenged;
  logic [3:0]       source_enough;
  logic [3:0][23:0] source_difference;

  for (genvar s = 0; s < 4; s++) begin : sources
    logic [2:0]  entry_state;
    logic [24:0] difference;

    assign entry_state = source_entry[s][26:24];
    assign source_pending_or_challenged[s] = entry_state == PENDING || entry_state == CHALLENGED;
    assign difference = {1'b0, source_entry[s][23:0]} - {11'b0, length};
    assign source_enough[s] = !difference[24];
    assign source_difference[s] = difference[23:0];
  end

  // BASE SELECT
  logic [63:0] base;
  logic [2:0]  base_state;
  logic        pending_or_challenged;
  logic        enough;
  logic [23:0] difference;

  always_comb begin
    base = '0;
    pending_or_challenged = 1'b0;
    enough = 1'b0;
    difference = '0;
    for (int s = 0; s < 4; s++) begin
      base = base | (source_base[s] & {64{source_take[s]}});
      pending_or_challenged = pending_or_challenged | (source_pending_or_challenged[s] && source_take[s]);
      enough = enough | (source_enough[s] && source_take[s]);
      difference = difference | (source_difference[s] & {24{source_take[s]}});
    end
  end

  assign base_state = base[26:24];
  assign base_credit = base[23:0];

  assign contend = valid && pending_or_challenged;
  assign commit = contend && enough;
  assign granted = valid && (!pending_or_challenged || enough);

  // The epoch field is kept, since a transmit request never refreshes it.
  assign new_entry = {base[63:35], base[34:27] + 8'd1, challenge ? CHALLENGED : base_state, difference};

endmodule
