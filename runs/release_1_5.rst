Release 1.5: the square derivative
==================================

Commit 7527065 was cloned into a fresh folder beside the lock folder, with
its own empty build folder and an empty HOME, and two commands ran there one
after the other, once each and at that one commit:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff-all

``make signoff`` built and signed off the base, the production revision, the
speed grade, the low-power stepping and its metal revision as in release
1.4, then applied the metal revision's patches to a copy of the sources for
the square derivative, synthesized them, laid the derivative out to GDS, and
ran its whole sign-off and its own checks. It ended with exit status 0 after
132 minutes (7,919 s). No stage was rerun and nothing was pulled in between.

The commits after 7527065 change documents and run records only; none
changes a file that ``make signoff`` or ``make handoff-all`` reads.

Released levels
---------------

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_lp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the five passed, and each ``record`` check held its
figures to release 1.4's rows of runs/signoff.csv. The flow hooks that the
derivative extended (``flow/outline.tcl``, ``flow/cts_setup.tcl``,
``flow/cts_finish.tcl``) take their new steps only where a variant asks for
them; before the release the base, speed grade and stepping were rebuilt
with them and their final DEFs and netlists compared with release 1.4's,
byte for byte equal.

Square derivative
-----------------

.. code-block:: text

   PASS  record       25 of 25 items passed
   SIGNOFF PASS fde_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=40788 cell_area_um2=12340 power_mw=109.28 setup_slack_ns=0.025795 hold_slack_ns=0.007025
   Floorplan check: pass
   SCAN SHIFT PASS: 16 chains, 996 bits each
   X CHECK PASS: 629 clk and 109 pclk edges checked
   Cell report: pass
   FIGURE clk_SS_register_skew_ps 29.2
   FIGURE clk_SS_sram_latency_min_ps 289.1
   FIGURE clk_SS_sram_latency_max_ps 313.3
   Clock report SS: pass
   Clock report FF: pass
   FIGURE total_mw 109.28

The layout is the development run's attempt 4 (runs/square_layout.rst), with
the same figures: setup +25.8 ps at SS, hold +27.9 ps at SS and +9.6 ps at FF
(+7.0 ps in shift at FF), IR drop 1.00%, SLVT 11.1% of cells, hold buffers
2.5% of cell area, 98,397 placed cells.

Hand-off
--------

``make handoff-all`` built the views of all six revisions (base, production,
grade, lp, lp_metal and square) and checked each set, in 16 minutes (974 s),
exit status 0. The abstract check now also holds each LEF to its revision's
die; the derivative's reads:

.. code-block:: text

   ok   abstract 201.96 x 201.96 um, 339 signal pins by side {W 339} and layer {M4 339}, supplies VDD on M8 (18), VSS on M8 (19)
   handoff-check: 6 passed, 0 failed      (six times)

CI
--

On a clean clone of d2e7c52 (the release's files with the documents updated)
with an empty HOME, ``.ci/run`` ended with ``ci: 31 passed, 0 failed`` in
502 s, while ``make handoff-all`` of the release ran beside it. The
derivative's chain (placement, floorplan check, cell report, early sign-off,
equivalence) ended at 282 s, and the longest chain, the front end, at
499 s.

Not checked
-----------

- The release ran on one machine at one time; no second run was made to see
  the figures repeat, beyond their equality with release 1.4's and with the
  development runs of the derivative.
