First pass through the clock tree and routing
=============================================

Run first-pass-1 took the placed database of trial-place-b10 through scan
stitching, the clock tree, timing repair, global and detailed routing at
``THREADS=8``. No sign-off check was run on it.

Scan and clock tree
-------------------

Chains 0 to 6 on ``clk_core`` hold 950 or 951 flops each and chain 7 on
``clk_ring`` 139, stitched in vertical strips. No chain ends on a
synchroniser's first stage.

The first tree hung the SRAM clock pins straight on leaf nets. Each pin loads
25 fF, so the macros were clocked at 442 ps and the commit loop fell to
41.5 ps of slack. Each macro now gets its own BUFx12 on the net that feeds its
nearest leaf, which moved the loop to 76.0 ps and saved about 500 hold
buffers.

.. list-table::
   :header-rows: 1

   * - clock
     - latency, slow (ps)
     - latency, fast (ps)
     - spread, slow (ps)
   * - clk_core
     - 243 to 380
     - 142 to 222
     - 137 (112 among flops)
   * - clk_ring
     - 125 to 155
     - 72 to 89
     - 30

Timing and size
---------------

::

   5_cts, mode func, 40414 cells (taps not counted)
   corner  setup WNS    setup TNS   hold WNS     hold TNS
   slow         26.3          0.0       10.8          0.0
   fast        132.7          0.0        3.4          0.0
   cells: 29910 placed, 320 on scan_en, 1050 clock buffers, 14 SRAM clock buffers,
          0 from repair_design, 34 from setup repair, 9086 from hold repair

   6_grt, mode func, global routing parasitics
   slow         11.1          0.0        4.4          0.0
   fast        138.0          0.0       -5.1        -29.7
   commit loop, 369 registers: 58.2 ps slack
   overflow 0

Hold repair added 9,086 buffers, against about 7,000 in the plan, so the
design now counts 40,414 cells. A 20 ps hold margin ran into the buffer limit
(RSZ-0060), so the margin stays at 10 ps.

Detailed routing took 53 minutes and left three M4 spacing violations, all
between a token SRAM and the ``read_data[0]`` net of the token SRAM above it
(x = 86.40 um, y = 44.2, 86.2 and 128.2 um), where the token SRAMs abut.

Open after this run
-------------------

- The commit loop's slack falls from 139.2 ps at placement to 58.2 ps at
  global route, mostly through the clock skew between its registers.
- The fast-corner hold read by ``flow/sta.tcl`` on the tree (-14.8 ps) differs
  from the one that ``flow/cts.tcl`` reports (+3.4 ps); the clock wire RC
  that each uses is the likely cause and is not confirmed.
- The ``clk_core`` spread of 137 ps will miss sign-off's port-skew rule.
- Timing after detailed routing, antennas, the grid after the tree and the
  scan shift simulation were not run.
