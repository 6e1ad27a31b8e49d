// Receive commit unit: migration rules of one pipe against its base entry at CM.
module qmv_commit_unit (
  input  logic             valid,
  input  logic [14:0]      ctag,
  input  logic [11:0]      atag,
  input  logic [15:0]      len3,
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

  logic [63:0] base;
  logic [14:0] base_ctag;
  logic [11:0] base_atag;
  logic [1:0]  base_epoch;
  logic        bound_or_validated;
  logic        pending_or_challenged;
  logic        challenged;
  logic        free;
  logic        ctag_match;
  logic        atag_match;
  logic        current_epoch;
  logic        fresh;
  logic        install;
  logic        refresh;
  logic        update;
  logic        open;
  logic        token_match;
  logic [24:0] sum;
  logic [23:0] added_credit;
  logic [2:0]  state;
  logic [23:0] credit;

  // BASE ENTRY
  // A commit of the previous cycle to this path replaces the RQ entry. The
  // selects arrive from registers, so they only fan out here.
  always_comb begin
    base = stage_entry & {64{forward_keep}};
    for (int r = 0; r < 3; r++)
      base = base | (forward_entry[r] & {64{forward_take[r]}});
  end

  assign base_ctag = base[63:49];
  assign base_atag = base[48:37];
  assign base_epoch = base[36:35];
  assign base_version = base[34:27];
  assign base_state = base[26:24];
  assign base_credit = base[23:0];

  // STATE DECODE AND TAG COMPARES
  assign bound_or_validated = base_state == BOUND || base_state == VALIDATED;
  assign challenged = base_state == CHALLENGED;
  assign pending_or_challenged = base_state == PENDING || challenged;
  assign free = !bound_or_validated && !pending_or_challenged;
  assign ctag_match = base_ctag == ctag;
  assign atag_match = base_atag == atag;
  assign current_epoch = base_epoch == epoch;
  assign fresh = !free && (current_epoch || base_epoch == epoch - 2'd1);

  // RULES
  assign install = free || (!ctag_match && !fresh);
  assign untracked = !free && !ctag_match && fresh;
  assign refresh = ctag_match && atag_match && bound_or_validated && !current_epoch;
  assign update = ctag_match && atag_match && pending_or_challenged;
  assign open = ctag_match && !atag_match && (bound_or_validated || (pending_or_challenged && !fresh));
  assign other_address = ctag_match && !atag_match && pending_or_challenged && fresh;
  assign commit = valid && (install || refresh || update || open);

  // TOKEN
  // The in-CM challenge of the previous cycle counts only if that request
  // was granted and stored its token.
  assign token_match = (challenge_hit && challenge_written) ? match_challenge : match_stored;
  assign validated = update && response && challenged && token_match;

  // CREDIT
  assign sum = {1'b0, base_credit} + {9'b0, len3};
  assign added_credit = sum[24] ? 24'hFF_FFFF : sum[23:0];

  always_comb begin
    if (install) begin
      state = BOUND;
      credit = 24'd0;
    end else if (open) begin
      state = PENDING;
      credit = {8'd0, len3};
    end else if (update) begin
      state = validated ? VALIDATED : base_state;
      credit = added_credit;
    end else begin
      state = base_state;
      credit = base_credit;
    end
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
