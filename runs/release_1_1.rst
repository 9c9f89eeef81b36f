Release 1.1: both revisions from one clean checkout
===================================================

Commit 8d44e0d was cloned into a fresh folder beside the lock folder, with
its own empty build folder and an empty HOME, and two commands ran there one
after the other, once each and at that one commit:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff-all

``make signoff`` synthesized the frozen RTL, ran the flow to GDS and the
whole sign-off of the base with the project's own checks, then built the
production revision from the base's routed database: the timing ECO, the
patched RTL and bench, their synthesis as the equivalence reference, the
functional ECO, its GDS, the whole sign-off of the production configuration
and its own checks. It ended with exit status 0 after 47 minutes (the base's
sign-off took 18 minutes of that, the production revision's 18.5). No stage
was rerun and nothing was pulled in between, unlike release 1.0, whose two
sign-offs ran at two commits.

Base
----

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 247 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Floorplan check: pass
   SCAN SHIFT PASS: 16 chains, 996 bits each
   X CHECK PASS: 629 clk and 109 pclk edges checked
   X CHECK PASS: 629 clk and 109 pclk edges checked
   Cell report: pass
   Clock report SS: pass
   Clock report FF: pass

The two four-state lines are the RTL's and the final netlist's. Every figure
equals release 1.0's: setup +35.4 ps at SS, hold +24.8 ps at SS and +5.5 ps
at FF, 60,228 synthesized and 88,870 placed cells, 392,114 um of wire, IR
drop 1.14%, 130.8 mW, clock skew 13.9 ps at SS. The record check compared 25
figures with the configuration's recorded ones and passed.

Production
----------

The timing ECO reproduced release 1.0's production layout, and the
functional ECO then made the same three cells and ten routed nets as in
``function_eco.rst``. The stages' own figures are on the router's
extraction:

.. code-block:: text

   ECO cells: 23 added, 14 resized, 0 moved, 0 removed
   ECO nets: 50 routed again, 0 others with changed wires
   FUNCTION clear term: net10543 (released and no clear), _048229_ (reset or clear)
   FUNCTION word-0 term N of 10 address bits (mask 0x3ff): _027575_
   FUNCTION timing: setup 27.7 ps to 27.7 ps, hold 5.1 ps to 5.1 ps
   FUNCTION cells: 3 added, 0 resized, 0 moved, 0 removed
   FUNCTION nets: 10 routed again, 4 energy pins moved to the clear term
   FUNCTION wire: 56.0 um added

The production configuration judged the functional ECO's layout, with the
patched RTL and bench and the production constraints:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  frozen       4 of 4 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  gatesim      24 of 24 items passed, 691 s
   PASS  mutants      2 of 2 items passed, 866 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks of the production revision followed and passed:

.. code-block:: text

   == eco-equivalence
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
   == eco-moved
   FIGURE moved_pct 0.000
   == eco-unchanged
   Macros and grid: pass
   == function-scope
   FIGURE scope_points_differing 126
   Scope check PASS: only the intended points differ, every other point is proved equal
   == function-moved
   FIGURE cells_moved 0
   FIGURE moved_pct 0.000
   == function-unchanged
   Macros and grid: pass
   == function-cells
   Cell report: pass
   == function-clocks
   Clock report SS: pass
   Clock report FF: pass
   == function-scan-shift
   SCAN SHIFT PASS: 16 chains, 996 bits each
   == function-x-check
   X CHECK PASS: 629 clk and 109 pclk edges checked
   X CHECK PASS: 629 clk and 109 pclk edges checked

``eco-equivalence`` proved the timing ECO's netlist equal to the base's
final netlist with scan included; ``function-scope`` proved the functional
ECO's netlist against the production netlist of release 1.0 (the timing
ECO's, rebuilt in this run) with only the next state of the 124 error-energy
bits and the two read-data bits of ``ID`` differing. ``function-moved``
counts against that same layout.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - production, release 1.0
     - production, release 1.1
   * - setup WNS at SS, func
     - +35.4 ps
     - +35.4 ps
     - +35.4 ps
   * - hold at SS, FF
     - +24.8 ps, +5.5 ps (5 ps)
     - +19.9 ps, +4.5 ps (10 ps)
     - +19.9 ps, +4.6 ps (10 ps)
   * - worst clock slew
     - 28.65 ps
     - 28.65 ps
     - 28.65 ps
   * - placed cells
     - 88,870
     - 88,893
     - 88,896
   * - cells moved
     - -
     - 0
     - 0 (0.000%)
   * - wire length
     - 392,114 um
     - 392,122 um
     - 392,177 um
   * - SLVT, hold buffers
     - 10.5%, 3.0%
     - 10.5%, 3.0%
     - 10.5%, 3.0%
   * - clock skew at SS, FF
     - 13.9 ps, 14.6 ps
     - not reported
     - 13.8 ps, 14.5 ps
   * - IR drop, power at TT
     - 1.14%, 130.8 mW
     - 1.14%, 130.8 mW
     - 1.14%, 130.8 mW

The release 1.0 production column is that run's record (``release_1_0.rst``
and ``function_eco.rst``). The hold figure at FF reads +4.6 ps against
+4.5 ps there. This run did not time the release 1.0 production layout
again, so that 0.1 ps was not traced to a path.

Hand-off views
--------------

``make handoff-all`` then built both revisions' views in the same clone (GDS,
LEF abstract, Liberty at SS and FF, each written in a run of its own from an
SDC without driving cells, netlist, SPEF per corner, SDC of both modes) and
checked them:

.. code-block:: text

   handoff-check: 6 passed, 0 failed   (base)
   handoff-check: 6 passed, 0 failed   (production)

The views' own timing, printed and not judged, read for the base setup
+35.4 ps and hold +21.9 ps at SS and hold +5.9 ps at FF in functional mode,
and for the production revision setup +35.4 ps and hold +19.9 ps at SS and
hold +4.6 ps at FF. The views have no driving cells, so their hold figures
differ a little from the sign-off's. The hand-off took 8 minutes.

Not run here
------------

The lock check of both configurations compared the locked limits with the
lock folder beside the clone. Antenna checks are not applicable, since the
kit has no antenna rules. DRC ran the deck on 87 of the die's 435 windows,
as the sign-off command draws them, and LVS traced metal and vias to the
cells' pins (the kit has no LVS deck). SRAM timing and power rest on the
kit's typical-only views, so those figures are estimates.
