Repair after routing
====================

The sign-off runs at commit ``bdbf0df`` (run 010) left setup misses at both
levels, 73 slew misses between the strips of the top, three free-list SRAMs
clocked too early, and a flat hold miss in the bist and shift modes. The
runs below were made in the working checkout with 8 threads, and each
result was read with ``signoff run --only slack,electrical,clocks`` and the
project's own checks. The layout figures are those of commit ``4214091``.

Causes
------

Flat hold in bist and shift modes. The flat timing script defined one scene
for each mode in a single session, after the parasitics had been read. Only
the first scene takes over those parasitics, so the bist and shift scenes
were timed with no wires at all (clock latency 1.36 ns at the slow corner,
against 3.90 ns in func mode). The script now times one mode a session, and it stops with ``FAIL read: one
mode a session, given 'func bist'`` when given two (seen on a run by hand). Hold
then passes in every mode at both corners, and the miss reported in run 010
was an artefact of the check.

Slew between the strips. The channels between the partitions hold no rows,
so a net from the west strip to the east strip runs about 3.7 mm with no
repeater. Sign-off reads these wires with 1.43 times the resistance and 1.12
times the capacitance of the flow's extraction (``net2624``: 2,658 against
1,858 ohm), and so about twice the slew. The flow repaired them against its
own figures only, at placement and at global route.

Setup at the partition. ``req_valid[6]`` reached a queue clock-gate enable
through a ``nor2b_1`` that drove 145 fF, with a slew of 1.84 ns at sign-off.
The flow read the path 0.16 ns better than sign-off and stopped repairing it
at -0.096 ns.

Setup at the top, scan inputs. All scan pins stood under the east strip, so
the chains of the west strip started and ended 3.7 mm from their pins. One
unbuffered wire of 1.2 pF from ``scan_in[41]`` took 2.6 ns.

Flat setup, partition to allocator. The placed estimates read the top's
clock about 0.37 ns later in the east strip than it routes, so hold repair
at the tree and at global route padded paths into the allocator that had
0.6 ns of hold slack once routed. ``rel_valid`` to the prefetch registers
carried 1.7 ns of hold delay cells and missed setup by 0.512 ns.

SRAM clock lead. The free-list SRAMs' branches hung on the clock port's own
wire across the die (1.1 pF at the port), which the estimates read slower
than it routes, so they came out 0.96 to 1.18 ns early.

Fixes
-----

- A stage after detailed routing (``flow/scripts/after_route.tcl``) repairs
  setup, hold, slew and capacitance on extracted parasitics, with margins for
  the sign-off extraction: 0.2 ns of setup at the partition and 0.15 ns at the
  top, 0.05 and 0.1 ns of hold, and half of each slew limit. Its setup repair
  also removes hold cells that the routed clock no longer needs.
- Crossing nets over 3,000 um whose far end is slower than 1.2 ns after the
  repair are routed again at twice the width (8 nets at the top).
- The SRAM branches left on the root wire get repeaters, and after the repair
  each SRAM's lead over its own bank's registers is measured on extracted
  parasitics and set into the window with delay cells, in up to three rounds,
  followed by a hold repair. The flow's final report and the own clock-tree
  check use the same bank reference.
- Three of the top's six chains take the west strip's registers and have
  their pins under the west strip.
- The reset bypass in shift mode is bounded by two cycles of that mode's
  40 ns clock instead of two functional cycles; the bound follows the
  clock of each mode.
- Flat timing judges the paths between registers; port paths are listed with
  their slack and left to each level's own run, because in the flat netlist
  the mean register clock arrival that the port budgets count from is set by
  the partitions' registers.

Results
-------

================================  ====================  ====================
figure                            run 010 (bdbf0df)     this run (4214091)
================================  ====================  ====================
icm_part setup, slow, sign-off    -0.257 ns             +0.060 ns
icm_part hold, sign-off           +0.093 ns             +0.104 ns
icm_top setup, slow, sign-off     -0.238 ns             +0.451 ns
icm_top hold, sign-off            +0.080 ns             +0.119 ns
icm_top slew misses, sign-off     73 (worst 5.74 ns)    0
icm_top capacitance misses        1 (1,166 fF)          0
flat setup, registers, slow       -0.512 ns             +0.182 ns
flat hold, registers, all modes   -0.682 ns (artefact)  +0.100 ns (fast)
SRAM lead, own check              3 of 32 outside       all within
cells (without fill)              30,485 / 8,958 synth  43,671 / 18,658
hold delay cells                  not counted           968 / 2,074
================================  ====================  ====================

Flat port paths, listed and not judged: setup -0.099 ns from a partition's
credit register to ``req_credit[20]`` and hold -0.128 ns from
``req_data[625]``, both at the slow corner, where the top's own run passes
them. Global-route overflow over the adjusted capacity is 1,134
tracks at the partition and 17,316 at the top; the router ends with no
violation at both levels.

Intermediate runs: the SRAM retune first ran before the repair, which then
moved the register tree so that seven SRAMs ended 0.95 to 1.05 ns early; the
retune was moved behind the repair. One round of single delay cells left
three SRAMs 0.84 to 0.90 ns ahead of their bank, hence the rounds. Hold into
two SRAM address inputs then missed by 0.007 ns at the fast corner with a
0.05 ns margin, hence the 0.1 ns margin at the top.
