Release 1.3: the low-power stepping beside the base, production and grade
=========================================================================

Commit f48c732 was cloned into a fresh folder beside the lock folder, with
its own empty build folder and an empty HOME, and two commands ran there one
after the other, once each and at that one commit:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff-all

``make signoff`` built and signed off the base, the production revision and
the speed grade as in release 1.2, then applied ``lp/power_rtl.patch`` on top
of the production RTL, synthesized it at the production clock, ran the
stepping's flow to GDS in its own build folder, its whole sign-off with the
locked production bench, and its own checks. It ended with exit status 0
after 76 minutes. No stage was rerun and nothing was pulled in between.

The commits after f48c732 add checks that run outside ``make signoff`` (the
per-gate cut check, now in CI), and documents; none changes a file that
``make signoff`` or ``make handoff-all`` reads.

Base, production and speed grade
--------------------------------

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the three passed, as in release 1.2. The speed grade now
passes sign-off's frozen check (pins, pin order and outline against the
base's routed DEF) in place of the retired own pin script, hence 30 checks
where release 1.2 counted 29. Every figure equals release 1.2's: setup
+35.4 ps for the base and the production revision and +25.3 ps for the grade
at SS; hold +5.5, +4.6 and +7.7 ps at FF; 130.8, 130.8 and 143.2 mW; 88,870,
88,896 and 97,865 placed cells.

Low-power stepping
------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  crossings    6 of 6 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        45 of 45 items passed, 168 s
   PASS  corners      11 of 11 items passed, 187 s
   PASS  frozen       3 of 3 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  macros       23 of 23 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  constrained  19 of 19 items passed, 607 s
   PASS  exceptions   3 of 3 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 608 s
   PASS  sdc          23 of 23 items passed, 608 s
   PASS  routing      5 of 5 items passed, 622 s
   PASS  power        4 of 4 items passed, 634 s
   PASS  gatesim      24 of 24 items passed, 645 s
   PASS  drc          3 of 3 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 817 s
   PASS  ir           2 of 2 items passed, 817 s
   PASS  rtl          7 of 7 items passed, 990 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fde_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == lp-check-floorplan
   Floorplan check: pass
   == lp-scan-shift
   SCAN SHIFT PASS: 16 chains, 996 bits each
   == lp-x-check
   X CHECK PASS: 629 clk and 109 pclk edges checked
   X CHECK PASS: 629 clk and 109 pclk edges checked
   == lp-cells
   Cell report: pass
   == lp-clocks
   Clock report SS: pass
   Clock report FF: pass
   == lp-power
   FIGURE macro_clock_pins_mw 25.65
   FIGURE total_mw 107.19

The stepping's layout is attempt 4 of ``lp_stepping.rst``, rebuilt from its
RTL in this clone, and its figures equal that record's.

.. list-table::
   :header-rows: 1

   * - figure (sign-off of fde_lp, or the own check named)
     - low-power stepping
     - production (release 1.2, unchanged)
   * - workload power at TT (limit 110 mW)
     - 107.19 mW
     - 130.84 mW
   * - of which macro clock pins (power breakdown)
     - 25.65 mW
     - 50.6 mW
   * - setup at SS, func
     - +31.3 ps
     - +35.4 ps
   * - hold at SS, at FF (func; shift)
     - +27.0 ps; +9.0 ps func, +7.7 ps shift
     - +19.9 ps; +4.6 ps
   * - synthesized, placed cells
     - 59,956, 99,133
     - 59,784, 88,896
   * - SLVT, hold buffers (cell report)
     - 12.16% of cells, 3.27% of cell area
     - 10.5%, 3.0%
   * - layout utilization of the outline
     - 61.6%
     - 59.5%
   * - clock skew at the registers, SS and FF (clock report)
     - 42.4 ps, 33.6 ps
     - 13.8 ps, 14.5 ps
   * - SRAM clock pins against the registers at SS (clock report)
     - 318.6 to 352.1 ps against 282.2 to 324.6 ps, none outside the window
     - none outside the window (release 1.2's clock report)
   * - IR drop (VDD)
     - 1.07%
     - 1.14%
   * - wire length
     - 396,553 um
     - 392,177 um

Hand-off views
--------------

``make handoff-all`` then built the views of all four in the same clone and
checked them, in 11 minutes.

.. code-block:: text

   handoff-check: 6 passed, 0 failed   (base)
   handoff-check: 6 passed, 0 failed   (production)
   handoff-check: 6 passed, 0 failed   (grade)
   handoff-check: 6 passed, 0 failed   (lp)

Each timing model was written in a session with one corner loaded, from
constraints without the driving-cell lines. The views' own timing of the
stepping, printed and not judged, read in functional mode setup +31.3 ps and
hold +27.0 ps at SS and setup +265.9 ps and hold +9.0 ps at FF, the
sign-off's figures; in shift mode they read hold +27.0 ps at SS and +10.1 ps
at FF, where sign-off's worst at FF, +7.7 ps, is a removal check. The other three read as in
release 1.2.

Not run here
------------

The lock check of each configuration compared the locked files with the lock
folder beside the clone. Antenna checks are not applicable, since the kit has
no antenna rules. DRC ran the deck on the windows that the sign-off command
draws, and LVS traced metal and vias to the cells' pins (the kit has no LVS
deck). SRAM timing and power rest on the kit's typical-only views, so those
figures are estimates. The stepping's power is the sign-off command's figure
on the routed layout; no estimate on the placed netlist was possible
(``lp_stepping.rst``). The gate checks (``make lp-gate-check-each``) and the
held-open equivalence proof (``make lp-open-equivalence``) are not part of
``make signoff``; they run in CI.
