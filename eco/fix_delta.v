// Third revision: counter 14 counts other-address verdicts too, in spare gates.
//
// Bind and drive lines as in eco/merge_delta.sv. flow/eco_fix.py puts each gate on an
// unused spare of the same function; the drive strength is the spare's. The scan-muxed
// core reset has no name in the synthesized netlist, so its active-low net is bound by
// the name that synthesis gave it; the script's proofs fail if that net is another.
//
// bind valid_n[{i}] qn u_engine.cm_valid[{i}]$_DFF_P_
// bind untracked_n[{i}] qn u_engine.cm_untracked[{i}]$_DFFE_PP_
// bind other_n[{i}] qn u_engine.cm_other_address[{i}]$_DFFE_PP_
// bind reset_n net _09243_
//
// drive increment_next[{i}] d u_control.u_counters.increment[{i+28}]$_DFF_P_
module qmv_fix_delta(valid_n, untracked_n, other_n, reset_n, increment_next);
  input [1:0] valid_n;
  input [1:0] untracked_n;
  input [1:0] other_n;
  input reset_n;
  output [1:0] increment_next;
  wire [1:0] hit;
  wire both_n;
  wire differ;
  wire same;
  wire reset;

  // EVENTS
  AOI21xp5_ASAP7_75t_R hit_0 (.A1(untracked_n[0]), .A2(other_n[0]), .B(valid_n[0]), .Y(hit[0]));
  AOI21xp5_ASAP7_75t_R hit_1 (.A1(untracked_n[1]), .A2(other_n[1]), .B(valid_n[1]), .Y(hit[1]));

  // EVENT COUNT
  INVx1_ASAP7_75t_R reset_inverter (.A(reset_n), .Y(reset));
  NAND2xp5_ASAP7_75t_R both (.A(hit[0]), .B(hit[1]), .Y(both_n));
  NOR2xp67_ASAP7_75t_R count_high (.A(reset), .B(both_n), .Y(increment_next[1]));
  XOR2xp5_ASAP7_75t_R either (.A(hit[0]), .B(hit[1]), .Y(differ));
  INVx1_ASAP7_75t_R differ_inverter (.A(differ), .Y(same));
  NOR2xp67_ASAP7_75t_R count_low (.A(reset), .B(same), .Y(increment_next[0]));
endmodule
