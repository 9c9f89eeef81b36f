First detailed route
===================

The placed design went through the clock tree, global routing and detailed
routing with the hooks in ``flow/`` (``cts_setup.tcl``, ``cts_finish.tcl``)
and the stock routing steps. Global routing closed with no overflow and with
setup met, so the run went on to detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tree of ``clk``: latency at the flops
     - 297 to 311 ps, 14.7 ps of skew, 43 ps of slew
   * - setup WNS at global route, SS
     - +29.0 ps
   * - hold WNS at global route, both corners
     - +11.9 ps (margin 10 ps)
   * - global-route overflow
     - 0, tightest gcell at 93%
   * - router violations after its last round
     - 323

The router stopped after four rounds, since the count no longer fell:

.. code-block:: text

   violation type: Short
       srcs: net:_012145_ net:VSS
       bbox = (213.9380, 107.9040) - (213.9610, 107.9280) on Layer M4
   violation type: Metal Spacing
       srcs: net:VDD net:VSS
       bbox = (1.3500, 4.8500) - (284.3100, 5.2500) on Layer M8

Of the 323 markers, 316 lay in one column at x = 213.9 um, the pin edge of
``u_ixform.u_line256`` (a fakeregfile_128x64 in R0), as M4 shorts and
spacing faults against the macro's supply bars and V5 cut spacing. The other
seven were the gaps between the M8 straps.

Diagnosis
---------

- An M5 track (pitch 48 nm) ran through the pin column of that macro, 10 nm
  inside its 24 nm pins. The router then dropped its vias onto the pins, and
  their M4 enclosures reached the macro's supply bars, which start 48 nm inside
  the edge on this macro (96 nm on the 64x64). On the mirrored copy in the
  forward transform the nearest track lies outside the pins, and that macro
  routed clean.
- The M8 straps (1.6 um) stood 0.4 um apart. The LEF's spacing table asks for
  1.0 um between wires of that width over a long parallel run.

Fix
---

- ``flow/macros.tcl`` moves each macro west by less than one M5 pitch, until
  the nearest track lies 12 nm outside its pin column. No channel changes by
  more than 47 nm.
- ``flow/pdn.tcl`` spaces the M8 straps 1.0 um apart.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - setup WNS, SS, final
     - hold WNS, FF, final
   * - before
     - 323 (stopped)
     - not reached
     - not reached
   * - after
     - 0 after five rounds
     - +24.4 ps
     - +9.3 ps

Not checked in this run: sign-off, IR drop at the chip's feed points.
