Release verdicts of release 1.2
===============================

After ``make signoff`` (run 019), the release runs were made at commit
``21fbf09`` in the clone of run 019, brought forward from ``a796ce6``: the
commits between them change only the open items, recorded figures, run
records and documents, so the layouts are those of run 019. The clone lies
beside the project's checkout, so the lock item compared the locked limits.
``signoff run signoff/icm_part.toml --release`` ran first and then ``signoff
run signoff/icm_top.toml --release``.

The partition's release verdict is SIGNOFF PASS, 30 checks, with its 18
recorded figures within their bounds. The top's release verdict is SIGNOFF
FAIL, because the release bars count an open item as failed: the outline goal
(7.27 mm2 against 7,000,000 um2) and the top's mutant draw (25 of 30 caught,
26 needed). Every other check of the top passes, DRC of the merged GDS
included, and its 19 recorded figures lie within their bounds. Release 1.2 is
therefore delivered with the same two items open as releases 1.0 and 1.1,
with both levels' global routing now free of overflow, and with more setup
margin in the partition (+0.059 ns against +0.015 ns) and less IR drop at the
top (0.45% against 0.81%). CI (``.ci/run`` with an empty home folder) passed
at ``21fbf09`` in 19 min 53 s, both levels routed with no gcell edge over the
adjusted capacity and no router violation.

Verdict lines, with the check lines of the top that did not pass:

.. code-block:: text

   SIGNOFF PASS icm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  goals        3 of 4 items passed
           fail die_area_um2: 7.2673e+06 (at most 7e+06)
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL icm_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults
