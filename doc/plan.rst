=================
piccolo-QMV plan
=================

piccolo-QMV is one flat ASAP7 block with 14 SRAM macros that serves both
400 GbE ports of the SmartNIC. Two receive pipes hash their descriptors to a
path index, a bank arbiter and crossbar bring each request to the path's
entry in one of ten state banks, and three commit units (pipe 0, pipe 1,
transmit) apply the migration rules in a one-cycle read-modify-write loop.
Verdicts return through one FIFO for each pipe, and transmit grants through
flops at the east edge. The behaviour at the ports is specified in
*piccolo-QMV interface*.

The block runs at 888 ps (the whole picosecond below 1/1.125 GHz) at SS,
0.63 V, 100 C. Measured figures name the run that made them, as listed in the
project's table of runs. Figures marked *estimate* rest on stages not yet run
or on the macros' typical-only Liberty.


Architecture
============

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - S0
     - Input register at the west edge, a two-entry skid so that ready comes
       from a flop
   * - S1, S2
     - CRC-32C and CRC-16 in two stages, then path, bank, row, tags and 3 x
       length
   * - AR
     - Bank and token arbitration, FIFO admission, crossbar request. The only
       stage that stalls.
   * - RD
     - SRAM read of the entry, and of the token for a PATH_RESPONSE
   * - RQ
     - Crossbar read mux, merge of the commits that the read missed, token
       compares
   * - CM
     - Commit loop
   * - VD
     - Verdict into the 8-entry FIFO, write-back to the bank's write port

The transmit port runs the same AR to CM stages. It has a two-entry skid at the
east edge, one transfer stage towards the centre, and on the way back the grant
result register, one transfer stage and the grant flops at the east edge.
Neither east I/O budget therefore shares a cycle with the commit loop.

A read registered at the end of AR is sampled by the SRAM at the end of RD. A
commit made in CM cycle c drives the write port in c+1 and is sampled at the
end of c+1. A request whose RD is cycle r therefore misses the commits of CM
cycles r-1, r and r+1. RQ merges the first two from each requester's commit
register and one write-back history register, and CM takes the third from the
commit registers through a select computed at RQ. Token reads forward the token
writes in flight in the same way. A read and a write of one row on the same
edge have no defined result in the macro's views, so the wrapper model returns
the old data and the pipeline never relies on it.

Commit loop
-----------

The loop starts at the base entry, which is a requester's commit register from
the previous cycle when it holds this path, else the RQ entry. Tag compares,
state decode, the credit add or subtract with saturation and sign test, and the
version increment then run in parallel. The same-cycle select among pipe 0,
pipe 1 and transmit follows, and the result is loaded into the three commit
registers. There is one commit unit for each requester, so the merge logic of
the second revision exists once.

Modules
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Contents
   * - ``qmv``
     - Top, ports, instances
   * - ``qmv_control``
     - Ring node, registers, configuration and snapshot crossings, reset
       synchronisers, counters
   * - ``qmv_rx_pipe`` (2)
     - S0 to S2 of one pipe, hash and path mapping
   * - ``qmv_tx_port``
     - East skid, transfer stages, capacity check, grant flops
   * - ``qmv_engine``
     - AR to VD for three requesters, arbiters, crossbar, forwarding, commit
       units, state and token bank wrappers, sweep, epoch, transmit priority,
       verdict FIFOs, RTT outputs, counter events

The SRAMs (``fakeregfile_128x64`` for the banks, ``fakeram_256x64`` for the
tokens) and the synchronisers sit behind wrappers. The RTL holds no clock gate.
Synthesis inserts one for each register enable that drives at least four flops
(91 gates in run trial-place-b10), and the floorplan stage connects their test
enables to ``scan_en``.


Floorplan
=========

The data flows from west to east, so the floorplan is cut into vertical bands.
The positions below are those of run trial-place-b10, as the floorplan script
printed them.

::

   west                                                                 east
   | receive | bank  | crossbar, arbiters, | bank  | transmit | token | east |
   | band    | col A | forwarding, commit  | col B | channel  | col C | band |
   | pipe 1 N| (MY)  | units, wrappers     | (R0)  |          | (R0)  |      |
   | pipe 0 S|       |                     |       |          |       |      |
 2.16      23.33   31.69                 61.78   70.14      86.40  103.12 118.26

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Region
     - x range (um)
     - Contents
   * - Receive band
     - 2.16 to 23.33
     - Skids, hash and payload registers of both pipes, pipe 0 in the
       southern half and pipe 1 in the northern half. Part of the verdict
       FIFOs.
   * - Bank column A
     - 23.33 to 31.69
     - Banks 0 to 4, five ``fakeregfile_128x64`` abutted, y 4.32 to 172.32,
       mirrored (MY) so the pins face east
   * - Central channel
     - 31.69 to 61.78
     - Bank wrappers, crossbar, arbiters, forwarding, the three commit units
       and the commit registers, the rest of the verdict FIFOs, and the
       counters with their holding register at the north end, reaching into
       the transmit channel
   * - Bank column B
     - 61.78 to 70.14
     - Banks 5 to 9, unmirrored (R0) so the pins face west, y 4.32 to 172.32
   * - Transmit channel
     - 70.14 to 86.40
     - Token wrappers and token reservations, the RTT flops
   * - Token column C
     - 86.40 to 103.12
     - Four ``fakeram_256x64`` abutted, y 2.16 to 170.16, pins facing west
   * - East band
     - 103.12 to 118.26
     - Transmit skid, transfer stages and grant flops, and most of the
       challenge data registers that travel with a transmit request from AR
       to CM

The contents are where trial-place-b10 put each group of registers. Placement
has no region constraints, so the data flow alone keeps them there.

Each macro has its pins on one long side, on M4. The macros block M1 to M4, and
signals cross them on M5 to M7. Every macro has a keep-out of 1.08 um (4 rows,
20 sites). After the keep-outs, every row segment between two macro columns or
between a column and the core edge is at least 14 um long, so no short row
goes without a tap. The floorplan script sets the east band and the transmit
channel to that minimum (15.08 and 16.16 um before snapping), the central
channel to 30 um, and gives the rest of the width to the receive band. The
bank stacks are centred in y, and the rows above and below them run on past
them.

The token column is stacked from the south core edge. Pairs flush with the
south and north edges would leave 8.3 um between them. The script closes any
such gap under 14 um, so it stacks all four and leaves the 8.3 um at the north
end, where the rows run on to the east edge. The transmit wires between the
east band and the transmit channel cross the token column on M5 to M7 or use
those rows.

Placement runs at a uniform target density of 60%, with one site of padding on
each side of every cell. The commit units are to be placed at a local density
of about 45%, so that the second revision's 150 gates and two flops fit beside
them with few moves. The placement runs so far do not set this density yet.


Clocking
========

