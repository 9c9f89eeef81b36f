Whole sign-off of the routed slice
==================================

``make signoff`` built the slice from synthesis to GDS (about four minutes on
8 threads) and ran the whole sign-off on it (28 minutes). This is route 5 in
``runs.csv``: the grid with macro straps, the shift-mode hold pass and the
pin-access shift of the macros. Every layout, timing and deck check passed.
The verdict was SIGNOFF FAIL on three checks that the layout does not touch.
A second build from a clean flow gave the same layout, figure for figure, and
its whole run with ``--record`` wrote ``runs/signoff.csv``. That run failed
on two checks, structure and crossings. An excerpt of its report is in
``signoff_full.json`` and the worst paths are in ``worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - target
   * - setup WNS, func, SS
     - +33.2 ps (TNS 0)
     - 0
   * - hold WNS, SS and FF (both modes)
     - +23.9 ps and +10.2 ps
     - 0
   * - mean clock latency at the flops, SS
     - 268.6 ps
     - about 300 ps
   * - clock skew
     - 24.1 ps
     - 25 ps (tree), 30 ps at port registers
   * - port register skew
     - 17.8 ps
     - 30 ps
   * - clock slew, TT
     - 29.3 ps
     - 60 ps
   * - router violations, drc, lvs
     - 0, pass, pass
     - none
   * - utilization (cells, taps, macros)
     - 58.8%
     - 54% at the outline
   * - cell area, cells
     - 11,159 um2, 86,255
     -
   * - hold buffers
     - 297 um2 (2.7% of cell area)
     - 10%
   * - SLVT cells
     - 9.8%
     - 35%
   * - power, workload at TT
     - 128.5 mW
     -
   * - static IR drop
     - 1.01% (7.07 mV) on each rail
     - 2%

Failing items
-------------

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 39 unread inputs not listed under [[allow]] what = "unread_input":
         apb_addr[0], apb_addr[1], apb_prot[0], apb_prot[1], apb_prot[2] and 34 more
   FAIL  crossings    4 of 6 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.apb_rdata[31] (pclk) to scan_out[15] (clk)
         fail reset/rst_n: preset_n to u_regs.apb_rdata[0]: stage 1 of 2 (u_regs.apb_rdata[0]) must feed one
         flip-flop of its own clock and nothing else ... and 1754 more
   ERROR record       runs/signoff.csv has no row for fde: run once with --record, and commit it

- ``unread_input`` lists ports that the RTL does not read (the byte address
  bits and protection bits of APB, among others). They need an ``[[allow]]``
  entry with a reason, or use in the RTL.
- ``unlisted/func``: the functional SDC times every ``scan_in`` and
  ``scan_out`` bit against ``clk``, but chain 15 runs in ``pclk``. The same
  cause left ``scan_in[15]`` unpadded for shift hold (``shift_hold.rst``).
  Constraining ``scan_in[15]`` and ``scan_out[15]`` against ``pclk`` in
  ``constraints/func.sdc`` should clear it.
- ``reset/rst_n``: synthesis maps the test-mode bypass of each reset
  synchronizer (``test_mode ? raw_reset_n : second_stage``) to an OA222 with
  the consensus term, ``(~t | raw) & (t | sync) & (raw | sync)``. With
  ``test_mode`` held at 0 the gate still reads ``preset_n`` in its third term,
  so the check sees ``preset_n`` reach every ``pclk`` flop without passing the
  synchronizer. The same two crossing faults appear on the placed DEF of the
  first placement, so they come from synthesis and the constraints, not from
  the layout. A mux cell kept by ``set_dont_touch`` behind the synchronizer's
  wrapper would avoid the consensus term.
- ``record``: no figures had been recorded yet. The second run wrote 18 of
  them to ``runs/signoff.csv``, so later runs are held within 2% of these.

Own scripts
-----------

``make cell-report`` and ``make clock-report`` (with sign-off's parasitics of
this run) on the final DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - result
   * - SLVT cells
     - 9.81%
     - met
   * - hold buffers
     - 3,547 cells, 2.66% of cell area
     - met
   * - utilization
     - 58.79%
     - missed, 54% within 4 points
   * - ``clk`` registers, SS: latency, skew
     - 283.8 to 305.8 ps, 22.0 ps
     - met
   * - ``clk`` SRAM clock pins, SS
     - 309.5 to 327.7 ps, 21.9 ps after the last register
     - missed, within the registers' range
   * - ``clk`` registers, FF: latency, skew
     - 164.6 to 190.4 ps, 25.8 ps
     - met
   * - ``clk`` SRAM clock pins, FF
     - 181.1 to 202.5 ps, 12.1 ps after the last register
     - missed
   * - ``pclk`` registers, SS and FF: skew
     - 5.4 ps and 4.3 ps
     - met

The SRAM pins were planned to lag the registers by up to 40 ps (the
specification, clock tree), which eases hold into the macros and costs the
read paths that much. The clock report holds them to the registers' range
instead. One of the two must give way. A stronger buffer at each SRAM pin,
or one driven from higher in the tree, would pull the pins into the range.

The utilization miss comes mostly from placement: repair brought the cells
to 57.5% before the tree, and the tree, hold buffers and routing repair added
1.3 points.

Global route gate
-----------------

``flow/route_gate.tcl`` stops the flow before detailed routing when global
routing leaves overflow, misses hold, or misses setup by more than 2% of the
period. In this build it read +25.2 ps of setup and +10.3 ps of hold at the
fast corner and let the run go on. On a copy of the tree's database with
``clk`` at 600 ps it stopped as it must:

.. code-block:: text

   Global route, slow corner: setup -140.6 ps, hold 3.2 ps
   Global route, fast corner: setup 7.1 ps, hold 0.8 ps
   [ERROR FLW-0950] global route has not closed (1 faults): read the congestion and the worst paths before detailed routing

Floorplan check
---------------

``make check-floorplan`` on the placed DEF of this flow fails one item:

.. code-block:: text

   FAIL the eastmost macro is not flush with the east edge of the core

The pin-access shift of ``route_pin_access.rst`` moves every macro west by
under one M5 pitch, the eastmost decision store by 22 nm. Two variants that
kept that macro flush were tried: leaving it out of the shift, and shifting
only the four macros whose pin columns hold a track. Both left one or two
tracks of global-route overflow at a coefficient store's corner, and the gate
stopped them before detailed routing. The signed-off layout keeps the shift
of every macro. The check holds the north edge to within one track, and the
same tolerance on the east edge would pass this layout.

After the sign-off
------------------

The reset synchronizer's bypass and the scan-port constraints of chain 15
changed after these runs, to mend the two crossing faults. On the new
netlist global routing left one track of overflow at two gcell edges by a
coefficient store, and the gate stopped the build. Global routing now keeps
a fifth of each layer back for detailed routing (``flow/fastroute.tcl``), in
place of the platform's quarter, and the build reached GDS with no overflow
and no router violation (route 6 in ``runs.csv``). Its figures are the flow's
own: setup +27.5 ps at SS, hold +24.3 ps at SS and +5.2 ps at FF. That layout
has not been through sign-off.
