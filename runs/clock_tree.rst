Commit-loop reserve through the tree, and hold at global route
==============================================================

Runs tree-1, tree-2 and route-1 took the RTL of loop-place-1 through scan,
the clock tree and global routing, with the token SRAMs no longer abutted.

Token SRAM gaps
---------------

first-pass-1 left three M4 spacing violations on the seams between the stacked
token SRAMs (x = 86.40 um, y = 44.2, 86.2 and 128.2 um). The floorplan now
stands the four SRAMs 2.16 um apart, which is exactly their two keep-outs, so
no row forms between them:

.. code-block:: text

   floorplan: fakeram_256x64 u_engine.token_banks\[0\].bank.macro at (87.696, 2.160) R0
   floorplan: fakeram_256x64 u_engine.token_banks\[1\].bank.macro at (87.696, 46.320) R0
   floorplan: fakeram_256x64 u_engine.token_banks\[2\].bank.macro at (87.696, 90.480) R0
   floorplan: fakeram_256x64 u_engine.token_banks\[3\].bank.macro at (87.696, 134.640) R0

tree-1: the loop after the tree
-------------------------------

With the stock repair after the tree, the commit loop fell from 156.6 ps at
placement to 74.7 ps:

.. code-block:: text

   commit loop, 535 registers: 74.7 ps slack from u_engine.cm_forward[0]$_DFF_P_/QN to u_engine.cm_entry[0]$_DFFE_PP_/D

The path shows two causes. The launching ``cm_forward`` flops are ungated and
sit on the register tree at 341 ps, behind four balancing buffers, while the
capturing ``cm_entry`` flops sit behind their clock gate at 304 ps, so the
loop loses 37 ps to skew. The data path also kept a weak placement buffer
(77 ps on the ``cm_forward[0]`` fan-out) and a NOR2x1 of 98 ps, because setup
repair stops at its 30 ps margin and the loop had more than that.

tree-2: a reserve bound for repair
----------------------------------

The tree stage now gives repair a bound of its own on the loop,
``set_max_delay`` of the period less 150 ps between the commit registers, and
removes it before the database is written. Sign-off times the loop against
the clock alone. OpenSTA counts clock latency, uncertainty and setup into such
a bound between registers, so the bound is the reserve itself.

.. list-table::
   :header-rows: 1

   * - run
     - loop slack after the tree (ps)
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - setup repair cells
   * - tree-1
     - 74.7
     - 37.2
     - 4.0
     - 29
   * - tree-2
     - 172.3
     - 37.2
     - 4.0
     - 52

Global routing of tree-2 had no overflow, but fast-corner hold fell from
+4.0 ps with the tree's estimate to -12.1 ps (TNS -339.3 ps) on the global
routes, and the loop read 154.6 ps.

route-1: repair on the global routes
------------------------------------

The global-route step now repairs setup (margin 10 ps) and hold (margin 15 ps)
with global-route parasitics and the same loop bound, legalises, and routes
the changed nets again incrementally. It inserted 3,456 hold buffers:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - loop slack (ps)
     - overflow
   * - tree-2, global route
     - 19.7
     - -12.1
     - 154.6
     - 0
   * - route-1, after repair
     - 4.3
     - 5.9
     - 151.4
     - 0

Detailed routing of route-1 stopped at once: the fill step offered only LVT
fill, and the placer found no filler for the gaps between RVT cells
(``[ERROR DPL-0050] No fillers found for RVTN.``). Fill now comes in all three
flavours. The RTL and synthesis changed before the route was started again,
so the next run, full-pass-1, starts from synthesis.

Not checked in these runs: detailed routing, extraction and every sign-off
check after placement.
