Rebuild with the deadline sequencer
===================================

The slice was synthesized again from the RTL with the deadline sequencer
(commit 9418fe4) and placed on the frozen outline. The flow derived the
outline from the netlist until then, so the first placement came out on a
larger die (286.74 x 143.37 um, 41,110 um2) than the frozen one. The outline is
now set by its row count (``FDE_CORE_ROWS``, 519 rows, die 285.66 x
142.83 um), and the flow prints the netlist's utilization against it.

Placement
---------

On the frozen outline the first placement missed setup by 247 ps at SS with
ideal clocks, against 16 ps for the netlist before:

.. code-block:: text

   -246.8 u_coef_store.bank_address[1][6]$_DFF_P_/D <- u_coef_store.carry_beat$_SDFF_PP0_/QN
   -173.7 spec_ready_register$_SDFF_PP0_/D <- u_seq.run_kind[0]$_DFFE_PP_/QN
   -125.2 coef_ready_register$_SDFF_PP0_/D <- u_seq.run_kind[0]$_DFFE_PP_/QN
    -55.6 u_seq.run_active$_SDFFE_PP0P_/D <- u_seq.placed[0]$_SDFF_PP0_/QN

The paths were wire, not logic: the placer had pulled the job position
registers to the west end (x 6 to 11 um, next to the spectrum buffers), the
sequencer's body to x 200 um and the spectrum port registers north to the
macros, so the coefficient store's bank address crossed the die twice. The
timing-driven placer weighted the sequencer's paths to the ready registers,
which ran from the running job's state through the buffer-free logic, and
the start of the next job, which compared an 11-bit count.

The fix was at the cause, in the RTL. ``spec_ready`` and ``coef_ready`` now
take a freed buffer one cycle later, from registers (the interface allows
4 cycles), and the job start is a register set one cycle ahead of the count's
end. The twelve bench runs gave the same figures as before (2,048 cycles a
pair, latency 4,164, boundary 2,664 cycles).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed setup WNS at SS (ideal clocks)
     - -246.8 ps
     - -17.3 ps
   * - job position registers, x
     - 6 to 11 um
     - 73 to 77 um
   * - spectrum port registers, mean position
     - (26, 94) um
     - (65, 47) um
   * - synthesized cells
     - 59,595
     - 59,995

Routed
------

The layout of commit dadaffc routed with no DRC violation. The flow's final
report gave setup +22.9 ps and hold +25.4 ps at SS, hold +9.8 ps at FF. The
clock pins after the SRAM clock buffers still showed up to 130 ps of slew;
their repair is in ``runs/clock_slew.rst``.

The floorplan utilization of this netlist is 54.24% on the frozen outline
(53.83% for the netlist of the first freeze): the sequencer added about
140 um2 of cells at scan size. Equivalence of the placed netlist to the RTL
passed (1 minute).
