=================
piccolo-QMV plan
=================

piccolo-QMV is one flat ASAP7 block with 12 SRAM macros that serves both
400 GbE ports of the SmartNIC. Two receive pipes hash their descriptors to a
path index, a bank arbiter and crossbar bring each request to the path's
entry, and three commit units (pipe 0, pipe 1, transmit) apply the migration
rules in a one-cycle read-modify-write loop. Verdicts return through one FIFO
for each pipe, and transmit grants through flops at the east edge. The
behaviour at the ports is specified in *piccolo-QMV interface*. This plan
covers the architecture, the floorplan and clocking, and the derivation of the
main sizes and margins.

The block runs at 888 ps (the whole picosecond below 1/1.125 GHz) at SS,
0.63 V, 100 C. Figures marked *estimate* rest on runs not yet made or on the
macros' typical-only Liberty, and are replaced by measured figures as the runs
come in.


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
Synthesis inserts one for each register enable, with ``scan_en`` as the test
enable.


Floorplan
=========

The data flows from west to east, so the floorplan is cut into vertical bands.

::

   west                                                                  east
   | rx, vd I/O  | bank  | crossbar, arbiters,  | bank  | tx      | token | tx  |
   | hash, delay | col A | forwarding, commit   | col B | channel | col C | I/O |
   | pipe 1 N    | (MY)  | units, bank wrappers | (R0)  |         | (R0)  |     |
   | pipe 0 S    |       |                      |       |         |       |     |
   x: 1.1      45.0   53.4                  83.4   91.7     106.0  122.7  139.3

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Region
     - x range (um)
     - Contents
   * - West band
     - 1.08 to 45.0
     - Skids, hash, payload delay lines, verdict FIFOs. Pipe 0 in the southern
       half, pipe 1 in the northern half.
   * - Bank column A
     - 45.0 to 53.36
     - Banks 0 to 3, four ``fakeregfile_128x64`` abutted, y 38.1 to 172.5,
       mirrored (MY) so the pins face east
   * - Central channel
     - 53.36 to 83.36
     - Bank wrappers, crossbar, arbiters, forwarding, the three commit units,
       counters and RTT flops at the north end
   * - Bank column B
     - 83.36 to 91.72
     - Banks 4 to 7, unmirrored (R0) so the pins face west
   * - Transmit channel
     - 91.72 to 106.0
     - Token wrappers, token reservations, transmit transfer stages
   * - Token column C
     - 106.0 to 122.72
     - Four ``fakeram_256x64`` in two abutted pairs, y 1.08 to 85.08 and
       125.52 to 209.52, pins facing west
   * - East band
     - 122.72 to 139.32
     - Transmit skid and grant flops

Each macro has its pins on one long side, on M4. The macros block M1 to M4, and
signals cross them on M5 to M7. A gap between a macro and another macro or the
core edge is either closed or at least 14 um, so no short row goes without a
tap. The token pairs sit flush with the core's south and north edges, and the
40 um gap between them carries the transmit wires between the east band and
the transmit channel.

The ring node and the configuration logic sit in the north-west corner beside
the ring pins.

The commit units are placed at a local density of about 45%, so that the
second revision's cells fit beside them with few moves. Their 3,000 cells
(about 510 um2) then take about 1,130 um2, of which about 620 um2 is free,
against about 16 um2 for 150 gates and two flops.


Clocking
========

``clk_core`` and ``clk_ring`` enter near the middle of the north edge, above the
central channel. Each gets its own tree. The ``clk_core`` trunk runs south down
the central channel, which holds most of the registers and the commit loop, and
branches west and east. The ``clk_ring`` tree is small (about 150 registers)
and reaches west to the ring node in the north-west corner.

The SRAM clock pins are taken off the tree before clock tree synthesis and hung
on the register tree afterwards. The macros are then clocked with the registers
around them and not on a separate macro tree, which keeps the hold repair on
their inputs small.

