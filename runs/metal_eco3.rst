Metal revision, ECO 3: the change in 12 spares, signed off
===========================================================

The third run of ``eco/metal.tcl`` on the stepping's routed database, after
the fixes of trial 2 (runs/metal_eco2.rst). It first ran in a scratch folder;
an independent read of the patches and the script, against that trial
database, then gave design review rows M1 to M6. The script was changed for
M2 to M4 (it now stops on any fault before writing, keeps every spare
dont_touch, and refuses a cut behind a shared buffer), and the bench for M5.
The run recorded here is the make stage of those files (``make metal-eco``,
8 threads); it made the same edits as the trial.

Edits
-----

.. list-table::
   :header-rows: 1

   * - change
     - spares (group)
     - nets tapped
     - cut
   * - ``apb_slverr``: old next state OR (R * W * not word 1)
     - ``spare_2_1`` INVx2 (a3 from not a3), ``spare_2_6`` and
       ``spare_2_7`` NOR2x1, ``spare_2_5`` and ``spare_2_4`` NAND2x1,
       ``spare_2_0`` INVx2 (old next state inverted), ``spare_2_9`` OAI22x1
       (group 2, at (72, 13) um)
     - ``_021472_`` (a4 + ... + a9), ``net36390`` (a10 + a11), ``net3393``
       (not a3), ``net3387`` (not a2), ``_037472_`` (R), ``_021930_`` (not
       W), ``_037703_`` (old next state)
     - D pin of ``u_regs.apb_slverr``
   * - ``ID`` bit 0: old next state OR (F * not a3 * not (a4 + a5))
     - ``spare_15_2`` and ``spare_15_3`` BUFx2 (taps over 20 um, group 15,
       at (158, 36) um); ``spare_25_5`` NAND2x1, ``spare_25_1`` INVx2,
       ``spare_25_9`` OAI22x1 (group 25, at (162, 60) um)
     - ``_048186_`` (F, the next state of ``apb_rdata[1]`` ahead of its
       buffer), ``_020287_`` (not a3), ``net36682`` (a4 + a5 where it
       matters), ``_048183_`` (old next state)
     - input A of ``rebuffer29352``, the BUFx3 ahead of ``apb_rdata[0]``,
       since the net after it has wire on M5 to M7

.. code-block:: text

   METAL cells: 0 added, 0 removed, 0 moved or resized, 12 spares used
   METAL nets: 26 routed again, 0 with changed wire from M4 up
   METAL wire: 216.5 um added
   METAL checks: 0 routing violations, 0 antenna violations, 0 slew misses
   METAL dont_touch: 780 spare and tie cells
   METAL slew _048186_: 72.8 ps
   METAL slew _021472_: 69.7 ps

The 26 nets are the 12 new ones, the 3 tie nets whose spares left them, the
2 old next states and the 9 tapped nets; the worst transition among the
others is 58.2 ps. Wire by layer in sign-off's extraction, stepping against
metal revision:

.. list-table::
   :header-rows: 1

   * - layer
     - stepping (um)
     - metal revision (um)
   * - M2
     - 73,073.8
     - 73,076.6
   * - M3
     - 117,015.9
     - 117,173.8
   * - M4
     - 78,579.1
     - 78,634.8
   * - M5, M6, M7
     - 63,321.5, 44,838.3, 19,724.5
     - the same

The masks that change are therefore M1 to M4 and the vias V0 to V3 below
them; sign-off's ``frozen`` check found the base layers, fill, clock tree,
pins, pin order, outline and every wire and via on V4 and M5 to M8 equal to
the released stepping's.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - stepping (release 1.3)
     - metal revision
   * - setup at SS, func
     - +31.3 ps
     - +31.3 ps
   * - hold at SS
     - +27.0 ps
     - +27.0 ps
   * - hold at FF, func
     - +9.0 ps
     - +9.0 ps
   * - hold at FF, shift
     - +7.7 ps
     - +7.8 ps
   * - power on the workload
     - 107.19 mW
     - 107.19 mW
   * - static IR drop
     - 1.07%
     - 1.07%

The ECO's own extraction gave the same worst slacks before and after in all
four scenes (+25.4 ps setup at SS, +8.8 ps hold at FF). The new ``pclk``
paths hold at FF with +23.8 ps or more (the error register, from +42.0 ps,
through ``apb_write``), from the independent read's timing of the trial.

Sign-off
--------

``make signoff-metal SIGNOFF_FLAGS=--record`` on the result:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS fde_lp_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the own checks: ``metal-scope`` (2 points differ, both intended),
``metal-scope-fault`` (fails on the ID bit when it is not named, as it
must), floorplan, scan shift through 16 chains of 996 bits, four-state
checks on RTL and netlist, cell report (99,133 cells, SLVT 12.16%, hold
buffers 3.27%), clock report and power by kind (107.19 mW). An earlier
sign-off of the same edits, before the record rows existed, passed every
check but ``record``, and its floorplan check could not run: the metal
checks' make rebuilt the stepping with the metal RTL list, which the make
fixed by a build folder of the checks' own.

Not checked or weak
-------------------

- Two tapped nets, both driven by x1 cells, reach 72.8 ps and 69.7 ps in the
  router's extraction, against the 75 ps limit (design review M1).
- No picture of the metal revision is kept: at the scale of the README's
  pictures it cannot be told from the stepping's.
