// Same-cycle order of pipe 0, pipe 1 and transmit on one path.
module qmv_race_select (
  input  logic [2:0] contend,
  input  logic [2:0] commit,
  input  logic       same_path_01,
  input  logic       same_path_02,
  input  logic       same_path_12,
  input  logic       transmit_first,
  output logic [2:0] retry
);

  logic pipe0_before;
  logic pipe1_before;
  logic transmit_before;

  // COMMITS AHEAD IN THE ORDER
  assign transmit_before = transmit_first && commit[2];
  assign pipe0_before = !transmit_first && commit[0];
  assign pipe1_before = !transmit_first && commit[1];

  assign retry[0] = contend[0] && same_path_02 && transmit_before;
  assign retry[1] = contend[1] && ((same_path_01 && commit[0]) || (same_path_12 && transmit_before));
  assign retry[2] = contend[2] && ((same_path_02 && pipe0_before) || (same_path_12 && pipe1_before));

endmodule
