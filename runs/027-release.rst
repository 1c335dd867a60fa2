Release 1.3
===========

Release 1.3 is commit ``a35bae9``. ``make signoff`` ran on a clean clone of it
beside the project's checkout, so that the lock item compared the locked
limits, and then, in the same clone and in this order,
``signoff run signoff/icm_part.toml --release --out build/signoff/release-icm_part``,
the same for ``signoff/icm_top.toml`` (``--out build/signoff/release-icm_top``),
``make own-checks-damaged``, ``make own-flat-timing-record``, the pictures and
``make handoff-docs``. The release runs went beside ``make own-checks``, which
``make signoff`` ends with, and a CI run (``.ci/run``, empty home folder) of
commit ``9f2ac79`` shared the machine from the top's ``--record`` run on.

The flow inputs of ``a35bae9`` are those of run ``024-stack-stride``; the
commits since add the port budget check, the budget-spend table, the budget
views that the flow does not use, and records. Both levels' final DEFs came
out byte-equal to run ``024-stack-stride``'s (ECO md5 prefixes ``64a65373``
and ``08643184``), so every layout figure is that run's, found again.

Verdicts
--------

.. code-block:: text

   make signoff (--record):
   SIGNOFF PASS icm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN icm_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

   --release:
   SIGNOFF PASS icm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 800 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 7.2707e+06 (at most 7e+06)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL icm_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

The release bars count an open item as failed, so the top's release verdict
is FAIL on the same two items that its ``--record`` run lists as open. The
partition passes both. ``runs/signoff.csv`` came out unchanged by the
``--record`` runs, since every recorded figure equals run
``024-stack-stride``'s.

Before and after
----------------

==========================================  ==================  ==================
figure                                      run 024             release 1.3
==========================================  ==================  ==================
partition setup, hold (ns)                  +0.099, +0.119      +0.099, +0.119
top setup, hold (ns)                        +0.461, +0.047      +0.461, +0.047
flat timing, registers setup, hold (ns)     +0.058, +0.056      +0.058, +0.056
flat timing, ports setup, hold (ns)         +0.472, +0.027      +0.472, +0.027
SRAM slack from DOUT, into SRAMs (ns)       1.134, 3.665        1.134, 3.665
static IR drop, partition and top           0.22%, 0.50%        0.22%, 0.50%
power, partition and top (mW)               54.8, 249.9         54.8, 249.9
cells, partition and top                    29,753, 9,153       29,753, 9,153
die (um2)                                   7,270,700           7,270,700
BIST on the routed netlists (cycles)        2,831               2,831
antennas over a rule, strict deck           0, 0                0, 0 (582 s and 1,316 s)
bench simulation, partition's run (s)       not recorded        33.7 (whole run); 29.8 (release run)
bench simulation, top's run (s)             44.1 whole, 36.7    30.2 (whole run, beside CI);
                                            alone               28.0 (release run, beside CI)
port budget figures held                    not checked         5 of 13 (check passes on the
                                                                8 misses listed as open)
==========================================  ==================  ==================

The bench's figure ``rtl_simulation_s`` came out below the command's 40 s in
every run of this release; the new-user run of ``2e085e4`` that read 50.3 and
52.1 s on an otherwise idle machine was not repeated.

What went unchecked
-------------------

- The port budgets of the plan's derived set are not in the constraints, and
  eight figures of the released budgets are missed (``signoff/pending``,
  ``port_budgets_*``); the top's timing on the partition's views and flat
  timing pass across them.
- The top's abstract and Liberty views and the hand-off parasitics are
  compared with nothing.
- The top's mutant draw stays at 25 of 30 (``runs/bench.rst``).

The README's commands as a new user runs them
---------------------------------------------

The release clone was a fresh clone of ``a35bae9`` with an empty ``build/``,
and its commands were the README's release commands in order. All ran as
written but ``make handoff-docs``, which wrote every table and then exited 1,
because the table generator counted the port budget misses as failures. From
``a849271`` on it leaves them to ``make own-port-budgets``; the same clone,
brought to ``a849271``, ran ``make handoff-docs`` to the end with exit 0 and
rebuilt nothing (the final DEFs kept their checksums). The test command ran as
CI (``.ci/run``, which calls ``make ci``, with an empty home folder) at
``9f2ac79`` and passed in 39 min 28 s beside the release runs.
