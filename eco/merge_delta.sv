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
// bind held_same_tags qn u_engine.rq_same_tags_n$_DFF_P_
// bind held_carry qn u_engine.rq_pair_carry_n$_DFF_P_
// bind credit_1[{i}] d u_engine.cm_forward[{i+64}]$_DFF_P_
// bind resp_1_n qn u_engine.rq_resp[1]$_DFFE_PP_
// bind reset_n qn u_control.u_core_reset_sync.reset_q$_DFF_P_
// bind verdict_0[{i}] d u_engine.cm_verdict[{i}]$_DFFE_PP_
// bind retry_0 d u_engine.cm_retry[0]$_DFFE_PP_
// bind commit_0 d u_engine.cm_commit[0]$_DFF_P_
// bind commit_1 d u_engine.cm_commit[1]$_DFF_P_
// bind retry_1 d u_engine.cm_retry[1]$_DFFE_PP_
// bind verdict_1[{i}] d u_engine.cm_verdict[{i+2}]$_DFFE_PP_
// bind opened_1 d u_engine.cm_opened[1]$_DFFE_PP_
// bind take_0[{i}] d u_engine.rq_forward_take[{3*i}]$_DFF_P_
// bind take_1[{i}] d u_engine.rq_forward_take[{3*i+1}]$_DFF_P_
// bind held_commit_0 net u_engine.cm_commit[0]
// bind held_retry_0_n qn u_engine.cm_retry[0]$_DFFE_PP_
// bind held_verdict_0_n[{i}] qn u_engine.cm_verdict[{i}]$_DFFE_PP_
//
// drive same_tags_n_next d u_engine.rq_same_tags_n$_DFF_P_
// drive carry_n_next d u_engine.rq_pair_carry_n$_DFF_P_
// drive credit_1_next[{i}] d u_engine.cm_entry[{i+64}]$_DFFE_PP_ d u_engine.cm_forward[{i+64}]$_DFF_P_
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
  output logic        same_tags_n_next,
  output logic        carry_n_next,
  output logic [15:0] len3_1_next,

  // RQ stage: the base's next values of the commit registers, and the new
  // register.
  input  logic        held_same_tags,
  input  logic        held_carry,
  input  logic        resp_1_n,
  input  logic        reset_n,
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
  input  logic [23:0] credit_1,
  output logic [23:0] credit_1_next,

  // CM stage: pipe 0's verdict reads as committed after a merge.
  input  logic        held_commit_0,
  input  logic        held_retry_0_n,
  input  logic [1:0]  held_verdict_0_n,
  output logic        committed_0_n
);

  // PAIR LENGTH (patch: PAIR LENGTH)
  // Pipe 1's L3 takes the low 16 bits of both pipes' L3 sum when the two
  // requests hold one path with equal tags, and the new flop its seventeenth.
  // The adder is a carry select built from the library's full adder, whose two
  // outputs are both inverted. Its function is self-dual, so a stage that gets
  // the inverted carry takes the inverted register outputs (QN, free in the
  // base) and passes the true carry on, and the next stage takes the true ones.
  // Bits 0 to 8 ripple. Bit 9 is summed both ways and bits 10 to 15 ripple
  // twice, once for each carry into bit 9, and that carry selects. A single
  // 16-bit ripple missed by 219 ps after placement and sizing.
  logic        same_tags;
  logic        same_tags_n;
  logic [9:1]  carry;        // true at odd bits, inverted at even bits
  logic [8:1]  low_sum;      // SN, inverted at odd bits
  logic        zero_sum_9;   // bit 9 with no carry into it
  logic        one_sum_9;    // and with one
  logic [16:10] zero_carry;  // carry into bit 9 is 0: true at even bits, inverted at odd
  logic [16:10] one_carry;   // carry into bit 9 is 1
  logic [15:10] zero_sum;    // SN, inverted at even bits
  logic [15:10] one_sum;
  logic        pick_one;
  logic        pick_zero;
  logic [15:10] high_out;
  logic [29:0] equal;        // tag bits equal, both valid, one path
  logic [5:0]  equal_group;
  logic [1:0]  unequal_half;

  // TAG COMPARE
  for (genvar i = 0; i < 15; i++) begin : ctag_compare
    XNOR2x2_ASAP7_75t_L compare (.A(ctag_0[i]), .B(ctag_1[i]), .Y(equal[i]));
  end
  for (genvar i = 0; i < 12; i++) begin : atag_compare
    XNOR2x2_ASAP7_75t_L compare (.A(atag_0[i]), .B(atag_1[i]), .Y(equal[i + 15]));
  end
  assign equal[29:27] = {same_path, valid_1, valid_0};
  for (genvar i = 0; i < 6; i++) begin : groups
    AND5x1_ASAP7_75t_L group (.A(equal[5 * i]), .B(equal[5 * i + 1]), .C(equal[5 * i + 2]), .D(equal[5 * i + 3]),
                              .E(equal[5 * i + 4]), .Y(equal_group[i]));
  end
  NAND3x1_ASAP7_75t_L unequal_0 (.A(equal_group[0]), .B(equal_group[1]), .C(equal_group[2]), .Y(unequal_half[0]));
  NAND3x1_ASAP7_75t_L unequal_1 (.A(equal_group[3]), .B(equal_group[4]), .C(equal_group[5]), .Y(unequal_half[1]));
  NOR2x1_ASAP7_75t_L equal_all (.A(unequal_half[0]), .B(unequal_half[1]), .Y(same_tags));
  OR2x2_ASAP7_75t_L unequal_any (.A(unequal_half[0]), .B(unequal_half[1]), .Y(same_tags_n));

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
  assign pick_one = same_tags && carry[9];
  NOR2x1_ASAP7_75t_L pick_zero_gate (.A(same_tags_n), .B(carry[9]), .Y(pick_zero));
  // Bit 9 is selected with the high bits: ripped through its own full adder, its
  // sum came 112 ps after the carry into it and set the worst path of the
  // placed change (4.4 ps on the base of this release, under the route margin).
  XOR2x2_ASAP7_75t_L zero_9 (.A(len3_0[9]), .B(len3_1[9]), .Y(zero_sum_9));
  XNOR2x2_ASAP7_75t_L one_9 (.A(len3_0[9]), .B(len3_1[9]), .Y(one_sum_9));
  AO222x2_ASAP7_75t_L select_9 (.A1(pick_one), .A2(one_sum_9), .B1(pick_zero), .B2(zero_sum_9), .C1(same_tags_n),
                                .C2(len3_1[9]), .Y(len3_1_next[9]));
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
  assign same_tags_n_next = same_tags_n;
  assign carry_n_next = !(pick_one && one_carry[16] || pick_zero && zero_carry[16]);

  // PAIR CARRY (patch: PAIR CARRY)
  // The carry steps the top byte of pipe 1's credit, or saturates the credit
  // when that byte is full, which is what the patch's 25-bit sum gives. The
  // credit comes last in the cycle, from the unit's sum, so the step is written
  // as cells with four levels after it: two AND4s test the byte's halves, and
  // the carry into each bit of the byte is one AND of the carry flag, the
  // byte's not-full term and the bits below it, or their halves. Mapped
  // from the expression, the same step was a chain of six levels, which missed
  // setup by 122.7 ps on the base of release 1.3 (runs/merge_rule.rst).
  logic [1:0]   half_full;   // bits 16 to 19, 20 to 23 all ones
  logic         not_full;
  logic         saturate;
  logic [23:16] step;        // the carry into each bit of the top byte
  AND4x2_ASAP7_75t_L low_half (.A(credit_1[16]), .B(credit_1[17]), .C(credit_1[18]), .D(credit_1[19]), .Y(half_full[0]));
  AND4x2_ASAP7_75t_L high_half (.A(credit_1[20]), .B(credit_1[21]), .C(credit_1[22]), .D(credit_1[23]), .Y(half_full[1]));
  NAND2x2_ASAP7_75t_L not_full_gate (.A(half_full[0]), .B(half_full[1]), .Y(not_full));
  AND3x4_ASAP7_75t_L saturate_gate (.A(held_carry), .B(half_full[0]), .C(half_full[1]), .Y(saturate));
  AND2x2_ASAP7_75t_L step_16 (.A(held_carry), .B(not_full), .Y(step[16]));
  AND3x2_ASAP7_75t_L step_17 (.A(held_carry), .B(not_full), .C(credit_1[16]), .Y(step[17]));
  AND4x2_ASAP7_75t_L step_18 (.A(held_carry), .B(not_full), .C(credit_1[16]), .D(credit_1[17]), .Y(step[18]));
  AND5x2_ASAP7_75t_L step_19 (.A(held_carry), .B(not_full), .C(credit_1[16]), .D(credit_1[17]), .E(credit_1[18]),
                              .Y(step[19]));
  AND3x2_ASAP7_75t_L step_20 (.A(held_carry), .B(not_full), .C(half_full[0]), .Y(step[20]));
  AND4x2_ASAP7_75t_L step_21 (.A(held_carry), .B(not_full), .C(half_full[0]), .D(credit_1[20]), .Y(step[21]));
  AND5x2_ASAP7_75t_L step_22 (.A(held_carry), .B(not_full), .C(half_full[0]), .D(credit_1[20]), .E(credit_1[21]),
                              .Y(step[22]));
  logic         bits_20_22;
  AND3x2_ASAP7_75t_L bits_20_22_gate (.A(credit_1[20]), .B(credit_1[21]), .C(credit_1[22]), .Y(bits_20_22));
  AND4x2_ASAP7_75t_L step_23 (.A(held_carry), .B(not_full), .C(half_full[0]), .D(bits_20_22), .Y(step[23]));
  for (genvar i = 16; i < 24; i++) begin : top_byte
    XOR2x2_ASAP7_75t_L sum (.A(credit_1[i]), .B(step[i]), .Y(credit_1_next[i]));
  end
  for (genvar i = 0; i < 16; i++) begin : low_bits
    OR2x2_ASAP7_75t_L saturated (.A(credit_1[i]), .B(saturate), .Y(credit_1_next[i]));
  end

  // SAME-CYCLE MERGE (patch: SAME-CYCLE MERGE)
  // The base's commit_final, retry, verdict, opened and forward take become the
  // patch's unmerged values; the merge corrects them. rq_same_tags is set only
  // with both RQ valid bits, so each unit's verdict and retry are those that
  // the base registers take.
  logic same_tags_q;
  logic merge;
  logic follow_open;

  assign same_tags_q = held_same_tags;
  assign merge = same_tags_q && verdict_0 != 2'd0 && !retry_0;
  assign commit_0_next = commit_0 && !merge;
  assign commit_1_next = commit_1 || (merge && reset_n);
  assign retry_1_next = retry_1 && !merge;
  assign follow_open = same_tags_q && opened_1 && !resp_1_n;
  assign verdict_1_next = verdict_1 ^ {2{follow_open}};
  assign opened_1_next = opened_1 && !same_tags_q;

  // FORWARD SELECTS (patch: FORWARD SELECTS FOR THE NEXT CM)
  // A merge moves each request's take from pipe 0 to pipe 1. The keep flags see
  // the unmerged takes, which are the base's, so they stay as they are.
  assign take_0_next = take_0 & {3{!merge}};
  assign take_1_next = take_1 | (take_0 & {3{merge}});

  // VERDICTS (patch: verdict_commit)
  // A merged pipe 0 has left its write to pipe 1; its verdict still reads as
  // committed. Validated keeps cm_commit, so its sinks stay on the base net.
  // The output takes 22 sinks of cm_commit[0]'s output across 60 um, so it is
  // driven by a NOR2x2 beside that flop: as an AOI21x1 there, the repair split its
  // net with four buffers (probe on record-13's base).
  logic verdict_0_held;
  logic merged_0;
  NAND2x1_ASAP7_75t_L verdict_0_gate (.A(held_verdict_0_n[0]), .B(held_verdict_0_n[1]), .Y(verdict_0_held));
  AND2x2_ASAP7_75t_L merged_0_gate (.A(held_retry_0_n), .B(verdict_0_held), .Y(merged_0));
  NOR2x2_ASAP7_75t_L committed_0_gate (.A(held_commit_0), .B(merged_0), .Y(committed_0_n));

endmodule
