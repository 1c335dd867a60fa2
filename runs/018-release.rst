Release verdicts of release 1.1
===============================

After ``make signoff`` (run 017), the release runs were made at commit
``8f1eb43`` in the clone of run 017, brought forward from ``7cd1eb4``: the
commits between them change only documents and run records, so the layouts
are those of run 017. The clone lies beside the project's checkout, so the
lock item compared the locked limits. ``signoff run signoff/icm_part.toml
--release`` ran first and then ``signoff run signoff/icm_top.toml
--release``.

The partition's release verdict is SIGNOFF PASS, with its 18 recorded
figures within their bounds. The top's release verdict is SIGNOFF FAIL,
because the release bars count an open item as failed: the outline goal (7.27
mm2 against 7,000,000 um2) and the top's mutant draw (25 of 30 caught, 26
needed). Every other check of the top passes, DRC of the merged GDS included,
and its 19 recorded figures lie within their bounds. Release 1.1 is therefore
delivered with the same two items open as release 1.0, and with the top's
global routing now free of overflow.

Partition, ``--release``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  placement    3 of 3 items passed, 14 s
  PASS  structure    7 of 7 items passed, 22 s
  PASS  grid         7 of 7 items passed, 34 s
  PASS  antenna      1 of 1 items passed, 46 s
  PASS  crossings    4 of 4 items passed, 69 s
  PASS  parasitics   3 of 3 items passed, 123 s
  PASS  electrical   28 of 28 items passed, 129 s
  PASS  corners      15 of 15 items passed, 134 s
  PASS  slack        63 of 63 items passed, 136 s
  PASS  equiv        6 of 6 items passed, 140 s
  PASS  macros       11 of 11 items passed, 148 s
  PASS  bench        15 of 15 items passed, 149 s
  PASS  coverage     3 of 3 items passed, 190 s
  PASS  routing      6 of 6 items passed, 526 s
  PASS  exceptions   3 of 3 items passed, 600 s
  PASS  clocks       15 of 15 items passed, 600 s
  PASS  constrained  26 of 26 items passed, 600 s
  PASS  sdc          29 of 29 items passed, 602 s
  PASS  gatesim      24 of 24 items passed, 639 s
  PASS  power        3 of 3 items passed, 662 s
  PASS  lvs          11 of 11 items passed, 820 s
  PASS  ir           2 of 2 items passed, 835 s
  PASS  drc          3 of 3 items passed, 888 s
  PASS  mutants      2 of 2 items passed, 929 s
  PASS  rtl          7 of 7 items passed, 994 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS icm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, ``--release``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  placement    3 of 3 items passed, 12 s
  PASS  grid         7 of 7 items passed, 19 s
  PASS  antenna      1 of 1 items passed, 72 s
  PASS  parasitics   3 of 3 items passed, 102 s
  PASS  electrical   28 of 28 items passed, 102 s
  PASS  corners      15 of 15 items passed, 105 s
  PASS  crossings    5 of 5 items passed, 105 s
  PASS  slack        69 of 69 items passed, 106 s
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  rtl          6 of 6 items passed, 124 s
  PASS  macros       11 of 11 items passed, 125 s
  PASS  bench        15 of 15 items passed, 128 s
  PASS  coverage     3 of 3 items passed, 258 s
  PASS  clocks       15 of 15 items passed, 281 s
  PASS  constrained  26 of 26 items passed, 281 s
  PASS  exceptions   3 of 3 items passed, 281 s
  PASS  sdc          29 of 29 items passed, 286 s
  PASS  power        3 of 3 items passed, 289 s
  PASS  gatesim      24 of 24 items passed, 291 s
  PASS  routing      6 of 6 items passed, 345 s
  PASS  ir           2 of 2 items passed, 488 s
  PASS  lvs          11 of 11 items passed, 608 s
  PASS  drc          3 of 3 items passed, 655 s
  FAIL  mutants      1 of 2 items passed, 875 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/icm_top/mutants/mutants.csv [op
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail die_area_um2: 7.2673e+06 (at most 7e+06) [open: 7.27 mm2 (7,267,289 um2, 4,090.56 x 1,776.60 um) against at most 7,000,000 um2, RTL of ca
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL icm_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

CI (``.ci/run`` with an empty HOME, ``make ci``) passed at ``8f1eb43`` in
34 min 49 s, while the top's release run went on beside it.
