=========================
piccolo-QMV design review
=========================

The plan was reviewed twice against the customer's requirements before design
work, each time by working concrete cases through it by hand and recomputing
its budgets. Only faults shown with a failing case are kept. Rows 1 to 11 are
the serious findings of the first review. Rows 12 to 16 are the cases of the
second review, raised against the plan after the first fixes. The fixes are in
*piccolo-QMV interface* and *piccolo-QMV plan*.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A PATH_RESPONSE committed VALIDATED in CM cycle 13 and wrote in 14. A
       packet of the same connection read on the write's edge, merged only
       CM 14 and 15, and wrote CHALLENGED back over VALIDATED with the same
       version. The same gap let two 1,200-byte sends pass on a credit of
       1,500.
     - high
     - Read and write edges fixed. A request whose RD is cycle r merges CM r-1
       and r at RQ, from each requester's commit register and one history
       register, and CM r+1 at CM.
     - Pipeline model, ``+test=same_path``
   * - 2
     - BOUND at a1 opened PENDING at a2 and a challenge made it CHALLENGED.
       A delayed a1 packet then reopened PENDING at a1, the next a2 packet
       PENDING at a2, and the client's correct PATH_RESPONSE was dropped.
     - high
     - An address mismatch opens a path only from BOUND or VALIDATED (R5).
       On a fresh PENDING or CHALLENGED entry it forwards with other_address
       and changes nothing (R6).
     - Protocol model, ``+test=migration``
   * - 3
     - A ring-started sweep guarded only by ready. A descriptor held at AR by a
       full verdict FIFO read row 127 before the sweep reached it and wrote
       CHALLENGED back after the sweep ended. Commits in VD also met sweep
       writes on the single write port.
     - high
     - Accepted requests finish, AR closes to all three requesters and drains,
       the sweep owns the write ports for 128 cycles, then ready rises.
     - Pipeline model, ``+test=sweep`` with ``vd0_ready`` low
   * - 4
     - Every tag miss installed BOUND. Two busy connections on one path index
       reinstalled each other on every packet, plain traffic got RETRY in
       races, and a migration that arrived after the other connection had taken
       the slot was installed as BOUND, so sends went unlimited.
     - medium
     - A 2-bit epoch ages the entries. Only FREE or stale entries are replaced
       (R1), and a newcomer against a fresh entry is forwarded untracked (R2).
     - ``+test=migration`` (two connections on one index), ``+test=workload``
       (table occupancy in the reference model)
   * - 5
     - Seven denied challenge sends, offered again every cycle, reserved every
       cycle of one token SRAM. The PATH_RESPONSE at the head of pipe 0 never
       got a read, and the credit that would end the denials was stuck behind
       it.
     - medium
     - After a refused token read, challenge-bearing transmit requests for that
       SRAM wait one cycle at AR. The review's bound of two cycles cannot be
       met, because up to four write slots can already be reserved at the
       first refusal. With bank losses and the other pipe's responses the
       wait is bounded at 15 cycles (*piccolo-QMV interface*, Token read
       wait), after the arbitration between the pipes was made oldest first.
     - ``+test=conflicts``, which checks this wait and the token read patterns
       against the bound (6 cycles after two bank losses, 1 cycle for pipe 1
       against a stream of pipe 0 responses), and the pipeline model, which
       reaches 15 cycles and not 16
   * - 6
     - A core reset alone during a counter read cleared the synchronously reset
       holding register at a ``clk_core`` edge while the ring sampled it,
       which can return a mixture of snapshot and zero bits.
     - medium
     - The holding register has no reset and changes only on a completed
       handshake. Each side ignores the other's toggles while the other is in
       reset, both realign afterwards, and the core's reset clears snapshot
       valid.
     - ``+test=reset_core`` in each cycle of a snapshot transfer,
       ``+test=reset_ring`` in each cycle of a configuration transfer,
       ``+test=reset_both``
   * - 7
     - A PATH_RESPONSE carrying T1 was compared at RQ while a same-path
       transmit request granting T2 was in CM, then validated at CM against an
       entry that now held T2. Reading the forward the other way dropped a
       valid response when the challenge was denied.
     - medium
     - RQ compares with the stored token and with the challenge data in CM,
       and CM picks by that request's grant.
     - Pipeline model, ``+test=same_path`` (response one cycle behind a granted
       and a denied challenge)
   * - 8
     - A registered ``rx0_ready`` was still high at the first edge after
       ``rst_core_n`` fell, so a descriptor entered a skid that was being
       cleared. A ring word sent two cycles after ``rst_ring_n`` rose was lost.
     - medium
     - The ready outputs are gated by the registered internal reset (row 14), so no
       port accepts a transfer while its logic is in reset. Ring words during
       reset and shortly after it are dropped, and the integration notes give
       the ring master's wait.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``
       (accesses at the first edge of and the first cycle after each reset)
   * - 9
     - A combinational ``tx_req_ready`` from the central arbiter took about
       390 ps against the 283 ps that the 578 ps budget left. A registered ready
       without a skid loses a request, and the safe registered rule halves the
       rate.
     - high
     - A two-entry skid at the east edge, so the ready comes from a flop there.
     - Sign-off timing check (port budgets, ``func``, slow corner),
       ``+test=random`` (transmit at full rate)
   * - 10
     - Summing pipe 1's credit into pipe 0's needs a carry-save row ahead of
       the adder (about 100 ps), since two flops rule out a registered pre-sum.
       A base revision at the planned 60 ps reserve would leave the second
       revision at about -38 ps.
     - medium
     - The base revision keeps at least 150 ps of commit-loop slack at
       sign-off. The second revision is a carry-save row and a mux with two
       flops.
     - Commit-loop slack recorded in each timing run (156.6 ps at placement
       in loop-place-1, 58.2 ps at global route in first-pass-1 on the earlier
       RTL, so the reserve is still open), sign-off timing
       check of the second revision
   * - 11
     - Path 1,000 at 6 banks gave row 166, which wraps to row 38 on the seven
       address pins and aliases path 232.
     - medium
     - The hash is reduced to the capacity before the bank and row split, and
       transmit requests at or above the capacity are denied.
     - ``make path-map-test``
   * - 12
     - A client moved from a1 to a2 (PENDING) and then to a3 before answering.
       The plan refreshed any entry hit with an old epoch, by receive and
       transmit commits alike, so the a3 packets and the server's sends kept
       the PENDING entry fresh. The path for a3 was never opened, and the sends
       stayed limited by the a2 credit.
     - high
     - Only a packet matching both tags refreshes a PENDING or CHALLENGED entry
       (R4), and transmit commits never refresh. A stale PENDING or CHALLENGED
       entry met from another address opens a new path (R7).
     - Protocol model, ``+test=migration`` (abandoned migration across epochs)
   * - 13
     - In the second revision, pipe 0 carried a data packet and pipe 1 the
       matching PATH_RESPONSE of the same rebinding, on a CHALLENGED entry in
       one cycle. The plan's merge summed only the credits, so the response
       neither validated the path nor raised its RTT-reset event.
     - high
     - The merge applies each pipe's R4 outcome. The state becomes VALIDATED
       with an RTT-reset event on each matching lane, the version steps once,
       and pipe 1's verdict follows its rule.
     - The test plan of the second revision, with every pairing of packet
       kinds (not built yet)
   * - 14
     - The plan gated the ready outputs and the clock-gate enables with the
       asynchronously asserted internal reset. A ``rst_core_n`` edge just
       before a ``clk_core`` edge reached ``rx0_ready`` and the skid's write
       enable over different paths, so sender and skid could disagree on a
       transfer, and a clock gate's enable could clip a pulse.
     - high
     - Both edges of each reset are synchronised. Only the registered internal
       reset gates ready, the synchronous resets and the clock-gate enables.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``
   * - 15
     - The plan left the core's configuration copy without reset. After
       power-up the core aged entries with whatever EPOCH_PERIOD its flops
       held, for example 1, which makes every entry stale within two cycles.
       After a ring reset alone the ring read back the reset value while the
       core kept the last written one.
     - medium
     - The core reset returns the copy to the reset values, and the ring
       resends its whole configuration once after either reset.
     - ``+test=reset_ring`` (EPOCH_PERIOD read and effect),
       ``+test=reset_core``, ``+test=reset_both``
   * - 16
     - The plan's transmit priority was a bare flag set by a lost race. With
       several requests in flight, the flag was spent on a request for another
       path before the retried path returned, and that path met the same
       receive commits again. A path of a busy connection could lose race
       after race.
     - medium
     - The flag stores the losing path and serves only that path. It clears
       when that path completes without retry, or after 64 cycles without a
       request for it, so an abandoned path does not keep it.
     - ``+test=same_path`` (retry with other paths in flight),
       ``+test=random``

