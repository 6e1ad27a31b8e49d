Third revision, functional side
===============================

The third revision ``qmv-fix`` counts other-address verdicts (R6) in counter
14 as well as untracked ones (R2). Its RTL change is one counter event in the
engine, ``eco/fix_rtl.patch``, applied on top of the second revision's
patches. The bench and the model take it behind ``FIX_REVISION`` and
``fix=True``. These runs check the test, the bench, the trace comparison and
sign-off's source checks. The metal-only ECO was not part of them.

Every run was limited to four cores (``taskset -c 0-3``) while other jobs
loaded the machine, so the times are upper figures.

The old-address case on the second revision
-------------------------------------------

The third revision's bench, built with ``FIX_REVISION`` against the second
revision's RTL, must fail its old-address case. It does, on counter 14 (run
fix-bad-1, ``make fix-bench-bad-input``)::

   build/revisions/fix-bad/obj/qmv_trace +test=old_address +period_ns=0.888 +trace_file=build/revisions/fix-bad/old_address.raw
   BENCH FAIL old_address: cycle 792 (703000): after the old-address packets: counter 14 (untracked and other-address) reads 2, expected 8
   fix bench bad input: PASS, the old-address test fails on the second revision

The case sends 2 untracked and 6 other-address verdicts. The second
revision's counter rose by 2, which is what its own rule gives, and the third
revision's bench expects 8. The same bench on the third revision's RTL prints
``- counter 14 rose by 8 over 2 untracked and 6 other-address verdicts`` and
passes. Sign-off's ``+test=migration`` ends with this case. On the second
revision's RTL that run stops earlier, at the migration cases' own counter
check::

   BENCH FAIL migration: cycle 3364 (2987000): after the migration cases: counter 14 (untracked and other-address) reads 5, expected 10

Trace comparison
----------------

``make fix-revisions`` runs three tests on both revisions with the same
stimulus. The second revision runs the third revision's tests with
``FIX_REVISION`` left undefined, so that its own counter rule is expected.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 20 30

   * - Run
     - Records
     - Differing
     - R6 verdicts
     - Result
   * - workload
     - 3,090
     - 10
     - 2,728
     - REVISIONS EXPLAINED
   * - merge_workload
     - 3,090
     - 10
     - 2,528
     - REVISIONS EXPLAINED
   * - old_address
     - 1,032
     - 13
     - 6
     - REVISIONS EXPLAINED

Every differing record is a counter 14 reply on the ring, and each reply
differs by exactly the R6 verdicts that left before it. Verdicts, grants and
RTT-reset events are equal record for record. From the old-address run::

   Counter 14 replies, explained by the other-address verdicts above: 13
     clk_ring cycle 174: ring_out_data: counter 14 (untracked and other-address) 2 -> 8, +6 as the other-address verdicts above
   REVISIONS EXPLAINED old_address: 13 records differ, all counter 14 replies after other-address verdicts

We checked that the comparison fails on two bad inputs by hand, on the
old-address traces:

- Compared under the second revision's counter rule (without ``--third``),
  the 13 replies are unexplained (REVISIONS DIFFER, 13 differences).
- With bit 3 of one pipe 1 verdict flipped in the third revision's trace,
  the verdict and the 13 replies are unexplained (REVISIONS DIFFER, 14
  differences).

``make revisions`` still gives the second revision's results: the workload
matches the base record in all 3,090 records, and the merge workload's 1,713
differing records all follow its 159 merges.

Sign-off source checks
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Command
     - Result, wall time
   * - fix-function-1
     - ``make fix-src``, then ``signoff run signoff/qmv-fix.toml --only lock,design,bench``
     - PARTIAL, 3 passed (bench 16 of 16); 1 s and 189 s
   * - merge-function-2
     - ``signoff run signoff/qmv-merge.toml --only lock,design,bench``
     - PARTIAL, 3 passed (bench 16 of 16); 156 s
   * - function-2
     - ``signoff run signoff/qmv.toml --only lock,design,bench``
     - PARTIAL, 3 passed (bench 15 of 15); 95 s

CI runs the third revision's copy and source checks after the second
revision's, which adds about 190 s on four cores.

Synthesis
---------

``make fix-synth`` maps the third revision's copy with the base's synthesis
rule, as ``make merge-synth`` does for the second revision.

.. list-table::
   :header-rows: 1

   * - Copy
     - Standard cells
     - Flops
     - Cell area (um2)
   * - ``qmv-merge``
     - 32,367
     - 6,995
     - 4,649.6
   * - ``qmv-fix``
     - 32,150
     - 6,995
     - 4,626.6

The third revision maps to 217 fewer cells, although its change adds logic.
A fresh synthesis restructures the whole netlist, so these counts do not
measure a change of a few gates. The size of the change will come from the
metal-only ECO, which uses spare cells alone.

Not run
-------

- The metal-only ECO, and with it the revision's netlist, layout and every
  sign-off check beyond ``lock``, ``design`` and ``bench``.
- Coverage and mutants on the third revision, which CI runs for the base
  alone, as for the second revision.
