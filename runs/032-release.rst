Release 1.6
===========

Release 1.6 keeps the layouts of release 1.5 and changes the RTL's text, the
testbench and the sign-off recipe:

- the link write queue's per-entry assertions read packed vectors of
  assertion terms (``62924ea``), so the bank's unit read takes the
  assertions again; each restated assertion fires on a broken copy of the
  queue (a merge into the head, no merge at all, a merge that drops groups);
- a simulation hint inlines the bank's units and the SRAM wrappers into
  their parents (``24fdde9``);
- the testbench's clock has a constant half period (``3ba60f7``), which
  cuts the simulator's time by about a third (Testbench on the RTL,
  Simulator time of the twelve runs);
- the ``queuefill`` test kills the top's mutant 22 (``2ae3e1c``; Testbench
  on the RTL, The issue stage's write count);
- ``make signoff`` gives each whole run eight cores (``e25d997``).

Synthesis of the new RTL gives netlists of both levels byte-equal to release
1.5's, so the partition's and the top's final DEFs of release 1.5 (md5
prefixes ``ee885396`` and ``09f4defe``) stand, with their GDS files, in a
clean clone beside the project's checkout. The whole runs ran there with
``--record``:

- the partition at ``839126f`` with all cores (SIGNOFF PASS);
- the top at ``839126f`` with all cores, stopped once its mutant draw had
  failed only on the pending row that no longer fails (26 of 30 caught); the
  row was removed in ``5a6138b``;
- the top at ``5a6138b`` with eight cores.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS icm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN icm_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   OPEN  goals    fail die_area_um2: 7.385e+06 (at most 7e+06); bench_burst_updates_per_kcycle: 2769 (at least 3960)
   PASS  bench    15 of 15 items passed, 360 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

Before and after
----------------

==========================================  ================  =============================
figure                                      release 1.5       release 1.6
==========================================  ================  =============================
partition setup, hold (ns)                  +0.087, +0.121    +0.087, +0.121
top setup, hold (ns)                        +0.198, +0.149    +0.198, +0.149
top port skew (ns)                          0.289             0.289
static IR drop, partition and top           0.22%, 0.60%      0.22%, 0.60%
power, partition and top (mW)               55.8, 254.4       55.8, 254.4
cells, partition and top                    30,390, 8,679     30,390, 8,679
coverage, lines and branches, top           98.0%, 98.2%      98.0%, 98.2%
bench runs, partition (s)                   65.4              34.1
bench runs, top (s)                         55.5              41.8 (eight cores), 48 (all)
mutants, partition and top (of 30)          27, 25            27, 26
control mutants, partition and top (of 20)  18, 18            18, 18
==========================================  ================  =============================

The bench figure is the simulator's CPU time summed over the twelve runs. It
depends on what the other checks of a whole run do beside the bench: the
same bench read 32.1 to 38.2 s in runs of the design and bench groups alone,
34.1 s in the partition's whole run, 41.8 s in the top's whole run with eight
cores and 48 s in its run with all cores, where the equivalence and crossing
checks ran beside the bench. The top's figures stay above the 40 s that the
sign-off command asks for.

Survivors of the top's draw are 5, 9, 14 and 26, as before; 22 is caught by
``ordering,queuefill``. The partition's survivors (13, 17, 18 and, in the
control draw, 101 and 107) are those of release 1.5.

Own checks
----------

The own checks were not run again: the layouts and netlists are those of
release 1.5, whose own checks (run ``031-release``, at ``aaec50e``) pass.
The unit benches, the four-state bench and the synthesis of both levels ran
on the new RTL and pass.

CI
--

``.ci/run`` with an empty home folder passed at ``5a6138b`` in 47 min 33 s,
while the top's whole run ended beside it. Its clean build gave final DEFs of
both levels with the release's MD5 prefixes (``ee885396``, ``09f4defe``), and
its bench checks of both levels (design, bench, coverage and mutant groups,
eight cores) passed without the note on the 40 s.

Not run
-------

The release bars (``signoff run --release``) were not run at either level,
and neither were ``make own-checks``, ``make own-checks-damaged`` and
``make handoff-docs``, whose inputs did not change. The integration notes'
generated tables were written again by ``checks/integration_tables.py`` from
the same databases, which changed only their commit and dropped the top's
mutant row.

After the whole runs, a dry run of make in the clone, whose output was then
executed as a script, ran the flow's early stages again there with another
build of OpenROAD: the flow's own intermediate databases of both levels and
the flow's partition views in that clone were overwritten, and most stages
stopped on the database's schema revision. The final DEF, GDS and database
files of both levels, which the whole runs read, kept their dates and MD5
sums, and the reports of the whole runs were written before. That clone's
build is not used again; a new build starts from the committed files.
