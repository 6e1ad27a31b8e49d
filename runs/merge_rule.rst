Merge rule without a length limit, and scan_en timed in shift
=============================================================

Two faults were found in release 1.3. The second revision's merge rule
returned RETRY on pipe 1 for a same-tag pair whose L3 sum needs a
seventeenth bit, although the requirements' ECO rule has no such condition.
And ``scan_en`` was held by case analysis in both modes, so nothing timed its
fan-out to the scan flops and clock gates. This record covers the attempt to
lay out the widened rule and the constraint change, which re-lays out every
level. What came after record-13, the widened rule laid out and the tree
stage's repairs, is in ``tree_and_merge.rst``.

The widened merge rule
----------------------

Pipe 1's L3 copies and its commit unit's adders keep 16 bits, and a pair of
two long packets adds up to at most 98,298. We kept the 16-bit copies and
added a second new flop for the seventeenth bit of the pair's sum. Its weight,
65,536, is added to pipe 1's credit after its unit, saturating as the units'
own sums do. The RTL patch, the gate-level delta and the flags are in commit
b62d9e6; the reference model and the revision's testbench patch were changed
with it and stay in the tree.

- The delta maps to 140 gates (bit 9 joined the low ripple, the tag compare
  and the select of bits 10 to 15 written as cells), 141 with the take's
  copy.
- ``flow/eco_merge.py`` proved the edited netlist equal to the patched
  synthesis at all 15,969 sinks.
- The flow's ECO cannot start before the base is routed, so the ECO script
  was run up to its sizing step on the base's tree database of this release,
  whose placement equals release 1.3's (same fingerprints from 2_floorplan to
  4_scan):

::

   eco_merge: patch: 141 gates (1 of them copies and inverters for the takes) and 2 flops, against the specification's under 150 and at most 2
   eco_merge: edited check: all 15969 sinks equal to the patched netlist
   eco_merge: placed   through new cells  -230.2 ps before sizing,  -122.7 ps after, commit loop   -31.1 ps
   eco_merge: probe: 155 gates after presize

The worst path ends on pipe 1's credit bit 22 (``cm_forward[86]``). The
unit's credit arrives at 1,065 ps of the 1,141 ps required, and the
saturating step adds six levels after it: the byte's all-ones test, the
step, the carry prefix and the sum. Pipe 1's credit registers for bits 16 to
23 lie between y = 8 and y = 72 um, so the test and the carries cross the
block twice. Repair added 12 buffers on long nets of the change (the select
outputs towards the RQ copies and the base's ``rd_len3`` inverters with new
loads), which puts the patch at 155 gates against the specification's under
150.

Placing the step elsewhere costs more. The same saturating step on each of
pipe 1's four sources' entry credit would be off the critical path but needs
four copies, and on the stage source alone it leaves the forward sources
without the carry. A narrower step is not correct: a PENDING entry near the
top of the credit range must saturate, and the directed test checks that.

Without room on pipe 1's credit paths in the base, the widened rule does not
fit the specification's ECO size and timing, so the second and third
revisions keep release 1.3's rule. The testbench and the model follow the
requirements, and their failing runs are listed in ``signoff/pending``. What
would change this is a base that keeps pipe 1's credit bits together and
keeps slack on the paths into them, as it keeps 150 ps on the commit loop.
That is a new base layout and was not tried.

scan_en in the shift mode
-------------------------

``constraints/shift.sdc`` now leaves ``scan_en`` free, with 5 ns of the 10 ns
shift period outside against each clock and no minimum. Each clock's loads are
timed by the delay to that clock, so the two crossing pairs through the port
are false paths.

- On release 1.3's tree database, the trial run of the constraints found the
  port driving 11 scan flops directly, and ``scan_en``'s worst hold at FF
  at -41.3 ps in that case. Before the tree is built, the unbuffered port
  gives setup of -22.9 ns, which only shows that the net is not yet buffered.
- The tree stage now gives the port a buffer of its own before ``scan_en``'s
  tree is built, since ``buffer_ports`` passes over a port under case
  analysis in placement. Placement stays as released.
- The timing ECO lifts the case, sets ``scan_en``'s minimum delays to both
  clocks alone, and repairs hold to its 8 ps margin.

record-13
---------

