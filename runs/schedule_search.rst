Schedule search: booking rule against slot grid
===============================================

This record is kept for the decisions it made. Its figures count the latency
from the edge that accepts the last beat, which the slot grid held back to fit
its grid, and the defaults of ``model/schedule.py`` have since changed: the
rule in use and its search are in ``runs/schedule_deadline.rst``.

The job-level search in ``model/schedule.py`` books whole 512-cycle jobs on
the two transforms and measures, for every pair, the cycles from the edge
that accepts its last beat to the edge that samples its last soft symbol. All
runs below use LEAD 560, READY 565 (D 1,125), 1,065 cycles from C2 start to
the last symbol, 2 cycles from the last beat to the last bin written, 3 cycles
from the last coefficient beat to a complete set, 300 seeded draws a random
family (seed 1) and a coefficient source that is always valid.

Booking rule
------------

The work-conserving rule booked each job 48 cycles before the job in front of
it ended. It missed the latency limit:

.. code-block:: text

   rule booking  LEAD 560  READY 565  D 1125  C2 start to last symbol 1065 ...
     single late pair          8208    4800   3365   ...
     worst latency 4800 of 4600 (single late pair: pair 1 late by 404, pair 2)
     result: FAIL latency

Pair 1 arrived 404 cycles late, so its C1 and C2 were booked LEAD cycles ahead
of the slots where pair 2's P0S would have gone. Pair 2 completed while C1(1)
was booked and started P0S 1,074 cycles after its last beat instead of 48. At
one pair per 2,048 cycles the inverse transform has no idle slot, so the lag
never recovered and every later pair took 4,800 cycles. With READY 590
(D 1,150) the same search gives 4,877 cycles.

Slot grid
---------

The inverse transform now works on a fixed grid of 512-cycle slots counted
from reset release. When a pair's last beat is accepted at cycle t, P0S takes
the first slot s that starts 48 or more cycles after t, C1 takes s+3, C2 takes
s+6, and P0W takes the first free one of s+1 and s+2. The last beat is
accepted only when these slots are free and s starts at most 348 cycles after
t, so the wait for P0S is bounded whatever the arrival pattern and any lag
stays upstream. The search found that under the 2,048-cycle pacing only slot s
can be taken (by the C2 of the pair six slots earlier), and then the next
window always fits. The longest wait of a last beat is therefore
211 + 512 = 723 cycles.

.. code-block:: text

   rule slot  LEAD 560  READY 565  D 1125  C2 start to last symbol 1065  window 300 ...
     phase sweep               2048    4485   4185        2048.0   211 ...
     single late pair          8208    4485   4185             -   723 ...
     worst latency 4485 of 4600 (sustained 2048: 64 pairs, pair 0)
     result: goals met

Results
-------

Figures are worst latency in cycles, with the least latency seen in
parentheses, and the cycles per pair where the source offers at the minimum
spacing.

.. list-table::
   :header-rows: 1

   * - family
     - runs
     - booking rule
     - slot grid
   * - sustained at 2,048
     - 1
     - 4,490, 2,048 a pair
     - 4,485, 2,048 a pair
   * - offered back to back
     - 1
     - 4,490, 2,048 a pair
     - 4,485, 2,048 a pair
   * - source phase, 0 to 2,047
     - 2,048
     - 4,490, 2,048 a pair
     - 4,485 (4,185), 2,048 a pair
   * - single late pair
     - 8,208
     - 4,800
     - 4,485 (4,185)
   * - random uniform
     - 300
     - 4,701
     - 4,485 (4,185)
   * - random mostly full
     - 300
     - 4,781
     - 4,485 (4,186)
   * - random with bursts
     - 300
     - 4,778
     - 4,485 (4,185)
   * - random packets
     - 300
     - 4,758
     - 4,485 (4,187)
   * - longest wait for the window
     -
     - none
     - 723
   * - packet boundary, source always valid
     -
     - 2,302 to 3,016
     - 3,584

In every family of both rules the soft outputs left in pair order, the forward
transform never held two jobs at its input, no decision frame was read before
it was written or overwritten before it was read, P0W came before its pair's
C2, and the slot grid never reached more than 8 slots ahead of the current
one. With LEAD 540 and READY 555 (D 1,095) the slot grid gives the same
figures. READY 976 (D 1,536) still passes, and READY 977 fails the D check.

At full load the latency is set by the source's phase against the grid. A
source that is valid from reset lands in the gap between two windows, waits
for the next window to open and is accepted 348 cycles before its P0S slot,
so every pair then takes 4,485 cycles. Only a phase inside the window gives
less, down to 4,185.

A packet boundary now costs 3,284 to 3,584 cycles of the slice's time against
2,302 to 3,016 before, because the last pair's C2 always takes slot s+6 and
the next pair's last beat then waits 162 cycles for a window.

RTL depths and the narrower window
----------------------------------

The RTL has LEAD 540 and READY 555 (D 1,095), and 1,059 cycles from C2 start
to the last symbol. Because a source that is valid from reset always waits for
the window to open, the window's width sets the full-load latency, and a wide
window buys nothing at full load. The RTL therefore takes the last beat only
48 to 148 cycles before the P0S slot (``--window 100``):

.. code-block:: text

   rule slot  LEAD 540  READY 555  D 1095  C2 start to last symbol 1059  window 100 ...
     phase sweep               2048    4279   4179        2048.0   411 ...
     single late pair          8208    4279   4179             -   923 ...
     random packets             300    4279   4181             -   901 ...   3488..4079
     worst latency 4279 of 4600 (sustained 2048: 64 pairs, pair 0)
     result: goals met

The longest wait of a last beat grows to 923 cycles and a packet boundary to
3,488 to 4,079 cycles. The scratch simulation of the RTL on the four test
cases gave 4,278 cycles, the same figure within the one-cycle difference in
where the model counts the acceptance edge.

Check of the check
------------------

With 1,600 cycles from C2 start to the last symbol, the worst latency is
5,020 cycles and the script exits with status 1:

.. code-block:: text

   worst latency 5020 of 4600 (sustained 2048: 64 pairs, pair 0)
   result: FAIL latency

Commands
--------

.. list-table::
   :header-rows: 1

   * - figures
     - command
     - exit
   * - booking rule, D 1,125
     - ``python3 model/schedule.py --rule booking``
     - 1
   * - booking rule, D 1,150
     - ``python3 model/schedule.py --rule booking --ready 590``
     - 1
   * - slot grid
     - ``python3 model/schedule.py``
     - 0
   * - slot grid, D 1,095
     - ``python3 model/schedule.py --lead 540 --ready 555``
     - 0
   * - slot grid, D limit
     - ``python3 model/schedule.py --ready 976 --ready 977``
     - 1
   * - slot grid, 1,000 draws
     - ``python3 model/schedule.py --draws 1000 --seed 7``
     - 0
   * - late output
     - ``python3 model/schedule.py --output 1600``
     - 1
   * - RTL depths, window of the RTL
     - ``python3 model/schedule.py --lead 540 --ready 555 --output 1059 --window 100``
     - 0

Not checked
-----------

The search works on whole jobs. It does not run the RTL sequencer, the
coefficient source's own gaps, resets in mid-traffic or the port's beat-level
handshake. The decision-frame checks compare job starts with READY, which
holds only if the store is written and read at one word every eight cycles in
both jobs.
