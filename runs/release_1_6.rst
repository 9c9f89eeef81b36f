Release 1.6: revision B of the square derivative
================================================

Commit 53014ee was cloned into a fresh folder beside the lock folder, with
its own empty build folder and an empty HOME, and two commands ran there one
after the other, once each and at that one commit:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff-all

``make signoff`` built and signed off the base, the production revision, the
speed grade, the low-power stepping, its metal revision and the square
derivative as in release 1.5, then laid revision B out to GDS from the
square's netlist and ran its whole sign-off and its own checks. It ended with
exit status 0 after 155 minutes (9,289 s). No stage was rerun
and nothing was pulled in between.

The commits after 53014ee change documents and run records only; none
changes a file that ``make signoff`` or ``make handoff-all`` reads.

A first release run, at fd98609, failed on one check. Revision B's
``frozen`` check reads the square's placed DEF, which the development build
folder held from the square's own placement runs but which a clean
checkout's ``make signoff`` never wrote:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/square/placed.def
   SIGNOFF FAIL fde_square_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Every other check of the seven levels passed in that run. Commit 53014ee
makes ``signoff-square-b`` build that DEF first (an export of the square's
saved placement), and the release was run again from a fresh clone.

Released levels
---------------

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_lp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of the six passed, and each ``record`` check held its
figures to release 1.5's rows of runs/signoff.csv. No shared flow hook
changed in this release (revision B's hooks are its own, in ``square_b/``).
The final DEFs and netlists of the six released levels from the run at
fd98609 were compared byte for byte with release 1.5's build folder, and
this run's with those of the run at fd98609, and all were equal; their GDS files differ only in the dates that the BGNLIB and BGNSTR
records carry (a record-by-record comparison, which on two different levels
reports millions of other differences).

Revision B
----------

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fde_square_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Floorplan check: pass
   SCAN SHIFT PASS: 16 chains, 996 bits each
   X CHECK PASS: 629 clk and 109 pclk edges checked
   Cell report: pass
   FIGURE cell_area_um2 11383.6
   FIGURE clk_SS_register_skew_ps 19.0
   FIGURE clk_SS_sram_latency_min_ps 294.0
   FIGURE clk_SS_sram_latency_max_ps 323.8
   Clock report SS: pass
   Clock report FF: pass
   FIGURE total_mw 105.32

The layout is final layout 5 of the run record (runs/square_b_layout.rst):
the square's netlist, outline and pins, the north row upright with the
channel step after the tree, setup +21.0 ps at SS, hold +23.1 ps at SS and
+9.5 ps at FF in both modes, IR drop 1.00%, SLVT 15.2% of cells, hold
buffers 2.4% of cell area, 81,315 placed cells of 11,383.6 um2, 105.32 mW on
the workload. Its final DEF and netlist are byte for byte those of the
development run that made the run record's figures.

Hand-off
--------

``make handoff-all`` built the views of all seven revisions (base,
production, grade, lp, lp_metal, square and square_b) and checked each set,
in 23 minutes (1,369 s), exit status 0. Revision B's set
adds the check that its LEF matches the square's in outline and pins:

.. code-block:: text

   ok   abstract 201.96 x 201.96 um, 339 signal pins by side {W 339} and layer {M4 339}, supplies VDD on M8 (18), VSS on M8 (19)
   == outline and pins against build/handoff/square/fde.lef
   ok outline 201.96 x 201.96 um, as build/handoff/square/fde.lef
   ok 341 pins with the same direction, use, layers and shapes
   handoff-check: 7 passed, 0 failed      (revision B)
   handoff-check: 6 passed, 0 failed      (each of the other six)

CI
--

On a clean clone of 53014ee with an empty HOME, ``.ci/run`` ended with
``ci: 36 passed, 0 failed`` in 924 s, while the release's ``make signoff``
ran beside it on the same machine. The commits after 53014ee change
documents and run records only.

Not checked
-----------

- The release ran on one machine at one time; no second run was made to see
  the figures repeat, beyond their equality with release 1.5's and with the
  development runs of revision B.
- Revision B's power recovery step changed no cell in this layout, and its
  setup margin's handling by the tool was not confirmed by a run of its own
  (design review, V1 and V6). Shift-mode hold at global routing was not read
  (V2).
