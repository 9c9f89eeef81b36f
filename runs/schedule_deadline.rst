Schedule search: cancellation jobs by deadline
==============================================

The slot grid (``runs/schedule_search.rst``) met the latency limit only when
it was counted from the edge that accepted the last beat, and it held that
beat for up to 411 cycles to fit its grid. Counted from the first offer of the
last bin, the same search now gives the figures below for the grid, which
reproduce the review finding S1:

.. code-block:: text

   rule slot  LEAD 540  READY 555  D 1095  C2 start to last symbol 1059 ... window 100
     periodic 2618              128    5202   4180 ...
     idle, one pair            1024    4690   4179 ...
     worst latency 5202 of 4600 (spine, one late pair: pair 3 ...)
     result: FAIL latency, periodic 2048: pair held, ...

Rule
----

The grid was replaced by a rule that keeps a single plan of the inverse
transform, in start order, and never holds a beat:

- A pass-0 job (P0S of the oldest complete pair, else P0W of the oldest pair
  with its P0S placed) is decided 32 cycles before it starts, at the end of
  the plan or, with the transform idle, at once.
- A cancellation job (C1 and C2 of each pair, in pair order) is committed
  LEAD (540) cycles ahead, when its forward job starts. It is offered the
  slot at the end of the plan, or any cycle once the transform is idle, as
  soon as its decisions are written (D after the job it depends on).
- It is put off while a pass-0 job is ready or the P0S of a pair now arriving
  would overlap it, provided that its latest start still follows that job
  with 40 cycles to spare. The latest start of C2 is 4,600 - 1,059 - 100
  cycles after the pair's last beat, and that of C1 is D earlier.
- A pass-0 job is not started where it would push a cancellation job past
  its latest start.

The first draft of the rule in the search failed in three ways, each found
in the search and fixed at its cause: the pair between its last beat and
its P0S decision did not count as arriving (a C2 took its slot and it waited
1,054 cycles); a cancellation job that was put off in the idle transform was
offered every later cycle and so committed at its deadline across the
arriving P0S; and a P0W that was always put behind urgent cancellation jobs
left a 71-cycle gap each pair, which ran the ring full at 2,048 cycles a
pair (2,128 cycles a pair over 80 pairs after one pair 355 cycles late).

Results
-------

``python3 model/schedule.py`` (RTL depths: LEAD 540, READY 555, D 1,095,
1,059 cycles from C2 start to the last symbol, 300 draws, seed 1):

.. code-block:: text

     family                    runs   worst  least   cycles/pair  wait ...   bufw  paced     boundary
     periodic 2048              128    4165   3724        2048.0     0 ...      0      0            -
     periodic 2100              128    4217   3724             -     0 ...      0      0            -
     periodic 2300              128    4417   3283             -     0 ...      0      0            -
     periodic 2470              128    4075   3283             -     0 ...      0      0            -
     periodic 2618              128    4223   3283             -     0 ...      0      0            -
     periodic 3000              128    3283   3283             -     0 ...      0      0            -
     periodic 5000              128    3283   3283             -     0 ...      0      0            -
     sustained 2048, 64 pairs     1    4165   3724        2048.0     0 ...      0      0            -
     idle, one pair            1024    3283   3283             -     0 ...      0      0            -
     spine, one late pair      4080    4460   3283             -  1427 ...      0   4947            -
     spine, late and on        4080    4223   3283             -     0 ...      0      0            -
     spine, delay up to 2000    150    4458   3283             -  1416 ...      0   1011            -
     burst                      342    4165   3724        2048.0  1536 ...      0   5466            -
     long, mostly full           30    4458   3283             -     0 ...      0      0            -
     packets at 2618             35    4453   3283             -  1536 ...      0    269   2226..2667
     boundary cost 2226 to 2690 cycles, so packets of at least 5 pairs a slice keep up with the spine
     worst latency 4460 of 4600 (spine, one late pair: pair 6 late by 275, pair 6)
     result: goals met

Latency counts from the first offer of the last bin, or, for a pair that
pacing holds, from the edge that pacing allows. No periodic source from
2,048 to 5,000 cycles a pair was held at any of 128 phases to the reset
release, an idle slice took a pair at once at every phase, and the ring never
filled outside the burst and packet families. The only pairs held are paced
ones, which come less than 2,048 cycles after a late pair or in a burst. The
soft outputs left in pair order in every run, the forward transform never
held two jobs, and no decision frame was read before it was written or
overwritten before it was read. P0W may now run after its pair's C2, which
the buffer ring allows, since a buffer is freed once both have read it.

A packet boundary costs 2,226 to 2,690 cycles of a slice's time (the slot
grid: 3,488 to 4,079), so packets of five pairs a slice (40 block pairs)
carry the spine's rate again.

Margins
-------

.. list-table::
   :header-rows: 1

   * - command
     - worst
     - exit
   * - ``python3 model/schedule.py``
     - 4,460
     - 0
   * - ``--draws 1000 --seed 7``
     - 4,460
     - 0
   * - ``--ready 585 --output 1065`` (the plan's D of 1,125)
     - 4,460
     - 0
   * - ``--guard 0``
     - 4,500
     - 0
   * - ``--margin 0``
     - 4,560
     - 0
   * - ``--ready 900`` (D 1,440), check of the check
     - 5,495
     - 1
   * - ``--rule slot``
     - 5,202
     - 1

Not checked
-----------

The search works on whole jobs with a source that sends a pair's beats on
consecutive cycles once its first beat is taken. It does not run the RTL, the
beat-level handshake or resets. The testbench runs cover those.
