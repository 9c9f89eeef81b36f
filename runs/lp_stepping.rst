Low-power stepping: layout attempts and power before and after
==============================================================

The plan is runs/power_plan.rst: gate the clock of each macro port whose enable
is not tied high (15 of the 19 macro clock pins) by that port's own enable,
and leave the rest of the production revision as it is. The RTL change
(``lp/power_rtl.patch``) was the same in every attempt below; the attempts
differ only in where the 15 new gates stand in the clock tree and how big they
are. Each was synthesized, placed and routed anew in ``build/lp`` with the
production constraints (``eco/func.sdc``, ``eco/shift.sdc``).

Attempts 1 to 3 ran from working-tree states before commit 086a2a2, on a
machine that has since been replaced; their figures are those that their
sign-off runs printed, and their folders are gone. Attempt 4 is the committed
flow (086a2a2) and its figures come from ``make signoff-lp`` and the
``--record`` run on that layout.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - attempt
     - the new gates
     - result
     - what limited it
   * - 1
     - ICGx1, where the placer left them, their clock pins balanced with
       the registers by the tree builder
     - power 107.77 mW; setup +29.3 ps (SS), hold +28.6 ps (SS) and +9.8 ps
       (FF); SIGNOFF FAIL on electrical alone: 30 pins over 75 ps, worst
       557 ps at a gate's output
     - the ICGx1 drove the macro pin over a long stub; the macro pins
       trailed the registers by the gate's delay (313 to 563 ps against
       285 to 315 ps at SS), and the hold cells doubled (6.7% of area)
   * - 2
     - ICGx4, moved beside their pins before the tree
     - slack passed; electrical still 30 pins over, worst 103 ps; SRAM pins
       318 to 413 ps against registers 293 to 311 ps, 62 ps outside the
       40 ps window
     - an ICGx4 into the 25 fF pin gives about 100 ps of transition at SS,
       and the pin still trailed by the gate's delay
   * - 3
     - ICGx8DC beside their pins
     - global route left one gcell edge one track short (5 faults of the
       route gate); not routed
     - the 2.6 um gates at the macros' pin edges, with the spare cells,
       crowded the routing at a macro corner
   * - 4
     - each gate takes the place of its macro's feed buffer in the base's
       tree: off the tree for the build, then hung beside the branch
       buffer nearest the macro, driving the wire up the channel to the
       pin buffers, sized ICGx8DC as the base's BUFx8 feed; global route
       keeps 15% of tracks back instead of 20%
     - every sign-off check passed but ``record`` (no row yet), then the
       ``--record`` run; see below
     - -

Judged before routing. At placement, attempt 1 read a worst setup slack of
-16.2 ps with ideal clocks (within 5% of the period) and passed the early
sign-off on the placed DEF (lock, placement, constrained, exceptions, sdc).
A power estimate of the placed netlist with the workload's activity could not
be made: sign-off's power check stops on a placed DEF ("extraction found no
routed net"), so power was first read on attempt 1's routed layout. Attempt 4
was routed only after its global route closed with no overflow (setup
+19.3 ps at SS, hold +10.1 ps at FF).

Attempt 4 puts the macro pins as many stages from the root as the
registers, as in the base: the gate replaces a buffer rather than adding a
stage (flow/gated_macro_clocks.tcl, flow/cts_finish.tcl). The base's own
layout was rebuilt with the changed hook and came out bit for bit the same
(the same checksums of ``build/fde/final.def`` and ``final.v`` before and
after).

Attempt 4: figures
------------------

``make signoff-lp`` on the layout of 086a2a2: every sign-off check but
``record`` passed, and ``lp-check-floorplan`` failed on the 120 spare flops,
which are not scan flops; the check now counts flops whose every input is
tied as spares (scripts/README.rst, Seen to fail) and passes. The other own
checks passed.

.. code-block:: text

   figures: ... synth_cells=59956 die_area_um2=40801 cell_area_um2=12291
   power_mw=107.19 period_ns=0.8888 setup_slack_ns=0.031315 hold_slack_ns=0.007667
   SCAN SHIFT PASS: 16 chains, 996 bits each
   X CHECK PASS: 629 clk and 109 pclk edges checked          (RTL and final netlist)
   FIGURE slvt_cells_pct 12.16
   FIGURE hold_buffer_area_pct 3.27
   FIGURE layout_utilization_pct 61.65
   FIGURE clk_SS_register_skew_ps 42.4
   FIGURE clk_SS_sram_latency_min_ps 318.6   (registers from 282.2 ps)
   FIGURE clk_SS_sram_latency_max_ps 352.1
   FIGURE clk_FF_sram_latency_min_ps 190.4   (registers from 167.4 ps)
   FIGURE clk_FF_sram_latency_max_ps 210.5
   Clock report SS: pass
   Clock report FF: pass

The clock skew at the registers, 42.4 ps at SS, is within 2 ps of the limit
of 44.4 ps; the production revision's was 13.8 ps. It is the thinnest margin
of the stepping.

Power by kind (mW)
------------------

Before: the production revision, release 1.2 sign-off run
(runs/power_production.rst). After: attempt 4, ``build/signoff/lp`` of
``make signoff-lp``, by ``make lp-power``.

=============================  ==========  =========
kind                           production  stepping
=============================  ==========  =========
macro clock pins               50.63       25.65
macros, other pins             2.06        2.06
macros' fixed figures          38.00       38.00
flops                          17.89       17.62
clock tree                     6.43        6.08
clock gates                    0.02        0.08
combinational                  15.82       17.70
**total**                      **130.84**  **107.19**
=============================  ==========  =========

The macro clock pins came out at the plan's figure (25.65 mW): each gated pin
now draws at its port's enable duty. Combinational power rose by 1.9 mW with
the spare cells' tie nets, the gates' enables and a different placement.

Power by unit (mW, macros' fixed figures included)
--------------------------------------------------

=====================  ==========  =========
unit                   production  stepping
=====================  ==========  =========
inverse transform      31.4        25.61
forward transform      24.3        20.04
spectrum buffer        22.0        15.89
coefficient store      19.3        15.97
decision store         8.5         2.81
clock tree             6.4         6.08
unnamed cells          16.6        18.47
=====================  ==========  =========
