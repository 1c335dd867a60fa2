Routed-stage ECO on the sign-off extraction, and the arbiter fix back
=====================================================================

Run ``022-signoff`` left the top failing setup (-0.077 ns), hold (-0.007 ns)
and slew (20 pins), flat timing failing setup (-0.336 ns) and port hold
(-0.016 ns), and bank 0's context SRAM clocked 0.842 ns ahead of its bank,
all once sign-off and the own checks read the partition with the kit's via
resistance. Run ``021-arbiter-fix`` had held back the arbiter fix of
``longwalk``'s latency miss, because its rebuilt partition missed setup by
0.244 ns. Both have one cause: the flow repairs each level on the layout
tool's RC settings, whose vias carry a tenth of the kit's resistance, and
none of its repairs sees what sign-off sees.

Cause of the top's misses
-------------------------

The six failing endpoints of flat timing are the allocator paths, from a
partition's ``alloc_take`` register to its slice's free count at the top. In
the partition the output buffer of ``alloc_take[0]`` (a ``buf_4`` beside the
register, 1,080 um from the west edge) drives 2,872 um of wire to the pin at
the east edge with no repeater, 0.571 pF, and the top's first inverter behind
the pin arrives 1.9 ns after it. The partition met its east-side output budget
of 3.5 ns, but the slice's count at the top takes 3.4 ns of logic after the
pin plus its setup, and the routed top presents up to 5.061 ns there (the
budget table of run ``022-signoff``). The 20 slew misses are ``rsp_data[5]``
of each partition, another long output wire, and the hold misses are port
paths that the top's own repair left with its platform margins.

The ECO stage
-------------

``flow/scripts/eco.tcl`` (``make part-eco top-eco``) takes each level's
``6_final.odb``, restores the kit's via resistance, repairs on that
extraction and writes the result as the fill stage of the flow variant
``eco``, whose final report and GDS the flow then makes. Sign-off, the
hand-off, the equivalence check and the own checks take the ECO's results.
The flow's own layouts are unchanged; the top is still laid out from the
views of the partition's own flow.

- Partition: the allocator outputs are held to 5.2 ns
  (``flow/constraints/icm_part_allocator.sdc``, which the partition's mode
  constraints and sign-off's port entry now carry too), every output drives
  30 fF, an SRAM clock that leads its bank by more than 0.75 ns takes a delay
  cell ahead of its buffer, and setup is repaired to a margin of 0.1 ns with
  edges under 0.6 ns.
- Top: it reads the partition's sign-off views, written from the partition's
  ECO; setup is repaired to 0.5 ns with edges under 2.0 ns, port hold against
  the mean clock arrival of all registers with 0.15 ns in hand, and long
  crossing nets whose far end is slower than 1.0 ns are widened, in up to
  three rounds.

Trials
------

Each trial is the ECO on one build, judged by ``signoff run ... --only
slack,electrical`` and, where it passed, by the own flat timing and clock
checks. The first group is on a copy of run ``022-signoff``'s build (RTL of
``ca98c95``), the second on a full build of the arbiter fix's RTL.

========================================  ===============  ===============  ================================================
ECO settings                              partition        top              what bound
========================================  ===============  ===============  ================================================
RTL of ``ca98c95``: partition margin 0.1  +0.066 / +0.095  \-               ECO's own reading +0.099 ns
partition margin 0.2                      not signed off   \-               ECO ended at -0.065 ns
top margin 0.1                            \-               +0.044 / +0.095  BIST path, size-1 drivers of 160 fF, 2.3 ns edge
top margin 0.3                            \-               +0.064           same path
top margin 0.5                            \-               +0.301 / +0.094  no slew over; flat timing and clocks pass
fix RTL: partition margin 0.1             -0.082           \-               clock-gate enable, ``a21o_1`` on 207 fF
partition margin 0.3                      -0.242           \-               ECO ended at -0.090 ns
partition margin 0.1, edges under 1.0 ns  -0.022           \-               clock-gate enable, ``buf_1`` on 95 fF
partition margin 0.1, edges under 0.6 ns  +0.089 / +0.118  \-               2,809 edges repaired; passes
top margin 0.5                            \-               +0.477 / +0.124  one slew over, 2.625 ns, 3.7 mm crossing net
top margin 0.5, edges under 0.6 ns        \-               not signed off   10,772 edges, 8.5 min, 42 left over
top margin 0.5, edges under 2.0 ns        \-               +0.493           same net; the ECO read 1.634 ns there
and one round of widening above 1.2 ns    \-               slew fails       two other crossing nets at 2.55 ns
and up to three rounds above 1.0 ns       \-               +0.494 / +0.125  8 nets widened in 2 rounds; all pass
========================================  ===============  ===============  ================================================

Figures are sign-off's setup / hold slack in ns at the slow and fast
corners. Sign-off's slow corner reads every wire with 12% more capacitance
than the extraction, which costs a slow edge the most, and it read the far end
of a 3.7 mm crossing net at 1.6 times the ECO's slew; the slew limits and the
widening follow from that. A higher setup margin did not help the partition,
whose repair then ended further from its target.

Whole run
---------

``make signoff`` on a clean clone of ``9fe4c7d`` beside the project's
checkout, so that the lock item compared the locked limits: both flows, both
ECOs, the partition's sign-off views, the whole sign-off of the partition and
then of the top with ``--record``, and the own checks.

.. code-block:: text

   SIGNOFF PASS icm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1139 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 7.2707e+06 (at most 7e+06)
   SIGNOFF OPEN icm_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

