Release 1.0: both revisions from a clean checkout
=================================================

Commit 11ad46e was cloned into a fresh folder with its own build folder and
an empty HOME, and ``make signoff`` ran there: synthesis, the flow to GDS, the
whole sign-off of the base and the project's own checks, then the production
ECO, its equivalence with the base and its own checks (54 minutes in all).
The production revision's whole sign-off in that run was stopped before its
end, because its configuration had no recorded figures yet for the record
check to compare with; the figures were recorded from the same ECO layout in
the working build (``SIGNOFF_FLAGS=--record``), and the clean checkout, pulled
to commit d56cdd0, then ran ``make signoff-eco SIGNOFF_FLAGS=--release``.
The commits between 11ad46e and d56cdd0 change documents, run records,
pictures, a picture target and the production configuration's time-outs
(``patience``), none of which the layouts depend on.

Base
----

.. code-block:: text

   SIGNOFF PASS fde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == check-floorplan
   Floorplan check: pass
   == scan-shift
   SCAN SHIFT PASS: 16 chains, 996 bits each
   == x-check
   X CHECK PASS: 629 clk and 109 pclk edges checked
   == x-check-netlist
   X CHECK PASS: 629 clk and 109 pclk edges checked
   == cell-report
   Cell report: pass
   == clock-report
   Clock report SS: pass
   Clock report FF: pass

The lock check has nothing to compare with outside the project's own work
area, so it is not applicable in a clean clone; in the working build it
passes. Every figure of the clean run equals that of the working build's run
(``signoff_deadline.rst``) except the simulator's wall time.
``signoff run signoff/fde.toml --release -j 6`` on the clean clone, pulled to
commit e676eeb, ended in SIGNOFF PASS with the release bars applied (37
minutes, run beside the production revision's recording run).

Production
----------

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS fde_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make signoff-eco SIGNOFF_FLAGS=--release`` ran with the release bars
applied (about 40 minutes, beside the base's release run). The recording run
in the working build had timed out in the rtl check's netlist reader under
the load of three runs; the configuration's time-outs are doubled since,
and here the check passed.

The ECO stage (``make eco``, 75 s) ran on route 8's routed database. Timed
with the production constraints on the router's extraction, the base had no
setup or hold miss, no clock pin over 75 ps, nine register-to-register data
nets over 75 ps (worst 78.8 ps at SS), and one port path from ``scan_in[5]``
within 5 ps of a hold miss at FF (+1.6 ps, 322 ps of setup slack):

.. code-block:: text

   CLASS base func SS slew nets 9 pins 28 clock 0 sram 0 port 0 other 9 worst_clock 0.0 worst_data 78.8
   CLASS base func FF hold failing 0 sram 0 port 0 other 0 into_sram 0 near 1 worst 1.6 total 0.0
   ECO step 1 slew: 22 cells added, 14 resized
   HOLD_END pass 1 func FF u_fxform.g_twiddle[1].product_rr_low[8]$_DFF_P_/SI 1.6 from scan_in[5] port setup 321.732910
   ECO step 1 hold: 1 cells added, 0 resized
   ECO cells: 23 added, 14 resized, 0 moved, 0 removed
   ECO nets: 50 routed again, 0 others with changed wires

Slew repair took the nine nets (22 buffers and 14 resized drivers), and the
scan-input path, which is not setup-critical, took one hold buffer. No cell of
the base moved, and no net that the ECO did not touch had its wires changed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, production constraints)
     - base
     - production
   * - setup WNS at SS
     - +35.4 ps (5 ps hold uncertainty run)
     - +35.4 ps
   * - hold worst at SS, FF
     - +19.1 ps, +1.6 ps (router's extraction)
     - +19.9 ps, +4.5 ps
   * - data nets over 75 ps
     - 9
     - 0
   * - cells added, resized, moved
     - -
     - 23, 14, 0 of 88,870
   * - IR drop, power at TT
     - 1.14%, 130.8 mW
     - 1.14%, 130.8 mW

``make eco-equivalence`` proved the ECO netlist equal to the base's final
netlist register by register, with scan included (EQUIVALENT), and
``eco-moved`` (0.000%), ``eco-unchanged`` (macros and grid shapes identical)
and ``eco-cells`` passed in the clean clone.


Hand-off views
--------------

``make handoff-all`` in the clean clone built both revisions' views (GDS, LEF
abstract, Liberty at SS and FF, netlist, SPEF per corner, SDC of both modes)
and their checks passed (6 of 6 for each revision). The views' own timing
(printed, not judged) read setup +35.4 ps and hold +21.9 ps at SS in
functional mode for the base, and hold +5.9 ps at FF.
