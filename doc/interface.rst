=====================
piccolo-QMV interface
=====================

piccolo-QMV validates QUIC path migration for both 400 GbE ports of the
load-balancer SmartNIC. Each receive pipeline sends it one header descriptor
per cycle. The block hashes the connection ID and the source address to a path
entry, applies the migration rules to that entry with a versioned
read-modify-write, and returns one 64-bit verdict per descriptor. The egress
scheduler asks the block, for each packet it sends, whether the path's
anti-amplification credit allows the send. A daisy-chained register ring
carries the configuration and the counters.

This is the specification of what is seen at the ports and registers. The
testbench, the reference model and the RTL are written from it. The top module
is ``qmv`` with one parameter, ``BANKS``, which is 10 in this design. The rules
below hold for every setting from 6 to 10.


Conventions
===========

We use these terms throughout:

- Both clocks act on their rising edge. "Edge k" is a rising edge of the clock
  named, and "after edge k" is the cycle that follows it.
- A valid/ready pair transfers an item at edge k when valid and ready are both
  high just before edge k. The sender may drop valid without a transfer.
- A stage name (S0, AR, CM and so on) names the register that a request enters
  at the edge given in the pipeline tables.
- sat(x) is min(x, 2^24 - 1). L3 is 3 x length of a descriptor.
- Bit ranges are written [msb:lsb]. Numbers written 0x... are hexadecimal.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 888 ps
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, 4 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring domain reset, active low
   * - ``rx0_valid``, ``rx1_valid``
     - in
     - 1
     - core
     - Descriptor valid, pipe 0 and pipe 1
   * - ``rx0_desc``, ``rx1_desc``
     - in
     - 384
     - core
     - Receive descriptor
   * - ``rx0_ready``, ``rx1_ready``
     - out
     - 1
     - core
     - Descriptor ready, from a flop gated by the registered core reset
   * - ``vd0_valid``, ``vd1_valid``
     - out
     - 1
     - core
     - Verdict valid, from a flop
   * - ``vd0_data``, ``vd1_data``
     - out
     - 64
     - core
     - Verdict word, from a flop
   * - ``vd0_ready``, ``vd1_ready``
     - in
     - 1
     - core
     - Verdict ready
   * - ``tx_req_valid``
     - in
     - 1
     - core
     - Transmit request valid
   * - ``tx_req_path``
     - in
     - 10
     - core
     - Path index of the packet to send
   * - ``tx_req_len``
     - in
     - 14
     - core
     - Length of the packet in bytes
   * - ``tx_req_chal_valid``
     - in
     - 1
     - core
     - The packet carries a PATH_CHALLENGE
   * - ``tx_req_chal``
     - in
     - 64
     - core
     - PATH_CHALLENGE data
   * - ``tx_req_ready``
     - out
     - 1
     - core
     - Transmit ready, from a flop behind a two-entry skid at the east edge,
       gated by the registered core reset
   * - ``tx_gnt_valid``
     - out
     - 1
     - core
     - One-cycle pulse, one for each accepted request, from a flop
   * - ``tx_gnt``
     - out
     - 1
     - core
     - 1 when the send is granted
   * - ``tx_gnt_retry``
     - out
     - 1
     - core
     - 1 when the request lost a same-cycle race (``tx_gnt`` is then 0)
   * - ``tx_gnt_credit``
     - out
     - 24
     - core
     - Entry credit after the request
   * - ``rtt_valid``
     - out
     - 2
     - core
     - RTT-reset event, bit p for pipe p, one-cycle pulse
   * - ``rtt_path``
     - out
     - 20
     - core
     - Path index of the event, [9:0] for pipe 0 and [19:10] for pipe 1
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Ring word valid
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Ring word valid, from a flop
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - Ring word, from a flop
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs, tied low in the RTL and stitched after placement

The ``tx_gnt*`` outputs come straight from a flop at the east edge through a
buffer at most, because the egress scheduler uses the grant unregistered.
Data outputs (``vdp_data``, ``tx_gnt``, ``tx_gnt_retry``, ``tx_gnt_credit``,
``rtt_path``, ``ring_out_data``) carry meaning only while their valid is high.

Clocks, modes and port timing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_ring``
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - 888 ps
     - 4.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks.
Port delays count from the mean clock arrival at the registers, clock latency
included, and the minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``rx0_*``, ``rx1_*``
     - west
     - ``clk_core``
     - 356 ps
     - 356 ps
   * - ``vd0_*``, ``vd1_*``
     - west
     - ``clk_core``
     - 356 ps
     - 356 ps
   * - ``tx_*``
     - east
     - ``clk_core``
     - 578 ps
     - 578 ps
   * - ``rtt_*``
     - north
     - ``clk_core``
     -
     - 445 ps
   * - ``ring_*``
     - north
     - ``clk_ring``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - north
     - shift clocks
     - 5.0 ns
     - 5.0 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - north
     - asynchronous
     -
     -
   * - ``scan_en``, ``scan_mode``
     - north
     - constant in each mode
     -
     -

All inputs, the clocks included, are driven by ``BUFx4_ASAP7_75t_R``, and
each output drives 4 fF.


Receive descriptor
==================

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [383:224]
     - Connection ID, 160 bits, first byte in [383:376]
   * - [223:80]
     - Source address and port, 144 bits, first byte in [223:216]
   * - [79:16]
     - PATH_CHALLENGE or PATH_RESPONSE data, 64 bits
   * - [15:2]
     - Length in bytes, 14 bits
   * - [1]
     - PATH_RESPONSE present
   * - [0]
     - PATH_CHALLENGE present (not read by this block)


Key hash and path mapping
=========================

