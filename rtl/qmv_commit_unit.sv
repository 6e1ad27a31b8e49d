// Receive commit unit: migration rules of one pipe against its base entry at CM.
module qmv_commit_unit (
  input  logic             valid,
  input  logic [14:0]      ctag,
  input  logic [11:0]      atag,
  input  logic [15:0]      len3,
  input  logic [15:0]      forward_len3,
  input  logic             response,
  input  logic             match_stored,
  input  logic             match_challenge,
  input  logic             challenge_hit,
  input  logic             challenge_written,
  input  logic [1:0]       epoch,
  input  logic [63:0]      stage_entry,
  input  logic [2:0]       forward_take,
  input  logic             forward_keep,
  input  logic [2:0][63:0] forward_entry,
  input  logic [2:0][63:0] forward_base,
  output logic             commit,
  output logic [63:0]      new_entry,
  output logic [2:0]       base_state,
  output logic [7:0]       base_version,
  output logic [23:0]      base_credit,
  output logic [1:0]       verdict,
  output logic             untracked,
  output logic             other_address,
  output logic             opened,
  output logic             validated
);

  localparam logic [2:0] BOUND      = 3'd1;
  localparam logic [2:0] PENDING    = 3'd2;
  localparam logic [2:0] CHALLENGED = 3'd3;
  localparam logic [2:0] VALIDATED  = 3'd4;

  localparam logic [1:0] FORWARD = 2'd0;
  localparam logic [1:0] HOLD    = 2'd1;
  localparam logic [1:0] DROP    = 2'd2;

  // Source s: 0 to 2 the commit registers of pipe 0, pipe 1 and transmit,
  // 3 the RQ entry.
  logic [3:0][63:0] source_entry;
  logic [3:0][63:0] source_base;
  logic [3:0][15:0] source_len3;
  logic [3:0]       source_take;

  // The rules read the loop copies of the commit registers and the base
  // fields come from the write-back copies, to keep load off the loop.
  assign source_entry = {stage_entry, forward_entry};
  assign source_base = {stage_entry, forward_base};
  assign source_len3 = {len3, {3{forward_len3}}};
  assign source_take = {forward_keep, forward_take};

  // REQUEST TERMS
  logic [1:0] previous_epoch;
  logic       token_match;

  assign previous_epoch = epoch - 2'd1;

  // The in-CM challenge of the previous cycle counts only if that request
  // was granted and stored its token.
  assign token_match = (challenge_hit && challenge_written) ? match_challenge : match_stored;

  // RULES FOR EVERY SOURCE
  // Each source is evaluated in full and the registered select picks one
  // result last, so the select is off the credit path of the loop.
  logic [3:0]       source_install;
  logic [3:0]       source_refresh;
  logic [3:0]       source_update;
  logic [3:0]       source_open;
  logic [3:0]       source_untracked;
  logic [3:0]       source_other_address;
  logic [3:0]       source_challenged;
  logic [3:0][23:0] source_added_credit;

  for (genvar s = 0; s < 4; s++) begin : sources
    logic [14:0] entry_ctag;
    logic [11:0] entry_atag;
    logic [1:0]  entry_epoch;
    logic [2:0]  entry_state;
    logic [23:0] entry_credit;
    logic        bound_or_validated;
    logic        pending_or_challenged;
    logic        free;
    logic        ctag_match;
    logic        atag_match;
    logic        current_epoch;
    logic        fresh;
    logic [24:0] sum;

    assign entry_ctag = source_entry[s][63:49];
    assign entry_atag = source_entry[s][48:37];
    assign entry_epoch = source_entry[s][36:35];
    assign entry_state = source_entry[s][26:24];
    assign entry_credit = source_entry[s][23:0];

    // STATE DECODE AND TAG COMPARES
    assign bound_or_validated = entry_state == BOUND || entry_state == VALIDATED;
    assign source_challenged[s] = entry_state == CHALLENGED;
    assign pending_or_challenged = entry_state == PENDING || source_challenged[s];
    assign free = !bound_or_validated && !pending_or_challenged;
    assign ctag_match = entry_ctag == ctag;
    assign atag_match = entry_atag == atag;
    assign current_epoch = entry_epoch == epoch;
    assign fresh = !free && (current_epoch || entry_epoch == previous_epoch);

    assign source_install[s] = free || (!ctag_match && !fresh);
    assign source_untracked[s] = !free && !ctag_match && fresh;
    assign source_refresh[s] = ctag_match && atag_match && bound_or_validated && !current_epoch;
    assign source_update[s] = ctag_match && atag_match && pending_or_challenged;
    assign source_open[s] = ctag_match && !atag_match && (bound_or_validated || (pending_or_challenged && !fresh));
    assign source_other_address[s] = ctag_match && !atag_match && pending_or_challenged && fresh;

    // SATURATING CREDIT SUM
    assign sum = {1'b0, entry_credit} + {9'b0, source_len3[s]};
    assign source_added_credit[s] = sum[24] ? 24'hFF_FFFF : sum[23:0];
  end

  // BASE SELECT
  logic [63:0] base;
  logic [3:0]  source_add;
  logic        install;
  logic        refresh;
  logic        update;
  logic        open;
  logic        challenged;
  logic        keep_credit;
  logic [23:0] added_credit;

  assign source_add = source_update & source_take;

  always_comb begin
    base = '0;
    install = 1'b0;
    refresh = 1'b0;
    open = 1'b0;
    untracked = 1'b0;
    other_address = 1'b0;
    challenged = 1'b0;
    added_credit = '0;
    for (int s = 0; s < 4; s++) begin
      base = base | (source_base[s] & {64{source_take[s]}});
      install = install | (source_install[s] && source_take[s]);
      refresh = refresh | (source_refresh[s] && source_take[s]);
      open = open | (source_open[s] && source_take[s]);
      untracked = untracked | (source_untracked[s] && source_take[s]);
      other_address = other_address | (source_other_address[s] && source_take[s]);
      challenged = challenged | (source_challenged[s] && source_take[s]);
      added_credit = added_credit | (source_added_credit[s] & {24{source_add[s]}});
    end
  end

  assign update = source_add != 4'b0;
  assign base_version = base[34:27];
  assign base_state = base[26:24];
  assign base_credit = base[23:0];

  assign commit = valid && (install || refresh || update || open);
  assign validated = update && response && challenged && token_match;

  // NEW ENTRY
  // The sum arrives last, so the credit is a flat AND-OR in which each
  // source sum is already gated by its own update term.
  logic [2:0]  state;
  logic [23:0] credit;

  assign keep_credit = !install && !open && !update;
  assign credit = added_credit | ({8'd0, len3} & {24{open}}) | (base_credit & {24{keep_credit}});

  always_comb begin
    if (install)
      state = BOUND;
    else if (open)
      state = PENDING;
    else if (validated)
      state = VALIDATED;
    else
      state = base_state;
  end

  // Tags and epoch of a commit are always the request's own.
  assign new_entry = {ctag, atag, epoch, base_version + 8'd1, state, credit};

  // VERDICT
  always_comb begin
    if (update && !validated)
      verdict = response ? DROP : HOLD;
    else if (open)
      verdict = HOLD;
    else
      verdict = FORWARD;
  end

  assign opened = open;

endmodule
