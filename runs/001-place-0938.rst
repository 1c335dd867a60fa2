Placement of both levels on the first RTL
=========================================

Both levels were synthesized, floorplanned and placed with ``make part-place``
and ``make top-place`` at commit ``4982bd2``, in which the partition held a
stand-in for the bank, so its figures are not those of the design (the
partition row of this run is ``place-stub`` in the run table). The figures are
kept because every later run is compared with them.

=============================  ==========================  ==========================
item                           partition                   top
=============================  ==========================  ==========================
synthesized cells, flip-flops  16,405 and 6,221            8,928 and 2,843
outline                        2,925.12 x 438.48 um        3,595.20 x 1,810.62 um
area                           1.283 mm2                   6.510 mm2
placed instances               22,231                      14,900
placed utilization             65.1%                       86.6% (macros included)
setup WNS, TNS (slow)          -0.912 ns, -1.823 ns        -1.282 ns, -98.407 ns
hold WNS, TNS                  -0.654 ns, -54.989 ns       -0.371 ns, -38.939 ns
=============================  ==========================  ==========================

The partition's worst path was a feed-through from ``alloc_valid`` to
``alloc_take`` in the RTL of that time, which both port budgets of 3.5 ns could
never fit. The current RTL registers ``alloc_take``, so this path is gone.

The top's worst paths were partition pins to die pins (``u_part0`` to
``scan_out[0]``, -1.282 ns) and the egress registers to ``rsp_data``, both
long wires across the east strip.

The floorplan check of the top failed one item::

  _1954_ (sg13g2_o21ai_1) stands in a channel
  remap9901 (sg13g2_nand2_1) stands in a channel
  remap9907 (sg13g2_and2_2) stands in a channel
  FAIL channel_cells: 3 cells other than buffers in the channels
  29 passed, 1 failed

Not run: clock tree, routing and the mode reports.