``clk_core`` and ``clk_ring`` enter side by side at the middle of the north
edge (x about 60 um), over the east side of the central channel. Each gets its
own tree. The ``clk_core`` trunk runs south down the central channel, which
holds most of the registers and the commit loop, and branches west and east.
The ``clk_ring`` tree is small (about 140 flops at synthesis) and reaches the
ring node under the ring pins, west of the clock pins.

The SRAM clock pins are taken off the tree before clock tree synthesis and hung
on the register tree afterwards. The macros are then clocked with the registers
around them and not on a separate macro tree, which keeps the hold repair on
their inputs small.

Port registers must stay within 30 ps of the mean clock arrival, which the
port budgets below assume. Insertion delay is about 300 ps at SS with the clock
wires estimated on M5 (*estimate*). The first trees built (full-pass-1) gave
a mean arrival of about 320 ps and a latest register or SRAM pin of about
380 ps at SS. Port delays count from the mean arrival, so latency does not enter the
port budgets.


Sizes and margins
=================

Bank count
----------

The customer accepts 6 to 10 banks, to be set once trial synthesis gives the
area. The same RTL was synthesised and placed at 8 and at 10 banks, and
synthesised at 6 (record *Trial placement and the choice of BANKS*).

.. list-table::
   :header-rows: 1

   * - BANKS
     - SRAMs
     - Cells synthesised
     - Flops
     - Cells placed
     - Setup WNS (ps)
     - Commit loop (ps)
     - Die (um)
     - Run
   * - 6
     - 10
     - 28,135
     -
     - does not fit
     -
     -
     -
     - synthesis only
   * - 8
     - 12
     - 28,670
     - 6,653
     - 28,055
     - 31.9
     - 126.7
     - 115.9 x 173.8
     - trial-place-b8
   * - 10
     - 14
     - 30,728
     - 6,790
     - 29,911
     - 46.5
     - 139.2
     - 120.42 x 180.63
     - trial-place-b10

At 6 banks the floorplan does not fit at 52%, because the 168 um token column
is taller than the 164 um core. We take BANKS = 10. It is the setting nearest
the planned size, and it gave the most slack on the commit loop and over all
paths. At 10 banks the capacity is 1,024 paths, and each bank uses rows 0 to
102.

Cell count and planned size
---------------------------

Synthesis in run trial-place-b10 gives these counts, before the scan swap:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Cells
     - Count
   * - Standard cells
     - 30,728
   * - Logic cells, without buffers and ties
     - 28,573
   * - Flops
     - 6,790
   * - Clock gates
     - 91
   * - Inverters
     - 4,507
   * - Buffers
     - 2,153
   * - Ties
     - 2
   * - SLVT cells
     - 2,579 (8.4%)
   * - Cell area
     - 4,412 um2

Of the flops, the two input skids hold about 1,540 (two entries of 385 bits in
each pipe), the verdict FIFOs about 1,050, and the counters with their holding
register about 980. Placement in the same run ends with 29,911 cells, taps
not counted, because its repair removes more buffers than it adds (817 fewer
cells than at synthesis). The floorplan stage adds 5,454 tap and endcap cells.

No BANKS setting comes near the planned 48,000 placed cells. The largest
accepted setting gives 29,911 cells at placement, mostly because the
synthesised logic is smaller than first estimated (28,573 logic cells against
34,500). The clock tree and hold repair are still to come, and we
estimate them as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Cells
   * - Placed, trial-place-b10
     - 29,911
   * - Hold buffers on SRAM inputs (*estimate*)
     - 5,500
   * - Hold buffers between registers, shift paths included (*estimate*)
     - 1,900
   * - Clock tree buffers (*estimate*)
     - 400
   * - Total after the clock tree and hold repair (*estimate*)
     - about 37,700

The SRAM inputs need 50 ps of hold at all corners, and one hold buffer gives
about 10 ps at FF, so each input needs about five. Every bank write is a whole
entry (a commit or a sweep row), so the 64 write-mask pins of each bank are
tied high in the bank wrapper and need no buffers. That leaves 80 data and
control inputs on each bank and 74 on each token SRAM, 1,096 in all. Between
registers we allow about 0.28 hold buffers per flop, mostly on shift paths.

The planned size was therefore corrected to about 38,000 cells with 14 SRAM
macros. The requirement's 48,000 is itself an estimate, and nothing is added
to reach it.

The requirement counts the standard-cell instances of the finished block, so
the planned size speaks of routed cells without taps, fill and decap. The
routed runs show that this estimate of hold buffers was low by half. The run
of record (record-1) has 32,171 cells after synthesis, 33,245 placed, 8,519
hold buffers and 1,087 clock buffers from the tree stage, and 45,887 routed,
which is within 5% of the requirement's 48,000. Only about 250 of the hold
buffers sit on SRAM inputs alone. Most lie on paths between registers, mainly
the shift paths of the scan chains.

Die and utilisation
-------------------

The outline was derived once, from the netlist of the RTL freeze (commit
6f92b60), and is frozen since then. That netlist needed 5,118 um2 of standard
cells after the scan swap, 5,618 um2 of macros and about 127 um2 of taps. At
the starting utilisation of 52% this gave a core of about 20,880 um2, and the
die was made exactly 1.5:1 on a two-site grid with a 2.16 um margin on every
side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Die
     - 121.608 x 182.412 um = 22,183 um2
   * - Core
     - 117.288 x 177.930 um = 20,869 um2
   * - Standard cells after the scan swap, at freeze
     - 5,118 um2
   * - 10 x ``fakeregfile_128x64`` at 8.36 x 33.6 um
     - 2,809 um2
   * - 4 x ``fakeram_256x64`` at 16.72 x 42.0 um
     - 2,809 um2
   * - Utilisation at the floorplan, cells, taps and macros, at freeze
     - 52.2%

The floorplan script takes the die and core as they are and computes the
utilisation that a later netlist needs. It stops when that exceeds 55%,
because the clock tree and hold repair added 6 points in full-pass-2 (52.6%
placed, 58.2% routed) and a routed utilisation above about 61% has not been
tried in this channel layout. Any change after freeze (the fair token
arbitration, the second revision) therefore keeps the outline and the pins.

The columns then set the widths across the 117.288 um core: the receive band
22.0 um, bank column A 8.36, the central channel 30.1, bank column B 8.36,
the transmit channel 16.3, the token column 16.72 and the east band 15.5.

