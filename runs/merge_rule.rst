Merge rule without a length limit, and scan_en timed in shift
=============================================================

Two faults were found in release 1.3. The second revision's merge rule
returned RETRY on pipe 1 for a same-tag pair whose L3 sum needs a
seventeenth bit, although the requirements' ECO rule has no such condition.
And ``scan_en`` was held by case analysis in both modes, so nothing timed its
fan-out to the scan flops and clock gates. This record covers the attempt to
lay out the widened rule and the constraint change, which re-lays out every
level.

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

The results of both levels and revisions are in the record-13 section below.
