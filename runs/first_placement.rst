First placement of the full RTL
===============================

The slice was synthesized from ``rtl/`` and the flow run through global
placement and the resizer's repair (``make place``), then the floorplan check,
setup timing at the slow corner and the early sign-off run on the placed DEF.
The SRAM timing rests on the fakeram typical views, so every slack below is an
estimate.

Synthesis
---------

The first synthesis missed the clock by 731 ps by its own estimate and then
relaxed the whole clock, so sums were built as ripple chains (a 32-bit counter
took 1.8 ns). The cause was the bound on the reset assertion paths: synthesis
counts a ``set_max_delay -ignore_clock_latency`` from an unclocked port from a
late start, which left 37 ps for ``rst_n`` to the soft-symbol outputs. The two
reset inputs are now left out of synthesis only, and layout times them under
the SDC's bound. The clock was then met by the estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - transforms (two)
     - 21,008 and 20,724
   * - multiply array
     - 5,833
   * - registers (APB and crossings)
     - 2,339
   * - slicer
     - 2,191
   * - coefficient store
     - 2,108
   * - top level
     - 1,747
   * - pass sequencer
     - 1,096
   * - spectrum buffer
     - 1,020
   * - decision store
     - 575
   * - remodulator
     - 231
   * - total
     - 58,872

Counts by unit come from a second synthesis that kept these modules apart.
The flat netlist that the flow takes has 58,385 cells, 12,144 of them
registers, and misses the clock by 4 ps by the synthesis estimate. Its cells
take 8,070 um2 before scan and 9,160 um2 with scan flops, against 12,000 um2
in the plan, so the outline came out smaller than the plan's.

Floorplan and placement
-----------------------

- Die 285.66 x 142.83 um, core 282.96 x 140.13 um.
- 12,140 flops replaced by scan flops. Chains 0 to 14 hold 785 or 786 clk
  flops, chain 15 holds 361 pclk flops.
- 339 pins on M5 along the south edge, 0.835 um apart.
- Macro channels of 13.23 um, gaps of 1.08 um behind the macros, and 13.23 um
  of register area at the west end.
- Utilization 57.5% after repair, against 54% at synthesis. Port buffers,
  timing-driven rebuffering and repair added about 1,600 um2 of cells.

Timing
------

Setup at the slow corner, with placement parasitics and ideal clocks, on the
last RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS
     - -15.8 ps
   * - TNS
     - -113.9 ps
   * - max transition misses
     - 1 pin, 115.6 ps

.. code-block:: text

   u_coef_store.coef_a[20] -> u_mul_array.ay_im[22]   -15.8
   u_coef_store.coef_a[20] -> u_mul_array.ay_im[24]   -15.5
   u_coef_store.coef_a[20] -> u_mul_array.ay_im[20]   -11.6

The misses are on the coefficient words that run from the stores into the
multiply array.

Before and after
----------------

The RTL changed between these runs, so only the first step is a clean
comparison.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - worst slew
   * - reset bound in synthesis, clock relaxed
     - -215.8 ps
     - -69,861 ps
     - not read
   * - reset inputs left out of synthesis
     - -72.1 ps
     - -326.3 ps
     - 375 ps
   * - scan enable repaired, last RTL
     - -15.8 ps
     - -113.9 ps
     - 115.6 ps

With the functional SDC, ``scan_en`` is a constant, which repair passes over,
so the scan enable reached 12,000 pins with a 375 ps slew. Repair now frees it,
untimed, and the checks restore the functional mode afterwards. One net of two
loads is still 15.6 ps over the transition limit at the slow corner.

Checks
------

- The floorplan check passed. It failed, as it must, on a copy of the DEF with
  ``soft_data[31]`` moved to the north edge and on one with a coefficient
  store flipped to MY.
- ``signoff run --early`` on the placed DEF passed lock, placement,
  constrained, exceptions and sdc in both modes (SIGNOFF PARTIAL).
- The flow stopped on each of four bad inputs: an SDC without the soft-symbol
  output delays (33 unconstrained endpoints), an SDC naming a port that does
  not exist, a coefficient store moved onto its neighbour, and a grid whose
  VSS connection missed the macros.

- The equivalence check of the placed netlist against the RTL gave no answer
  (exit 2) after 1,420 s of its 1,800 s budget: 24 compare points stayed
  open, and 339 register bits of the RTL had no partner (such as
  ``u_seq.forward_tag[2]`` and bits of ``u_mul_array.sum_re``, which
  synthesis dropped as constant or unread). The synthesized netlist against
  the RTL ended the same way, so the open points lie between the RTL and
  synthesis, not in the layout.

Not yet checked: equivalence (above), hold, the clock tree, routing and IR
drop.
