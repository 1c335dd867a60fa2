Update rate, ticks under back-pressure and SRAMs in shift
=========================================================

The RTL of release 1.3 broke four rules of the specification, and CI did not
judge the layouts that are delivered. The RTL changes are in commits
``a0dc6d5`` and ``3941ce9``, the testbench runs in ``d89f913``, and the checks
in ``7eac6d6``. Both levels were laid out anew on the new RTL, and the flow
needed three changes to close them again. This record gives the causes, the
trials and the figures before the whole sign-off, which run ``029-release``
records.

RTL
---

=======================================  ==================  ==================
bench figure                             release 1.3         this RTL
=======================================  ==================  ==================
stall: last stalled tag after release    ticks 6 to 8 fire   64 cycles
                                         7 ticks late
headrun: COMPLETEs a bank in 300 cycles  75                  150
lifo: updates in 1,000 cycles, block     3,946 to 3,956      3,987
lifo: worst bank                         490 to 491          496
newcomplete: updates, completion burst   3,994, 2,702        3,999, 2,769
partition cells at synthesis             29,916              31,471
=======================================  ==================  ==================

The figures of this RTL are those of the sign-off bench in run
``029-release``; those of release 1.3 come from the same runs on its RTL.

- The wheel counted pending ticks in two bits and lost a tick that found the
  count at 3, while a walk cannot step with the response FIFO full. The count
  is ten bits and stops at 1,023, the longest timeout.
- A COMPLETE of the successor that a head removal one window ahead promotes
  waited a window (hazard rule 3), and only the nominee may unlink. It now
  issues at once on the link word that the removal reads, with its own read
  sent on to the next tag in its first cycle.
- The link SRAM was busy in 5,667 of 5,759 cycles of a bank in the LIFO mix.
  A push to a word with a write waiting in the queue now merges into it. The
  queue's age order was signed, which ranked entries 4 to 7 older than 0 to 3,
  and is unsigned now.
- The banks' SRAM enables and BIST controller state are scan flip-flops, so
  the context and link SRAMs were accessed in every shift cycle. Both enables
  are gated by ``scan_en``.

Runs of completions of tags in the middle of their lists still go at two
updates in three windows, because a single-port link SRAM serves two accesses
in a window and such a removal needs three. The completion burst of the
newcomplete run reads 2,769 against the top's goal of 3,960, which stays open
(``signoff/pending``).

Layout
------

The partition's first layout on the new RTL missed setup by 0.547 ns after
the ECO. Every failing path started at ``rst_n``: setup repair after placement
had buffered the port's 1,153 reset registers as a chain of up to 27
``buf_16`` from the pin.

.. code-block:: text

   rst_n (in)                  3.540
   input7229/X                 3.675
   load_slew18593/X            3.793
   rebuffer11719/X             3.913
   ... 24 more buf_16 ...
   fanout18552/X               6.679
   link_wen/RESET_B            6.680   slack -0.422 at placement

``flow/scripts/reset_tree.tcl`` now builds that net's tree by location before
design repair and keeps repairs off it until the placement is legal. A trial
that left the tree's upper levels to design repair got its slew buffers
(``buf_1`` and ``buf_2``, -2.446 ns at placement), and one that left them to
setup repair got a chain again (-0.588 ns), so the whole tree below the trunk
buffer stays fixed, and groups of more than 64 registers are halved to keep
each level's wires short.

The top's final report stopped on two builds (PSM-0069, 18 to 20 cells): the
bottom rail segment east of the lowest free-list SRAM's keep-out was fed only
through a TopMetal1 stub under the keep-out, which has no via to TopMetal2,
and the stack removal before routing took the stub's other stack off. Stacks
under such a stub now stay (``strip_stacks.tcl``); on both saved clock-tree
databases the supply nets then check connected, and the previous script fails
the same check.

The top then missed setup by 2.0 to 2.4 ns at its south outputs
(``mbist_fail``, ``mbist_done``). Hold repair had put up to eight delay cells
on each, against port delays that count from the mean register arrival, which
the tree's estimates put at 6.722 ns and the routed tree at 5.234 ns. On the
routed database the same path had 1.9 ns of hold to spare. Hold repair at the
clock tree now leaves the output ports to the routed stages, and the ECO takes
a delay cell off a path that misses setup wherever hold keeps more than 0.4 ns
without it (188 cells). The ECO's setup repair had also stopped on its price
of area with 110% of the cells' area free, so it may now spend 20% of area for
1% of the period.

=========================================  ========  ========  ===========
trial (top ECO, flow's final report)       setup     hold      note
=========================================  ========  ========  ===========
first layout                               -2.086    -0.051
hold repair of outputs after the tree      -2.362    -0.102
delay cells taken off                      -0.652    +0.067
=========================================  ========  ========  ===========

Not run here: the whole sign-off, flat timing, the own checks and CI, which
run ``029-release`` records.
