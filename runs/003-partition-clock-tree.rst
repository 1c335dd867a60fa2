Partition clock tree and first global route
===========================================

``make part-cts`` at commit ``43e7bdd`` with the configuration as committed
then, and again at ``2eddf37`` (same RTL) without ``CTS_BUF_DISTANCE``.
``make part-route`` followed on the second tree.

With ``CTS_BUF_DISTANCE = 100`` the tree builder put a buffer every 151 um
(it raised the 100 um itself). Across a core 3.9 mm wide that made the tree 38
levels deep. The latency of 2.6 to 2.7 ns, with 5% derating on each side, gave
hold misses on every short path. Without the setting the builder picks its own
spacing, as on other IHP blocks, and the tree has 11 levels.

=================================  ====================  ====================
item                               buffer distance 100   builder's own
=================================  ====================  ====================
clock buffers                      2,945                 1,740
tree levels                        38                    11
register latency                   2.58 to 2.74 ns       2.03 to 2.14 ns
setup WNS, TNS                     -3.692 ns, -4,883 ns  -3.482 ns, -4,182 ns
hold WNS, TNS (stage report)       -2.437 ns, -11,637 ns -1.860 ns, -5,025 ns
SRAM clock early by                0.65 to 0.80 ns       0.65 to 0.73 ns
=================================  ====================  ====================

Every SRAM branch stays within its window of 0.4 to 0.8 ns early.

The worst hold paths of the stage report start at input ports. For example,
``req_data[545]`` arrives at 0.10 ns against a register clock of about 2 ns.
In that report the port budgets show no clock reference pin, although
``cts_post.tcl`` reads the constraints again once the tree is built. So the
port hold figures may not be the ones the budgets mean. ``make part-report
REPORT_STAGE=4_cts`` is the check for this, and it has not been run.

Global route on the centred SRAM rows of this RTL stopped::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal3          303825        183792           60.49%             7 /  0 / 5631
  Metal5          315427        227158           72.02%             6 /  0 / 8132
  Total          1120111        603941           53.92%            13 / 11 / 14579
  [ERROR GRT-0116] Global routing finished with congestion.

The crowding lay in the band between the north and south SRAM rows
(x 1,354 to 2,470 um, y 108 to 324 um), where about 1,680 nets must cross
about 1,240 horizontal tracks. The database of the failed route was saved, and
its DEF was written for inspection. Detailed routing was not run on it.
