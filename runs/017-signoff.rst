Sign-off at 7cd1eb4
===================

Run 016 routed the top with no global-route overflow, but its whole sign-off
run failed on two checks beside the open outline and mutant draw. Setup
missed by 0.023 ns on two endpoints, from ``u_part0/mbist_done`` through a
size-2 repair buffer driving 178 fF to ``u_mbist_seq.mbist_fail[23]`` and
``[12]``. Two pins were 2% over their 300 fF limit, both on size-1 buffers
that drive wires of about 1,400 um along the east strip, where the SRAMs
leave no row for a repeater.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer2644/X 306.8 fF (at most 300)
   FAIL  slack        67 of 69 items passed

Cause and fix
-------------

The routed repair of the top kept 0.15 ns of setup and 30% of capacitance in
hand against the flow's own extraction. Sign-off reads long wires with 1.43
times the resistance and 1.12 times the capacitance, and on the route of run
016 both margins proved too small. The top's margins are now 0.2 ns and 40%.
With them one pin still read 300.2 fF, again a size-1 buffer on a wire of
about 1,400 um, so after the repair a size-1 buffer or inverter that drives a
routed net longer than 1,200 um takes size 2, and the repair runs again
(``ROUTED_STRONG_LENGTH`` in ``flow/scripts/after_route.tcl``, top only). Ten
drivers were sized up.

Both changes act after detailed routing, so the route stage was run again
from the clock tree of run 016 in a worktree, and sign-off's ``slack`` and
``electrical`` checks were run on its final database after each change. With
both changes in, both checks passed (setup +0.081 ns), and the clean clone
below gave the same final DEF of the top, byte for byte.

Whole run
---------

``make signoff`` on a clean clone of ``7cd1eb4`` beside the project's
checkout took 44 min of wall time, with the locked limits compared. The
partition's final DEF is the same as in runs 014 and 016. The run's ``--record``
wrote both levels' figures to ``runs/signoff.csv``, in place of the failing
figures of run 016.

.. code-block:: text

   SIGNOFF PASS icm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN icm_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

=============================  ================  ================
top                            run 016           run 017
=============================  ================  ================
setup slack, slow              -0.023 ns         +0.081 ns
hold slack                     +0.129 ns         +0.119 ns
pins over capacitance limit    2 (306.8 fF)      0
global-route overflow          0                 0
router violations              0                 0
static IR drop                 0.74%             0.81%
power, workload                246.3 mW          246.3 mW
verdict                        FAIL              OPEN
=============================  ================  ================

The partition has setup +0.015 ns and hold +0.103 ns, as before. The top's
static IR drop was 0.11% in run 014. Its worst point lies in the west strip
about 230 um from the one pair of TopMetal1 stripes whose via stacks the
strip's rails keep since run 016. It is within the 1.5% limit.

The own checks (``make own-checks``) all pass. Flat timing passes in every
mode at both corners, ports included (``runs/flat-timing.txt``). The worst
port hold path is 0.026 ns at the fast corner, from
``u_alloc.bist_fail[6]`` to ``scan_out[45]``, against 0.068 ns in run 014.
The SRAM clock leads at the top are 0.544 to 0.739 ns, inside the 0.4 to
0.8 ns window. ``make handoff`` and ``make handoff-docs`` rebuilt the views,
the pin order (unchanged but for its commit line) and the integration notes'
tables from this build. The partition's port budgets are still missed at
some positions, at 6 of 8 figures as before, which ``make handoff-docs``
reports as failures of the budget table.

Still open
----------

The outline goal (7.27 mm2) and the top's mutant draw (25 of 30) are open
with three attempts each, and the partition's one track of global-route
overflow stays, as listed in ``signoff/pending``.
