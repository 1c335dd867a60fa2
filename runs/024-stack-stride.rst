Rail stacks at one stripe in four, a repeater limit in the top, and sign-off at 2a868b5
=======================================================================================

Run ``023-eco`` left the flow's last global route over the adjusted capacity
at both levels on the arbiter fix's RTL: 2 tracks on 2 gcell edges in the
partition and 1 track on 1 edge at the top, each with free tracks, while
detailed routing ended clean. This record covers the cause in each level, the
fix, a top-level timing miss that the fix's new partition views brought out,
and the whole sign-off run that followed.

Cause in the partition
----------------------

Both overflowing edges lie on a column of rail stacks (a via stack from a
Metal1 rail up to a TopMetal1 stripe):

===============================  ===========================  ==================================
edge (run ``023-eco``)           capacity and usage           stack on the edge
===============================  ===========================  ==================================
horizontal, x 1,864.8 um,        24 and 25 (Metal3 and        VSS stack at x 1,864.8 to 1,866.8
y 208.8 to 216.0 um              Metal5 together)             um, y 211.4 to 212.0 um
vertical, y 216.0 um,            19 and 15, one layer over    VDD stack at x 560.7 to 562.7 um,
x 554.4 to 561.6 um                                           y 215.2 to 215.8 um
===============================  ===========================  ==================================

A stack closes about two Metal3 and two Metal5 tracks on the row it joins
and about six Metal2 and six Metal4 tracks under its stripe. The horizontal
edge above kept 24 tracks; the other horizontal edges that the route's
earlier reports list (after 5 rounds and after the repairs) kept 27 to 29.
Run ``019-rail-stacks`` had
halved the stacks for the same reason (one stripe in two), and the arbiter
fix's small change of placement brought one track back. The partition's
first global route had already ended one track over (for its last ten
rounds), and the last route, run again after the repairs, ended with two.

Fix in the partition
--------------------

Each rail now keeps its stacks at one stripe of its net in four
(``ROUTE_RAIL_STACK_STRIDE = 4`` in ``flow/scripts/rail_stacks.tcl``),
neighbouring rails taking turns, so that each rail is still fed from
TopMetal1 every 151.2 um. The change acts just before global routing, so the
partition's placement and clock tree are unchanged. It was judged first at
global route, on the clock tree of run ``023-eco``:

=========================  =======================  =======================
partition global route     one stripe in two        one stripe in four
=========================  =======================  =======================
stacks kept                4,439 of 8,810           2,281 of 8,810
Metal2 capacity            219,483                  226,787
Metal3 capacity            265,120                  265,624
Metal4 capacity            259,451                  269,296
Metal5 capacity            416,226                  425,023
first route                1 track over, 20 rounds  clean after 9 rounds
last route                 2 tracks on 2 edges      none
=========================  =======================  =======================

The partition then routed with no violation, and sign-off's ``slack``,
``electrical`` and ``routing`` passed on its ECO. Its static IR drop rose from
0.10% to 0.16% on VDD (2.64 mV, 0.22%, on VSS), against the partition's share
of 1.5% (``power`` and ``ir`` run on their own on that build).

A top-level miss on the new views
---------------------------------

The partition's new layout changes its timing views a little (its mean
register clock arrival moved from 1.7498 to 1.7333 ns), and the top's
synthesis reads them: it gave 9,165 cells against 9,116. On that netlist the
top's last global route ended clean, but the top missed setup by 2.92 ns after
the flow and 2.97 ns after the ECO, and sign-off's ``slack`` failed
(recovery -1.894 ns, setup -1.985 ns, port setup -2.802 ns) with one slew over.
The worst path is the reset from ``u_reset_sync`` to the allocator's
registers in the east strip: after placement's repair, a ``buf_16`` at x 281
um drove the 3.5 mm crossing through a channel to a ``buf_1`` at x 3,798 um,
2.40 ns for that one stage, and the hold repair after global routing then put
six delay cells (3.7 ns) on the same net's trunk. The top's placement repair
had no limit on wire length, so a net from the west strip to the east strip
could cross with a driver at each end only.

Placement's repair in the top now puts a repeater on every wire longer than
1,500 um (``PLACE_MAX_WIRE_LENGTH`` in ``flow/scripts/place_repair.tcl``; the
partition has no such limit). One trial passed the limit on the make command
line, so that it reached the partition too: the partition was laid out anew
and the top then missed by 2.70 ns, with hold cells on an SRAM read path.
That trial changed both levels and settles nothing about the top alone. With
the limit in the top's configuration only, on the partition of the table
above:

