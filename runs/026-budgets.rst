Derived port budgets with the top's flow timed by them (not kept)
=================================================================

Run ``025-slew-limit`` found that the routed top spends too long at some
partition pins because its flow times the partitions by their real views,
whose room hides slow stages. These trials gave the partition a derived set
of port budgets (Implementation plan, Port budgets) and timed the top's flow,
from synthesis to its routed repair, by budget views of the partition
(``flow/scripts/budget_view.py``): the partition's sign-off view with every
port arc replaced by its group's budget, counted from the view's mean
register clock arrival. The top's ECO and sign-off still read the real views.
Each trial rebuilt both levels from a clean clone at 8 threads. None closed,
and the released layout stays that of run ``024-stack-stride``.

Budget sets
-----------

Figures are in ns from the mean clock arrival at the partition's registers;
the first set's maxima for ``req_credit`` and the BIST outputs, and both
sets' maxima for the test and release outputs, follow what the routed top of
run ``024-stack-stride`` spends there (``make budget-spend``).

==================================  ===================  ===================  =====================
ports                               run 024 (plan)       first set            second and third set
==================================  ===================  ===================  =====================
``req_valid``, ``req_data``         3.5, 0.1             3.7, -0.2            3.5, 0.0
``rst_n``, ``cfg_*``                3.5, 0.1             3.5, -0.2            3.5, 0.0
BIST inputs                         3.5, 0.1             3.2, -0.2            3.2 / 3.0, 0.0
``req_credit``                      3.0, 0.0             4.8, 0.0             4.8, 0.0
``mbist_drained``, ``mbist_done``   3.0, 0.0             4.5, 0.0             4.6, 0.0
``mbist_fail``                      3.0, 0.0             4.5, 0.0             3.5, 0.0
``rsp_ready``                       3.5, 0.1             3.3, -0.2            3.3, 0.0
``alloc_valid``, ``alloc_index``    3.5, 0.1             3.0, -0.2            3.0, 0.0
``rsp_valid``, ``rsp_data``         3.5, 0.0             3.0, 0.0             3.0, 0.0
``alloc_take``                      5.2, 0.0             4.7, 0.0             5.0, 0.0
``rel_valid``, ``rel_index``        3.5, 0.0             4.7, 0.0             4.2, 0.0
``scan_en``, ``scan_in``            3.5, 0.1             4.3, -0.2            4.3, 0.0
``scan_out``                        3.5, 0.0             4.9, 0.0             4.5, 0.0
==================================  ===================  ===================  =====================

Each entry is the maximum, then the minimum. The third trial is the second
with the BIST inputs at 3.0 and a keep-out on one row (below).

Results
-------

=========================================  ==================  ==================  ==================
figure                                     first set           second set          third set
=========================================  ==================  ==================  ==================
partition, worst setup after placement     -0.268 (+0.040 in   -0.235              not read
                                           run 024)
partition, hold buffers after the tree     1,826 (1,032)       not read            not read
and in the routing stages                  and 1,869 (316)
partition, setup after its ECO             -0.527 (-0.020)     -0.073              -0.221
partition, sign-off slack                  not run             setup -2e-05 at     not run
                                                               one endpoint, hold
                                                               +0.115
partition, last global route               not read            1 track over        1 track over
top, worst setup after placement           +0.417              +0.423              not read
(budget views)
top, routed repair (flow's extraction)     -1.45               +0.290, hold        not read
                                                               +0.047
top, setup after its ECO (real views)      -1.472              not reached         -3.331
budget figures held                        18 of 22            22 of 26 (1)        not read
=========================================  ==================  ==================  ==================

(1) On the routed stage with the flow's estimates and the reference of the
partition flow's views, not the hand-off measurement; the top's final report
stopped, so no ECO ran.

- First set. The minimum of -0.2 ns made the partition hold every input
  against an arrival 0.2 ns before its registers' clock, which it met with
  about 2,300 more hold buffers, and its setup fell to -0.527 ns after the
  ECO. The top met the budget views after placement, but its routed repair
  ended at -1.45 ns: the reset from the synchronizer reached the clock and
  configuration registers through about 30 buffers in a row (7.6 ns). Budget
  figures on its ECO: request pins 3.972 ns (against 3.7; 4.697 in run 024),
  ``rst_n`` 3.933 (3.5), BIST inputs 3.233 (3.2) and ``mbist_done`` 4.793
  (4.5) missed; the other 18 held, ``scan_out`` and ``rel_valid`` among them.
- Second set. Minima of 0.0 ns, which the partition already held on every
  input. The partition's sign-off slack missed by 2e-05 ns on one path
  (``mbist_hold`` to bank 0's ``context_address[6]``). The top routed with
  +0.290 ns, and its figures came down where run ``025-slew-limit`` had found
  slow stages (request pins 2.803 ns from 4.697, ``rel_valid`` 3.516 from
  4.551, ``scan_out`` 3.981 from 5.013), but its final report stopped on the
  ground connection of 16 cells: they stood in the first row east of the
  lowest free-list SRAM's keep-out, whose ground rail lies on the core's
  bottom edge, where the grid puts no via up to the TopMetal1 stripes, and the
  keep-out cuts it off from the rest of the rail. The layout of run
  ``024-stack-stride`` has no cell in that row.
- Third set. The BIST inputs at 3.0 ns and a keep-out on that row. The
  partition's ECO ended at -0.221 ns, and the top's at -3.331 ns: its reset
  trunk from the synchronizer now held delay cells from hold repair (0.98,
  0.62 and 0.64 ns), which the budget view's minimum on each partition's
  ``rst_n`` asked for, and every register on that trunk missed recovery.

What limits it
--------------

Every change of the partition's constraints lays both levels out anew, and
the partition, which closes with +0.099 ns at sign-off, and the top's reset
network each moved by up to 3 ns between trials. Timing the top by the
budgets does mend the slow stages at the partition pins, but it also asks for
a minimum arrival of the reset at each partition, which the top meets by
padding the one trunk that also resets its own registers. A next attempt
needs the partitions' reset on a branch of its own from the synchronizer, or a
reset minimum that the partition holds by itself, before the budgets can
close. The budget views are kept (``make part-budget-views``), and the budget
check stays open in ``signoff/pending`` with the figures of the released
layout.
