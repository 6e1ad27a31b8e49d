Commit loop evaluated for each forward source
==============================================

Run loop-place-1, ``make place`` at ``THREADS=8`` on the restructured RTL. It
follows trial-place-b10, whose commit loop had 139.2 ps of slack at
placement, under the 150 ps reserve, and whose paths from the registered
forward selects into the commit registers had only 75.5 ps.

Cause
-----

The worst loop path ran from a commit register through the base-entry select,
then the 24-bit credit adder and its saturation, then the credit mux. The
select sat ahead of the adder, and the commit registers also drove the bank
write data, the history registers and the verdicts, so their fanout slowed
the start of every loop path.

Fix
---

- Each receive and transmit commit unit now forms the tag compares, the rule
  decode and the saturating credit sum (or the difference and sign test) for
  each of the four base sources in parallel: the three commit registers of the
  previous cycle and the RQ entry. The registered select picks the result
  last.
- A free-running copy of the commit registers (``cm_forward``) feeds only the
  rule logic, and a second copy of L3 feeds the loop adders.

The change is cycle-exact: ``make trace-compare`` gives
``TRACE MATCH 3090 records`` against the committed reference, and all twelve
bench runs pass.

Result
------

::

   3_place, mode func, 37104 instances
   corner  setup WNS    setup TNS   hold WNS     hold TNS
   slow         36.8          0.0       -5.9      -2303.1
   fast        170.1          0.0      -14.8      -6565.7
   commit loop, 535 registers: 156.6 ps slack from u_engine.cm_forward[64]$_DFF_P_/QN
     to u_engine.cm_entry[78]$_DFFE_PP_/D
   register paths into the commit registers: 120.6 ps slack

.. list-table::
   :header-rows: 1

   * - figure
     - trial-place-b10
     - loop-place-1
   * - commit-loop slack (ps)
     - 139.2
     - 156.6
   * - paths into the commit registers (ps)
     - 75.5
     - 120.6
   * - setup WNS, SS (ps)
     - 46.5
     - 36.8
   * - cells synthesised
     - 30,728
     - 32,409
   * - cells placed
     - 29,911
     - 31,608

The loop now spends about 157 ps before the first adder gate, 235 ps in the
adder and 240 ps after it. The reserve holds at placement, but the first pass
through the clock tree lost about 80 ps of loop slack to clock skew (run
first-pass-1, on the RTL before this change), and the second revision's
carry-save row adds about 100 ps, so the reserve at sign-off is still open.
The worst setup path moved to the AR arbitration (``s20_valid`` to a state
bank's read enable). A separate loop copy for each commit unit was tried and
made the loop worse (141.0 ps), so it was not kept.