Each pipe hashes its descriptor in two stages (S1 and S2):

- c32 is CRC-32C over the 20 bytes of the connection ID, from [383:376] to
  [231:224]. It uses the reflected polynomial 0x82F63B78, initial value
  0xFFFFFFFF, reflected input and output, and a final XOR of 0xFFFFFFFF.
- c16 is CRC-16/CCITT-FALSE over the 18 bytes of address and port, from
  [223:216] to [87:80]. It uses polynomial 0x1021, initial value 0xFFFF, no
  reflection and no final XOR.
- The connection tag is ctag = c32[31:17] (15 bits) and the index hash is
  h = c32[15:0].
- The address tag is atag = c16[11:0].
- The capacity is C = min(128 x BANKS, 1024). The path index is
  path = (h x C) >> 16, so path < C.
- The entry of a path lies in bank path mod BANKS, at row path div BANKS.
  At 10 banks this gives path = h[15:6], bank = path mod 10 and
  row = path div 10.

The index is reduced to the capacity before it is split, so the row is below
128 at all bank counts.

.. list-table::
   :header-rows: 1

   * - BANKS
     - C
     - Rows used in each bank
   * - 6
     - 768
     - 0 to 127
   * - 7
     - 896
     - 0 to 127
   * - 8
     - 1024
     - 0 to 127
   * - 9
     - 1024
     - 0 to 113
   * - 10
     - 1024
     - 0 to 102

The token of path p is held in token SRAM p mod 4, at row p div 4. The four
token SRAMs hold one 64-bit token for each of the 1,024 path indices.

A transmit request names its path index p directly. When p >= C it is denied
(``tx_gnt`` 0, ``tx_gnt_retry`` 0, ``tx_gnt_credit`` 0). It touches no SRAM,
is counted as a denial and still returns its grant in order.

Check values and a worked example:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - CRC-32C of ASCII "123456789"
     - 0xE3069283
   * - CRC-16/CCITT-FALSE of ASCII "123456789"
     - 0x29B1
   * - Connection ID bytes 0x00, 0x01 ... 0x13
     - c32 = 0xCC79EBE6, ctag = 0x663C, h = 0xEBE6
   * - Address bytes 0x20, 0x21 ... 0x31
     - c16 = 0xDDC7, atag = 0xDC7
   * - Address bytes 0x40, 0x41 ... 0x51
     - c16 = 0x1846, atag = 0x846
   * - h = 0xEBE6 at 10 banks
     - path 943, bank 3, row 94
   * - h = 0xEBE6 at 8 banks
     - path 943, bank 7, row 117
   * - h = 0xEBE6 at 6 banks
     - path 707, bank 5, row 117


Path entry
==========

Each path has one 64-bit entry in its bank.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:49]
     - Connection tag, 15 bits
   * - [48:37]
     - Address tag, 12 bits
   * - [36:35]
     - Epoch of the last receive commit, 2 bits
   * - [34:27]
     - Version, 8 bits, counted modulo 256
   * - [26:24]
     - State, 3 bits
   * - [23:0]
     - Credit, 24 bits, unsigned, saturating at 2^24 - 1

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - FREE
     - No connection. All zeros is FREE, and the sweep writes all zeros.
   * - 1
     - BOUND
     - Connection known at one address, no migration under way
   * - 2
     - PENDING
     - New address seen, no challenge sent yet
   * - 3
     - CHALLENGED
     - Challenge sent, token stored
   * - 4
     - VALIDATED
     - New address validated (recently migrated)
   * - 5 to 7
     - unused
     - Never written, treated as FREE

Freshness
---------

A 2-bit epoch in the core domain ages the entries (see Epoch ageing).
An entry E is *fresh* when its state is not FREE and E.epoch equals the current
epoch or the current epoch minus 1 (modulo 4). It is *stale* when its state is
not FREE and it is not fresh. A request uses the epoch of the cycle before its
CM edge.

Note that the epoch has two bits, so an entry left untouched for four or more
epoch periods can look fresh again. The reference model must compute freshness
from the 2-bit values in the same way.


Receive rules
=============

A descriptor with tags ctag and atag is applied to the base entry E of its
path in its CM cycle. The first row of the table whose condition holds
applies. To *commit* is to write the entry with its version advanced by 1 and
its epoch set to the current epoch, together with the changes listed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 14 20

   * - Rule
     - Condition
     - New entry
     - Verdict
     - Flags
   * - R1
     - E is FREE (state 0 or 5 to 7), or ctag differs and E is stale
     - BOUND with ctag, atag and credit 0, commit
     - FORWARD
     - committed
   * - R2
     - ctag differs and E is fresh
     - no change
     - FORWARD
     - untracked
   * - R3
     - Both tags match, E is BOUND or VALIDATED
     - Commit only when E.epoch differs from the current epoch (refresh),
       otherwise no change
     - FORWARD
     - committed when refreshed
   * - R4
     - Both tags match, E is PENDING or CHALLENGED
     - Credit sat(credit + L3), state as below, commit
     - as below
     - committed, validated as below
   * - R5
     - ctag matches, atag differs, E is BOUND or VALIDATED
     - PENDING with the new atag and credit L3, commit
     - HOLD
     - opened, committed
   * - R6
     - ctag matches, atag differs, E is PENDING or CHALLENGED and fresh
     - no change
     - FORWARD
     - other_address
   * - R7
     - ctag matches, atag differs, E is PENDING or CHALLENGED and stale
     - as R5
     - HOLD
     - opened, committed

Under R4 the outcome depends on the descriptor's flags:

- A PATH_RESPONSE (flag bit 1) whose data equals the path's token while E is
  CHALLENGED moves E to VALIDATED and raises an RTT-reset event on the pipe's
  lane. The verdict is FORWARD with the validated flag.
- Any other PATH_RESPONSE is dropped (verdict DROP, state unchanged).
- A descriptor without a PATH_RESPONSE is held (verdict HOLD, state
  unchanged). The packet itself is delivered, and HOLD tells the load balancer
  to keep the connection's path change until validation.

In all cases of R4 the credit is raised and the entry is committed.

Only R1, R3 with an old epoch, R4, R5 and R7 commit. So a PENDING or
CHALLENGED entry is kept fresh only by packets that match both tags. If no such
packet arrives for one to two epoch periods, a packet from another address
opens a new path (R7). A late packet from the previous address while a
migration is under way is forwarded with the other_address flag and changes
nothing (R6).

A token compared under R4 is the path's token after every transmit commit with
an earlier CM edge, and before any transmit request in CM in the same cycle.
The store holds one token per path, so a response to an earlier challenge is
dropped once a later challenge has replaced the token.


Transmit rules
==============

A transmit request for path p < C, with length len and optional challenge data,
is applied to the base entry E in its CM cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - Result
   * - E is PENDING or CHALLENGED, and credit >= len
     - Granted. Credit becomes credit - len. With ``tx_req_chal_valid`` the
       token of p becomes ``tx_req_chal`` and the state CHALLENGED. The entry is
       written with its version advanced by 1, and its epoch field keeps its
       old value.
   * - E is PENDING or CHALLENGED, and credit < len
     - Denied, no change
   * - E is FREE, BOUND, VALIDATED or an unused code
     - Granted, no change, no token stored

``tx_gnt_credit`` is the entry's credit after the request, which is the
unchanged credit for a denial and for a grant on any state other than PENDING
or CHALLENGED. A transmit request never refreshes the epoch.


Order of requests
=================

Requests take effect in the order of their CM edges. A request sees the entry
and the token as left by every request with an earlier CM edge, from any
requester and at any distance. The pipeline's forwarding makes this hold for
requests one to five cycles apart, which is where a read can miss a write in
flight. Requests in CM in the same cycle on different paths do not affect each
other.

Same-cycle race
---------------

Requests in CM in the same cycle that hold the same path are ordered pipe 0,
pipe 1, transmit. The transmit request goes first instead when the transmit
priority flag is set and its path equals the stored priority path.

- All requests of the group are evaluated against the same base entry E.
- A receive request *contends* when it would commit. A transmit request
  contends when E is PENDING or CHALLENGED.
- A contending request returns retry when a request ahead of it in the order
  commits in that cycle. A receive request then gets verdict RETRY, and a
  transmit request ``tx_gnt`` 0 with ``tx_gnt_retry`` 1.
- The entry takes the result of the first request that commits, and only that.
- A request that does not contend is evaluated against E as if it came first.
  Its result does not depend on the order.

A request that retries changes nothing and is not resent by the block. The
sender decides whether to send the packet's descriptor or request again.

Transmit priority
-----------------

- When a transmit request returns retry and the flag is clear, the flag is set
  and the request's path is stored as the priority path.
- While the flag is set, a retry on another path leaves it on the first path.
- The flag is cleared when a transmit request for the priority path leaves CM
  without retry, or by a time-out. With the flag set at CM edge c and no
  transmit request for its path in CM after that, a request for the path at
  CM edge c+64 still goes first, and one at c+65 does not.
- When the time-out and a transmit retry on another path fall at the same
  edge, the flag ends clear.
- A flag set or cleared at a CM edge orders the group at the next CM edge.
- A core reset and a sweep clear the flag.


Outputs
=======

Verdict word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - Verdict: 0 FORWARD, 1 HOLD, 2 DROP, 3 RETRY
   * - [2]
     - untracked (R2)
   * - [3]
     - other_address (R6)
   * - [4]
     - opened (R5, R7)
   * - [5]
     - validated (R4 response accepted, RTT-reset event raised)
   * - [6]
     - committed (this request wrote the entry)
   * - [9:7]
     - State of the entry after this request
   * - [17:10]
     - Version after this request
   * - [27:18]
     - Path index
   * - [39:28]
     - Address tag of the descriptor
   * - [63:40]
     - Credit after this request

For RETRY and for a request that changes nothing, the state, version and credit
fields give the base entry E. A RETRY verdict has bits [6:2] at 0. Verdicts
leave each pipe in descriptor order.

Two verdicts for the example tags above, on a swept table at 10 banks:

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Rule
     - ``vdp_data``
   * - Connection ID 0x00 ... 0x13, address 0x20 ... 0x31, length 1200, no
       flags
     - R1
     - 0x0000_00DC_7EBC_04C0 (FORWARD, committed, BOUND, version 1, path 943)
   * - The same connection ID from address 0x40 ... 0x51, length 1200
     - R5
     - 0x000E_1084_6EBC_0951 (HOLD, opened, committed, PENDING, version 2,
       credit 3600)

Grant
-----

.. list-table::
   :header-rows: 1

   * - Case
     - ``tx_gnt``
     - ``tx_gnt_retry``
     - ``tx_gnt_credit``
   * - Granted
     - 1
     - 0
     - Credit after the request
   * - Denied for credit
     - 0
     - 0
     - Unchanged credit
   * - Lost a same-cycle race
     - 0
     - 1
     - Credit of the base entry
   * - Path index p >= C
     - 0
     - 0
     - 0

Grants return in request order, one for each accepted request, as a one-cycle
pulse of ``tx_gnt_valid``. The port has no back-pressure.

RTT-reset events
----------------