Pins and pitch
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Pitch
     - Layers
   * - West
     - ``rx0_`` ``rx1_`` (2 x 386), ``vd0_`` ``vd1_`` (2 x 66)
     - 904
     - 2.16 to 180.09, one half for each pipe
     - 196.8 nm
     - M4, M6 alternately
   * - East
     - ``tx_req_*`` (91), ``tx_gnt*`` (27)
     - 118
     - 2.16 to 180.09
     - 1.508 um
     - M4, M6
   * - North, west half
     - ``clk_ring``, ``rst_ring_n``, ``ring_`` (98)
     - 100
     - 2.16 to 60.80
     - 586 nm
     - M5, M7
   * - North, east half
     - ``clk_core``, ``rst_core_n``, ``rtt_`` (22), ``scan_`` (18)
     - 42
     - 60.80 to 119.45
     - 1.396 um
     - M5, M7
   * - South
     - none
     - 0
     -
     -
     -

The figures are those of the frozen outline, as the pin script printed them in
run record-13.
Along the north edge, from west to east, stand the ``ring_`` pins, then
``rst_ring_n`` and ``clk_ring``, then ``clk_core`` and ``rst_core_n`` at the
middle, then ``rtt_`` and ``scan_``. On the west edge each pipe's ``rx`` pins
start at the corner of its half and its ``vd`` pins lie towards the middle.

The west edge is the tight one. Each half carries one pipe's 452 pins over
88.96 um. With M4 and M6 alternating, each layer holds a pin every 394 nm,
which is 8.2 M4 tracks (48 nm) or 6.2 M6 tracks (64 nm). In the first column
of cells the pins use 5.1 of the 36.4 horizontal M4 and M6 tracks in each um
of height, about 14%. The M6 supply straps (two of 0.288 um with their spacing
in each 5.4 um) take about 14% of the M6 tracks, and the M6 pins sit between
them.

Commit-loop budget
------------------

The loop must close in one cycle at SS, with LVT cells and SLVT where needed
(at most 25% of all cells).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock to output of the commit register (scan flop, 6 fF)
     - 90
   * - Forward mux (base entry select)
     - 45
   * - Tag compare and state decode (110) in parallel with the 24-bit add,
       saturation and sign test (230)
     - 230
   * - Same-cycle select among three requesters
     - 50
   * - Scan flop setup
     - 45
   * - Setup uncertainty
     - 27
   * - Derate, 5% of 415 ps of cells and of about 180 ps of clock path not
       shared
     - 30
   * - Skew between the commit registers
     - 30
   * - Total without wires
     - 547
   * - Reserve kept for the second revision
     - 150
   * - Left for wires, buffers and repair inside the central channel
     - 191

The second revision adds a carry-save row ahead of the existing adder, to sum
pipe 1's increment into pipe 0's credit, and a mux for pipe 1's merged verdict.
That costs about 100 ps on the loop. A base revision at a 60 ps reserve would
leave the second revision at about -40 ps, so the base revision must keep at
least 150 ps of slack on this loop at sign-off. The second revision then keeps
about 50 ps for the wires of its new cells. The loop's slack is recorded in
each timing run.

At placement (run trial-place-b10, placement parasitics, ideal clocks, SS) the
loop has less than the reserve:

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Paths
     - Worst path
     - Slack (ps)
   * - Between the commit registers (369 registers)
     - ``cm_entry[6]`` to ``cm_entry[75]``
     - 139.2
   * - From any register into the commit registers
     - pipe 0's registered forward select (``forward_take[2]``) to
       ``cm_entry[16]``
     - 75.5

These figures are those of run trial-place-b10. The commit units now form
the rules and the saturating credit sum for each of the four base sources in
parallel and select last, and a free-running copy of the commit registers
feeds only the rule logic. In run loop-place-1 the loop has 156.6 ps of slack
(``cm_forward[64]`` to ``cm_entry[78]``) and the paths into the commit
registers 120.6 ps, with setup WNS +36.8 ps. The reserve of 150 ps at sign-off
is still open, because the clock tree of run first-pass-1 (on the earlier RTL)
took about 80 ps of loop slack through skew.

Port budgets
------------

The time inside the block is the period less the outside delay, the setup
uncertainty (27 ps), the allowance for port registers off the mean clock
arrival (30 ps), and the register's setup (45 ps) for an input or its clock to
output (90 ps) for an output. The 5% derate then applies to the rest.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 42

   * - Interface
     - Outside
     - Inside
     - After derate
     - What sits in it
   * - West in
     - 356 ps
     - 430 ps
     - 410 ps
     - Input buffer, up to 10 um of wire, skid mux
   * - West out
     - 356 ps
     - 385 ps
     - 367 ps
     - Ready AND gate or FIFO output flop, output buffer
   * - East in
     - 578 ps
     - 208 ps
     - 198 ps
     - Input buffer and skid mux only, so the skid sits against the pins
   * - East out
     - 578 ps
     - 163 ps
     - 155 ps
     - Grant flop and one buffer, or the ready AND gate
   * - North out (RTT)
     - 445 ps
     - 296 ps
     - 282 ps
     - RTT flops and one buffer
   * - Ring in
     - 2.0 ns
     - 1,898 ps
     - 1,808 ps
     - Ring node register beside the pins
   * - Ring out
     - 2.0 ns
     - 1,853 ps
     - 1,765 ps
     - Ring output flops

A combinational ``tx_req_ready`` from the central arbiter would take about
390 ps from its register's clock to the pin, against 283 ps left by the 578 ps
output delay and the uncertainty. That is why the transmit port keeps a skid at
the east edge.

At placement every port path meets its setup budget. The worst setup slack
over all ``func`` paths is +46.5 ps at SS and +147.9 ps at FF (run
trial-place-b10, placement parasitics, ideal clocks). Hold is not repaired
before the clock tree, and the worst hold slack is -14.9 ps at FF.

Margins
-------

The flow repairs on estimates, and sign-off judges the extracted layout. The
margins at each stage come from how far the extracted result has moved from
the global-route estimate in the recorded runs, and from run to run. All
figures are at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - run
     - setup, global route
     - setup, extracted
     - change
     - hold FF, extracted
   * - record-1 and record-2
     - +4.0 ps
     - +1.3 ps
     - -2.7 ps
     - +6.3 ps
   * - record-3
     - +4.0 ps
     - +0.7 ps
     - -3.3 ps
     - +7.1 ps
   * - clean run of 37da499, other machine
     - +2.4 ps
     - -10.5 ps
     - -12.9 ps
     - +5.3 ps
   * - trial-4, with the margins below
     - +25.6 ps
     - -3.2 ps
     - -28.8 ps
     - +5.2 ps

- Register-to-register paths fell by up to 12.9 ps from global route to
  extraction, and the extracted result spread over 11.8 ps between runs.
  Setup is repaired to 25 ps on global routes, which covers that fall with
  about as much again to spare, and to 30 ps after the tree, where the step
  to global routes cost 24 ps in the first run.
