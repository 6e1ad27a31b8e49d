// RQ merge of in-flight commits over the bank read, and the CM forward select.
module qmv_forward (
  input  logic             [9:0]  path,
  input  logic             [63:0] read_entry,
  input  logic [2:0]              commit_valid,
  input  logic [2:0]       [9:0]  commit_path,
  input  logic [2:0]       [63:0] commit_entry,
  input  logic [2:0]              history_valid,
  input  logic [2:0]       [9:0]  history_path,
  input  logic [2:0]       [63:0] history_entry,
  input  logic [2:0]              stage_valid,     // requests now in CM
  input  logic [2:0]       [9:0]  stage_path,
  output logic             [63:0] entry,
  output logic [2:0]              forward_select
);

  logic [2:0]  commit_hit;
  logic [2:0]  history_hit;
  logic [63:0] commit_merge;
  logic [63:0] history_merge;

  // PATH COMPARES
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      commit_hit[r] = commit_valid[r] && commit_path[r] == path;
      history_hit[r] = history_valid[r] && history_path[r] == path;
      forward_select[r] = stage_valid[r] && stage_path[r] == path;
    end
  end

  // MERGE
  // Only one requester commits a path in a cycle, so each level is a plain
  // AND-OR of its registers.
  always_comb begin
    commit_merge = '0;
    history_merge = '0;
    for (int r = 0; r < 3; r++) begin
      commit_merge = commit_merge | (commit_entry[r] & {64{commit_hit[r]}});
      history_merge = history_merge | (history_entry[r] & {64{history_hit[r]}});
    end
  end

  always_comb begin
    if (commit_hit != 3'b0)
      entry = commit_merge;
    else if (history_hit != 3'b0)
      entry = history_merge;
    else
      entry = read_entry;
  end

endmodule