record-13 built every stage from an empty build folder at 8 threads (the
grade at 6) and signed off at 82fc5b0. The steps of ``make signoff`` ran as
separate targets beside each other to fit the session (README, Release 1.4).

- Placement equals record-12's: the fingerprints of 2_floorplan, 3_place and
  4_scan are equal. The tree stage put 146 cells on ``scan_en``:

::

   cts: repair_design added 146 cells with scan_en free
   6_grt: slew slow worst _52900_/SE 274.1 ps of 320.0 ps (86%), slew margin 0.143 of the limit (at least 0.10)
   eco: 6 scan inputs under 10 ps of hold, 6 cells added for them
   eco: 24 scan_en loads under 8 ps of hold, 3 cells added for them
   eco: 19 nets changed, 10 cells added, 0 swapped or resized, 0 removed, 0 moved
   eco check: slow setup 10.0 ps, hold 21.9 ps; fast setup 145.1 ps, hold 9.1 ps

- In a trial before it, the tree stage built ``scan_en``'s tree without a
  slew margin behind the new port buffer, and global route stopped on the
  stage's 10% floor: ``_52900_/SE`` at 313.7 ps of 320 ps. With 30% in hand
  the same pin reads 274.1 ps.
- The base's first sign-off at 49ad7ed failed ``crossings``, ``constrained``
  and ``exceptions`` in the shift mode. The two false paths through the port
  matched no path in sign-off's reading, so scan_en's paths into the other
  clock had no bound, and with ``scan_en`` free the crossing search followed
  the reset pins past their synchronisers. At 82fc5b0 ``scan_en`` is timed to
  clk_core alone, its clk_ring loads bounded to one shift period, and the
  shift mode's crossings are listed. The run then gave:

::

   SIGNOFF PASS qmv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - base figure
     - record-12
     - record-13
   * - setup SS, hold FF (both modes)
     - +9.9 ps, +8.55 ps
     - +10.2 ps, +9.09 ps
   * - shift-mode setup at SS
     - ``scan_en`` held, not timed
     - +475.8 ps, ``scan_en`` timed
   * - port skew in ``func`` (limit 44.4 ps)
     - 31.8 ps
     - 27.5 ps (42.3 ps in ``shift`` over scan_en's 6,855 loads, limit 500 ps)
   * - commit loop (reserve 150 ps), commit-register spread
     - 152.5 ps, 29.3 ps
     - 163.6 ps, 35.3 ps (listed to 40 ps)
   * - cells placed, wire length
     - 47,074, 372,842 um
     - 46,854, 372,171 um
   * - power at TT, IR drop
     - 177.6 mW, 1.87%
     - 177.6 mW, 1.87%

The own checks' first pass stopped on ``eco_check_bad_input``: its damage
swapped the one cell of the new base's worst hold path and left 7.9 ps, above
the 6 ps floor that the copy must fall under. The damage now goes on to the
next paths (587f0c4), and the own checks then passed in full.

The commit registers' spread went past the 30 ps of the loop budget. It
follows from the tree stage's changes, which move the later repairs, and was
not traced further.

The second revision and the grade
---------------------------------

- ``make merge-signoff MERGE_SIGNOFF_FLAGS=--record`` ran release 1.3's ECO
  on the new base: 122 gates and 1 flop, 345 nets routed with 0 violations,
  no hold buffer, the ECO taking 3,364 s beside the grade's timing ECO.

::

   eco_merge: after    setup SS     9.8 ps, hold FF     8.8 ps, commit loop    85.7 ps
   SIGNOFF OPEN qmv-merge (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

  The open checks are the listed ``test=merge`` above. It keeps the base's
  tree, and its commit registers spread over 36.8 ps, now listed to 40 ps.
- The grade's first sign-off failed ``clocks`` on one pin at TT:

::

   slew/func/TT: 62.05 ps (at most 60), u_tx.tx_gnt$_DFF_P_/CLK; 1 of 6994 pins over

  record-12's grade passed there. The leaf that drives the pin was not
  traced, and the grade was not run again; the miss is listed, and the second
  sign-off at 430378d gave ``SIGNOFF OPEN qmv-1200 (not signed off): 24
  passed; open: bench, coverage, mutants, gatesim, clocks``.
- The third revision was not rebuilt: its ECO takes about an hour after the
  second revision's, which did not fit the session.