The partition passes as in run ``022-signoff``. The top passes slack,
electrical, DRC on the merged GDS, LVS and every other check, and stays open
on the outline and the mutant draw, both listed in ``signoff/pending`` with
their attempts. The five survivors of the top's draw are the same as on the
RTL of ``ca98c95``.

========================  ===================  ==================
figure                    run 022              run 023
========================  ===================  ==================
partition setup, slow     +0.059 ns            +0.089 ns
partition hold, fast      +0.107 ns            +0.118 ns
top setup, slow           -0.077 ns            +0.494 ns
top hold, fast            -0.007 ns            +0.125 ns
top slew                  20 pins over         met
partition cells           29,861               29,753
top die                   4,090.56 x 1,776.60  4,092.48 x 1,776.60
IR drop, partition / top  0.12% / 0.45%        0.10% / 0.70%
power, workload           53.8 / 246.2 mW      54.6 / 249.6 mW
top draw                  25 of 30, 18 of 20   25 of 30, 18 of 20
partition draw            28 of 30, 19 of 20   28 of 30, 19 of 20
========================  ===================  ==================

The partition's ECO repaired 2,809 edges over 0.6 ns and added no SRAM clock
delay cell, since the leads were 0.668 to 0.734 ns on this RTL's layout (on
the RTL of ``ca98c95`` two SRAMs took one each); the top's ECO repaired 9 edges over 2.0 ns and widened 8
crossing nets in 2 rounds. Both ECOs' detailed routes end with no violation.

Own checks
----------

``make own-checks`` on the same build, with both levels extracted at the
kit's via resistance.

==========================  ========================  ========================
own check                   run 022                   run 023
==========================  ========================  ========================
flat timing, registers      -0.336 / +0.038 ns        +0.066 / +0.100 ns
(setup slow / hold fast)
flat timing, ports          +0.181 / -0.016 ns        +0.606 / +0.126 ns
SRAM paths, from DOUT       0.931 ns                  0.925 ns
into the SRAMs              3.770 ns                  3.460 ns
SRAM clock lead             0.549 to 0.842 ns         0.642 to 0.799 ns
BIST on routed netlists     2,831 cycles              2,831 cycles
channels, chains,           pass                      pass
scan shift
utilization                 pass                      see below
antennas, strict deck       none over a rule          none over a rule
==========================  ========================  ========================

The utilization check failed on the outline: it compares each die with the
plan's floorplan table, which still gave the widths of the RTL of
``ca98c95`` (3,496.32 and 4,090.56 um). The plan now gives this RTL's
(3,498.24 and 4,092.48 um), and ``make own-utilization`` on the same build
then passed:

.. code-block:: text

   PASS outline: die 3498.24 x 438.48 um (1.534 mm2), planned 3498.24 x 438.48 um
   PASS outline: die 4092.48 x 1776.60 um (7.271 mm2), planned 4092.48 x 1776.60 um

``make own-checks-damaged`` passes: each own check fails on its bad input.
``make handoff`` rebuilt the hand-off views, and ``make pin-order
integration-tables`` rewrote the pin order, whose top pins moved east by the
1.92 um that the die grew, and the integration tables. The tables report the
plan's port budgets missed at some positions, as before, and the allocator
outputs' budget of 5.2 ns held with 0.680 ns to spare (``u_part2/alloc_take[1]``
at 4.520 ns). ``make own-flat-timing-record`` wrote ``runs/flat-timing.txt``.
The layout pictures in ``runs/pictures`` and ``doc/layout_top.png`` are this
build's ECO results.

Global-route overflow on the fix's RTL
--------------------------------------

The flow's last global route, run again after the repairs in
``flow/scripts/after_global_route.tcl``, left 2 tracks over the adjusted
capacity on 2 gcell edges in the partition (a horizontal edge in bank 0's
band near x 1,858 um and a vertical one near x 554 um) and 1 track on 1
vertical edge at the top's west edge near y 1,195 um, each with free tracks.
The top's first global route had ended with none. Detailed routing ends with
no violation at both levels, and sign-off's DRC passes. On the RTL of
``ca98c95`` both levels routed with none (run ``019-rail-stacks``), so the
fix's small change of placement brought it back.

One attempt was made on a copy of this build: where the last route ends over
the adjusted capacity on ten gcell edges or fewer, the reserve of every layer
was set to 0 on those gcells and their neighbours
(``set_global_routing_region_adjustment``) and the route run again, up to
three rounds. The partition's route then ended clean in one round, but the
top's grew from 1 track to 6 and then 86, so the change was not kept. A
probe that released only the congested direction grew both levels' overflow
with each round, though it released one gcell a round where it should have
released all, so it settles nothing. Both rows are listed in
``signoff/pending``.

CI
--

The first CI run (``.ci/run`` with an empty HOME, at ``9fe4c7d``) failed at
the flow gate on the two global-route overflows above, which were not yet
listed. A second, at ``1e3040d``, was stopped, because its committed pin
order was still that of the narrower die. With the rows listed and the pin
order written from this build, CI passed at ``31361b1`` in 1,996 s. Its
ECO's final DEFs equal this run's byte for byte (partition ``f9e93424...``,
top ``cd38b01c...``), and its flow gate reports:

.. code-block:: text

   OPEN overflow: 2 tracks over the adjusted capacity on 2 gcell edges, listed in signoff/pending as flow_icm_part_overflow
   OPEN overflow: 1 tracks over the adjusted capacity on 1 gcell edges, listed in signoff/pending as flow_icm_top_overflow

Not run
-------

Release verdicts were not run, because no release is cut from this build.
