Partition clock branches at the top
===================================

Release 1.4 (run ``029-release``) lost the top's timing that release 1.3
met. The cause was the top's clock tree. Given the four partitions' clock
pins as sinks, the tree builder balanced them through the insertion delay of
the partition's view against the top's 2,764 registers. Its paths were 19 to
40 buffers deep, with latencies of 3.362 to 5.299 ns and 1.937 ns of skew
(the tool's lines are in ``tools/log-excerpts.rst``).
Hold repair and the SRAM branches were set against the tree's estimate of the
mean register arrival, 6.722 ns, which the routed tree had at 5.338 ns. Setup
repair after the tree started from 796 failing endpoints at -2.277 ns.

Fix
---

The partitions' clock pins now leave the tree before it is built, as the
SRAMs' already did, and the tree builder sees the top's registers alone.
Its paths are then 21 to 27 buffers deep, with latencies of 2.968 to
3.029 ns and 62 ps of skew.
Each partition then gets a ``buf_16`` beside its pin, behind one ``buf_16`` at
the clock port. The partitions' registers are set 0.4 ns ahead of the top's
at the tree's estimates. They came early here, so each branch took one or two
delay cells (``4_cts_partition_clock.rpt``). After routing, the routed stage
adds a delay cell ahead of a partition whose registers run more than
0.125 ns ahead of the top's, and ``u_part1`` took one. The top's registers
then ran at 2.949 ns against 3.237 ns at the tree's estimate. Setup repair
after the tree started from one failing endpoint (``u_part3/rst_n``,
-0.471 ns).

The new routes left one slew miss at sign-off. The BIST sequencer's
``allocator_free`` input came from the allocator over 6.1 mm, through the
channel above ``u_part2`` instead of the one below it, and read 3.131 ns of
slew against 2.507 ns. The net was already wide. The ECO now cuts a long net
that is still slow after widening with a ``buf_8`` where its longest straight
wire ends towards its loads, if a row stands there. Of the eight nets over
the ECO's 1.0 ns, only this one ended in a strip, and it was cut at
(292.5, 1336.4) um. The other seven end in channels and read under the limit
at sign-off.

The port budget check then found two new misses, both at ``u_part0``, whose
registers the routed stage had left 0.064 ns ahead of the top's: the
minimum budgets of its outputs, which count from the partition's mean, read
-0.017 ns (``rsp_data[0]``) and -0.044 ns (``scan_out[0]`` in shift mode)
against 0. The routed stage now gives a partition that runs 0.05 to
0.125 ns ahead a ``buf_1`` ahead of its clock pin. ``u_part0`` took one and
runs 0.096 ns behind, and on a rebuild of the same copy both figures pass
(+0.080 and +0.002 ns). Six of the 13 budget figures hold at all four
positions (five in release 1.4), and the seven that miss were listed already.
That rebuild's ECO ends at +0.321 ns of setup and +0.103 ns of hold in its
final report.

Result
------

On a copy of release 1.4's build (the partition's ECO and views unchanged),
from the top's clock tree onwards, at commit ``1d71211`` and the ECO's cut,
before the ``buf_1`` step:

=============================================  ===============  ===============
figure (top)                                   release 1.4      this change
=============================================  ===============  ===============
flow's final report, setup / hold (ns)         -2.329 / +0.099  +0.331 / +0.135
ECO's final report, setup / hold (ns)          -0.624 / +0.063  +0.459 / +0.104
sign-off setup / hold (ns)                     -0.403 / +0.102  +0.483 / +0.152
sign-off port skew, slow (ns)                  0.703            0.240
sign-off slew misses                           0                0 (1 before the cut)
flat timing, ports setup / hold (ns)           -0.043 / -0.070  +0.544 / +0.108
flat timing, registers setup / hold (ns)       +0.017 / +0.098  +0.156 / +0.098
SRAM slack from DOUT, least (ns)               0.367            0.878
SRAM branches early, ECO's report (ns)         0.021 to 0.785   0.517 to 0.746
top registers' skew, own check (ns)            1.112            0.387
top flow's last global route, tracks over      5                0
=============================================  ===============  ===============

Sign-off here ran the timing and layout groups only (``--only timing,layout``),
with every item passing but the two pending rows that the result closed.
DRC, LVS, the bench, the mutant draws and the rest were not run on this
build. Run ``031-release`` records the whole sign-off on a clean checkout.
