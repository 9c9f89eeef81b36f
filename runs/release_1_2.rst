Release 1.2: both revisions and the speed grade from one clean checkout
=======================================================================

Commit 12fe3c3 was cloned into a fresh folder beside the lock folder, with
its own empty build folder and an empty HOME, and two commands ran there one
after the other, once each and at that one commit:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff-all

``make signoff`` built and signed off the base and the production revision as
in release 1.1, then synthesized the patched RTL against the speed grade's
constraints, ran the grade's flow to GDS, its whole sign-off with the locked
bench at 0.8 ns, and its own checks. It ended with exit status 0 after 67
minutes. No stage was rerun and nothing was pulled in between.

Base and production
-------------------

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of both passed, as listed in release 1.1's record: floorplan,
scan shift, the four-state checks, cell and clock reports, the timing ECO's
equivalence with the base (EQUIVALENT), cells moved (0.000%) and macros and
grid unchanged for both ECOs, and the functional ECO's scope proof (126
points, the intended ones). Every figure equals release 1.1's: the base's
setup +35.4 ps and hold +24.8 ps and +5.5 ps, the production revision's setup
+35.4 ps and hold +19.9 ps and +4.6 ps, 88,870 and 88,896 placed cells, IR
drop 1.14%, 130.8 mW. The speed grade's set-up changed none of their inputs.

Speed grade
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fde_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == grade-pins
   FIGURE pins 341
   FIGURE pin_changes 0
   FIGURE outline_changes 0
   Pins and outline: pass
   == grade-check-floorplan
   Floorplan check: pass
   == grade-scan-shift
   SCAN SHIFT PASS: 16 chains, 996 bits each
   == grade-x-check
   X CHECK PASS: 629 clk and 109 pclk edges checked
   X CHECK PASS: 629 clk and 109 pclk edges checked
   == grade-cells
   Cell report: pass
   == grade-clocks
   Clock report SS: pass
   Clock report FF: pass

The grade's layout is route 1's (``grade_route1.rst``), rebuilt from
synthesis in this clone, and its figures equal that record's.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - production
     - speed grade
   * - clk period
     - 888.8 ps
     - 888.8 ps
     - 800 ps
   * - setup WNS at SS, func
     - +35.4 ps
     - +35.4 ps
     - +25.3 ps
   * - hold at SS, FF (uncertainty)
     - +24.8 ps, +5.5 ps (5 ps)
     - +19.9 ps, +4.6 ps (10 ps)
     - +23.8 ps, +7.7 ps (10 ps)
   * - worst transition (limit)
     - 83.5 ps (100 ps)
     - 73.2 ps (75 ps)
     - 70.7 ps (75 ps)
   * - synthesized, placed cells
     - 60,228, 88,870
     - 59,784, 88,896
     - 60,095, 97,865
   * - wire length
     - 392,114 um
     - 392,177 um
     - 394,788 um
   * - SLVT, hold buffers
     - 10.5%, 3.0%
     - 10.5%, 3.0%
     - 13.9%, 2.4%
   * - layout utilization of the outline
     - 59.5%
     - 59.5%
     - 61.3%
   * - clock skew at SS, FF (clock report)
     - 13.9 ps, 14.6 ps
     - 13.8 ps, 14.5 ps
     - 21.6 ps, 16.7 ps
   * - IR drop (VDD), power at TT
     - 1.14%, 130.8 mW
     - 1.14%, 130.8 mW
     - 1.25%, 143.2 mW

Hand-off views
--------------

``make handoff-all`` then built the views of all three in the same clone and
checked them.

.. code-block:: text

   handoff-check: 6 passed, 0 failed   (base)
   handoff-check: 6 passed, 0 failed   (production)
   handoff-check: 6 passed, 0 failed   (grade)

The grade's Liberty is written at its own constraints, and its minimum
period for ``clk`` reads 775 ps at SS. The views' own timing, printed and not
judged, read for the grade setup +25.3 ps and hold +23.8 ps at SS and hold
+7.7 ps at FF in functional mode, the sign-off's figures. The base's and the
production revision's read as in release 1.1. The hand-off took 12 minutes.

Not run here
------------

The lock check of each configuration compared the locked files with the lock
folder beside the clone. Antenna checks are not applicable, since the kit has
no antenna rules. DRC ran the deck on the windows that the sign-off command
draws, and LVS traced metal and vias to the cells' pins (the kit has no LVS
deck). SRAM timing and power rest on the kit's typical-only views, so those
figures are estimates. No check holds the grade's macros to the base's
places; they stand there because the grade runs the same macro script.
