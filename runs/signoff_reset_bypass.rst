Sign-off after the reset bypass and scan constraint fixes
=========================================================

The whole sign-off of route 5 (``signoff_full.rst``) failed on structure and
crossings. Both were mended at their cause, the slice was built again from
synthesis (route 6 in ``runs.csv``), and then ``make signoff`` ran, which runs
the whole sign-off and the project's own checks. The excerpt of its report is
in ``signoff_full.json``.

- ``crossings/reset``: the reset synchronizers' test bypass is now an
  inverter and an AO22 from the kit, kept by synthesis, which reduce to the
  synchronizer alone with ``test_mode`` at 0. The inferred select had been
  mapped with a consensus term that still read the raw reset.
- ``crossings/unlisted``: ``scan_in[15]`` and ``scan_out[15]`` are timed
  against ``pclk``, the clock of chain 15.
- ``structure/unread_input``: the 39 APB inputs that the register map does not
  use are listed under ``[[allow]]`` with their reason.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 8 pins over; worst clkbuf_sram_0/A 0.1281 ns (at most 0.1), clkbuf_leaf_32_clk/A 0.113 ns (at most 0.1)
   FAIL  record       18 of 20 items passed
         fail excepted_endpoints: 1308, recorded as 5250 (within 0.02)
         fail wire_length_um: 3.7288e+05, recorded as 3.8076e+05 (within 7.62e+03)
   SIGNOFF FAIL fde (not signed off): 27 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - route 5
     - route 6
   * - setup WNS, func, SS
     - +33.2 ps
     - +30.1 ps
   * - hold WNS, FF
     - +10.2 ps
     - +6.3 ps
   * - clock skew, latency at SS
     - 24.1 ps, 269 ps
     - 32.8 ps, 270 ps
   * - clock pins over 100 ps of slew
     - 0
     - 8 (worst 128 ps)
   * - cell area, SLVT share, hold buffers
     - 11,159 um2, 9.8%, 2.7%
     - 11,123 um2, 11.6%, 2.2%
   * - static IR drop
     - 1.01%
     - 1.01%

The new build placed the SRAM clock buffers so that one leaf net
(``clkbuf_leaf_32_clk``) drives more wire than before, and nothing repairs the
tree's slew after those buffers are added. The slew misses and the two
record figures that the constraint change moved stand in ``signoff/pending``.
The next step is a slew repair of the clock nets after the SRAM buffers in
``flow/cts_finish.tcl``, then a run with ``--record``.

The own checks on the routed layout: ``make scan-shift`` passed (16 chains,
986 bits each), ``make cell-report`` gave SLVT 11.6%, hold buffers 2.2% of
cell area and 58.7% utilization (a miss against 54%, in the pending list),
and ``make clock-report`` passed at SS and FF (register skew 34.7 and 18.2 ps,
SRAM pins 0 ps outside the allowed 40 ps lag).

Clean checkout
--------------

``make signoff`` in a fresh clone of commit 5772f91 rebuilt the slice from
synthesis to GDS and ran the whole sign-off and the own checks (about 40
minutes on this machine, with CI running beside it). The layout came out
with the same figures, and with the pending list the verdict is:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  record       18 of 20 items passed
   SIGNOFF OPEN fde (not signed off): 26 passed; open: electrical, record

The lock check had nothing to compare in that clone, which has no locked
folder beside it. Of the own checks, the floorplan check, the scan shift, both
four-state checks and the clock report passed, and the cell report missed only
the utilization (58.7%), as listed.
