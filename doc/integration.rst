=============================
piccolo-QMV integration notes
=============================

piccolo-QMV is delivered as one hard block, a single instance for the chip,
shared by both 400 GbE ports. It holds 14 SRAM macros (ten state banks and
four token SRAMs) and 47,307 cells placed flat, without taps and fill (base,
run record-14). Three revisions are delivered: the base revision (``qmv``), the
second revision with merged commits (``qmv-merge``) and the third revision
with other-address counts (``qmv-fix``). The base also comes as a 1.2 GHz
grade, ``qmv-1200``. All four have the same outline and pins, so the chip can
take any one of them without a change to its floorplan. The port behaviour is
specified in *piccolo-QMV interface*, and the sizes are derived in
*piccolo-QMV plan*.

The outline and pins below were fixed at RTL freeze. The README gives the
signed-off figures of each revision and the run that made them; the figures
below that are marked *estimate* are the plan's.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 121.608 x 182.412 um with a 117.288 x 177.930 um core, west and east
       the long edges
   * - Layers used
     - M1 to M7 for signals, M8 and M9 for the power mesh. Chip signals must
       not cross the block.
   * - West edge
     - ``rx0_`` ``vd0_`` on the southern half, ``rx1_`` ``vd1_`` on the
       northern half, 904 pins on M4 and M6, 452 on each half at a 196.8 nm
       pitch
   * - East edge
     - ``tx_`` ports, 118 pins along the whole edge at a 1.508 um pitch, on M4
       and M6
   * - North edge
     - From west to east ``ring_``, ``rst_ring_n``, ``clk_ring``, then from
       the middle (x = 60.8 um) ``clk_core``, ``rst_core_n``, ``rtt_``,
       ``scan_``. 142 pins on M5 and M7.
   * - South edge
     - No pins

The west pins are dense, so the receive pipelines and the load balancer's
verdict logic must meet the block from the west with their buses in pin order.
Each pipe's ``rx`` pins start at the corner of its half and its ``vd`` pins lie
towards the middle of the edge.


Clocks
======

- ``clk_core`` runs at 888 ps and ``clk_ring`` at 4 ns. They are asynchronous
  to each other, and the block has no path that times one against the other.