Port registers must stay within 30 ps of the mean clock arrival, which the
port budgets below assume. Insertion delay is about 300 ps at SS with the clock
wires estimated on M5 (*estimate*). Port delays count from the mean arrival, so
latency does not enter the port budgets.


Sizes and margins
=================

Die and utilisation
-------------------

We size the core from the cell area and the macro area at the starting
utilisation of 52%.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Standard cells (*estimate*, see Cell estimate)
     - 10,000 um2
   * - 8 x ``fakeregfile_128x64`` at 8.36 x 33.6 um
     - 2,247 um2
   * - 4 x ``fakeram_256x64`` at 16.72 x 42.0 um
     - 2,809 um2
   * - Core area needed, (10,000 + 5,056) / 0.52
     - 28,954 um2
   * - Core at 1.5:1, sqrt(28,954 / 1.5) x 1.5
     - 138.9 x 208.4 um
   * - Die on the site grid (2,600 sites by 780 rows), exactly 1.5:1
     - 140.4 x 210.6 um
   * - Core, inset 1.08 um on each side
     - 138.24 x 208.44 um = 28,815 um2
   * - Utilisation, cells and macros over the core
     - 52.3%
   * - Taps, about 6,000 cells at 0.029 um2
     - about +0.6%

The die is 0.0296 mm2. Once the trial synthesis gives the cell area, the core
is sized again by the same arithmetic. The bank count may then move between 6
and 10, at about 600 cells per bank. At 10 banks each column holds five macros,
168 um of the 208 um core height.

The columns set the width. Two bank columns (16.72 um), the token column
(16.72 um), a 30 um channel, a 14.28 um transmit channel and a 16.6 um east
band leave 43.9 um for the west band. The receive logic (about 15,500 of the
34,500 synthesised cells, so about 4,500 um2) fills about half of the band's
9,150 um2, and can spill into the areas above and below the bank columns.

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
     - 206
     - 228 nm
     - M4, M6 alternately
   * - East
     - ``tx_req_*`` (91), ``tx_gnt*`` (27)
     - 118
     - 80, centred
     - 0.68 um
     - M4, M6
   * - North
     - ``rtt_`` (22), ``ring_`` (98), ``scan_`` (18), ``clk_`` (2), ``rst_``
       (2)
     - 142
     - 95, west of the token column
     - 0.67 um
     - M5, M7
   * - South
     - none
     - 0
     -
     -
     -

Along the north edge, from west to east, stand ``ring_`` above the ring node,
then ``scan_`` and ``rst_``, then ``clk_ring`` and ``clk_core`` over the middle
of the central channel (x about 68 um), then ``rtt_``. On the west edge each
pipe's ``rx`` pins lie towards the die's edge of its half and its ``vd`` pins
towards the middle.

The west edge is the tight one. Each half carries one pipe's 452 pins over
103 um. With M4 and M6 alternating, each layer holds a pin every 456 nm, which
is 9.5 M4 tracks (48 nm) or 7.1 M6 tracks (64 nm). In the first column of
cells the pins use 4.4 of the 36.4 horizontal M4 and M6 tracks in each um of
height, about 12%. The M6 supply straps (two of 0.288 um with their spacing in
each 5.4 um) take about 14% of the M6 tracks, and the M6 pins sit between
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
     - RTT flops at the north end of the channel, one buffer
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

Latency and rate
----------------

- Descriptor to verdict is 9 cycles (S0 capture, S1 to VD, FIFO output
  register), against a limit of 10.
- Both pipes together take 2 descriptors a cycle, which is 2 / 0.888 ns =
  2.252 G descriptors/s against the required 2.25.
- At most four descriptors of a pipe are past AR and not yet in the FIFO (in
  AR, RD, RQ and CM). With ``vdp_ready`` high the FIFO holds at most one, so admission
  (FIFO count plus those four below 8) never stalls a pipe. With 8 entries the
  FIFO absorbs everything in flight when ``vdp_ready`` falls.

