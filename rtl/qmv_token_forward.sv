// RQ token compares of a PATH_RESPONSE against the stored and the in-flight challenge.
module qmv_token_forward (
  input  logic [9:0]  path,
  input  logic [63:0] response,
  input  logic [63:0] read_token,
  input  logic        commit_write,       // transmit commit register stores a token
  input  logic [9:0]  commit_path,
  input  logic [63:0] commit_token,
  input  logic        stage_challenge,    // transmit request in CM carries a challenge
  input  logic [9:0]  stage_path,
  input  logic [63:0] stage_token,
  output logic        match_stored,
  output logic        match_challenge,
  output logic        challenge_hit
);

  logic [63:0] token;

  // Only the transmit commit register can hold a token the read missed.
  // A write one edge earlier would have met the read on the single port,
  // and the reservation at AR refuses that read.
  assign token = (commit_write && commit_path == path) ? commit_token : read_token;

  assign match_stored = response == token;
  assign match_challenge = response == stage_token;
  assign challenge_hit = stage_challenge && stage_path == path;

endmodule
