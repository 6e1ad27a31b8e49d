Trial placement and the choice of BANKS
=======================================

Runs trial-place-1, trial-place-b8 and trial-place-b10, made with
``make place`` at ``THREADS=8`` (trial-place-b8 at ``THREADS=4``, used for its
counts only).

Scan enable in functional mode
------------------------------

The first placement met every macro and supply check, but functional timing
read far short of the period:

::

   3_place, mode func, 33317 instances
   corner  setup WNS    setup TNS   hold WNS     hold TNS
   slow      -1641.3   -3976502.8       -5.9      -1943.0
   commit loop, 346 registers: 126.5 ps slack

Every failing endpoint was an SE pin of a scan flop or clock gate. The
functional SDC left ``scan_en`` free with a 444 ps budget, so its net of about
6,700 loads became one path to every flop, and the stage had no timing repair.
We now hold ``scan_en`` at 0 by case analysis in ``func``, since the scan flops
take D and the clock gates follow their functional enables there, and time the
shift paths in the ``shift`` mode at 10 ns. Placement now runs
``repair_design`` and ``repair_timing`` before legalisation.

Setting BANKS from the cell count
---------------------------------

The same RTL was synthesised and placed at 8 and 10 banks:

.. list-table::
   :header-rows: 1

   * - BANKS
     - cells synthesised
     - flops
     - cells placed
     - setup WNS (ps)
     - commit loop (ps)
     - die (um)
   * - 8
     - 28,670
     - 6,653
     - 28,055
     - 31.9
     - 126.7
     - 115.9 x 173.8
   * - 10
     - 30,728
     - 6,790
     - 29,911
     - 46.5
     - 139.2
     - 120.4 x 180.6

A 6-bank synthesis gave 28,135 cells, and its floorplan does not fit at 52%
utilisation, because the 168 um token column is taller than the 164 um core.
No setting comes near the planned 48,000 placed cells. The standard-cell area
is about 4,400 um2 rather than the 10,000 um2 that the plan assumed, mostly
because the synthesised logic is smaller than the estimate (28,573 logic cells
against 34,500). We take BANKS = 10, the setting nearest the planned count,
and correct the planned size in the plan. Hold buffers, the clock tree and
repair after the tree are not counted yet.

Open after these runs
---------------------

- The commit loop has 139 ps of slack at placement, under the 150 ps reserve
  that the base revision must keep at sign-off.
- Hold is not repaired before the clock tree (-14.9 ps at the fast corner).
- The placement picture is ``doc/images/qmv_placed.png``.
