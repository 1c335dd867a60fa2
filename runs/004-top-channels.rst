Top channels kept free of logic
===============================

``make top-check VIEW_STAGE=3_place FLOORPLAN_MAX_AREA=9.0`` on the partition
views of runs 002 and 003. The outline limit was raised on the command line
only, so that the top could be placed at all. The committed limit stayed at
7.0 mm2, and the floorplan check failed the die area in every run.

The channels between the partitions had soft placement blockages. Global
placement kept logic out of them. Repair, however, rebuilt a few gates inside
them, on nets that cross the die from the west strip to the east strip.

Hard blockages (commit ``2eddf37``) kept the channels empty. They also sent the
repair buffers of the crossing nets up to 2,036 um to the strips. An output
buffer of ``scan_out[6]`` ended at x = 368 um, more than 4 mm from its pin at
the east end. The top's WNS fell from -0.782 ns to -4.520 ns.

The committed fix (``2feecc8``) keeps the blockages soft, so that buffers may
still stand in a channel. After setup repair, ``place_repair.tcl`` moves every
gate found in a soft blockage 10 um past the blockage's west end, then
legalizes and repairs the design rules again. A first version also used the
east ends. Those meet the keep-outs of the free-list SRAMs, so legalizing put
two gates back into the channel.

==========================  ========  ===========  ===========  ==============
variant                     commit    WNS ns       TNS ns       channel_cells
==========================  ========  ===========  ===========  ==============
soft (run 001 RTL, 09:38)   \-        -1.282       -98.407      3 gates, FAIL
soft                        43e7bdd   -0.782       -15.020      6 gates, FAIL
hard                        2eddf37   -4.520       -1,924.827   0, pass
soft, moved to both ends    2eddf37   -2.438       -73.819      2 gates, FAIL
soft, moved west            bda1c34   -3.044       -1,357.768   0, pass
==========================  ========  ===========  ===========  ==============

The last row rests on the later RTL and on the top's power grid and fence
changes of ``8f3b165``, so the timing of the rows cannot be compared
directly. Moving a gate costs the path it sits on. In the run with moves at
both ends, WNS fell from -0.815 ns after setup repair to -2.438 ns after the
move. This cost was not repaired, because setup repair is not run again after
the move (it could rebuild gates in the channels once more).

The check was seen to fail on real bad inputs, the placed tops of ``43e7bdd``
and ``2eddf37``, before the fix::

  remap11182 (sg13g2_nor3_2) stands in a channel
  FAIL channel_cells: 6 cells other than buffers in the channels
  FAIL die_area: 8.312 mm2, at most 7.0 mm2
