Testbench on the RTL
====================

``signoff run signoff/icm_top.toml --only bench`` at commit ``43e7bdd``
(Verilator, seed 1, all runs at 6.667 ns).

===========  =========  ==========  ========  ==============================
run          cycles     CPU time    result    figures
===========  =========  ==========  ========  ==============================
workload     7,844      0.67 s      pass      updates_per_kcycle 4,000
newcomplete  7,173      0.59 s      fail      updates_per_kcycle 3,810,
                                              burst 2,700
latency      3,605      0.19 s      pass      latency_cycles 9
bist         86,018     4.60 s      pass      mbist_cycles 2,828 and 2,829
ordering     46,668     2.22 s      pass
wheel        49,883     2.16 s      pass
timer        137,919    5.99 s      pass
limits       12,238     0.93 s      pass
reset        4,530      0.53 s      pass      credits back 259 cycles after
                                              release
===========  =========  ==========  ========  ==============================

The nine runs take 18 s of CPU time together, within the 40 s that the
sign-off command allows.

Before this run, ``bist`` failed at commit ``719e36e`` on five of the eight
banks: the BIST start packet was answered before the run, with a status word
that showed the run busy. The top raises ``mbist_hold`` two edges after its
station sees the packet, and a bank whose issue cycle fell in between took the
packet from its queue. The partition now holds its banks from the queue write
of a BIST start packet until the top's hold has risen and fallen, and the run
passes.

``newcomplete`` still fails. With NEW and COMPLETE alone each bank needs
four link SRAM accesses for a NEW and a COMPLETE in two windows, so a slot
that a NEW leaves idle while the link write queue is empty is lost. The
arbiter does not yet choose between heads by write-queue fill, which the
second design review asks for. The miss is listed in ``signoff/pending``, and
coverage and mutants cannot be judged until it passes, because both need every
run to pass without a mutant.
