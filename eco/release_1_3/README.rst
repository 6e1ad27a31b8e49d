Release 1.3's merge rule
========================

These files laid out the second and third revisions of release 1.3 and of
record-13, whose merge rule returned RETRY on pipe 1 when a same-tag pair's
L3 values added up to more than 65,535. The requirements' ECO has no such
condition, and the revisions now carry the rule without it
(``eco/merge_rtl.patch``, ``eco/merge_delta.sv``). Nothing in the build or in
CI reads this folder.

- ``merge_rtl.patch`` and ``merge_delta.sv``: the RTL patch of the second
  revision and its gate-level delta, with one new flop (``rq_same_tags``).
- ``fix_rtl.patch``: the third revision's patch as it applies on top of that
  rule (its hunk offsets differ from the current one).
- ``qmv-merge.toml``: the second revision's sign-off configuration, whose
  ``[frozen]`` exception names that one flop.

They run as part of the tree at commit 19ba964 (``make merge-signoff`` and
``make fix-signoff`` there), where ``flow/eco_merge.tcl`` and
``flow/merge_delay.tcl`` are the versions that go with them.