- In shift mode both run at 10 ns.
- Each clock pin is assumed to be driven by ``BUFx4_ASAP7_75t_R`` or stronger.
- Port delays count from the mean clock arrival at the block's port registers.
  The Liberty view carries the block's insertion delay: clk_core arrives at its
  registers 270.4 to 358.0 ps after the pin at SS in the run of record (the
  plan's estimate was 300 ps). The chip's clock tree must balance its flops at
  the ports against that arrival.


Resets
======

- ``rst_core_n`` and ``rst_ring_n`` are active low and may be asserted and
  released at any time, in any order, with no relation to either clock. Each
  is synchronised inside on both edges.
- Each must be low for at least 16 ns. Both must be applied at power-up.
- Either may be applied alone while the other domain keeps running.
- After ``rst_core_n`` rises, the block sweeps its table for 128 ``clk_core``
  cycles. ``rx0_ready``, ``rx1_ready`` and ``tx_req_ready`` rise 131 cycles
  after the first ``clk_core`` edge that samples ``rst_core_n`` high.


Register ring master
====================

The block is node 0x11 on the ring, with one ``clk_ring`` register stage and no
back-pressure.

- A word sent while ``rst_ring_n`` is low, or sampled at any of the first six
  ``clk_ring`` edges after it rises, may be dropped without a reply. From the
  7th edge on, every word is handled. The master must wait that long after a
  ring reset before it sends, and must treat any request sent during a ring
  reset as lost.
- A ring reset returns EPOCH_PERIOD to its reset value in the ring. A few
  cycles later the ring resends its registers to the core as they stand then.
  The master must write EPOCH_PERIOD again after a ring reset.
- A core reset leaves the ring running. The ring keeps answering, STATUS bits
  2 and 1 read 1, and the ring resends its configuration to the core by
  itself, so EPOCH_PERIOD need not be written again.
- To read the counters, write CONTROL.SNAPSHOT, poll STATUS until bit 0 is 1,
  then read addresses 0x10 to 0x1E. A snapshot requested while STATUS bit 2 is
  1 is dropped and must be asked for again.


Receive, verdict and transmit ports on a core reset
===================================================

A core reset drops the requests in flight. Let f be the first ``clk_core``
edge that samples ``rst_core_n`` low (*piccolo-QMV interface*, Core reset).

- A ``tx_gnt_valid`` pulse can still come after edge f, f+1 or f+2, for a
  request accepted six to eight cycles before f without a wait at AR. Its
  result stands. A grant has made its commit and taken its credit, and the
  packet may be sent on it. A request without a pulse by edge f+3 gets none.
  The egress scheduler must treat it as not granted, so the packet is not sent
  on it, and can offer the request again once ``tx_req_ready`` rises.
- Verdicts behave the same way. A verdict with ``vdp_valid`` high just before
  edge f+3 still transfers when ``vdp_ready`` is high, and a descriptor whose
  verdict has not transferred by edge f+3 gets none. The receive pipelines
  must apply their default to packets whose verdict is missing.
- RTT-reset events already on the ports complete normally. What arrives is
  always an in-order prefix of what was asked for.
- A transmit request that returns ``tx_gnt_retry`` is not granted and must be
  offered again. The block then serves that path first in its next race.

The egress scheduler uses ``tx_gnt`` unregistered. The block drives the
``tx_gnt*`` pins from a flop at the east edge through one buffer at most, and the
chip's wire and logic from those pins to the scheduler's first flop must fit in
the 578 ps output delay. Inputs are assumed to be driven by
``BUFx4_ASAP7_75t_R`` or stronger, and each output to see no more than 4 fF,
so the chip must buffer each signal close to the pins.


Power
=====

- Supplies are VDD and VSS, at 0.63 V at SS and 0.7 V at TT.
- Power on the sustained workload is 177.3 mW in the run of record, 154.7 mW
  of it in the SRAMs, whose figures are estimates from their Liberty views (the
  plan's estimate was 128 mW at TT). The density reaches about 9.4 W/mm2 over
  the banks and the central channel (*estimate*).
- The block is fed from the chip's bumps above it, on a 50 um pitch for each
  rail. Each feed point is taken as the size of a 16 um bump pad, on the M9
  straps under it. The hand-off lists the feed points that the block was signed
  off with, and the chip's bumps must land on them.
- The static drop limit is 3% of the supply (21 mV) from the package to the
  cells. The block takes 2% (14 mV) from its feed points down. The chip's share
  is the remaining 1% (7 mV), which covers the bumps and any chip-level metal
  between the package and the feed points. The block's measured drop in the
  run of record is 13.4 mV (1.91%), inside its 2%.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Chains
     - 8. Chains 0 to 6 on ``clk_core`` (about 950 flops each), chain 7 on
       ``clk_ring`` (about 140), *estimate* from the 6,790 flops at synthesis
   * - Shift
     - 100 MHz on both clocks, ``scan_en`` = 1, ``scan_mode`` = 1
   * - Capture
     - ``scan_en`` = 0, ``scan_mode`` = 1. The internal resets follow the reset
       pins.
   * - Functional
     - ``scan_en`` = 0 and ``scan_mode`` = 0, held static
   * - Scan ports
     - ``scan_in[7:0]`` and ``scan_out[7:0]``, 5 ns input and output delay in
       shift mode
   * - ``scan_en``
     - Timed in shift mode against both clocks with 5 ns input delay and no
       minimum, through a buffer at the port. It must change at least half a
       shift period away from each clock's rising edge.

ASAP7's scan flop has only an inverted output, so some chains invert. The
hand-off gives each chain's length, order and inversion.


Hand-off views
==============

``make handoff`` builds the views of all three revisions, each from its final
database (``build/qmv/8_final.odb``, ``build/qmv-merge/8_final.odb`` and
``build/qmv-fix/8_final.odb``) into
the ``handoff/`` folder beside it. ``make handoff-revision BUILD_DIR=...``
builds one. Each set is then read back in a session of its own, and
``summary.txt`` beside it gives the outline, pin and arc counts and the clock
insertion of each model. The second and third revisions' views describe the
same block, ``qmv``, with the same outline and pins, so they replace the
base's one for one.

Release 1.4 re-lays out every level from the tree stage on. In the clone of
its run of record, record-14 (release commit 40136d1), ``make handoff``
built the views of all four levels, read each set back in a session of its
own, and every check passed, each bad-input test failing on its damaged copy
as it should; each ``summary.txt`` equals the one built from the
development runs' databases. All four LEF views have the 121.608 x 182.412 um
outline and 1,164 signal pins, every SDC reads on its ``qmv.v`` without a
warning, and every loaded driver is annotated from the SPEF (48,359 nets in
the base, 48,516 in the second revision, 48,522 in the third, 49,586 in the
grade). clk_core insertion at SS in the slow models: 244.3 to 353.7 ps
(base), 244.6 to 354.1 ps (second revision), 244.6 to 354.0 ps (third) and
242.0 to 353.9 ps (grade); the worst clock-to-output at SS at the smallest
load is 649.8, 695.1, 695.1 and 607.1 ps. Every clock arc of each fast model
is faster than in its slow one (243 arcs). ``flow/lef_compare.py`` found
the grade's abstract equal to the base's in outline and all 1,166 pins and
1,193 shapes. The notes below on how earlier runs' views were checked stand
as records of those runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``qmv.gds``
     - Final layout with the cell views merged. The SRAM macros are empty
       cells, because the kit has no layout for them.
   * - ``qmv.lef``
     - Abstract with the outline and the signal pins. M1 to M8 are obstructed
       over the whole outline. M9 holds only the VDD and VSS straps, which are
       the supply pins, and has no obstruction, so the chip can land its vias on
       them. Chip signals must not be routed over the block on M9.
   * - ``qmv_slow.lib``, ``qmv_typical.lib``, ``qmv_fast.lib``
     - Timing models of the ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C), with the supplies as power pins
   * - ``qmv.v``
     - Netlist with scan stitched, without fill, decap and tap cells
   * - ``qmv_pg.v``
     - The same netlist with supply pins and every physical cell
   * - ``qmv_slow.spef``, ``qmv_typical.spef``, ``qmv_fast.spef``
     - Parasitics extracted from the routed database with the kit's RC rules
   * - ``qmv_func.sdc``, ``qmv_shift.sdc``
     - Constraints of each mode, with every port delay written against the
       register clock pin nearest the mean clock arrival at both corners

Notes on the models:

- Each model is written in a session that holds only its own corner. With both
  corners loaded, the fast model takes the slow clock-to-output, about 160 ps
  too late.
- The models are written from the ``func`` constraints without their driving
  cell, so the chip counts its own drivers once, on the clock ports and the
  data inputs. Port delays, loads and derates are not part of a model.
- There is no ``shift`` model. Scan shift is timed at the chip on the netlist
  with its SPEF and ``qmv_shift.sdc``.
- ASAP7 has one set of RC rules, so the three SPEF files hold the same
  parasitics.
- Hold inside the block: from release 1.2 every revision keeps at least 6 ps
  at sign-off in both modes and at every corner, and the flow aims at 8 ps at
  FF. In release 1.4's run of record, record-14, the base keeps 8.80 ps at
  FF in both modes and the grade 8.54 ps, the second revision 8.46 ps and the
  third 8.56 ps. The sign-off tool's notes (*closing:
  tool traps between a stock flow and sign-off*, asap7, at 20,000 cells and
  more) report hold inside an ASAP7 block read 4 to 6 ps worse in a flat
  timing run of the chip than in the block alone, which this margin covers
  if the chip sees the same here. That was reasoned from the report, not
  measured: no chip-level timing run of this block has been made. The release
  1.1 revisions (``v1.1``) keep only 3.2 to 3.4 ps and are not covered.
