Hold in scan shift
==================

The first routed layout with the denser grid (M7 straps every 5.4 um, M8
every 10.8 um) passed every layout check of sign-off except slack, which
failed in shift mode alone:

.. code-block:: text

   fail removal/shift/SS: -0.042008 ns (at least 0), rst_n to u_clk_reset.first_stage$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
   fail hold/shift/SS: -0.021788 ns (at least 0), scan_in[15] to u_regs.apb_rdata[10]$_SDFF_PP0_/SI; 1 of 25601 endpoints miss
   fail removal/shift/FF: -0.021797 ns (at least 0), rst_n to u_clk_reset.first_stage$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
   fail hold/shift/FF: -0.016876 ns (at least 0), scan_in[15] to u_regs.apb_rdata[10]$_SDFF_PP0_/SI; 1 of 25601 endpoints miss

Diagnosis
---------

Both checks do not exist under the functional constraints, which are the only
ones the flow repaired against.

- The functional SDC cuts the hold side of ``rst_n`` (its release is
  synchronized), and that also removes the removal check at the first stage
  of the reset synchronizer. The shift SDC keeps it. The input arrived at
  311 ps against a clock at 305 ps plus 44 ps of removal time.
- ``scan_in[15]`` feeds the ``pclk`` chain. The functional SDC times every
  scan input against ``clk``, and its hold side from ``clk`` to ``pclk`` is
  cut, so the path into the first flop of chain 15 was never padded.

Fix
---

``flow/cts_finish.tcl`` repairs hold a second time after the tree, under
``constraints/shift.sdc``, and then reads the functional SDC again. One SDC
adds to the one before, so the bounds on ``rst_n`` and ``preset_n`` that only
one mode sets are taken off between them (the functional ``set_max_delay``
before the shift pass, the shift input delays after it). The shift pass added
105 hold buffers at 3 endpoints.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - before
     - after
   * - removal, shift, SS
     - -42.0 ps
     - met
   * - hold, shift, SS
     - -21.8 ps
     - +25.9 ps
   * - hold, shift, FF
     - -16.9 ps
     - +7.3 ps
   * - hold, func, FF
     - +10.3 ps
     - +7.3 ps
   * - setup, func, SS
     - +32.3 ps
     - +32.2 ps

Both columns are on the netlist of the first placement's RTL. The slicer's
RTL changed after that synthesis, so the layout was built again from a new
synthesis before the whole sign-off run.