======================================  ==================  ==================
top on the new partition views          no wire limit       1,500 um limit
======================================  ==================  ==================
setup after placement repair (flow)     +0.534 ns           +0.521 ns
setup after global route (flow)         -0.77 ns            0.00 (met)
setup after the flow                    -2.92 ns            0.00 (met)
ECO, slow corner setup and hold         -2.971, +0.229 ns   +0.508, +0.161 ns
ECO, fast corner hold                   +0.055 ns           +0.055 ns
last global route                       none over           none over
sign-off ``slack`` and ``electrical``   fail                pass (+0.461 ns,
                                                            hold +0.047 ns)
======================================  ==================  ==================

The limit was also tried on the partition of run ``023-eco`` (a clone of
``64294fa`` with ``ROUTE_RAIL_STACK_STRIDE = 2``, which rebuilt that
partition's DEF byte for byte). The top then met sign-off's ``slack`` and
``electrical`` (setup +0.296 ns, hold +0.046 ns), so the limit costs no
timing there, but its last global route ended one track over at (36.0,
1,195.2) um in the west strip, beside the west pins, as in run ``023-eco``.

The top's first global route still ends one track over the adjusted capacity
in the west strip (it did in run ``023-eco`` too). The strip's middle rows,
y 420 to 1,340 um, carry about 900 vertical wires against about 1,040 tracks
of adjusted capacity, so the last route ends clean with little room to spare.

A probe on the top's saved global-route stage, routed again on its own
(without timing, so not the flow's route), ended with no gcell edge over the
adjusted capacity for the tops on both partitions, run ``023-eco``'s and this
run's. With a region adjustment of 0.05
on Metal2 and Metal4 over the west strip added, the same route of this run's
top ended 204 edges over by 300 tracks, so a region adjustment cuts capacity on
top of the layer's own and cannot give the strip back any of its 10% reserve.
A lower reserve in the strip alone would need a lower layer adjustment and
cuts elsewhere. The attempt of run ``023-eco``, which set a region adjustment
of 0 on the overflowing gcells, therefore released no reserve; what changed
there came from routing again. Nothing of this probe was kept.

Whole run
---------

``make signoff`` on a clean clone of ``2a868b5`` beside the project's
checkout took 97 min of wall time, own checks included (a CI run shared the
machine for its first 45 minutes), with the locked limits compared (``lock`` passed at both
levels). Its ``--record`` wrote both levels' figures to ``runs/signoff.csv``.
All four final DEFs equal those of the trial builds above and of the CI run at
``2a868b5`` byte for byte.

.. code-block:: text

   SIGNOFF PASS icm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 7.2707e+06 (at most 7e+06)
   SIGNOFF OPEN icm_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

The flow gate passes at both levels with no gcell edge over the adjusted
capacity after the last global route and no router violation:

.. code-block:: text

   PASS router_drc: 0 markers left
   PASS overflow: 0 tracks over the adjusted capacity on 0 gcell edges

=============================  ================  ======================
partition                      run ``023-eco``   run ``024-stack-stride``
=============================  ================  ======================
last global route              2 tracks over     none
setup slack, slow              +0.089 ns         +0.099 ns
hold slack                     +0.118 ns         +0.119 ns
static IR drop                 0.10%             0.22%
power, workload                54.6 mW           54.8 mW
verdict                        PASS              PASS
=============================  ================  ======================

=============================  ================  ======================
top                            run ``023-eco``   run ``024-stack-stride``
=============================  ================  ======================
last global route              1 track over      none
synthesized cells              9,104             9,153
setup slack, slow              +0.494 ns         +0.461 ns
hold slack                     +0.125 ns         +0.047 ns
static IR drop                 0.70%             0.50%
power, workload                249.6 mW          249.9 mW
verdict                        OPEN (2 pending)  OPEN (2 pending)
=============================  ================  ======================

The bench's simulation time at the top was 44.1 s in this run (32.6 s in the
partition's copy) while the CI run shared the machine. Run alone afterwards on
the same build (``signoff run --only design,bench``) it took 36.7 s.

Own checks
----------

``make own-checks`` on the same build:

=======================  ==============================================================
check                    result
=======================  ==============================================================
flat timing              pass in every mode at both corners: registers setup +0.058 ns
                         (slow), hold +0.056 ns (fast); ports setup +0.472 ns (slow),
                         hold +0.027 ns (fast, ``rsp_valid[3]``)
SRAM slack               from DOUT 1.134 ns at the least, into the SRAMs 3.665 ns
SRAM clock lead          0.625 to 0.777 ns (the top's bank-0 free-list SRAM at 0.777)
BIST                     2,831 cycles, no failing bit
utilization and outline  pass (4,092.48 x 1,776.60 um as planned)
channels, scan chains    pass; scan shift through every chain passes
antenna                  no gate over its rule on the strict deck at either level
                         (780 s and 1,664 s)
=======================  ==============================================================

``make own-checks-damaged`` passed: each own check failed on its bad input.

The layout pictures in ``runs/pictures`` and ``doc/layout_top.png`` are this
build's.
