Partition SRAM rows, staggered against centred
==============================================

``make part-route`` at commit ``bda1c34``, once as committed (staggered rows,
``MACRO_ROW_OFFSET = 0.2``) and once with ``MACRO_ROW_OFFSET=0`` on the command
line (centred rows, as in runs 002 and 003). This RTL synthesizes to 36,784
cells and 7,719 flip-flops, and the outline is 3,958.56 x 438.48 um.

Run 003 had failed global route in the band between the two centred SRAM
rows. Offsetting bank 0's row to the west and bank 1's to the east leaves every
stretch of the core with one row only. On this RTL both floorplans route, so
the change of RTL, not the stagger, is what let the route finish. The centred
rows place and route better, so they were restored (commit ``eedfa54``).

=======================================  ==============  ==============
item                                     staggered       centred
=======================================  ==============  ==============
placed WNS, TNS                          -3.769, -4,675  -3.625, -4,195
global route WNS, TNS                    -3.610, -6,554  -3.435, -4,913
global route hold WNS                    0.029           0.027
first-pass over-demand (total)           12,106          12,368
detailed route violations                0               0
=======================================  ==============  ==============

Over-demand is the total congestion column of the first global route pass.
Incremental rerouting after repair reduced it, but the router gives no final
total, so the overflow stays unchecked. The router's own violation count is
the only DRC figure. The sign-off DRC was not run.

With staggered rows the worst path (``u_arbiter.nominee[2]`` to
``u_link_wq.entry_word[1][29]``) had 44 repeaters (4.54 ns) against 36 in
run 002, because bank 1's arbiter and link write queue ended up further apart.