- The SRAM macros have only a typical view, so their arcs in every model are
  typical figures (*estimate*).

How the views of the run of record, record-5, were checked: ``make handoff``
in the clone of that run (f2d52ff) built both sets, read each back in a
session of its own and wrote ``summary.txt`` beside it; each set's check
passed, and its bad-input test failed on the damaged copies as it should.

- LEF: both outlines are 121.608 x 182.412 um with 1,164 signal pins, the die
  that sign-off measured, and the pins equal the ports of each ``qmv.v``. Both
  have VDD and VSS only on M9 and the same obstructions.
- Liberty: clk_core insertion at SS is 225.0 to 352.4 ps in the base's model
  and 229.1 to 358.5 ps in the second revision's, against 255.1 to 356.2 ps
  and 260.5 to 364.4 ps that ``make check-layout`` measured on each extracted
  database without derates. Every clock arc of each fast model is faster than
  the slow one (243 arcs), and each TT model lies between. The worst
  clock-to-output at SS is 645.5 ps (base) and 652.4 ps (second revision).
- SDC and SPEF: both SDC files read on each ``qmv.v`` without a warning, and
  every loaded driver is annotated from each SPEF (47,619 nets in the base,
  47,755 in the second revision). Two unloaded inputs, ``rx0_desc[0]`` and
  ``rx1_desc[0]``, have no wire.
