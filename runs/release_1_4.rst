Release 1.4: the metal revision of the low-power stepping
=========================================================

Commit 24ca4fc was cloned into a fresh folder beside the lock folder, with
its own empty build folder and an empty HOME, and two commands ran there one
after the other, once each and at that one commit:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff-all

``make signoff`` built and signed off the base, the production revision, the
speed grade and the low-power stepping as in release 1.3, then applied the
metal patches to a copy of the stepping's sources, synthesized them, ran the
metal ECO on the stepping's freshly routed database, the whole sign-off of
the result and its own checks. It ended with exit status 0 after 91 minutes
(5,451 s). No stage was rerun and nothing was pulled in between.

The commits after 24ca4fc change the CI target, documents and run records;
none changes a file that ``make signoff`` or ``make handoff-all`` reads.

Base, production, speed grade and low-power stepping
----------------------------------------------------

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fde_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the four passed, and every figure equals release 1.3's:
setup +35.4, +35.4, +25.3 and +31.3 ps at SS; hold +5.5, +4.6, +7.7 and
+7.7 ps at FF; 130.8, 130.8, 143.2 and 107.19 mW; IR drop 1.14, 1.14, 1.25
and 1.07%. The timing and functional ECOs now take their mode set-up and net
queries from shared files (``eco/modes.tcl``, ``eco/logic.tcl``); before the
release their DEFs and netlists, rebuilt from those files, were compared with
release 1.3's and found identical, and the release run gave the same
figures.

Metal revision
--------------

.. code-block:: text

   METAL cells: 0 added, 0 removed, 0 moved or resized, 12 spares used
   METAL nets: 26 routed again, 0 with changed wire from M4 up
   METAL wire: 216.5 um added
   METAL checks: 0 routing violations, 0 antenna violations, 0 slew misses
   PASS  bench        16 of 16 items passed
   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS fde_lp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO made the same edits as ECO 3 (runs/metal_eco3.rst), with the same
spares and nets. Setup +31.3 ps at SS, hold +7.8 ps at FF (shift mode;
+9.0 ps in func), 107.19 mW, IR drop 1.07%, coverage 99.8% of lines and the
mutant draws at 26 of 30 and 16 of 20, as the stepping's. Its own checks
passed:

.. code-block:: text

   FIGURE scope_points_differing 2
   Scope check PASS: only the intended points differ, every other point is proved equal
   metal-scope-fault: the scope check failed on the unintended ID bit, as it must
   Floorplan check: pass
   SCAN SHIFT PASS: 16 chains, 996 bits each
   X CHECK PASS: 629 clk and 109 pclk edges checked
   Cell report: pass
   Clock report SS: pass
   Clock report FF: pass
   FIGURE total_mw 107.19

Hand-off
--------

``make handoff-all`` built the views of all five revisions (base,
production, grade, lp and lp_metal) and checked each set, in 20 minutes
(1,214 s), exit status 0:

.. code-block:: text

   handoff-check: 6 passed, 0 failed      (five times)

CI
--

On a clean clone of 3ed451e (the CI target of the release with the README
updated) with an empty HOME, ``.ci/run`` ended with ``ci: 25 passed, 0
failed`` in 820 s, while ``make handoff-all`` of the release ran beside it on
the same machine. The 24 steps of release 1.3 took 1,289 s one after the
other on an idle machine; the new target runs them in five chains on ten
cores and adds the metal revision's bench.

Not checked
-----------

- The release ran on one machine at one time; no second run was made to see
  the figures repeat, beyond their equality with release 1.3's and with the
  development runs of the metal revision.
- The metal revision's picture is not kept (runs/metal_eco3.rst).