``rtt_valid[p]`` pulses for one cycle when a descriptor of pipe p validates a
path, and ``rtt_path`` lane p carries its path index. There is no
back-pressure, and the two lanes are independent.


Pipeline timing
===============

Receive
-------

Edge n is the edge that transfers the descriptor. Nothing stalls after AR, so
when a request waits s cycles at AR every later edge moves by s.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Seen at the ports
   * - n
     - S0, head of the two-entry input skid
     - Descriptor transferred
   * - n+1
     - S1, first hash stage
     -
   * - n+2
     - S2, path, bank, row, tags and L3
     -
   * - n+3
     - AR, bank and token grant, read address registered
     -
   * - n+4
     - RD, SRAM samples the read address
     -
   * - n+5
     - RQ, merge of commits in flight, token compare
     -
   * - n+6
     - CM, commit register (the request's CM edge)
     -
   * - n+7
     - VD, verdict enters the FIFO, the bank samples the write
     - ``rtt_valid[p]`` high after this edge, for one cycle
   * - n+8
     - FIFO output register
     - ``vdp_valid`` high after this edge
   * - n+9
     -
     - Verdict transfers when ``vdp_ready`` is high

Descriptor to verdict is 9 cycles without contention and with ``vdp_ready``
high. The limit is 10.

Transmit
--------

Edge m is the edge that transfers the request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Seen at the ports
   * - m
     - East skid head
     - Request transferred
   * - m+1
     - Transfer stage towards the centre
     -
   * - m+2
     - AR
     -
   * - m+3
     - RD
     -
   * - m+4
     - RQ
     -
   * - m+5
     - CM (the request's CM edge)
     -
   * - m+6
     - VD, grant result register
     -
   * - m+7
     - Transfer stage towards the east edge
     -
   * - m+8
     - Grant flops
     - ``tx_gnt_valid`` high after this edge, for one cycle

A descriptor transferred at edge n and a transmit request transferred at edge
n+1 reach CM together when neither waits at AR.

Rate and back-pressure
----------------------

- Each pipe and the transmit port accept one item per cycle while their ready
  is high.
- Both pipes sustain one descriptor per cycle each, which is 2.25 G
  descriptors/s at 888 ps, when the three requesters address different banks
  (or the same row of a bank) in each cycle, no two PATH_RESPONSEs meet on one
  token SRAM, no PATH_RESPONSE reaches AR three cycles after a challenge for
  its token SRAM passed AR, and ``vd0_ready`` and ``vd1_ready`` stay high.
- ``rxp_ready`` and ``tx_req_ready`` fall when the skid behind them fills.
- A pipe passes AR only while its verdict FIFO (8 entries) has room for all
  descriptors already past AR. They are counted before the edge, so a verdict
  that leaves the FIFO at that edge still takes its place. With ``vdp_ready``
  held low, pipe p accepts at most 12 descriptors beyond those whose verdicts
  have transferred (8 past AR, one in S2, one in S1 and two in the skid), then
  ``rxp_ready`` stays low. No verdict is lost.
- Grants and RTT events have no back-pressure.


Arbitration at AR
=================

AR is the only stage that stalls. A request waits at AR for a bank conflict, a
token conflict, verdict FIFO admission, or ports closed for a sweep. S0 to S2
(or the east skid and transfer stage) hold while AR holds.

Banks
-----

- Each bank reads one row per cycle. A round-robin pointer for each bank
  orders pipe 0, pipe 1 and transmit. On every grant, contested or not, it
  moves to the requester after the one that won the row. A request that shares
  the winner's row does not move it further. A core reset sets the pointers to
  pipe 0.
- A requester takes part only when nothing else holds it (FIFO admission,
  token rules, ports open). A requester held by its full FIFO is passed
  over.
- Requests for the granted row pass together and share the read. Since bank
  and row fix the path, they reach CM in the same cycle on the same path.
- A transmit request with p >= C needs no bank.

Token SRAMs
-----------

- Each token SRAM serves one access per cycle.
- A transmit request with challenge data that passes AR at edge a reserves its
  token SRAM (p mod 4) for the write at edge a+4, whether or not it is later
  granted.
- A transmit request with p >= C reserves nothing, and the token rules never
  hold it.
- A pipe request with a PATH_RESPONSE that passes AR at edge b reads the token
  at edge b+1. It does not pass when edge b+1 is reserved.
- After such a refusal, transmit requests with challenge data for that token
  SRAM are held at AR in the next cycle.
- When PATH_RESPONSEs of both pipes need one token SRAM in one cycle, the
  older one takes the read slot and the other waits. The older one is the
  request that reached AR in an earlier cycle, whatever has held it there
  since. When both reached AR in the same cycle, pipe 0 takes the slot. The
  other waits also when both hold the same path, and when the older one loses
  its bank in that cycle. A response that its FIFO admission holds does not
  compete for the slot in that cycle, and keeps its age.

Token read wait
---------------

A PATH_RESPONSE waits at most 15 cycles at AR. Cycles in which its verdict
FIFO has no room, or the sweep holds AR, are not counted. In every counted
cycle one of three things holds it:

- R, a reserved slot, when a challenge for its token SRAM passed AR three
  cycles earlier.
- O, an older PATH_RESPONSE of the other pipe on the same token SRAM.
- B, a lost bank.

Three properties of the arbitration keep the wait short:

1. A refusal holds challenges for that SRAM in the next cycle, so a response
   refused in cycle c is not refused in cycle c+4.
2. On every grant the bank pointer moves to the requester after the one that
   won the row. A response loses its bank at most twice in a row. After that
   it loses it at most once after each run of R or O cycles, because only a
   win by another requester during such a run can move the pointer back ahead
   of it.
3. While the younger response waits, no request of its pipe can take a bank,
   so the older one loses its bank at most once before it passes.

A response that meets no PATH_RESPONSE of the other pipe on its token SRAM
waits at most 10 cycles, as in R B B R B R R B R B. Behind an older response
it waits at most 15, as in R O R R O R B B R B R R B R B, where the older
response loses its bank in the first O cycle and passes in the second.
Property 1 holds across both parts, because the two responses share every
refusal. The pipeline model reaches a wait of 15 cycles on three banks and
never a longer one.

Conflict stalls
---------------

A requester that is eligible and held in a cycle by a bank conflict or by a
token rule above counts one conflict stall for that cycle. Waiting for FIFO
admission or for a sweep is not counted.


Sweep
=====

The sweep writes FREE (all zeros) to rows 0 to 127 of all banks in parallel,
over 128 cycles. It does not touch the token SRAMs.

After a core reset the ports stay closed while the sweep runs. The timing is
given under Resets.

A sweep requested from the ring (CONTROL.SWEEP) runs as follows:

1. The ready outputs fall no later than 12 ``clk_core`` cycles after the
   ``clk_ring`` edge that samples the write, when no configuration transfer is
   pending.
2. The requests already accepted (skids, S1, S2 and the transmit transfer
   stage) continue and finish normally against the old table, with its
   verdict or grant as usual.
3. AR closes to all three requesters once 8 consecutive cycles have passed,
   after the ports closed, with no request waiting at AR (in S2 of either pipe
   or in the transmit transfer stage). The block keeps no count of accepted
   requests. The 8 cycles cover them because a pipe never leaves S2 empty for
   more than 3 cycles while it still holds an accepted descriptor, and a
   request takes 4 cycles from AR to its write-back. A pipe whose verdict FIFO
   is full keeps its request waiting at AR, so it holds the sweep until its
   verdicts are taken.
4. The sweep owns the banks' write ports for 128 cycles. The epoch, the epoch
   counter and the transmit priority flag are cleared and held.
5. The ready outputs rise. With D the later of the edge at which ready fell
   and the last VD edge of the requests accepted before it, ready rises at an
   edge from D+133 to D+136. Without traffic it rises at D+136.

A sweep request that arrives while a sweep is pending or running is ignored.
Counters are not cleared by a sweep.


Epoch ageing
============

A 32-bit epoch counter and the 2-bit epoch run in ``clk_core``. With
EPOCH_PERIOD = P from the register ring:

- Both are held at 0 from the first sweep write until the ready outputs rise
  again. Requests that finish before the sweep starts use the running epoch.
  Let X be the edge at which the ready outputs rise after a sweep. A new P
  taken at edge X-1 counts from edge X+1.
- When P is not 0 and the counter is at P - 1, the next edge returns it to 0
  and advances the epoch by 1 modulo 4. With P fixed, the epoch after edge X+k
  is ((k + 1) div P) mod 4.
- P = 0 holds both the counter and the epoch.
- A core reset clears both.

A new P reaches the core at one ``clk_core`` edge A (see Register ring). When
it differs from the value that the core held, the counter returns to 0 at edge
A+1 and counts from edge A+2 with the new period, while the epoch keeps its
value. So a change of EPOCH_PERIOD restarts the count of the running epoch, and
the counter never passes P - 1. A transfer that carries the value the core
already holds, such as a resend after a reset, changes nothing. Tests that
cross epoch boundaries can set P and then request a sweep, which puts the epoch
back to a known start.


Register ring
=============

The ring node runs in ``clk_ring``. A word sampled at edge k appears on
``ring_out`` after edge k with ``ring_out_valid`` 1, so the next node samples it
at edge k+1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:46]
     - Kind: 0 idle, 1 read request, 2 write request, 3 reply
   * - [45:40]
     - Node
   * - [39:32]
     - Register address
   * - [31:0]
     - Data

This block is node 0x11. A read or write request to node 0x11 is answered in
place. The outgoing word has kind 3, the same node and address, and as data the
register's value for a read, or the value now in the register for a write.
Any other valid word passes unchanged, including replies and idle words to
node 0x11. A word with ``ring_in_valid`` low produces ``ring_out_valid`` low.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - R
     - 0x514D_5600 + BANKS
     - Constant, 0x514D_560A at 10 banks
   * - 0x01
     - CONTROL
     - W
     - 0
     - Bit 0 SWEEP, bit 1 SNAPSHOT. Writing 1 requests the action. Reads 0.
       The reply to a write carries 0.
   * - 0x02
     - STATUS
     - R
     -
     - Bit 0 snapshot valid, bit 1 configuration transfer pending or queued,
       bit 2 core domain in reset as seen by the ring. Other bits 0.
   * - 0x03
     - EPOCH_PERIOD
     - RW
     - 0x0010_0000
     - Epoch period in ``clk_core`` cycles, 32 bits
   * - 0x10 to 0x1E
     - Counters
     - R
     -
     - Snapshot of counter 0 to 14 while STATUS bit 0 is 1, else 0
   * - others
     -
     - R
     -
     - Read 0

A write to a read-only or unused address is ignored, and its reply carries
what a read would return. A write to CONTROL with both bits set requests both
actions. Reads of EPOCH_PERIOD return the ring's register, which is the value
last written or the reset value.

STATUS bit 1 also counts the resend of the configuration that follows either
reset (see Configuration transfer). It therefore reads 1 whenever bit 2 reads
1, and after either reset until the core has taken the resend. After a ring
reset alone, bit 1 reads 1 in the first reply and clears within 10
``clk_ring`` cycles after ``ring_reset`` falls. Bit 0 and bit 2 read 0 then.

Counters
--------

The counters run in ``clk_core``. They are 32 bits wide, wrap around, and are
cleared by a core reset. Several events in one cycle are all counted.

.. list-table::
   :header-rows: 1
   :widths: 10 10 60 20

   * - Index
     - Address
     - Counts
     - Most a cycle
   * - 0 to 3
     - 0x10 to 0x13
     - Pipe 0 verdicts FORWARD, HOLD, DROP, RETRY
     - 1
   * - 4 to 7
     - 0x14 to 0x17
     - Pipe 1 verdicts FORWARD, HOLD, DROP, RETRY
     - 1
   * - 8
     - 0x18
     - Paths opened (R5, R7)
     - 2
   * - 9
     - 0x19
     - Paths validated
     - 2
   * - 10
     - 0x1A
     - Transmit grants
     - 1
   * - 11
     - 0x1B
     - Transmit denials, p >= C included
     - 1
   * - 12
     - 0x1C
     - Transmit retries
     - 1
   * - 13
     - 0x1D
     - Conflict stalls (requester-cycles)
     - 3
   * - 14
     - 0x1E
     - Untracked verdicts (R2). In the third revision, untracked and
       other-address verdicts (R2 and R6).
     - 2

The events are registered before they are added. A verdict is counted at edge
n+8, one edge after it enters the verdict FIFO, and a transmit result at edge
m+8. A conflict stall in the cycle before edge k is counted at edge k+2.

Snapshot
--------

Writing CONTROL.SNAPSHOT clears STATUS bit 0 and asks the core to copy all 15
counters, at one ``clk_core`` edge, into the holding register. STATUS bit 0
rises once a copy made after the latest SNAPSHOT write is complete. That takes
at most 6 ``clk_ring`` cycles when no copy is under way, and at most 10 when
one is, counted from the ``clk_ring`` edge that samples the write. So a read
sampled at the 6th edge after it (the 10th with a copy under way) sees bit 0
at 1. A SNAPSHOT write while an earlier copy is under way makes the block take
one more copy after it. A SNAPSHOT write while STATUS bit 2 is 1 is dropped
and leaves bit 0 at 0. STATUS bit 0 is also cleared by a ring reset and by a
core reset once the ring sees it.

Configuration transfer
----------------------

The core keeps a copy of EPOCH_PERIOD and receives sweep requests through
the configuration transfer.

- A write to EPOCH_PERIOD or CONTROL.SWEEP starts a transfer of the whole
  configuration (the sweep bit and EPOCH_PERIOD). When none is pending, the
  core uses the new value no later than 12 ``clk_core`` cycles after the
  ``clk_ring`` edge that sampled the write, and STATUS bit 1 clears within 6
  ``clk_ring`` cycles, counted from that edge. So a read sampled at the 6th
  edge after it sees bit 1 at 0.
- A write while a transfer is pending takes effect in the ring's register at
  once and is sent by one further transfer after the pending one completes.
  A SWEEP requested meanwhile is carried by that further transfer.
- A SWEEP write while STATUS bit 2 is 1 is dropped, because the core sweeps
  after its reset anyway.
- The core sees each configuration whole, with the old or the new value and
  never a mixture.
- After either domain's reset ends, the ring sends the whole configuration
  once. The resend carries the ring's registers as they stand when it leaves.
  Its sweep bit is set only by a SWEEP written after the ring saw the reset
  end.


Clocks and resets
=================

The two clock domains are asynchronous. Each reset pin is sampled by a
two-flop synchroniser in its domain on both edges of the reset, and a
third register (``core_reset`` or ``ring_reset``, active high) drives the
synchronous resets, ready gates and clock-gate enables in that domain. No flop
has an asynchronous reset. With ``scan_mode`` at 1 the internal reset follows
the pin directly. Each domain sees the other's reset through a synchroniser.

Both resets must be applied at power-up. Before that, the outputs are not
defined.

The configuration and snapshot transfers are toggle handshakes, and these rules
keep them aligned across a reset of either domain:

- The core ignores the ring's request toggles during its own reset and for 7
  ``clk_core`` cycles after ``core_reset`` falls, because the ring can still
  send a toggle in the cycles before it sees the core reset. The ring's own
  resend after the reset comes later than that.
- The core also ignores request toggles while it sees the ring in reset.
- The ring ignores acknowledge toggles while it sees either reset, and for 4
  ``clk_ring`` cycles after it sees the reset end.
- The ring's request flops are cleared only by a ring reset. The core's
  acknowledge flops are cleared only while the core sees a ring reset, because
  an acknowledge cleared by a core reset could pass for a real one.

Minimum length
--------------

``rst_core_n`` and ``rst_ring_n`` must each be low for at least 16 ns (4
``clk_ring`` cycles, 18 ``clk_core`` cycles), alone or together, in any order
and in any phase of the clocks.

The limit is set by the core reset, which the ring must see through its
synchroniser. The control-domain testbench, with synchronisers of two and of
three edges, reports no wrong value over 100 seeds with both resets at 12 ns
or longer. With three-edge synchronisers, 1 seed in 100 fails at 10 and 11 ns
and 6 fail at 9 ns: a ring reset seen for one ring cycle at power-up lets the
core take a configuration that was never written, or a core reset ends before
the ring sees it, so the ring waits for an acknowledge that the core has
ignored. The 16 ns above keep 4 ns over that limit and also cover the bounds
derived for every clock phase (*piccolo-QMV plan*, Reset lengths).

Core reset
----------

Let f be the first ``clk_core`` edge that samples ``rst_core_n`` low, and e the
first edge that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Seen at the ports
   * - up to f+2
     - Transfers on ``rxp`` and ``tx_req`` are still accepted. Any accepted
       descriptor or request whose verdict or grant has not appeared by f+3 is
       lost.
   * - after f+2
     - ``core_reset`` is high. ``rx0_ready``, ``rx1_ready`` and
       ``tx_req_ready`` are low, so no transfer is accepted.
   * - f+3
     - Verdicts with ``vdp_valid`` high just before f+3 still transfer when
       ``vdp_ready`` is high. Grant and RTT pulses already on the ports end
       normally. From f+3, ``vdp_valid``, ``tx_gnt_valid`` and ``rtt_valid``
       are low, the skids, pipelines and verdict FIFOs are empty, and the
       counters, epoch and transmit priority are 0.
   * - after e+2
     - ``core_reset`` is low and the sweep runs, writing rows 0 to 127 at
       edges e+3 to e+130. The ready outputs stay low.
   * - e+131
     - The ready outputs rise after this edge. The first transfer is accepted
       at edge e+132 and sees a swept table.

A descriptor or transmit request offered in the first cycle after the reset
ends is not accepted until ready rises, and is then handled normally. The token
SRAMs and the snapshot holding register keep their contents through a core
reset. The core's configuration copy returns to the reset values, and the ring
resends its configuration within 8 ``clk_ring`` cycles after ``core_reset``
falls, which is before the sweep ends (128 ``clk_core`` cycles are about 28
``clk_ring`` cycles). Traffic after a core reset therefore runs with the ring's
EPOCH_PERIOD.

For the testbench, the verdicts that a pipe delivers for descriptors accepted
before a core reset are a prefix, in order, of the verdicts those descriptors
would get without the reset. The same holds for grants. Traffic after the reset
starts from a swept table.

Ring reset
----------

Let f be the first ``clk_ring`` edge that samples ``rst_ring_n`` low, and e the
first edge that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Seen at the ports
   * - up to f+2
     - Words sampled pass and are answered normally.
   * - f+3 to e+4
     - Words sampled are dropped. ``ring_out_valid`` is low after each of
       these edges.
   * - e+5
     - The first word sampled here is handled normally.

The ring's registers return to their reset values and STATUS bit 0 is cleared.
The core keeps running with its configuration copy until the ring resends the
configuration (sweep bit 0, see Configuration transfer) within 8 ``clk_ring``
cycles after ``ring_reset`` falls.

Edge e is the first or the second ``clk_ring`` edge after ``rst_ring_n``
rises, because the first sample may resolve either way. The first word sampled
at the 7th edge after ``rst_ring_n`` rises is therefore sure to be handled, and
one sampled at the 6th may be handled or dropped. A ring master must not count
on a word sampled before the 7th edge (24 to 28 ns after the rise).

Reset of one domain against each transfer
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Transfer
     - Core reset alone
     - Ring reset alone
   * - Descriptor, transmit request
     - As in the core reset table
     - No effect
   * - Verdict, grant, RTT event
     - As in the core reset table
     - No effect
   * - Ring word
     - Passes and is answered. STATUS bits 2 and 1 read 1 while the ring sees
       the reset, and counter reads return 0.
     - Dropped from f+3 to e+4
   * - Configuration transfer
     - A pending transfer is abandoned. The core's copy takes the reset values
       and the ring resends its configuration after the reset. A sweep that was
       pending is replaced by the sweep after reset.
     - The core keeps the old or the new value, never a mixture, and then
       receives the resend, which restarts the epoch count when it differs
       from its copy. A sweep that the core has already taken runs to its
       end, and one not yet delivered is lost.
   * - Snapshot transfer
     - Abandoned, STATUS bit 0 cleared. The holding register keeps the old or
       the new copy, never a mixture.
     - Abandoned, STATUS bit 0 cleared. The core ignores the ring's request
       while it sees the ring in reset.
   * - Sweep in progress
     - Stopped and restarted from row 0 after the reset
     - No effect

With both resets together, the block behaves as after each one alone, and the
core starts with the reset values of the configuration.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two or three requests on one path with the same CM edge
     - Same-cycle race rules
   * - Requests on one path with different CM edges, at any distance
     - Sequential in CM order, no retry
   * - Requests for different rows of one bank at AR in one cycle
     - Round-robin, the others wait and count conflict stalls
   * - Requests for the same row of one bank at AR in one cycle
     - Pass together, then the same-cycle race rules
   * - Commits to one bank's write port in one cycle
     - At most one, since a bank grants one row a cycle and only the first
       committer of a path writes
   * - A commit and a read of one row on the same edge
     - Hidden by forwarding, result as in CM order
   * - Two PATH_RESPONSE reads on one token SRAM in one cycle
     - The older first, pipe 0 first when both reached AR together. The wait
       is bounded under Token read wait.
   * - Token read against a reserved token write
     - Read refused, challenges held one cycle after each refusal. The wait
       is bounded under Token read wait.
   * - Sweep writes against commits
     - Not on one write port, since AR is closed and drained first
   * - Ring sweep against accepted requests
     - Accepted requests complete against the old table
   * - Sweep request while a sweep is pending or running
     - Ignored
   * - EPOCH_PERIOD write against traffic
     - The core switches at one edge and restarts the count of the running
       epoch. Which requests see the new period is free, within the transfer
       bound.
   * - Epoch advance against a request in CM
     - The request uses the epoch of the cycle before its CM edge
   * - Snapshot against counter events
     - The copy holds all events counted before its edge and none after. The
       edge is free within the snapshot bound.
   * - Counter events in one cycle
     - All counted
   * - Resets against transfers
     - See Clocks and resets


Test mode
=========

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
10 ns. Chains 0 to 6 are clocked by ``clk_core`` and chain 7 by ``clk_ring``.
Capture cycles keep ``scan_mode`` at 1 and set ``scan_en`` to 0, so the
internal resets follow the reset pins. The clock gates take ``scan_en`` as
their test enable, so capture still tests the functional enables. Chain
lengths and their inversion are delivered with the netlist, because ASAP7's
scan flop has only an inverted output.


Second revision with merged commits
===================================

The second revision adds one rule. The base revision ships without it, and
everything else is the same in both.

A NAT rebinding that both ports see at once sends descriptors with the same
connection and address tags down both pipes. In the base revision they meet in
CM on one path, pipe 0 commits and pipe 1 returns RETRY. In the second
revision pipe 1 is applied to the entry that pipe 0 leaves, as if it followed
pipe 0, and its change joins pipe 0's write.

The rule applies when all of these hold in one CM cycle:

- pipe 0 and pipe 1 hold the same path, with equal connection tags and equal
  address tags (equal to each other, not necessarily to the entry's);
- pipe 0 commits under R4 without validating the path, or under R5 or R7;
- pipe 1 contends, so that in the base revision it would return RETRY.

Let E' be the entry as pipe 0's rule leaves it. Because the two descriptors
carry the same tags, they fall under the same rule on E, and E' is PENDING or
CHALLENGED with pipe 1's tags. Pipe 1 therefore falls under R4 on E':

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pipe 0's rule on E
     - Entry written
     - Pipe 1's verdict
   * - R4 without validation (any descriptor other than a PATH_RESPONSE that
       matches the token while E is CHALLENGED)
     - Credit sat(credit + L3 of pipe 0 + L3 of pipe 1). VALIDATED when pipe 1
       carries a PATH_RESPONSE that matches the token and E is CHALLENGED,
       otherwise E's state
     - Pipe 1's R4 outcome on E' (HOLD, DROP, or FORWARD with validated),
       committed
   * - R5 or R7 (a new address)
     - PENDING with the new address tag and credit L3 of pipe 0 + L3 of pipe 1
       (at most 98,298)
     - HOLD, or DROP for a PATH_RESPONSE, because E' is PENDING. Committed,
       without the opened flag

In both cases the entry is written once and its version advances once.
Pipe 1's validation raises the RTT-reset event on lane 1. Because
sat(sat(credit + a) + b) equals sat(credit + a + b), the merged credit equals
that of the two commits in sequence.

When pipe 0 validates the path, or commits under R1 or R3, E' is VALIDATED or
BOUND in the current epoch, and pipe 1 would change nothing after it. Such a
pair is not merged, and pipe 1 returns RETRY as in the base revision. This
keeps pipe 1's verdict free of pipe 0's entry, which saves a 35-bit select.

Verdicts:

- Pipe 0's verdict is the same as in the base revision, with the state,
  version and credit of E'.
- Pipe 1's verdict has the kind and flags of the table above. Its state,
  version and credit fields give the entry as written.

An example at 10 banks starts from the BOUND entry of path 943 (version 1) in
the example under Verdict word. Pipe 0 opens the path from address 0x40 ...
0x51 with length 11,000, and pipe 1 carries the same descriptor in the same CM
cycle. The entry is written once, PENDING at version 2 with credit 66,000.

.. list-table::
   :header-rows: 1

   * - Pipe
     - ``vdp_data``
   * - 0
     - 0x0080_E884_6EBC_0951 (HOLD, opened, committed, PENDING, version 2,
       credit 33,000)
   * - 1
     - 0x0101_D084_6EBC_0941 (HOLD, committed, PENDING, version 2, credit
       66,000)

Other requests in the same cycle:

- Two PATH_RESPONSEs on one path never share a CM cycle, because one of them
  waits at AR (Token SRAMs). Only pipe 1 can validate in a merge.
- A transmit request for the same path follows the base race rules, behind the
  merged write. When it goes first on priority and commits, pipe 0 returns
  RETRY, so nothing merges and pipe 1 returns RETRY too.

A merged group no longer gives the result of every request in the order pipe
0, pipe 1, transmit with retries. It gives the result of pipe 0 and pipe 1 in
sequence, without a retry between them, which is the purpose of the rule. A
request one or more cycles later sees the entry as written.

Each pairing of packet kinds on the two pipes is tested in this revision.


Third revision with other-address counts
========================================

The third revision is the second revision with one change to counter 14. It
keeps the merged commits, and everything else is the same as in the second
revision.

Counter 14 (address 0x1E) counts the other-address verdicts (R6) as well as
the untracked verdicts (R2). A late packet from the previous address during a
migration changes nothing and is forwarded, so in the earlier revisions it is
seen only in its own verdict word. With the change, packets that arrive
reordered from the old address show in the counters.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Verdict
     - Counter 14, base and second revision
     - Counter 14, third revision
   * - R2, FORWARD with untracked
     - 1
     - 1
   * - R6, FORWARD with other_address
     - 0
     - 1
   * - Any other
     - 0
     - 0

No verdict carries both flags. R2 needs a connection tag that differs from the
entry's, and R6 one that matches it. Neither rule commits, so neither request
contends in a same-cycle race and neither can return RETRY, and a merged pipe 1
falls under R4. Each pipe therefore adds at most 1 a cycle, and the counter
still takes at most 2 a cycle. The event is counted at edge n+8 like every
other verdict event. The verdict word, the ring addresses and the snapshot are
unchanged.

A migration with late packets from the old address on both pipes is tested in
this revision. Two of them reach CM in one cycle, and one shares its cycle with
an untracked packet.