- Not checked: the models' timing against sign-off's own slack, since a model
  leaves out the paths inside the block.

The views of release 1.1's first run of record, record-7 (4e9792e), were
built by ``make handoff-revision`` for each of the three revisions in that
run's clone, each read back in a session of its own; every check and
bad-input test passed. All three LEF views have the 121.608 x 182.412 um
outline and 1,164 signal pins, and every SDC reads on its ``qmv.v`` without a
warning. clk_core insertion at SS in the slow models: 243.0 to 352.4 ps
(base), 243.5 to 353.3 ps (second revision) and 243.5 to 353.6 ps (third);
the worst clock-to-output at SS is 661.7, 659.9 and 660.2 ps.

Release 1.1 is c3687ab, tagged ``v1.1``. In the clone of its second run of
record, record-8, ``make handoff-revision`` built the views of the three
revisions again and every check and bad-input test passed. They equal
record-7's: the Liberty models, abstracts, netlists and check summaries byte
for byte, the SPEF files but for their date line, each SDC file but for the
order of two ``set_timing_derate`` lines, and each GDS file but for the dates
in its record headers.

With them come the feed-point list, the scan chain description, and the
cycle-by-cycle comparison of the revisions' port traces on the workload.


The 1.2 GHz grade, ``qmv-1200``
===============================

The chip's second speed grade takes ``qmv-1200``, the base revision built
again at a clk_core period of 833 ps into the base's outline, pins, pin order,
SRAM places, spare clusters and power grid (*piccolo-QMV plan*, The 1.2 GHz
grade). It was released in release 1.3 (``v1.3``, 0df1a66) with its
sign-off **OPEN** on the locked testbench's ``reset_both`` test, which the
testbench has since changed; in release 1.4's run of record, record-14, the
grade passes that test and every other check, with SIGNOFF PASS (README,
Targets and results).
The figures below are those of release 1.3's run of record, record-12,
whose views ``make handoff`` built and checked in that run's clone;
``runs/grade.rst`` has the rest.

What differs from the base at the chip:

- **Clock.** clk_core runs at 833 ps. clk_ring (4 ns), the shift mode
  (10 ns), the uncertainty (27 and 8 ps) and every outside delay (west 356,
  east 578, north 445 ps, the ring 2 ns) are the base's, since the chip's
  wires and logic outside the block do not change. The block takes the whole
  55 ps: east inputs have 153 ps inside it and east outputs 108 ps.
- **Timing views.** The grade has its own Liberty models, SPEF and SDC
  (``build/qmv-1200/handoff``), written as the base's are, each model in a
  session of its own corner. clk_core insertion at SS in the slow model is
  248.6 to 352.9 ps, and the worst clock-to-output 625.1 ps at the smallest
  load; every clock arc of the fast model is faster than in the slow one
  (243 arcs). Its SDC files read on its ``qmv.v`` without a warning and every
  loaded driver is annotated from its SPEF (50,180 nets). The base's models
  cannot stand in for the grade's: the tree, the repairs and the cells
  differ from placement on.
- **Power.** 189.4 mW at TT on the sustained workload against the base's
  177.6 mW (both record-12): 164.8 mW of it in the SRAMs, whose power the grade's
  limits assume at 6.4 and 5.34 mW a macro (the base's 6 and 5 mW scaled
  with the clock), and 1.7 mW more in the logic and clock. Leakage is 1.881
  mW against 1.866 mW, with SLVT on 2.9% of the cells. Static drop is 1.99%
  from the same feed points, inside the block's 2%.
- **Abstract.** The same LEF: ``flow/lef_compare.py`` finds the grade's
  ``qmv.lef`` equal to the base's in outline (121.608 x 182.412 um) and in
  each of its 1,166 pins and 1,193 shapes, supplies included; sign-off's
  ``frozen`` check passed on the grade's pins, pin order and outline against
  the base's final database.

The feed points and spare clusters are the base's. The grade's scan chains
have the base's eight chains with the same lengths, clocks and inversion
(980, 980, 979 x 5 and 139 registers), but the order of the registers in
each chain follows the grade's own placement, so the chip's test patterns
need the grade's scan chain list (``build/qmv-1200/scan_chains.txt``), not
the base's.
