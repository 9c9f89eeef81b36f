Static drop at the chip's feed points
=====================================

The grid is judged with the chip's supply landing on the block's M8 straps only where
its M9 straps cross them, not over every strap. Three grids were tried. The
first two were judged with the flow's own analysis (``flow/final_corners.tcl``)
at its default switching activity, which puts 261 mW into the block at the
slow corner, and the last two with sign-off's workload at the typical corner
(128 mW a rail). SRAM powers are the requirements' figures for IR analysis
throughout, so every drop here is an estimate.

.. list-table::
   :header-rows: 1

   * - grid
     - feeds a rail
     - flow, default activity
     - sign-off workload
   * - M7 every 10.8 um, M8 every 21.6 um
     - every 43.2 um on each M8 strap
     - 9.3% (59 mV), mean 7 mV
     - not run
   * - M7 every 5.4 um, M8 every 10.8 um
     - every 21.6 um on each M8 strap
     - 7.0% (44 mV), mean 5 mV
     - 3.7% (26.1 mV)
   * - the same, with M5 every 1.08 um over the macros
     - every 21.6 um on each M8 strap
     - 8.0% (50 mV)
     - 1.01% (7.07 mV) on each rail

Sign-off's report on the second grid:

.. code-block:: text

   Net              : VDD
   Total power      : 1.28e-01 W
   Worstcase IR drop: 2.48e-02 V
   Percentage drop  : 3.55 %
   u_ixform.u_line128.g_64x64.u_macro  VDD  (227.468, 127.392)  0.675163 V

Diagnosis
---------

At the default activity the worst drop sat over the multiply array, where that
activity gives single cells 125 uW, and the mean drop was mostly in M8 and
M7. Halving their pitches and feeding each rail every 21.6 um cut the mean
from 7 to 5 mV.

The workload moved the hot spot onto the macros. The four 64x64 delay-line
macros of the inverse transform draw 7.6 mW each on 8.36 x 28 um, about 46
uA/um2 against 2 uA/um2 in the logic, and the core's M5 straps (every 5.4 um)
crossed each of them only once or twice a rail. All their current went
through those few V4 columns and up one M5 strap.

Fix
---

The macro grid in ``flow/pdn.tcl`` has M5 straps of its own every 1.08 um,
joined to the macro's M4 bars and to the core's M6 straps. Replayed with
sign-off's instance powers on the new layout, the flow's analysis read 10.0 mV
on VDD and 8.3 mV on VSS. The same replay on the second grid read 29.7 mV,
20% above sign-off's 24.8 mV, so that analysis errs on the safe side. The
whole sign-off run then read 7.07 mV (1.01%) on both rails at 128.5 mW.

The flow's default-activity figure rose from 7.0% to 8.0% with the macro grid,
at hot spots in the logic that the workload does not show. The grid is not
sized by it, and keep it in the final report only as a relative check.
