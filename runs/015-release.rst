Release verdicts of release 1.0
===============================

After ``make signoff`` (run 014), the release runs were made at commit
``6129cdc``, each in a clean clone beside the project's checkout so that the
lock item compared the locked limits: ``signoff run signoff/icm_part.toml
--release`` and then ``signoff run signoff/icm_top.toml --release``. The
layouts are those of run 014 (the flow did not change after ``acb4729``); the
bench is that of ``ed26d8c``, whose ordering run catches one more of the
top's mutants. Before them the top's whole sign-off run was repeated at
``6129cdc`` with ``--record``; it ends SIGNOFF OPEN, 28 checks passed and the
outline goal and the mutant draw open, as ``signoff/pending`` lists them.

The partition's release verdict is SIGNOFF PASS: every check passes and its
18 recorded figures lie within their bounds. The top's release verdict is
SIGNOFF FAIL, because the release bars count an open item as failed: the
outline goal (7.27 mm2 against 7,000,000 um2) and the top's mutant draw (25
of 30 caught, 26 needed). Every other check of the top passes, DRC of the
merged GDS included, and its 19 recorded figures lie within their bounds.
Release 1.0 is therefore delivered with these two items open.

Partition, ``--release``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  placement    3 of 3 items passed, 15 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  grid         7 of 7 items passed, 27 s
  PASS  antenna      1 of 1 items passed, 56 s
  PASS  bench        15 of 15 items passed, 76 s
  PASS  crossings    4 of 4 items passed, 82 s
  PASS  macros       11 of 11 items passed, 91 s
  PASS  equiv        6 of 6 items passed, 93 s
  PASS  parasitics   3 of 3 items passed, 97 s
  PASS  corners      15 of 15 items passed, 99 s
  PASS  electrical   28 of 28 items passed, 99 s
  PASS  slack        63 of 63 items passed, 100 s
  PASS  coverage     3 of 3 items passed, 125 s
  PASS  power        3 of 3 items passed, 303 s
  PASS  routing      6 of 6 items passed, 309 s
  PASS  exceptions   3 of 3 items passed, 328 s
  PASS  constrained  26 of 26 items passed, 328 s
  PASS  clocks       15 of 15 items passed, 328 s
  PASS  sdc          29 of 29 items passed, 330 s
  PASS  gatesim      24 of 24 items passed, 353 s
  PASS  ir           2 of 2 items passed, 421 s
  PASS  mutants      2 of 2 items passed, 587 s
  PASS  lvs          11 of 11 items passed, 588 s
  PASS  drc          3 of 3 items passed, 629 s
  PASS  rtl          7 of 7 items passed, 652 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS icm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, ``--release``::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  placement    3 of 3 items passed, 7 s
  PASS  structure    7 of 7 items passed, 10 s
  PASS  antenna      1 of 1 items passed, 34 s
  PASS  grid         7 of 7 items passed, 36 s
  PASS  parasitics   3 of 3 items passed, 63 s
  PASS  electrical   28 of 28 items passed, 67 s
  PASS  corners      15 of 15 items passed, 68 s
  PASS  slack        69 of 69 items passed, 68 s
  PASS  crossings    5 of 5 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  bench        15 of 15 items passed, 81 s
  PASS  rtl          6 of 6 items passed, 95 s
  PASS  macros       11 of 11 items passed, 107 s
  PASS  clocks       15 of 15 items passed, 184 s
  PASS  exceptions   3 of 3 items passed, 184 s
  PASS  constrained  26 of 26 items passed, 184 s
  PASS  sdc          29 of 29 items passed, 192 s
  PASS  coverage     3 of 3 items passed, 193 s
  PASS  power        3 of 3 items passed, 216 s
  PASS  gatesim      24 of 24 items passed, 216 s
  PASS  routing      6 of 6 items passed, 239 s
  PASS  ir           2 of 2 items passed, 495 s
  PASS  lvs          11 of 11 items passed, 660 s
  PASS  drc          3 of 3 items passed, 745 s
  FAIL  mutants      1 of 2 items passed, 931 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/icm_top/mutants/mutants.csv [
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail die_area_um2: 7.2673e+06 (at most 7e+06) [open: 7.27 mm2 (7,267,289 um2, 4,090.56 x 1,776.60 um) against at most 7,000,000 um2, RTL of 
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL icm_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults
