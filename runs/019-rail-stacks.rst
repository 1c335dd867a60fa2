Rail stacks, the last track of global-route overflow, and sign-off at a796ce6
=============================================================================

Runs 014 to 017 left the partition's last global route one track over the
adjusted capacity, on a horizontal gcell edge at (727.2, 208.8) to (734.4,
216.0) um, capacity 24 and usage 25. The router ended with no violation, but
detailed routing started from an overfull route. This record covers the
cause, the fix, what the new partition views changed at the top, and the
whole sign-off run that followed.

Cause
-----

The partition's TopMetal1 stripes stand 18.9 um apart, VDD and VSS taking
turns, and each joined every rail of its net through a via stack. A stack
closes about two Metal3 and two Metal5 tracks where it stands, and a stripe's
net has a rail every 7.56 um, so nearly every gcell (7.2 um) of a stripe's
column held one. The overflowing gcell holds the stripe at 730.7 to 732.9 um.
Every horizontal wire of the partition crosses such a column every 18.9 um,
so the columns, not the cell area between them, set how many horizontal wires
a band of the core carries. The trials of run 016 took the stacks off whole
stripes; the columns that kept them were unchanged, and the overflow moved to
one of them.

Fix in the partition
--------------------

Each rail now keeps its stacks at every other stripe of its net, neighbouring
rails of the net taking turns, so that a column of stacks closes half as many
tracks and each rail is still fed from TopMetal1 every 75.6 um
(``flow/scripts/rail_stacks.tcl``, run just before global routing, so
placement and the clock tree are unchanged). A stack goes only from a stripe
that runs the core's height, and only where its rail segment keeps another
stack on such a stripe. Of 8,810 stacks, 4,439 stay.

The idea was judged first by a fresh global route of run 017's final netlist
in a session of its own, with the flow's layer adjustments:

====================  =================  ======================
fresh global route    every stack kept   every other stripe
====================  =================  ======================
overflow              3 tracks           0
Metal2 capacity       205,381            219,325
Metal3 capacity       264,225            265,123
Metal4 capacity       240,530            259,297
Metal5 capacity       398,345            416,206
====================  =================  ======================

The first build with the change stopped in the final report's supply check
(PSM-0069): a piece of VDD stripe between bank 0's two SRAMs, at 1,229.3 to
1,231.5 um and 313.1 to 438.7 um, had lost the one stack that joined it to a
full rail, since the first version looked only at rails. Stripes cut short
keep all their stacks now.

The same build showed that the last route's congestion report can list an
earlier route's markers when the last route stores none: the log said the
last route ended clean, but the report held one track from the route before
it, and the flow gate counted it. ``flow/scripts/after_global_route.tcl``
now removes those markers before the last route (``tools/log-excerpts.rst``).

With both changes the partition's route stage was run again from the clock
tree of run 017 in a clone. Its last global route ended with no gcell edge
over the adjusted capacity, the router with no violation, and sign-off's
timing and layout checks (``--only slack,electrical,clocks,grid,power,ir,
routing,antenna``) passed with setup +0.059 ns (was +0.015 ns) and IR drop
0.12% (was 0.06%).

What it changed at the top
--------------------------

The new partition views moved the top's placement and repair. With the
west strip's stacks still at its second pair of stripes (43.1 and 62.0 um
from the west edge), the top's last route left one vertical track over on
the gcell (57.6, 820.8) to (64.8, 828.0) um, which holds the kept VDD stripe
at 62.0 um, capacity 16 and usage 17. The kept pair was then moved, each
trial judged at global route from the same floorplan:

===========================  =========================  ========
kept pair of the west strip  stripes from the west edge overflow
===========================  =========================  ========
second (run 017)             43.1 and 62.0 um           1 track
fifth (kept)                 156.5 and 175.4 um         0
eighth                       269.9 and 288.8 um         2 tracks
===========================  =========================  ========

The eighth pair moved the overflow to its own columns (266.4 and 288.0 um),
which again points at the stack columns. The fifth pair lies in the middle
of the strip, away from the vertical wiring beside the west pins, and feeds
the rails from their middle (``ROUTE_STACK_KEPT = 4``).

Sign-off's ``slack`` then failed on that build at -0.088 ns, 4 endpoints,
from ``u_mbist_seq.mbist_fail[3]`` to ``u_part3/cfg_status[3]``, a path of
three nets of 1,050, 728 and 1,027 um driven by a size-1 flip-flop, a size-1
and a size-2 inverter, with slews of 1.0 to 1.3 ns. The flow's own timing
gave the build +0.190 ns, so sign-off read this path 0.28 ns slower than the
flow, more than the routed repair's setup margin of 0.2 ns. With the margin
at 0.3 ns the repair works on the path, and ``slack`` and ``electrical``
passed (setup +0.052 ns).

Whole run
---------

``make signoff`` on a clean clone of ``a796ce6`` beside the project's
checkout took 41 min of wall time, with the locked limits compared (``lock``
passed at both levels). Its ``--record`` wrote both levels' figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS icm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 7.2673e+06 (at most 7e+06)
   SIGNOFF OPEN icm_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

The flow gate passes at both levels: no gcell edge over the adjusted
capacity after the last global route, and no router violation.

=============================  ================  ================
partition                      run 017           run 019
=============================  ================  ================
global-route overflow          1 track           0
setup slack, slow              +0.015 ns         +0.059 ns
hold slack                     +0.103 ns         +0.107 ns
static IR drop                 0.06%             0.12%
power, workload                53.8 mW           53.8 mW
verdict                        PASS              PASS
=============================  ================  ================

=============================  ================  ================
top                            run 017           run 019
=============================  ================  ================
global-route overflow          0                 0
setup slack, slow              +0.081 ns         +0.052 ns
hold slack                     +0.119 ns         +0.149 ns
static IR drop                 0.81%             0.45%
power, workload                246.3 mW          246.2 mW
verdict                        OPEN (2 pending)  OPEN (2 pending)
=============================  ================  ================

The top's IR drop fell with its kept stacks in the middle of the west strip.
The own checks (``make own-checks``) all pass. Flat timing passes in every
mode at both corners, ports included (``runs/flat-timing.txt``): registers
+0.169 ns setup at slow and +0.101 ns hold at fast, ports +0.347 ns and
+0.121 ns. The worst port hold path was 0.026 ns in run 017. SRAM paths have
0.926 ns from a free-list SRAM's DOUT at the top and 3.806 ns into the SRAMs
at the least; the SRAM clock leads are 0.541 to 0.774 ns. ``make handoff``
and ``make handoff-docs`` rebuilt the views, the pin order (unchanged but
for its commit line) and the integration notes' tables. The partition's port
budgets are still missed at 6 of 8 figures, which ``make handoff-docs``
reports as failures of the budget table.

Still open
----------

The outline goal (7.27 mm2) and the top's mutant draw (25 of 30) stay open
with three attempts or more each, as listed in ``signoff/pending``. The
partition's overflow row is gone.
