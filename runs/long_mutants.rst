Long-count mutants
==================

Sign-off's mutants check (default seed) left three survivors at 37da499. Two
of them sit on long counters and show only after millions of cycles:

::

   survivor 10 (all): rtl/qmv_epoch.sv:29: u_engine.epoch_counter.count_next[22] stuck at 0
     in 'if (count_next == period) begin', in the logic of u_engine.epoch_counter.count
     (Yosys's $mux, pin A, bit 22 of 32)
   survivor 96 (control): rtl/qmv_counters.sv:55: bit 26 of 'count + {30'd0, increment[index]}'
     stuck at 0, in the logic of u_control.u_counters.g_counter[5].count
     (Yosys's $add, pin Y, bit 26 of 32)

The *piccolo-QMV plan* (Mutants) had called the second one mutant 95.
Sign-off's list numbers it 96 with the default seed, in the release's sign-off
output and in every run below. The third survivor, mutant 19 (the ring's
settle window), stays as it was.

Mutant 10 in the sign-off bench
-------------------------------

An epoch of 2^22 + 1 cycles after a sweep shows the mutant: the mutated counter
returns to 0 at 2^22 and never reaches the period, so the epoch never advances.
We first ran it as a twelfth run, ``+test=epoch_long`` (trial-epoch-12). The
bench, coverage and mutants checks passed, mutant 10 was caught by that run,
and the mutants check took 393 s. Gate-level simulation of that tree on
record-3's netlists passed as well (617 s). The second revision's bench adds
``+test=merge`` as its twelfth run, and a bench may have no more than twelve,
so the case now ends ``+test=ring`` instead. The testbench's model held the
epoch for any period of 2^20 cycles or more. It now holds it only for a period
beyond the run's watchdog, which gives the same segments in every other run.

Mutant 96 outside sign-off
--------------------------

``+test=counter_long`` opens 16 PENDING paths on pipe 1, sends 2^26 held
packets over them at one a cycle, and compares all 15 counters with the model.
Rate estimate before the full run: 2^20 verdicts took 9.8 s at Verilator's
default C++ optimisation, 6.5 s at ``-O2`` and 6.0 s at ``-O3``, so the build
uses ``-O3``.

``make long-mutants`` copies the RTL into the build folder and applies one
patch per mutant with ``patch --fuzz=0``. Each patch changes the operator bit
that sign-off names, as read from the cells of sign-off's own read of the RTL:

- Mutant 10: ``$procmux$1183`` (``qmv_epoch.sv:29``) has pin A =
  ``count_next`` and pin B = 0, and its Y goes to ``count``. Bit 22 of pin A
  is therefore ``count_next[22]`` on the else branch only, while the compare
  (``$eq``) keeps the true value. The patch writes
  ``count <= {count_next[31:23], 1'b0, count_next[21:0]};`` there.
- Mutant 96: ``$add`` of ``g_counter[5]`` (``qmv_counters.sv:55``), whose Y
  bit 26 feeds only pin B of that counter's enable mux. The patch masks bit 26
  of the sum when ``index == 5``.

The mutant 10 copy fails with the same line as sign-off's mutant 10 in run
function-after, which shows that the patch reproduces sign-off's mutation::

   BENCH FAIL ring: cycle 4200569 (3730105000): pipe 0 verdict FORWARD untracked 0 other 0
   opened 0 validated 0 committed 0 BOUND version 1 path 95 atag 0xa37 credit 0, the test
   expects verdict 0 with flags 10000, for pipe 0 #823 path 95 ...

Runs
----

Every run was limited to four cores (``taskset``) while other jobs kept the
machine's 15 cores loaded (load average 10 to 24), so the times are upper
figures. The gate-level runs read record-3's synthesis netlist and final
database: their hashes are the inputs of a sign-off report whose figures equal
the recorded ones.

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - Run
     - Command
     - Tree
     - Result, wall time
   * - function-before
     - ``signoff run signoff/qmv.toml --only lock,design,bench,coverage,mutants``
     - 37da499
     - PARTIAL, 5 passed; 28 of 30 and 19 of 20 caught; 300 s
   * - trial-epoch-12
     - the same, with ``+test=epoch_long`` as a twelfth run
     - trial
     - PARTIAL, 5 passed; 29 of 30 and 19 of 20; 394 s
   * - function-after
     - the same as function-before
     - 29e6f2a
     - PARTIAL, 5 passed; 29 of 30 and 19 of 20; 409 s
   * - merge-function-after
     - ``make merge-src``, then ``signoff run signoff/qmv-merge.toml --only lock,design,bench``
     - 29e6f2a
     - PARTIAL, 3 passed (bench 16 of 16); 152 s
   * - gatesim-before
     - ``signoff run signoff/qmv.toml --only gatesim``
     - 37da499
     - PARTIAL, gatesim 22 of 22; 188 s
   * - gatesim-after
     - the same
     - 29e6f2a
     - PARTIAL, gatesim 22 of 22; 713 s
   * - long-mutants-1
     - ``make long-mutants``
     - ed9ced3
     - LONG MUTANTS PASS; 713 s with three builds

function-after, from the sign-off report::

   PASS  bench        15 of 15 items passed, 150 s
   PASS  coverage     4 of 4 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 409 s
     all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
     control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
     10,all,caught,test=ring,"rtl/qmv_epoch.sv:29: u_engine.epoch_counter.count_next[22] ..."

long-mutants-1::

   clean      ring          expected pass got pass       14 s  BENCH PASS
   mutant_10  ring          expected fail got fail       14 s  BENCH FAIL ring: cycle 4200569 ...
   clean      counter_long  expected pass got pass      441 s  BENCH PASS
   mutant_96  counter_long  expected fail got fail      438 s  BENCH FAIL counter_long: cycle
     67109598 (59593323000): after 2^26 HOLD verdicts on pipe 1: counter 5 (p1 HOLD) reads 16,
     expected 67108880
   LONG MUTANTS PASS

   67108896 verdicts and 0 grants checked in 67109638 clk_core cycles, 1 sweeps, 26 ring transactions
   - Verilator: $finish at 60ms; walltime 441.838 s; speed 134.995 us/s

A first ``make long-mutants`` on the same tree before its last comment edits
gave the same four verdicts, with 422 s for each long run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (37da499)
     - After (29e6f2a, ed9ced3)
   * - Mutants caught in sign-off, all modules
     - 28 of 30
     - 29 of 30
   * - Mutants caught in sign-off, control logic
     - 19 of 20
     - 19 of 20
   * - Survivors in sign-off
     - 10, 19, 96
     - 19, 96
   * - Mutant 96 in ``make long-mutants``
     - not run
     - caught
   * - All bench runs together, RTL
     - 0.5 s
     - 25.0 s (ring 24.5 s)
   * - Ring run in the mutants check (CPU limit)
     - under 0.1 s (10 s)
     - 22 to 51 s (138 s)
   * - bench, coverage and mutants checks
     - 191, 192 and 299 s
     - 150, 197 and 409 s
   * - gatesim check
     - 186 s
     - 711 s
   * - All 88 gate-level runs together
     - 30 s
     - 1,780 s (ring 110 to 122 s on the synthesis netlist, 308 to 329 s on the final)

Not run: a full ``make signoff``, in which gatesim runs beside the other
checks at eight threads, and the second revision's coverage, mutants and
gate-level checks with the longer ring run. The long epoch adds the time
above to each gate-level sign-off, and most of it to the critical path of the
check, since one final-netlist ring run takes over 300 s.