- Paths into the SRAMs' write pins fall further, because the pins' access
  wiring at the macro edge is not in the global-route estimate. In trial-4
  the worst one (``cm_commit[2]`` to a state bank's ``wdata_in[18]``) fell
  28.8 ps to -3.2 ps. The timing ECO mends such a remainder on the extracted
  layout (one resize, to +14.7 ps), and its check stops any run in which a
  miss is left.
- Hold repair keeps the setup margin of its stage, because hold buffers took
  record-3's global-route setup from +11.2 to +4.0 ps. Hold is repaired to
  15 ps on global routes. Extracted hold has come out 5.3 to 7.1 ps above
  zero with that margin, so it stays.
- Slew is repaired to 80% of each pin's limit at placement, after the tree
  and on global routes, and no pin may be within 10% of its limit at either
  corner after global route. One net at 90% of its limit there read 105% of
  it once extracted (337 ps of 320 ps at FF in the failing run).
- The ECO stages repair on their own extraction, which reads the same slack
  as sign-off (within 0.1 ps on record-3's base), so they keep 5 ps of setup
  and 5% of slew for the new cells' own wires. Hold is repaired there to 8 ps
  (10 ps on scan inputs), above the 6 ps that sign-off keeps from release 1.2
  (Hold margin for the chip's timing, below).

What the margins cost, from the same synthesis netlist, is in the run
records (``runs/repeatability.rst``).

Latency and rate
----------------

- Descriptor to verdict is 9 cycles (S0 capture, S1 to VD, FIFO output
  register), against a limit of 10.
- Both pipes together take 2 descriptors a cycle, which is 2 / 0.888 ns =
  2.252 G descriptors/s against the required 2.25.
- At most four descriptors of a pipe are past AR and not yet in the FIFO (in
  AR, RD, RQ and CM). With ``vdp_ready`` high the FIFO holds at most one, so
  admission (FIFO count plus those four below 8) never stalls a pipe. With 8
  entries the FIFO absorbs everything in flight when ``vdp_ready`` falls.

The testbench's workload run on the RTL prints ``FIGURE descriptors_per_cycle
2.000`` and ``FIGURE latency_cycles 9``.

Power density and grid
----------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - 10 state banks at 6 mW
     - 60 mW
   * - 4 token SRAMs at 5 mW
     - 20 mW
   * - Logic at TT (*estimate*, 1.25 mW for each 1,000 of the corrected
       38,000 cells at 1.125 GHz)
     - 48 mW
   * - Total, and current per rail at 0.7 V
     - 128 mW, 183 mA
   * - Mean density over the die (0.02175 mm2)
     - 5.9 W/mm2
   * - Banks and central channel, 46.8 x 168.0 um, with 60 mW of banks and
       about 14 mW of channel logic (30% of the cells)
     - 9.4 W/mm2
   * - Rest of the die, 54 mW over 0.0139 mm2
     - 3.9 W/mm2

The static drop limit is 3% of the typical supply, 21 mV per rail. We plan the
block for 14 mV (2%) from its feed points and leave 7 mV (1%) to the chip above
them, as set out in *piccolo-QMV integration notes*.

The grid script builds, from the bottom up:

- M1 and M2 rails on the cell rows, as in the platform's grid.
- M5 (vertical) and M6 (horizontal) straps at a 5.4 um pitch, over the cells
  and over the macro columns, where the M5 straps reach the macros' M4 supply
  pins.
- M7 straps of 0.544 um every 10.8 um, which connect M6 to M8.
- M8 (horizontal) and M9 (vertical) straps of 1.6 um, a VDD and a VSS strap
  every 8 um over the whole core, which covers 40% of each layer per rail
  pair.

The grid check of the floorplan stage finds every VDD and VSS shape connected.
The block is fed from the chip's bumps, on a 50 um pitch for each rail, and
each feed point is taken as the size of a 16 um bump pad. These points are
listed as the power sources for sign-off.

We estimate the drop of the M8 and M9 mesh as a sheet fed at points. Each feed
serves a cell of 2,500 um2, taken as a circle of radius R = 28.2 um around a
pad of equivalent radius r0 = 9.0 um. With current density J and sheet
resistance Rs, the drop at the edge of the cell is
(J Rs / 2) (R^2 ln(R / r0) - (R^2 - r0^2) / 2), which is J Rs x 276 um2. We take
0.4 ohm per square for M8 and M9, so a rail covering 20% of both layers gives
Rs = 2 ohm per square.

.. list-table::
   :header-rows: 1

   * - Region
     - J
     - Rs
     - Mesh drop
     - Below M8 (*estimate*)
     - Total
   * - Banks and channel
     - 13.5 A/mm2
     - 2 ohm/sq
     - 7.4 mV
     - 4.0 mV
     - 11.4 mV (1.6%)
   * - Rest of the die
     - 5.5 A/mm2
     - 2 ohm/sq
     - 3.0 mV
     - 1.6 mV
     - 4.6 mV (0.7%)

Below M8 we count the M1 and M2 rails over half the M5 strap pitch (0.7 mV),
the M6 straps over half the M7 pitch (1.4 mV), the M7 straps over half the M8
pitch (0.9 mV) and about 1 mV in via stacks, in the hot region. Every figure in
this section is an *estimate* until the first drop map from sign-off replaces
it, and the strap coverage is then adjusted where the map shows the drop.

The first sign-off run (full-pass-1) put every worst point on a state bank:
25.8 mV (3.69%) on VSS and 23.1 mV on VDD, against 14 mV planned. A bank draws
its whole current through the M5 straps over it, and the core's 0.12 um straps
every 5.4 um were the narrow part, which the sheet estimate above leaves out.
The macro grid now adds 0.312 um M5 straps every 2.16 um over each macro, tied
to the M4 pins and the M6 straps. On the same layout that gave 13.0 mV
(1.86%), and doubling the M7 straps instead gave 21.2 mV. ``runs/`` holds the
trials and the drop of the signed-off layout.

Reset lengths
-------------

Each reset pin goes through a two-flop synchroniser and one register in its
domain, and the other domain sees the registered reset through two more flops.
A pin low for T in a domain of period P is sampled low at least floor(T / P)
times. The first sample may resolve either way, so the registered reset is high
for at least floor(T / P) - 1 cycles.

- The domain itself needs its registered reset high for one cycle, which clears
  the synchronous resets.
- The other domain's synchroniser must see the registered reset for two of its
  own periods, one clean sample after one that may be metastable.
- Core reset: (floor(T / 0.888) - 1) x 0.888 ns >= 2 x 4 ns needs
  floor(T / 0.888) >= 11, so T >= 9.8 ns.
- Ring reset: (floor(T / 4) - 1) x 4 ns >= 2 x 0.888 ns needs
  floor(T / 4) >= 2, so T >= 8 ns.
- Ring reset, request toggle: the ring clears its configuration request flop in
  its reset, which toggles the request when the flop held 1. The core must
  still see the ring in reset when that toggle arrives, so the registered ring
  reset must be high for two cycles. floor(T / 4) - 1 >= 2 gives T >= 12 ns.

We specify 16 ns for both, which is 4 ``clk_ring`` and 18 ``clk_core`` cycles.
It covers the core case with 6 ns to spare and the ring case with 4 ns, and
gives one figure for integration.

The control-domain testbench runs each seed with both resets at one length,
once with plain two-flop synchronisers and once with synchronisers whose first
stage resolves one edge late at random. We ran 100 seeds at each length:

.. list-table::
   :header-rows: 1

   * - Both resets
     - Plain synchronisers
     - Late first stage
   * - 12 to 16 ns
     - 100 pass
     - 100 pass
   * - 10 and 11 ns
     - 100 pass
     - 99 pass
   * - 9 ns
     - 100 pass
     - 94 pass

The failing seed at 10 and 11 ns has a ring reset of one ``clk_ring`` cycle at
power-up. The core takes the request toggle that this reset makes and loads
the ring's configuration register, which nothing has written yet. The other
five failures at 9 ns are core resets under the 9.8 ns above: the core keeps
the default EPOCH_PERIOD after a transfer that its reset cut, a transfer stays
pending, or a snapshot taken after a core reset returns counts from before it.
At 8 ns all of 40 seeds tried with the late first stage fail.

The testbench's ring monitor starts once it has sampled the internal ring
reset three times, whatever the values, because those three samples give the
node's drop window exactly. It used to wait for three samples at 1, which a
ring pin shorter than three ``clk_ring`` periods (or four with a late first
stage) need not give. The first read then waited forever for its reply, and
the bench timed out at power-up for some seeds from 9 to 15 ns.

After a core reset the init sweep takes 128 ``clk_core`` cycles (114 ns, about
28 ``clk_ring`` cycles), and the ready outputs rise 131 cycles after the first
edge that samples ``rst_core_n`` high. That is longer than the ring's
configuration resend (at most 8 ``clk_ring`` cycles), so traffic does not start
with the default configuration when the ring holds another.


Test and scan
=============

- Full scan with ASAP7's ``SDFHx1``, swapped in for the plain flops at the
  floorplan stage (6,790 flops in run trial-place-b10). The scan flop has only
  an inverted output, so chains invert where the stitching says.
- Eight chains. Chains 0 to 6 hold the ``clk_core`` flops (about 6,650, so
  about 950 each) and chain 7 the ``clk_ring`` flops (about 140). A chain
  holds one clock only, so no lockup latch is needed.
- Chains are stitched by location after placement. No chain ends on a
  synchroniser's first stage. No recorded run has stitched them yet.
- Shift at 100 MHz, about 9.5 us to load a pattern.
- In ``shift`` both ``scan_en`` and ``scan_mode`` are 1. ``scan_mode`` makes
  each internal reset follow its pin, so the tester controls the resets in
  capture.
- The clock gates take ``scan_en`` as test enable, so capture tests the
  functional enables.

A scan shift simulation flushes a pattern through each chain of the final
netlist.


Verification
============

The specification and a Python reference model come before the RTL. The
testbench is written from the specification, independently of the RTL.

Two Murphi models run with ``make model``. The protocol model covers the
path-validation messages between client, load balancer and egress scheduler,
and treats any message that a state does not expect as an error. The pipeline
model covers AR to VD with the three requesters, the forwarding, the token
reservations and the sweep, with same-path requests at distances 0 to 5 cycles.
Both check ownership, data, order and deadlock at the smallest size at which
requests collide. Their findings and the decisions their writing forced are
added to the specification, and each counterexample becomes a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it checks
   * - ``+test=workload``
     - Sustained traffic on both pipes and the transmit port without bank
       conflicts. Prints ``FIGURE descriptors_per_cycle`` and
       ``FIGURE latency_cycles``, and gives the activity for power.
   * - ``+test=migration``
     - NAT rebindings with old-address packets before, between and after
       challenge and response, abandoned migrations across epochs, and two
       connections on one path index
   * - ``+test=same_path``
     - Same-path requests at distances 0 to 5 on both pipes and the transmit
       port, races and transmit priority. Then credit arithmetic, saturation,
       sends against the sign test, and a response one cycle behind a granted
       or denied challenge
   * - ``+test=conflicts``
     - Bank and token conflicts, the round-robin order on every bank after
       each possible winner, token reservations against responses, and the
       bound on a response's wait, ending with the patterns of
       ``+test=token_wait``
   * - ``+test=sweep``
     - Ring sweep in mid-traffic with ``vd0_ready`` low, then six ring sweeps
       with gaps on every request port and both ``vdp_ready`` toggling, so
       that the drain meets bubbles at S2 and full verdict FIFOs
   * - ``+test=reset_core``
     - Core reset alone at the minimum length, in mid-traffic, in each cycle
       of a snapshot transfer (with a counter read in every ring cycle) and of
       a configuration transfer, with accesses at the first edge of the reset
       and in the first cycle after it
   * - ``+test=reset_ring``
     - Ring reset alone at the minimum length, in each cycle of a
       configuration transfer, with words at its first edge and in the first
       cycle after it
   * - ``+test=reset_both``
     - Both resets at the minimum length, together and overlapped, from random
       start states, and a core reset inside a long ring reset
   * - ``+test=ring``
     - All registers, replies, passing words, snapshot and configuration,
       then one epoch of 2^22 + 1 cycles (4.2 million cycles in all)
   * - ``+test=random``
     - ``vdp_ready`` low and toggling, full skids and transmit at full rate,
       then random traffic against the reference model
   * - ``+test=token_wait``
     - A response that loses its bank twice and then meets four reserved token
       writes, and a pipe 1 response behind a stream of pipe 0 responses to
       its token SRAM, against the specification's token read wait
   * - ``+test=status_reset``
     - STATUS read in every ring cycle across core resets, with and without a
       configuration transfer under way, and with the core reset pin falling
       0 to 2 ns after the edge that samples an EPOCH_PERIOD write, where bit 1
       must stay 1 until the core has taken the resend
   * - ``+test=counter_long``
     - 2^26 HOLD verdicts on pipe 1 over 16 PENDING paths, then the counters
       against the model (67 million cycles, ``make long-mutants`` only)

``make path-map-test`` checks the path mapping at each bank count from 6 to
10 over all 65,536 hash values. Port traces of the workload are kept for the
cycle-exact comparison after any restructuring and for the second revision.

The eleven sign-off runs, ``make token-wait``, ``make path-map-test`` and
``make long-mutants`` pass on the RTL, and the workload's figures are given
under Latency and rate.

Assertions
----------

The RTL holds two immediate assertions. Verilator evaluates them in every
testbench run, and synthesis and the sign-off tools read the RTL without them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Fires when
   * - ``qmv_engine``
     - More than one source drives a bank's write port in one cycle (a commit
       against a sweep write or another commit)
   * - ``qmv_sweep``
     - A request waits at AR while the sweep owns the write ports

The drain of a ring-started sweep (*piccolo-QMV interface*, Sweep) keeps no
count of accepted requests and takes 8 quiet cycles at S2 as proof that none
is left. This holds because a pipe never leaves S2 empty for more than three
cycles while it holds a descriptor. In the RTL a bubble at S2 lasts at most
two cycles, because S2 loads from S1 whenever it is empty, and S1 from the
skid head whenever it is empty, whatever the state of the ports. The transmit
port has one stage less, so its bubble lasts at most one cycle. An assertion
on the bubble itself would need a counter that only the assertion reads, so
the check stands on the consequence instead: the ``qmv_sweep`` assertion, and
the scoreboard of ``+test=sweep``, whose six ring-started sweeps run with gaps
in ``rx0_valid``, ``rx1_valid`` and ``tx_req_valid`` and with ``vd0_ready``
and ``vd1_ready`` toggling.

Each check was seen to fail in ``+test=sweep`` on a copy of the RTL with one
fault:

- S2 not loaded from S1 while the ports are closed: the scoreboard fails on
  a request judged against a swept entry (a PATH_RESPONSE on path 105 returns
  FORWARD against a BOUND entry at version 1).
- The sweep starting eight cycles after the ports close, whatever waits at
  AR: the ``qmv_sweep`` assertion fires in the first cycle of the sweep.
- Two quiet cycles instead of eight: the ``qmv_engine`` assertion fires on a
  commit during the sweep.

The first copy passes the sweep run as it stood before the sweeps with gaps,
because a gap-free stream never shows a bubble at S2.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
needs 26 and 14 of them caught. With the default seed:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the STATUS cases
     - With the STATUS cases
     - With the long epoch (function-after)
     - Bar
   * - All modules
     - 27 of 30
     - 28 of 30
     - 29 of 30
     - 26
   * - Control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 14

Mutant 27 (``qmv_config_xfer``, ``ack_sync`` inverted in the acknowledge
compare) clears the ring's busy flag one cycle after each request without
waiting for the acknowledge. Values still reach the core whole and in order,
because the core takes a request within three ``clk_core`` cycles. What shows
is STATUS bit 1, which can drop to 0 for a cycle when a core reset catches the
request before the ring sees that reset. ``+test=status_reset`` now catches it
with the reset pin falling 1.4 to 2 ns after the write.

Mutant 10 (``qmv_epoch``, ``count_next[22]`` stuck at 0 in the counter's next
value) shows only when EPOCH_PERIOD is above 2^22 and one epoch runs for 2^22
``clk_core`` cycles, because the mutated counter returns to 0 there and never
reaches the period. No register presets the counter. ``+test=ring`` now ends
with EPOCH_PERIOD = 2^22 + 1 and a sweep. A path opened in epoch 0 is not
refreshed 1,000 cycles before the period ends and is refreshed 1,000 cycles
after it, and sign-off's mutant fails on that last verdict. The runs stay
within the 40 s that they may take together, but the cost shows wherever they
are repeated (run record *Long-count mutants*):

- All runs together: 25.0 s, 24.5 s of it in the ring run, against 0.5 s
  (runs function-after and function-before).
- The mutants check: 409 s instead of 299 s. Its CPU limit for the ring run
  is 138 s (10 s for the others), and the run takes 22 to 51 s.
- Gate-level simulation: each ring run takes 110 to 122 s on the synthesis
  netlist and 308 to 329 s on the final one, 1,780 s for all 88 runs against
  30 s (runs gatesim-after and gatesim-before).

The case sits in the ring run and not in a run of its own, because the second
revision adds ``+test=merge`` as its twelfth run, the most a bench may have.

Two survivors remain, and we list them as weaknesses of the bench:

- Mutant 96 (``qmv_counters``, bit 26 of counter 5 stuck at 0) needs 2^26 HOLD
  verdicts on pipe 1, at least 67 million cycles. The counters are read-only
  and only a core reset clears them. ``make long-mutants`` runs
  ``+test=counter_long`` outside CI and sign-off, on the RTL and on a copy with
  this mutation, and requires the first to pass and the second to fail. In
  run long-mutants-1 the copy read 16 in counter 5 instead of 67,108,880, and
  each run took about 440 s. The same target runs mutant 10 on a copy, which
  fails at the cycle and on the verdict where sign-off's mutant fails.
- Mutant 19 (``qmv_ring_guard``, ``handshake_settle[1]`` left out of the
  handshake hold) is outside the specification's inputs. The settle window is
  a four-stage delay line, so its bit 1 matters only when the ring sees a reset
  for exactly one ``clk_ring`` cycle. At the minimum of 16 ns the registered
  ring reset and the ring's view of the core reset are each high for at least
  two cycles, even with a late first synchroniser stage. The control-domain
  testbench catches this mutant in every seed tried with both resets at 7 ns,
  where the unchanged RTL passes, and passes it at 9 ns and longer.

Model results
-------------

``make model`` runs four model checks, each stopped at five minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - protocol
     - 58,848
     - 10 s
     - no error
   * - pipeline, up to 3 requests of any kind
     - 35,674,922
     - 227 s
     - no error
   * - arbitration, up to 6 requests that load the arbiters
     - 37,863,117
     - 248 s
     - no error
   * - wait, requests without limit that leave at AR, three banks
     - 17,463,210
     - 219 s
     - no error, a response waits 15 cycles

We took these times while other jobs kept the machine's 15 cores loaded
(load average about 20), so the five-minute stop leaves little margin on a
busy machine.

Each model's header says what the cut leaves out. The pipeline runs have one
connection, no epoch ageing, a verdict FIFO of two entries and one token SRAM.
The first two offer at most 3 or 6 requests, so longer waits are not explored
there. The wait run drops every request as it passes AR and offers requests
without limit on three banks of two rows, so it follows the waits at AR to
their end. It has no FIFO stalls, no sweep and one token SRAM, and checks
nothing after AR. The deadlock check was replaced by cycle bounds on the waits
and the sweep drain, since the liveness proof ran past 15 minutes.

While the models were written they found these cases, each now a testbench
case or a rule of the specification:

- An epoch refresh by packets from another address kept a PENDING entry of a
  stale address alive, so the client's new address never got a path (the
  second review's case 1, covered by ``+test=migration``).
- Opening a path from PENDING or CHALLENGED let a straggler from an older
  address wipe a validation in progress (the design review's finding 2,
  covered by ``+test=migration``).
- A response's token compare in a same-cycle race with a prioritised
  challenge: the challenge commits first and the response retries.
- The token forward from the transmit history register is never used, because
  a response read is always refused on the edge of a token write.

Token arbitration
-----------------

The pipeline model checks the token arbitration as built. A refused response
read holds challenge-bearing transmit requests for its SRAM for one cycle, and
two responses on one token SRAM go oldest first, pipe 0 on a tie. Every run
asserts the specification's token read wait of 15 cycles and holds any other
request at AR to 6 cycles. The wait run must also see a response wait the
whole 15 cycles. With its limit set to 14 it fails on a pipe 0 response behind
an older pipe 1 response (15,239,642 states, 207 s), and with 5 for other
requests it fails on a challenge held for four cycles after refusals and then
beaten to its bank twice. Both limits are therefore tight on three banks. With
two banks the longest response wait is 14 cycles. More banks were not run in
this model.

The first version of the specification bounded the wait by the refusals
alone. That missed the bank losses between refusals, and with pipe 0 always
first on a shared token SRAM pipe 1 had no bound at all.
``+test=token_wait`` measured 6 cycles for its first pattern and 16 for pipe 1
behind 16 pipe 0 responses. With oldest first it measures 6 cycles, 1 cycle
for pipe 1 and at most 1 cycle for any response of the pipe 0 stream, against
the bound of 15. No bench run drives the 15-cycle sequences, so the bound
itself rests on the model.


Second revision
===============

The merge rule of the second revision is a functional ECO on the routed base
database. The base RTL and scripts stay as they are, so ``make`` rebuilds the
base. The RTL change is a patch that ``make`` applies to a copy.

- The change as built (``eco/merge_rtl.patch``) compares the two pipes'
  paths and tags and adds their L3 at RQ, where pipe 1's copy of L3 takes
  the sum, and keeps the result in one new flop (``rq_same_tags``, which also
  holds the no-carry condition of the 16-bit sum). At CM the merge select
  moves the write and the forward take from pipe 0 to pipe 1 and clears pipe
  1's retry. Pipe 1's credit adders are unchanged. Counted in the patched
  synthesis, the new logic is about 147 gates (142 at RQ) and one flop, with a
  spread of about 10 gates between equivalent ways of writing it.
- The ECO does not take the patched synthesis over. It adds the change as a
  delta of its own (``eco/merge_delta.sv``) on base nets: 112 gates mapped,
  113 with one inverter for the verdict's take-over, and the flop. The L3 sum
  is a carry select of full adders, 19 gates more than a ripple, which missed
  by 219 ps after placement.
- The first form of the change (a carry-save row into pipe 1's adders) widened
  them to 17 bits and changed the function of about 224 of their cells, which
  an ECO would have to rebuild, so the rule gained the 16-bit limit.
- SRAM placement, pins and the clock tree are frozen. At most 400 cells are
  added or moved, and the new flops join existing clock leaf nets and scan
  chains.
- The sign-off run holds the outline, pins and clock tree to the base, and
  ``make check-macros`` holds the macros: each one must keep the base's
  master, origin, orientation and placement status. Its bad-input test moves
  one macro of a copy of the base by one site and mirrors another, and the
  check must fail on both.
- The ECO script is proved equivalent to the patched RTL and signed off
  against the same limits, with the same outline and pins.
- The port traces of the two revisions on the workload match cycle for cycle
  except where a merge applies.


Spare cells and the third revision
==================================

The third revision is a late fix in metal and vias alone, made on the second
revision's final database with the base layers committed. Such a fix needs
spare gates in the base, so the base flow places them.

- **Clusters.** 59 fixed clusters are placed before global placement
  (``flow/spares.tcl``), so the placer works round them. The outer bands get
  one cluster on a grid of 20 um (9 in each). The two channels between the
  macro columns, which hold the commit units, get clusters close enough that
  every point of the channel lies within 10 um of one: 12 rows of two in the
  central channel and 12 of one in the transmit channel. The rows above and
  below each macro column get one cluster each where they are tall enough
  (five), since commit registers sat 11 um from the nearest cluster under the
  second bank column in the first trial.
- **Contents.** Each cluster holds INVx1, INVx2, NAND2xp5, NAND2x1,
  NOR2xp67, NOR2x1, AOI21xp5, AOI21x1, OAI21xp5, OAI21x1, XOR2xp5, XOR2x1 and
  BUFx2, and one TIELOx1, in three rows with two sites between cells: 826
  cells, 2.4 x 0.8 um a cluster. The clusters in and beside the channels are
  LVT, so that a later fix inside the commit loop has a chance, and the others
  RVT. There
  are no flops, because a spare flop would need a clock leaf and a scan cell.
- **Ties.** Every input of a cluster is tied to its own TIELOx1, and every
  output is open. Spares, ties and tie nets are dont_touch, so that tie-fanout
  repair, the tree, scan, timing repair and fill leave them alone, and FIRM.
  ``make check-spares`` fails if an unused spare drives a net or has an input
  off its tie.
- **Second revision.** Its ECO script runs unchanged on the new base and takes
  no spare: its new cells are new cells.
- **Third revision.** Counter 14 counts the other-address verdicts (R6) as well
  as the untracked ones (R2) (*piccolo-QMV interface*, Third revision with
  other-address counts). The change is on the counter's event register, behind
  the verdict registers and outside the commit loop: eight spare gates of one
  cluster (``eco/fix_delta.v``). The old gates stay in place with open
  outputs. No cell is added, removed, moved, resized or swapped, and sign-off
  checks the base layers, pins, outline and clock tree against the second
  revision.
- **Route.** Only the nets whose pins change are routed, with every other net
  kept as a routed net. The cluster is chosen by its wire to the bound nets
  and the two registers, with each net under 10 ps of setup or hold slack
  within 3 um of it counted as 20 um more, and the run lists every kept net
  that the router moved with its slack before and after. Setup can be mended
  only by the choice of cluster and the route's layers.
- **Hold.** A metal-only revision cannot add a hold buffer, so it lives on
  the hold margin that the revisions before it leave. The ECO route therefore
  keeps the clock trunk's doubled spacing on M3 and above for every revision:
  new wires beside the trunk add coupling to it and delay whole branches of
  the tree, which takes hold from scan hops that the ECO never touches (trial
  sp2, ``runs/spares.rst``).

Hold margin for the chip's timing
=================================

In the chip's flat timing, hold inside an ASAP7 block of this size has read 4
to 6 ps worse than in the block alone. From release 1.2, every revision keeps
at least 6 ps of hold at sign-off, in every mode and at every corner
(``hold_slack_ns`` of the specification's limits). Setup, slew and every other
target stay as they were. Release 1.1 signed off with 3.2 to 3.4 ps at FF on
one scan hop of the first verdict FIFO, whose capture clock comes 26.7 ps
after its launch.

- **Where hold is lost.** The flow repairs hold to 15 ps on global routes, and
  extraction then takes a few picoseconds from most endpoints and up to 16.5
  ps from a few (record-8's base: median 0.6 ps on scan hops and 0.5 ps on
  other endpoints, 1% of them over 6.9 and 7.6 ps, the largest 15.5 and 16.5
  ps; ``runs/hold_loss_record-8.txt``). The endpoints that end thin are those
  whose capture clock comes 14 to 64 ps after the launch clock. A global-route
  margin that covered the worst loss would put buffers on more than 5,000 scan
  inputs alone, and the east inputs keep only 8.8 ps of setup at SS through
  five hold buffers, so the global margin is not raised.
- **Repair on the extracted layout.** The base's timing ECO repairs hold on its
  own extraction, which reads the same slack as sign-off, to 8 ps, and scan
  inputs first to 10 ps, since they keep hundreds of picoseconds of setup.
  Every other endpoint keeps 5 ps of setup. In record-8 this means 34
  endpoints under 10 ps (23 scan hops, 8 register paths, 3 SRAM write pins).
- **Second revision.** Its route has cost 0.2 to 0.3 ps of hold. Below 8 ps on
  its own extraction, its ECO puts hold buffers on the worst endpoints with
  the gates that the specification still leaves it (under 150 in all; the
  merge itself takes 122), routes them and extracts again.
- **Third revision.** It stays metal-only on the new second revision. Its
  cluster and route keep away from nets under 10 ps of setup or hold slack,
  as before.
- **Checks.** Every ECO check (base, second and third revision) stops the flow
  below 6 ps of hold at either corner, and below 0 ps of setup.
- **Release.** The base gains hold buffers, so release 1.2 re-issues all three
  revisions on the new base: the second and third are rebuilt by their ECO
  scripts, unchanged otherwise. The release 1.1 revisions do not keep 6 ps.

The 1.2 GHz grade
=================

The chip's second speed grade runs clk_core at 1.2 GHz. Its part is a grade of
the base revision, ``qmv-1200``, that drops into the base's place: the same
RTL, outline, pins and pin order, SRAM places, spare clusters and power grid.
It is built by the base's stages in ``build/qmv-1200`` with constraints that
differ from the base's in the clk_core period alone, 833 ps (the whole
picosecond below 833.3 ps), and it is signed off as a level of its own
against ``signoff/qmv-1200.limits.toml``. The chip's wires outside the block
do not change, so the outside delays stay as they are and the block absorbs
the whole 55 ps. Jitter and margin are absolute, so the uncertainty stays at
27 and 8 ps.

Synthesis at 833 ps gives the base's netlist, and the grade's floorplan has
the base's fingerprint, so the two part only at placement (run
grade-trial-1, ``runs/grade.rst``).

Commit loop and ports at 833 ps
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Commit loop
     - 888 ps
     - 833 ps
   * - Total without wires
     - 547
     - 547
   * - Reserve kept for the second revision
     - 150
     - 80
   * - Left for wires, buffers and repair
     - 191
     - 206

The merge rule cost the loop 72.3 ps in record-7, so an 80 ps reserve keeps a
merged grade possible by ECO. At placement the grade's loop has 106.9 ps of
slack and at global route 104.8 to 107.9 ps (grade-trial-1 to 4). At
sign-off, grade-trial-4's loop keeps 101.1 ps with the commit registers
spread over 36.0 ps, 6 ps more than the 30 ps of skew that the total
allows.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 38

   * - Interface
     - Outside
     - Inside at 888 ps
     - Inside at 833 ps
     - Worst setup at global route, grade-trial-3
   * - West in
     - 356 ps
     - 430 ps
     - 375 ps
     - +39.5 ps (``vd0_ready`` to a clock gate's enable)
   * - West out
     - 356 ps
     - 385 ps
     - 330 ps
     - +56.8 ps (``rx1_ready``)
   * - East in
     - 578 ps
     - 208 ps
     - 153 ps
     - +26.3 ps (``tx_req_len[3]``)
   * - East out
     - 578 ps
     - 163 ps
     - 108 ps
     - +16.0 ps (``tx_req_ready`` from the skid's ``ready_q``)
   * - North out (RTT)
     - 445 ps
     - 296 ps
     - 241 ps
     - +143.1 ps

The inside time is the period less the outside delay, the uncertainty, the
30 ps allowance for port registers off the mean arrival, and the register's
setup (45 ps) or clock to output (90 ps), before the 5% derate. The SRAM read
paths keep +86.0 ps and the write, address and enable paths +25.4 ps at the
same stage.

East inputs
-----------

The east inputs have the least room. Their hold at FF counts from the mean
arrival with a minimum outside delay of 0, and both their hold and their
setup lose the 5% derate on a whole clock path that is not shared with the
reference register (about 19 ps at FF with a mean arrival of 190 ps). So each
input path needs the derate, the 8 ps uncertainty and the register's hold time
in delay at FF, and that delay costs about 1.8 times as much at SS. Two things in the base's flow made
that window smaller than it need be, and the grade corrects both:

- The tree and route stages read the SDC before any wire was estimated, so
  the port budgets counted from a register that sign-off would not choose. On
  grade-trial-1's global routes the inputs read 27.5 ps slower than sign-off
  reads them, and a 7.4 ps hold miss at FF was not seen. The grade chooses the
  register with the stage's wires (``REFERENCE_WITH_PARASITICS``).
- Hold repair buffered the port's own net, which the skid's head register
  (through its mux) and spare register (directly) share, so the head
  register's setup path carried the spare register's hold delay (four
  buffers, 99 ps at SS, on grade-trial-2's worst input). In the grade each
  spare register takes its input through a buffer of its own and the inputs'
  nets are kept from hold repair (``HOLD_BRANCH_PORTS``). The window grew from
  23.6 to 36.0 ps.

Repairs in the grade use LVT and SLVT only, since RVT hold delay costs more
setup at SS. The skid registers stand within 12.1 ps of the mean at SS and
10.5 ps at FF, and moving their clock gains nothing: the tree's arrivals at
SS are 1.72 times those at FF, less than the 1.85 of an LVT hold buffer. The
base keeps release 1.2's settings so that it rebuilds exactly.

Port registers on the scan ports
--------------------------------

Functional mode holds ``scan_en`` low but still times ``scan_in`` to each
chain's first register and each chain's last register to ``scan_out``
against clk_core, so sign-off holds those registers, like every other port
register, within 5% of the period of the mean arrival: 41.65 ps at 833 ps.
The base's tree stage balances only the registers of the data ports, and on
grade-trial-3 the first register of scan chain 5 came 41.8 ps after the mean.
The grade's tree stage counts the scan ports' registers too
(``PORT_REGISTERS_WITH_SCAN``); in grade-trial-4 the port skew at sign-off
is 27.5 ps. The base meets its 44.4 ps with 31.8 ps (record-11) and keeps the
stage as it is.