Power density and grid
----------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - 8 state banks at 6 mW
     - 48 mW
   * - 4 token SRAMs at 5 mW
     - 20 mW
   * - Logic at TT (*estimate*, 1.25 mW for each 1,000 of the planned 48,000
       cells at 1.125 GHz)
     - 60 mW
   * - Total, and current per rail at 0.7 V
     - 128 mW, 183 mA
   * - Mean density over the die (0.0296 mm2)
     - 4.3 W/mm2
   * - Banks and central channel, 46.7 x 134.4 um, with 48 mW of banks and
       about 18 mW of channel logic (30% of the cells)
     - 10.5 W/mm2
   * - Rest of the die, 62 mW over 0.0233 mm2
     - 2.7 W/mm2

The static drop limit is 3% of the typical supply, 21 mV per rail. We plan the
block for 14 mV (2%) from its feed points and leave 7 mV (1%) to the chip above
them, as set out in *piccolo-QMV integration notes*.

The grid, from the bottom up:

- M1 and M2 rails on the cell rows, as in the platform's grid.
- M5 (vertical) and M6 (horizontal) straps at a 5.4 um pitch, over the cells
  and over the macro columns, where the M5 straps reach the macros' M4 supply
  pins.
- M7 straps of 0.544 um every 10.8 um, which connect M6 to M8.
- M8 (horizontal) and M9 (vertical) straps of 1.6 um, covering 40% of each
  layer per rail pair over the banks and channel (a pair every 8 um) and 20%
  elsewhere (a pair every 16 um).
- Feed points at the chip's bumps, on a 50 um pitch for each rail, each the
  size of a 16 um bump pad, listed as the power sources for sign-off.

We estimate the drop of the M8 and M9 mesh as a sheet fed at points. Each feed
serves a cell of 2,500 um2, taken as a circle of radius R = 28.2 um around a
pad of equivalent radius r0 = 9.0 um. With current density J and sheet
resistance Rs, the drop at the edge of the cell is
(J Rs / 2) (R^2 ln(R / r0) - (R^2 - r0^2) / 2), which is J Rs x 276 um2. We take
0.4 ohm per square for M8 and M9, so a rail covering 20% of both layers gives
Rs = 2 ohm per square, and 10% gives 4.

.. list-table::
   :header-rows: 1

   * - Region
     - J
     - Rs
     - Mesh drop
     - Below M8 (*estimate*)
     - Total
   * - Banks and channel
     - 15.0 A/mm2
     - 2 ohm/sq
     - 8.3 mV
     - 4.4 mV
     - 12.7 mV (1.8%)
   * - Rest of the die
     - 3.8 A/mm2
     - 4 ohm/sq
     - 4.2 mV
     - 1.1 mV
     - 5.3 mV (0.8%)

Below M8 we count the M1 and M2 rails over half the M5 strap pitch (0.8 mV),
the M6 straps over half the M7 pitch (1.6 mV), the M7 straps over half the M8
pitch (1.0 mV) and about 1 mV in via stacks, in the hot region. The first drop
map from the sign-off run replaces these figures, and the strap coverage is
then adjusted where the map shows the drop.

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

We specify 16 ns for both, which is 4 ``clk_ring`` and 18 ``clk_core`` cycles.
It covers the core case with 6 ns to spare and gives one figure for
integration. After a core reset the init sweep takes 128 ``clk_core`` cycles
(114 ns, about 28 ``clk_ring`` cycles), which is longer than the ring's
configuration resend (at most 8 ``clk_ring`` cycles). Traffic therefore does not
start with the default configuration when the ring holds another.

Cell estimate
-------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells (*estimate*)
   * - Receive input and skids, 2 pipes
     - 2,500
   * - Key hash, 2 pipes
     - 8,000
   * - Payload delay lines
     - 2,500
   * - Arbiters and crossbar
     - 4,000
   * - Bank wrappers and forwarding
     - 3,500
   * - Commit units, 3
     - 3,000
   * - Token store and compare
     - 2,500
   * - Verdict FIFOs and outputs
     - 2,500
   * - Transmit port
     - 1,500
   * - Counters, snapshot, ring node, configuration, crossings
     - 4,000
   * - Sweep, events, control
     - 500
   * - Synthesised total
     - 34,500
   * - Hold buffers on SRAM inputs
     - 4,700
   * - Hold buffers between registers, shift paths included
     - 2,200
   * - Clock tree buffers
     - 400
   * - Timing repair buffers and ties
     - 3,200
   * - Placed total
     - 45,000

