First whole sign-off run
========================

full-pass-1 is the first run of the full-size design from synthesis to GDS and
through the whole ``signoff run`` in both modes. It used the RTL with the
STATUS bit 1 fix and the synthesis that keeps ``t_in_range`` and names flops
before the purge.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - commit loop (ps)
   * - tree (5_cts)
     - 42,161
     - 18.1
     - 4.1
     - 180.4
   * - global route, after repair (6_grt)
     - 42,161 and 3,277 hold buffers
     - 1.9
     - 2.4
     - 157.6

Global routing had no overflow. Detailed routing took 42 minutes at 8 threads
and ended with no router violation (``7_route: 0 router violations after 2530
s``). The GDS was streamed with every standard cell from the kit's layout and
the 14 SRAMs as empty abstracts.

Sign-off
--------

The run took 9 minutes. 25 checks passed, among them bench, coverage,
mutants, gatesim, equiv, rtl, crossings, clocks, sdc, constrained, routing,
DRC and LVS. Three failed:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 124 s
           fail slew/func/SS: 1 pins over; worst u_tx.t_in_range$_DFFE_PP_/D 9.787 ns (at most 0.32)
           fail port_buffers: 17 ports meet logic with no buffer or pad between: ring_in_data[34], ...
   FAIL  slack        33 of 36 items passed, 124 s
           fail setup/func/SS: -0.020974 ns (at least 0), tx_req_len[3] to u_tx.u_skid.head_data[68]$_DFFE_PP_/D; 11 of 15174 endpoints miss
           fail hold/func/FF: -0.000283 ns (at least 0), u_engine.verdicts[0].fifo.storage[6][3]$_DFFE_PP_/QN to u_engine.verdicts[0].fifo.storage[0][3]$_DFFE_PP_/SI
   FAIL  ir           0 of 2 items passed, 343 s
           fail drop/VDD: 3.302 % (at most 3), 23.1 mV at u_engine.state_banks[8].bank.macro (66.82, 124.224)
           fail drop/VSS: 3.6876 % (at most 3), 25.8 mV at u_engine.state_banks[3].bank.macro (28.372, 123.84)

Power on the sustained workload was 177.3 mW, 154.7 mW of it in the SRAMs.

Causes and fixes
----------------

- Slew. Synthesis maps each constant to a single tie cell. The constant 1
  reached 642 pins, the state banks' write masks among them, from one
  ``TIEHIx1``. The placement stage now runs ``repair_tie_fanout`` for both
  tie cells, so each load gets a tie beside it. The 21 pins just over the
  limit at FF (0.3248 ns against 0.32) are fed by a buffer of that net, and
  global routing now also runs ``repair_design``.
- Port buffers. The flow never buffered the ports, and the hold buffers that
  stand behind most inputs hid the gap on all but 17. The placement stage
  now runs ``buffer_ports`` and marks those buffers ``dont_touch``, so that
  later repair cannot take them out.
- Setup at the transmit port. The path from ``tx_req_len[3]`` carried six hold
  buffers (170 ps at SS) into the skid register, whose clock arrived 69 ps
  before the mean arrival that the port budget counts from. The tree stage
  now measures every register on a port path with the SDC's own measure and
  delays the leaf nets of early ones by a buffer per round. On the tree of
  this run that took two rounds (2 and 85 leaf nets) and left the port
  registers between -14.5 and +29.3 ps of the mean at SS and between -7.8
  and +17.5 ps at FF.
- Hold. The one miss, 0.3 ps on a scan input, is left to the next run's
  repair on global routes.
- IR drop. Every worst point sits on a state bank, whose whole current passes
  through the M5 straps over it, 0.12 um wide every 5.4 um. The grid was
  rebuilt on this run's routed database in three trials, and the power and
  IR checks run on each (the routes and the grid overlap there, which
  neither check reads):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - worst drop
   * - full-pass-1
     - none
     - 25.8 mV (3.69%)
   * - a
     - M7 straps every 5.4 um instead of 10.8 um
     - 21.2 mV (3.02%)
   * - b
     - M5 straps of 0.312 um every 2.16 um over each macro, tied to M4 and M6
     - 13.0 mV (1.86%)
   * - c
     - both
     - 11.1 mV (1.58%)

  The grid takes trial b, which leaves M7 to the signals.

Not run in full-pass-1: the project's own scan shift simulation and layout
checks on the routed database, and the hand-off views.

full-pass-2: the signed-off run
-------------------------------

full-pass-2 took the same RTL and synthesis through the fixed flow. The
placement stage added 1,142 port buffers and a tie cell for each constant
load. The tree stage delayed 87 leaf nets of early port registers in one
round, which left them between -13.1 and +25.2 ps of the mean at SS and
between -8.2 and +15.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - commit loop (ps)
   * - tree (5_cts)
     - 19.2
     - 4.1
     - 180.4
   * - global route, after repair (6_grt)
     - 9.5
     - 6.4
     - 156.8
   * - routed, extracted (sign-off)
     - 18.1
     - 3.9
     - 131.3

Global routing had no overflow and detailed routing ended with no router
violation (``7_route: 0 router violations after 2562 s``). The timing ECO
stage extracted the routed database and read the same slack as sign-off
(``eco: before setup SS 18.1 ps, hold FF 3.9 ps``). With no margin it has
nothing to repair and passes the database on. A trial with a 5 ps margin
inserted 5 hold buffers and was stopped during its routing, so the ECO's
re-routing with the changed fill has not been seen to finish.

The whole sign-off run ended ``SIGNOFF PASS qmv: 28 passed``. Its main figures
are in ``runs/signoff.csv`` and its worst paths in ``runs/worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - full-pass-1
     - full-pass-2
   * - setup slack, SS (ps)
     - -21.0
     - 18.1
   * - hold slack, FF (ps)
     - -0.3
     - 3.9
   * - worst static drop
     - 25.8 mV (3.69%)
     - 13.0 mV (1.86%)
   * - slew misses
     - 21 pins and one tie net
     - none
   * - ports without a buffer
     - 17
     - 0
   * - cells (no taps or fill)
     - 45,439
     - 45,746
   * - power on the workload
     - 177.3 mW
     - 177.3 mW

The project's own checks on the routed database, run by ``make own-checks``:

- Scan shift: all 8 chains (980, 6 x 979 on ``clk_core``, 139 on
  ``clk_ring``) return their own pattern after their listed length.
- Layout: SLVT share 3.1% of 45,746 cells, utilisation 58.2%. clk_core
  arrivals run from 267.7 to 351.0 ps (mean 309.9 ps), so insertion misses the
  plan's estimate of 300 ps, and the 603 commit registers spread over
  47.0 ps against the 30 ps of skew in the loop budget. Both are listed.
- Commit loop: 131.3 ps at SS on the extracted layout, from
  ``cm_forward[175]`` to ``cm_entry[1]``, against the 150 ps reserve. Listed.
  Global routing estimated 156.8 ps, so the loop lost 25 ps to extraction,
  much of it through the clock spread above.

Not run on full-pass-2: the hand-off views (``make handoff`` ran on
full-pass-1 only).
