=====================================
Hold margin for the chip's timing
=====================================

Release 1.2 keeps at least 6 ps of hold at sign-off in every revision, in both
modes and at every corner (*piccolo-QMV plan*, Hold margin for the chip's
timing). This record gives the hold paths before and after, and what the
margin cost.

Before: release 1.1, record-8
=============================

Every endpoint under 10 ps of hold at FF in both modes, from record-8's three
final databases with the parasitics of its sign-off runs (``make hold-table
RUN=record-8``, at c3687ab, in record-8's clone):
``runs/hold_paths_record-8_qmv.txt``, ``..._qmv-merge.txt`` and
``..._qmv-fix.txt``. Skew is the capture clock's arrival less the launch
clock's on the path; setup is the endpoint's worst setup slack at SS. Shift
mode has the same endpoints with the same hold (its setup is against the 10 ns
shift period). No port input or output is under 10 ps.

.. list-table:: Endpoints under 10 ps of hold at FF, func mode, record-8
   :header-rows: 1

   * - revision
     - kind
     - endpoints
     - worst hold
     - capture after launch
     - setup at SS
   * - ``qmv``
     - scan hop
     - 23
     - 3.45 ps
     - 14.3 to 47.3 ps
     - 682 to 731 ps
   * -
     - register path
     - 8
     - 3.56 ps
     - 29.8 to 51.4 ps
     - 674 to 720 ps
   * -
     - SRAM write pin
     - 3
     - 8.55 ps
     - 26.6 to 33.8 ps
     - 200 to 538 ps
   * - ``qmv-merge``
     - scan hop
     - 24
     - 3.22 ps
     -
     -
   * -
     - register path
     - 9
     - 3.61 ps
     -
     -
   * -
     - SRAM write pin
     - 4
     - 8.55 ps
     -
     -
   * - ``qmv-fix``
     - scan hop
     - 25
     - 3.20 ps
     -
     -
   * -
     - register path
     - 9
     - 3.61 ps
     -
     -
   * -
     - SRAM write pin
     - 4
     - 8.53 ps
     -
     -

The worst endpoint of every revision is the scan hop of the first verdict
FIFO, ``storage[3][0]`` to ``read_index[2]``/SI, whose capture clock arrives
26.7 ps after its launch (a gated branch launches, the free register tree
captures). The thinnest functional paths are the transmit length registers
``tx_rd_length`` to ``tx_rq_length`` (3.56 ps, capture 51.4 ps after launch).
All of them keep hundreds of picoseconds of setup at SS.

Where the margin goes
=====================

``make hold-loss RUN=record-8`` compares the hold of every endpoint under 40
ps at FF (func mode) on record-8's global-route database, with estimated
wires, against its final database with sign-off's parasitics
(``runs/hold_loss_record-8.txt``):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - largest loss
     - 1% lose more than
     - 5% lose more than
     - median loss
   * - scan hops
     - 6,818
     - 15.5 ps
     - 6.9 ps
     - 4.2 ps
     - 0.6 ps
   * - other
     - 4,829
     - 16.5 ps
     - 7.6 ps
     - 5.5 ps
     - 0.5 ps

Most endpoints lose under a picosecond, and a few lose up to 16.5 ps. The
worst of them are where the capture clock comes late, and the estimate of the
clock wires misses by as much: the verdict FIFO hop's capture clock came 24.6
ps after launch on global routes and 34.7 ps (with the uncertainty) extracted.
To cover the worst loss on global routes, hold would have to be repaired to
about 24 ps there: more than 4,200 scan inputs alone are under 24 ps at that
stage, against 34 endpoints under 10 ps after extraction. So the global margin
stays at 15 ps, and the endpoints that end thin are mended where their real
wires are known: in the base's timing ECO, on its own extraction, to 8 ps
(scan inputs to 10 ps).