Second revision
---------------

The merge rule of the second revision (*piccolo-QMV interface*, Second
revision with merged commits) changes the commit loop, so it had a review of
its own before the ECO script was written. The reviewer had the requirements,
the plan and the rule as first written, and worked every pairing of packet
kinds, merges against transmit commits, a merge after a version race, and
credit at saturation and exhaustion through it. Rows 17 to 22 are its
findings. The rule was rewritten from them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - CHALLENGED entry, credit 2000. Pipe 0 sends the matching
       PATH_RESPONSE (L3 300), pipe 1 an ordinary packet (L3 3600) in the
       same cycle. The first rule wrote VALIDATED with credit 5900 and gave
       pipe 1 HOLD with state VALIDATED. In sequence pipe 1 would see a
       VALIDATED entry and change nothing, and the next grant reported 3600
       too much credit.
     - high
     - A pair where pipe 0 validates is not merged. Pipe 1 returns RETRY as in
       the base revision.
     - Second revision ``+test=merge``
   * - 18
     - BOUND entry at address tag 0xDC7. Both pipes send the first packets
       from a new address (0x846), a NAT rebinding seen twice. The first rule
       merged only descriptors that match the entry's tags, so pipe 1 returned
       RETRY in the very case the change is for.
     - high
     - The descriptors' tags are compared with each other. R5 and R7 pairs
       merge into PENDING with the new address tag and the summed credit, and
       pipe 1 gets HOLD (DROP for a response) without the opened flag.
     - Second revision ``+test=merge``
   * - 19
     - Both pipes send the matching PATH_RESPONSE for one path. The token
       rules make one of them wait at AR, so the first rule's two-lane case
       could never occur and a test of it could not fail.
     - medium
     - The rule states that two responses never share a CM cycle, and that
       only pipe 1 can validate in a merge.
     - Second revision ``+test=merge`` (the two-response pairing, checked one
       cycle apart)
   * - 20
     - PENDING entry at credit 0xFF8000, lengths 10922 and 10923 (L3 32766
       and 32769, a sum of 65,535). The written credit saturates, so pipe 0's
       own credit (0xFFFFFE), which the first rule kept for its verdict, cannot
       be taken back from the written entry.
     - medium
     - Pipe 1's commit unit forms the merged entry and writes it. Pipe 0's
       register keeps its own result for its verdict.
     - Second revision ``+test=merge`` (merges at an L3 sum of 65,535 into a
       saturating credit)
   * - 21
     - The definition of the committed flag, "the entry takes the result of
       the first request that commits", and the order pipe 0, pipe 1, transmit
       were not amended for a merge.
     - low
     - The rule states that a merged group gives pipe 0 and pipe 1 in
       sequence, without a retry between them.
     - Reading of the text
   * - 22
     - PENDING entry, credit 0, and a merge of 3600 and 3600. A 5000-byte send
       three cycles later is granted in the second revision and denied in the
       base, so every later verdict and grant on that path differs, and the
       committed workload holds no merge pair at all.
     - low
     - The sustained workload, which holds no merge pair, is compared cycle
       for cycle. A merge workload is compared record by record, and each
       difference must be explained by a merge on its path.
     - ``make revisions``