Of the synthesised cells about 7,700 are flops. The input skids alone hold
1,540 (two entries of 385 bits in each pipe), the verdict FIFOs 1,168, the
counters and their holding register 960, and the payload and request registers
from S1 to CM about 1,900.

The SRAM inputs need 50 ps of hold at all corners, and one hold buffer gives
about 10 ps at FF, so each input needs about five. The banks have 144 data and
control inputs each and the token SRAMs 74, 1,448 in all. Every bank write is a
whole entry (a commit or a sweep row), so the 512 write-mask pins are tied high
in the bank wrapper and need no buffers. That leaves 936 inputs and about 4,700
buffers. Between registers we allow about 0.28 hold buffers per flop, mostly on
shift paths.

The placed total of about 45,000 is within the planned 48,000. With flops at
0.365 um2 and the other cells nearer 0.13 um2, it needs about 7,700 um2. The
die is sized for 10,000 um2, which leaves about 30% for the growth that repair
and the clock tree bring. The trial synthesis replaces the figures in this
table.


Test and scan
=============

- Full scan with ASAP7's ``SDFHx1``, swapped in for the plain flops after
  synthesis. The scan flop has only an inverted output, so chains invert where
  the stitching says.
- Eight chains. Chains 0 to 6 hold the ``clk_core`` registers (about 7,550, so
  about 1,080 each) and chain 7 the ``clk_ring`` registers (about 150). A
  chain holds one clock only, so no lockup latch is needed.
- Chains are stitched by location after placement. No chain ends on a
  synchroniser's first stage.
- Shift at 100 MHz, about 10.8 us to load a pattern.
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
       port, races and transmit priority
   * - ``+test=credit``
     - Credit arithmetic, saturation, sends against the sign test, and a
       response one cycle behind a granted or denied challenge
   * - ``+test=conflicts``
     - Bank and token conflicts, token reservations against responses, and the
       bound on a response's wait
   * - ``+test=backpressure``
     - ``vdp_ready`` low and toggling, full skids, transmit at full rate
   * - ``+test=sweep``
     - Ring sweep in mid-traffic with ``vd0_ready`` low
   * - ``+test=reset_core``
     - Core reset alone at the minimum length, in mid-traffic and in each
       cycle of a snapshot transfer, with accesses at the first edge of the
       reset and in the first cycle after it
   * - ``+test=reset_ring``
     - Ring reset alone at the minimum length, in each cycle of a
       configuration transfer, with words at its first edge and in the first
       cycle after it
   * - ``+test=reset_both``
     - Both resets at the minimum length, together and overlapped, from random
       start states
   * - ``+test=ring``
     - All registers, replies, passing words, snapshot and configuration
   * - ``+test=random``
     - Random traffic against the reference model

``make path-map-test`` checks the path mapping at each bank count from 6 to
10 over all 65,536 hash values. Port traces of the workload are kept for the
cycle-exact comparison after any restructuring and for the second revision.

None of the models, runs or checks above has been made yet, so this plan
holds no measured figure.


Second revision
===============

The merge rule of the second revision is a functional ECO on the routed base
database. The base RTL and scripts stay as they are, so ``make`` rebuilds the
base. The RTL change is a patch that ``make`` applies to a copy.

- The change adds the carry-save row and the merge select inside the commit
  loop, under 150 gates, and two flops (the merge flag and pipe 1's merged
  verdict).
- SRAM placement, pins and the clock tree are frozen. At most 400 cells are
  added or moved, and the new flops join existing clock leaf nets and scan
  chains.
- The ECO script is proved equivalent to the patched RTL and signed off
  against the same limits, with the same outline and pins.
- The port traces of the two revisions on the workload match cycle for cycle
  except where a merge applies.
