Partition placement after the bank rewrite
==========================================

``make part-place`` at commit ``43e7bdd``, followed by ``make part-views
VIEW_STAGE=3_place`` and ``make top-place VIEW_STAGE=3_place``.

Run 001 placed a stand-in for the bank. With the real bank, which has its own
arbiter, link write queue and timer wheel, synthesis gives 36,149 cells and
7,667 flip-flops against 16,405 and 6,221. Flip-flops by module, from the
placed DEFs:

=========================  =======  =======
module (both banks)        run 001  run 002
=========================  =======  =======
bank, own registers        3,332    1,328
``u_wheel``                \-       2,652
``u_link_wq``              \-       700
``u_arbiter``              \-       156
SRAM wrappers and BIST     304      304
request queues             1,720    1,660
response merge             857      857
=========================  =======  =======

The cell area with scan flip-flops rose from 509,781 to 780,771 um2, so at the
62% starting utilization the outline widens from 2,925.12 um to 3,921.60 um
(1.720 mm2). The top floorplan then stops::

  floorplan: die 4590.72 x 1810.62 um, 8.312 mm2, 88.3% utilization
  [ERROR FLW-0912] die of 8.312 mm2 is over 7.0 mm2

The 7 mm2 outline of the requirements cannot hold four such partitions at 62%.
This is an RTL size matter, not one of the flow.

Placed partition, slow corner::

  worst slack max -3.267
  tns max -4230.404
  worst slack min -0.708
  tns min -120.515

The worst path runs from ``g_bank[1].u_bank.u_arbiter.nominee[0]`` to
``g_bank[1].u_bank.u_link_wq.entry_word[2][12]``: 74 cells, of which 38 are
logic (5.40 ns) and 36 are repeaters on long wires (3.96 ns), against 6.467 ns
after the clock uncertainty. The second start point is
``g_queue[0].u_queue.g_bank[1].g_entry[0].data[79]``, with 41 to 45 logic
cells. Synthesis already reported the arbiter-to-link-write-queue path as the
latest one and missed the clock by 1.04 ns by its own estimate. The logic alone
uses the whole period, so the path needs another register stage in the RTL.
No constraint or flow setting can fix it.

The SRAM read paths meet their target with 0.714 ns of slack.

Not run here: clock tree and routing (see run 003).