Oldest-first token reads
------------------------

The fair arbitration of the token SRAMs between the pipes changed AR after the
RTL freeze, so it had the same review. The reviewer had the requirements, the
plan and the changed rule, built an exhaustive search over the arbiters copied
from the RTL (compared with the RTL on 20 million random cycles), and found
no case over 15 cycles. Rows 23 to 26 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Challenges for token SRAM k pass AR in c0 and c1. A pipe 1 response
       reaches AR in c3 and a pipe 0 response in c4, and both are refused in
       c4. An arbiter that forgets the age after the shared refusal lets pipe
       0 pass in c5 (pipe 1 waits 3 cycles, pipe 0 1), and its pipe 1 wait
       has no bound. No testbench run drove such a case, so that mutant passed
       every run.
     - medium
     - A pattern of two responses behind two shared reserved slots, with
       each pipe older in turn, where both must wait exactly 2 cycles.
     - ``+test=conflicts`` (fails on that mutant: 3 and 1 cycles)
   * - 24
     - The README kept the old four-cycle bound and listed the token read wait
       as missed after the change.
     - medium
     - The README gives the bound of 15 cycles and the measured waits.
     - Reading of the text
   * - 25
     - Pipe 0's response reaches AR in cycle 0 with its verdict FIFO full, pipe
       1's response for the same SRAM in cycle 1. The RTL lets pipe 1 pass in
       cycle 1, while the text ("whatever has held it there since") made it
       wait.
     - low
     - A response held by its FIFO admission does not compete for the slot
       and keeps its age. The bound holds either way.
     - Pipeline model (FIFO admission is a choice of the model)
   * - 26
     - A challenge passes AR in cycle a and a pipe 0 response for the same
       token SRAM on another bank reaches AR in a+3. Every stated condition of
       the full rate holds, and the pipe still loses a cycle.
     - low
     - The rate statement also excludes a response three cycles after a
       challenge for its token SRAM. The workload never makes that case.
     - ``+test=workload`` (2.000 descriptors per cycle)

