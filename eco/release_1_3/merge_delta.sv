// Second revision (merged commits): the change as a delta on the base netlist.
//
// The module holds only the logic that eco/merge_rtl.patch adds to the engine,
// written against nets that the routed base already has. flow/eco_merge.py maps
// it alone (flow/merge_delta.tcl) and connects each input to the base net that
// the input's bind line names. Each output takes the sinks named by its drive
// or take line. Base cells whose function the change leaves alone stay as they
// are. The script then proves every register input, clock-gate enable,
// macro pin and output port of the result equal to the patched synthesis.
//
// Bind lines (one per input bit, {i} runs over the port's bits):
//   net NAME          the base net of that name (a buffered copy of it may serve)
//   d REGISTER        the net on the register's data pin in the base
//   qn REGISTER       the net on the register's QN pin (the new register's too)
// Output lines:
//   drive PORT d REGISTER ...   the registers' data pins take the output
//   take PORT from qn REGISTER toward PATTERN ...
//                               the output, of the QN net's polarity, takes those
//                               sinks of the register's QN net whose fan-out
//                               reaches only changed registers that match a
//                               pattern; a sink that also feeds others is
//                               copied, and the copy takes the changed side.
//
// bind len3_0[{i}] net u_engine.rd_len3[{i}]
// bind len3_1[{i}] net u_engine.rd_len3[{i+16}]
// bind len3_0_n[{i}] qn u_engine.rd_len3[{i}]$_DFFE_PP_
// bind len3_1_n[{i}] qn u_engine.rd_len3[{i+16}]$_DFFE_PP_
// bind ctag_0[{i}] net u_engine.rd_ctag[{i}]
// bind ctag_1[{i}] net u_engine.rd_ctag[{i+15}]
// bind atag_0[{i}] net u_engine.rd_atag[{i}]
// bind atag_1[{i}] net u_engine.rd_atag[{i+12}]
// bind valid_0 net u_engine.rd_valid[0]
// bind valid_1 net u_engine.rd_valid[1]
// bind same_path d u_engine.rq_same_01$_DFF_P_
// bind held_same_tags_n qn u_engine.rq_same_tags$_DFF_P_
// bind resp_1_n qn u_engine.rq_resp[1]$_DFFE_PP_
// bind reset net u_control.core_reset_q
// bind verdict_0[{i}] d u_engine.cm_verdict[{i}]$_DFFE_PP_
// bind retry_0 d u_engine.cm_retry[0]$_DFFE_PP_
// bind commit_0 d u_engine.cm_commit[0]$_DFF_P_
// bind commit_1 d u_engine.cm_commit[1]$_DFF_P_
// bind retry_1 d u_engine.cm_retry[1]$_DFFE_PP_
// bind verdict_1[{i}] d u_engine.cm_verdict[{i+2}]$_DFFE_PP_
// bind opened_1 d u_engine.cm_opened[1]$_DFFE_PP_
// bind take_0[{i}] d u_engine.rq_forward_take[{3*i}]$_DFF_P_
// bind take_1[{i}] d u_engine.rq_forward_take[{3*i+1}]$_DFF_P_
// bind held_commit_0_n qn u_engine.cm_commit[0]$_DFF_P_
// bind held_retry_0_n qn u_engine.cm_retry[0]$_DFFE_PP_
// bind held_verdict_0_n[{i}] qn u_engine.cm_verdict[{i}]$_DFFE_PP_
//
// drive same_tags_next d u_engine.rq_same_tags$_DFF_P_
// drive len3_1_next[{i}] d u_engine.rq_len3[{i+16}]$_DFFE_PP_ d u_engine.rq_forward_len3[{i+16}]$_DFF_P_
// drive commit_0_next d u_engine.cm_commit[0]$_DFF_P_
// drive commit_1_next d u_engine.cm_commit[1]$_DFF_P_
// drive retry_1_next d u_engine.cm_retry[1]$_DFFE_PP_
// drive verdict_1_next[{i}] d u_engine.cm_verdict[{i+2}]$_DFFE_PP_
// drive opened_1_next d u_engine.cm_opened[1]$_DFFE_PP_
// drive take_0_next[{i}] d u_engine.rq_forward_take[{3*i}]$_DFF_P_
// drive take_1_next[{i}] d u_engine.rq_forward_take[{3*i+1}]$_DFF_P_
// take committed_0_n from qn u_engine.cm_commit[0]$_DFF_P_ toward u_engine.verdicts[0].fifo.storage* u_control.u_counters.increment[16]* u_control.u_counters.increment[17]*
module qmv_merge_delta (
  // RD stage: both pipes' requests as read, and the base's path compare.
  input  logic [15:0] len3_0,
  input  logic [15:0] len3_1,
  input  logic [15:0] len3_0_n,
  input  logic [15:0] len3_1_n,
  input  logic [14:0] ctag_0,
  input  logic [14:0] ctag_1,
  input  logic [11:0] atag_0,
  input  logic [11:0] atag_1,
  input  logic        valid_0,
  input  logic        valid_1,
  input  logic        same_path,
  output logic        same_tags_next,
  output logic [15:0] len3_1_next,

  // RQ stage: the base's next values of the commit registers, and the new
  // register.
  input  logic        held_same_tags_n,
  input  logic        resp_1_n,
  input  logic        reset,
  input  logic [1:0]  verdict_0,
  input  logic        retry_0,
  input  logic        commit_0,
  input  logic        commit_1,
  input  logic        retry_1,
  input  logic [1:0]  verdict_1,
  input  logic        opened_1,
  input  logic [2:0]  take_0,
  input  logic [2:0]  take_1,
  output logic        commit_0_next,
  output logic        commit_1_next,
  output logic        retry_1_next,
  output logic [1:0]  verdict_1_next,
  output logic        opened_1_next,
  output logic [2:0]  take_0_next,
  output logic [2:0]  take_1_next,

  // CM stage: pipe 0's verdict reads as committed after a merge.
  input  logic        held_commit_0_n,
  input  logic        held_retry_0_n,
  input  logic [1:0]  held_verdict_0_n,
  output logic        committed_0_n
);

  // PAIR LENGTH (patch: PAIR LENGTH)
  // Pipe 1's L3 takes the sum of both pipes' L3 when the two requests hold one
  // path with equal tags. A pair whose sum needs a seventeenth bit is not merged.
  // The adder is a carry select built from the library's full adder, whose two
  // outputs are both inverted. Its function is self-dual, so a stage that gets
  // the inverted carry takes the inverted register outputs (QN, free in the
  // base) and passes the true carry on, and the next stage takes the true ones.
  // Bits 0 to 8 ripple. Bits 9 to 15 ripple twice, once for each carry into
  // bit 9, and the low carry selects. A single 16-bit ripple missed by 219 ps
  // after placement and sizing.
  logic        same_tags;
  logic        same_tags_n;
  logic [9:1]  carry;        // true at odd bits, inverted at even bits
  logic [8:1]  low_sum;      // SN, inverted at odd bits
  logic [16:10] zero_carry;  // carry into bit 9 is 0: true at even bits, inverted at odd
  logic [16:10] one_carry;   // carry into bit 9 is 1
  logic [15:10] zero_sum;    // SN, inverted at even bits
  logic [15:10] one_sum;
  logic        half;
  logic        half_n;
  logic        pick_one;
  logic        pick_zero;
  logic [15:10] high_out;

  assign same_tags = valid_0 && valid_1 && same_path && ctag_0 == ctag_1 && atag_0 == atag_1;
  assign same_tags_n = !same_tags;

  // LOW BITS
  assign carry[1] = len3_0[0] & len3_1[0];
  assign len3_1_next[0] = len3_1[0] ^ (same_tags & len3_0[0]);
  for (genvar i = 1; i < 9; i++) begin : low
    if (i % 2) begin : odd
      FAx1_ASAP7_75t_L adder (.A(len3_0[i]), .B(len3_1[i]), .CI(carry[i]), .CON(carry[i + 1]), .SN(low_sum[i]));
      AOI22x1_ASAP7_75t_L select (.A1(same_tags), .A2(low_sum[i]), .B1(same_tags_n), .B2(len3_1_n[i]), .Y(len3_1_next[i]));
    end else begin : even
      FAx1_ASAP7_75t_L adder (.A(len3_0_n[i]), .B(len3_1_n[i]), .CI(carry[i]), .CON(carry[i + 1]), .SN(low_sum[i]));
      AO22x1_ASAP7_75t_L select (.A1(same_tags), .A2(low_sum[i]), .B1(same_tags_n), .B2(len3_1[i]), .Y(len3_1_next[i]));
    end
  end

  // HIGH BITS
  assign zero_carry[10] = len3_0[9] & len3_1[9];
  assign one_carry[10] = len3_0[9] | len3_1[9];
  assign half = len3_0[9] ^ len3_1[9];
  assign half_n = !half;
  assign pick_one = same_tags && carry[9];
  assign pick_zero = same_tags && !carry[9];
  AO222x2_ASAP7_75t_L select_9 (.A1(pick_one), .A2(half_n), .B1(pick_zero), .B2(half), .C1(same_tags_n), .C2(len3_1[9]),
                                .Y(len3_1_next[9]));
  for (genvar i = 10; i < 16; i++) begin : high
    if (i % 2) begin : odd
      FAx1_ASAP7_75t_L zero (.A(len3_0_n[i]), .B(len3_1_n[i]), .CI(zero_carry[i]), .CON(zero_carry[i + 1]), .SN(zero_sum[i]));
      FAx1_ASAP7_75t_L one (.A(len3_0_n[i]), .B(len3_1_n[i]), .CI(one_carry[i]), .CON(one_carry[i + 1]), .SN(one_sum[i]));
      AO222x2_ASAP7_75t_L select (.A1(pick_one), .A2(one_sum[i]), .B1(pick_zero), .B2(zero_sum[i]), .C1(same_tags_n),
                                  .C2(len3_1[i]), .Y(len3_1_next[i]));
    end else begin : even
      FAx1_ASAP7_75t_L zero (.A(len3_0[i]), .B(len3_1[i]), .CI(zero_carry[i]), .CON(zero_carry[i + 1]), .SN(zero_sum[i]));
      FAx1_ASAP7_75t_L one (.A(len3_0[i]), .B(len3_1[i]), .CI(one_carry[i]), .CON(one_carry[i + 1]), .SN(one_sum[i]));
      AO222x2_ASAP7_75t_L select (.A1(pick_one), .A2(one_sum[i]), .B1(pick_zero), .B2(zero_sum[i]), .C1(same_tags_n),
                                  .C2(len3_1_n[i]), .Y(high_out[i]));
      assign len3_1_next[i] = !high_out[i];
    end
  end
  assign same_tags_next = !reset && (pick_one && !one_carry[16] || pick_zero && !zero_carry[16]);

  // SAME-CYCLE MERGE (patch: SAME-CYCLE MERGE)
  // The base's commit_final, retry, verdict, opened and forward take become the
  // patch's unmerged values; the merge corrects them. rq_same_tags is set only
  // with both RQ valid bits, so each unit's verdict and retry are those that
  // the base registers take.
  logic same_tags_q;
  logic merge;
  logic follow_open;

  assign same_tags_q = !held_same_tags_n;
  assign merge = same_tags_q && verdict_0 != 2'd0 && !retry_0;
  assign commit_0_next = commit_0 && !merge;
  assign commit_1_next = commit_1 || (merge && !reset);
  assign retry_1_next = retry_1 && !merge;
  assign follow_open = same_tags_q && opened_1 && !resp_1_n;
  assign verdict_1_next = {verdict_1[1] || follow_open, verdict_1[0] && !follow_open};
  assign opened_1_next = opened_1 && !same_tags_q;

  // FORWARD SELECTS (patch: FORWARD SELECTS FOR THE NEXT CM)
  // A merge moves each request's take from pipe 0 to pipe 1. The keep flags see
  // the unmerged takes, which are the base's, so they stay as they are.
  assign take_0_next = take_0 & {3{!merge}};
  assign take_1_next = take_1 | (take_0 & {3{merge}});

  // VERDICTS (patch: verdict_commit)
  // A merged pipe 0 has left its write to pipe 1; its verdict still reads as
  // committed. Validated keeps cm_commit, so its sinks stay on the base net.
  assign committed_0_n = held_commit_0_n && !(held_retry_0_n && (!held_verdict_0_n[0] || !held_verdict_0_n[1]));

endmodule