Spare cells and the metal-only fix
----------------------------------

The plan for spare cells and the third revision (*piccolo-QMV plan*, Spare
cells and the third revision) was reviewed before the spares were placed,
across ordinary operation, limits and budgets. Its first draft put the fix
into the receive rules: a descriptor from another address on a VALIDATED entry
of the current epoch was to be forwarded unchanged instead of opening PENDING
(R5). Rows 27 to 31 are the faults shown, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - A validated path at B, refreshed every epoch period, rebinds to C. C's
       packets are forwarded, the challenge to C meets a VALIDATED entry and
       stores no token, and after the epoch tick C opens PENDING, which every
       later C packet keeps fresh under R4 with no challenge: HOLD for good.
     - high
     - The rule change is dropped. The fix is the counting of other-address
       verdicts by counter 14, which changes no rule.
     - ``make fix-revisions`` (every difference between the second and third
       revisions is a counter 14 reply after R6 verdicts)
   * - 28
     - Validation late in epoch period e, the tick, then a packet from the old
       address before the new address refreshes. The entry's epoch is no
       longer current, and R5 opens PENDING on the old address.
     - medium
     - As row 27.
     - As row 27
   * - 29
     - A fix inside the commit loop through RVT spares. Each spare level
       within 10 um drives about 2.7 fF, and NAND2x1 with INVx1 at SS cost 54
       to 59 ps, 63 to 71 ps with the detour and derate, against 40.1 ps of
       loop slack in the second revision.
     - high
     - The fix is on counter 14's event input, behind the verdict registers
       and outside the loop. The spares in the commit channels take the low
       threshold (LVT) for any later fix inside the loop.
     - Sign-off of ``qmv-fix`` (setup at SS) and ``make commit-loop`` on each
       revision
   * - 30
     - No timing repair is left after a metal-only route. The shared ECO route
       moved 66 kept nets in record-3's second revision, whose route was then
       mended only by threshold swaps, which a metal-only fix may not make.
     - high
     - The cluster is chosen, and its nets routed, away from nets with under
       10 ps of slack, and the run lists each kept net that the router moved
       with its slack before and after. Hold cannot be mended either, so the
       ECO route of every revision keeps the clock trunk's doubled spacing on
       M3 and above (on trial sp2, new wires beside the trunk had taken the
       second revision's hold to 0.28 ps and the fix's to -0.1 ps).
     - Sign-off of ``qmv-fix`` (timing) and that list in the ECO's report;
       trial sp2t in ``runs/spares.rst`` for the hold
   * - 31
     - The placement stage runs ``repair_tie_fanout`` after global placement.
       It skips dont_touch cells but not fixed ones, so each cluster's tie
       would become one tie per input.
     - medium
     - Every spare, its tie cell and its tie net are dont_touch.
     - ``make check-spares`` on each revision (each unused spare's inputs on
       its own cluster's tie, its output open)

Hold margin and the 1.2 GHz grade
---------------------------------

The plan for release 1.2, which keeps 6 ps of hold at sign-off in every
revision for the chip's flat timing, and for release 1.3, the 1.2 GHz grade
``qmv-1200`` (*piccolo-QMV plan*, Release 1.2: hold margin for the chip's
timing, and Release 1.3: the 1.2 GHz grade), was reviewed with its limits
against the specification as built, the runs of record and the sign-off
documentation, across ordinary operation, limits and mode changes, and
budgets. Rows 32 to 36 are the five faults shown, and the plan and the limits
were changed for each. Rows 32, 35 and 36 belong to the grade, and release
1.3's run of record, record-12, covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - The grade's first port budgets scaled the outside delays with the
       period (east 543 ps). The chip's floorplan does not change, so the
       scheduler's path across the die keeps its 578 ps: ``tx_gnt`` signed
       off at 290 ps after the edge would reach the scheduler at 868 ps, past
       833 ps; west and north miss the same way by 22 and 27 ps.
     - high
     - The outside delays stay 356, 578 and 445 ps, and the block takes the
       whole 55 ps (east in 153 ps inside, east out 108 ps).
     - The grade's sign-off in tree-fix-1 against its own limits: ``sdc``
       and ``slack`` pass with the outside delays at 356, 578 and 445 ps
       (setup +12.9 ps at SS; +9.6 ps in record-12)
   * - 33
     - One hold floor for every revision with nothing for ECO losses. A base
       at 6.0 to 6.2 ps passes, the second revision's route takes 0.2 to 0.3
       ps and it fails, and its ECO had no hold repair, so the flow stops and
       the third revision cannot be built.
     - medium
     - The base's timing ECO repairs hold to 8 ps on its extracted layout
       (scan inputs to 10 ps), the second revision's ECO repairs hold to 8 ps
       on its own extraction with the gates left under its limit, and every
       ECO check stops the flow below 6 ps.
     - The hold figures of all three revisions in both runs of record of
       release 1.2 (``runs/hold_margin.rst``)
   * - 34
     - Release 1.2 changes the base layers under the metal-only fix: 6 ps
       cannot be reached on release 1.1's ``qmv-merge`` by metal alone.
     - medium
     - Release 1.2 re-issues all three revisions on a new base, the third
       metal-only against the new ``qmv-merge``; the README says that the
       release 1.1 revisions do not keep 6 ps.
     - Sign-off of ``qmv-fix`` (``frozen``) against the new ``qmv-merge``
   * - 35
     - The grade kept no room for the merge rule: about 97 ps of commit-loop
       slack at 833 ps before the tree, against the 72.3 ps that the merge
       cost in record-7.
     - medium
     - The grade keeps 80 ps of loop slack at sign-off.
     - ``grade_commit_loop`` in tree-fix-1: 92.4 ps of loop slack at SS
       against the 80 ps reserve (97.5 ps in record-13)
   * - 36
     - SLVT swaps by setup break the hold floor: one round of swaps moved hold
       at FF from 5.4 to -1.2 ps in merge-delta-9.
     - medium
     - Swaps go ahead of the tree stage's hold repair, and a swap on a routed
       database takes only cells whose pins keep at least 13 ps of hold at
       FF.
     - The grade's hold at FF in record-12's sign-off (+8.36 ps) and
       its timing ECO's record of swaps (1 threshold swap, 0 undone for pins under 13 ps of hold at FF; ``runs/grade.rst``)

   * - 37
     - Both pipes send the first packet from a new address of one path, each
       11,000 bytes long (L3 33,000 each, 66,000 together). The rule merged
       only pairs whose L3 sum fits in 16 bits, so pipe 1 returned RETRY,
       and the requirements allow no such condition.
     - high
     - The rule merges a same-tag pair whatever its L3 sum. The merged credit
       is the base credit plus both L3 (R4, saturating) or both L3 (R5, R7).
       The second revision's ECO lays it out with a second new flop for the
       pair's seventeenth bit, in 148 gates (``runs/tree_and_merge.rst``).
     - Second revision ``+test=merge`` and its directed pairs of 11,000 and
       16,383 bytes (``merge_large_sum``), on the RTL and at gate level in
       merge-layout-1's sign-off
   * - 38
     - ``scan_en`` is held by case analysis in both modes, so no mode times
       its fan-out to every scan flop and clock gate, nor the route and ECO
       repairs that change its nets.
     - medium
     - The shift mode leaves ``scan_en`` free, timed against both clocks with
       half the shift period outside. The port gets a buffer of its own, and
       the timing ECO repairs hold on ``scan_en``'s loads.
     - Sign-off's shift-mode timing in record-13: setup +475.8 ps and hold
       +9.09 ps at FF in the base, +475.8 and +8.79 ps in the second revision,
       +425.2 and +8.25 ps in the grade; in tree-fix-1 and merge-layout-1
       every shift-mode check passes again
   * - 39
     - The tree builder balances the gated commit branches against the
       ungated ones coarsely, and the routes move the commit registers a few
       ps either way: one tree read 29.3 ps (record-12) and 35.3 ps
       (record-13) at sign-off, against the loop budget's 30 ps.
     - medium
     - The tree stage sizes the clock buffers above the latest and earliest
       commit registers until they spread over 20 ps at most.
     - ``make check-layout``: 24.9 ps in the base and 23.2 ps in the grade
       (tree-fix-1), 25.7 ps in the second revision (merge-layout-1)
   * - 40
     - The tree builder can hang a lone register on a branch net far from
       its driver, whose clock pin then breaks the kit's 60 ps slew at TT
       (``u_tx.tx_gnt`` in record-13's grade, 62.05 ps).
     - medium
     - A register clock pin over 55 ps of slew at SS in the tree stage gets a
       buffer of its own.
     - Sign-off's ``clocks`` check at TT: 41.2 ps at most in the base, 45.2
       ps in the grade (tree-fix-1)

The runs named here are the testbench runs, the two Murphi models of
``make model`` and the sign-off checks. Their results are kept in the run
records.
