ECO round 2: the production revision of route 6
=================================================

``make eco`` ran the ECO stage on route 6's routed database, with hold repair
limited to the ends under its 2 ps margin (``eco_hold_padding.rst``). The
stage took under a minute in the router on 8 threads, and the GDS another
20 s. One pass closed every class that the ECO may repair, so no second pass
ran. ``make eco-signoff`` then ran sign-off's layout checks and the frozen
check on the result, ``--only power,ir,drc,lvs`` the rest of the layout,
``--only equiv,structure,crossings,size`` the netlist, and ``--only
rtl,gatesim`` the netlist against the RTL and the testbench.

Failing classes before the round
--------------------------------

From the router's extraction of the base, under the production constraints.
It reads hold 1.2 ps worse than sign-off and sees one more data net near the
limit (``production_margin.rst`` has sign-off's figures).

.. code-block:: text

   DATA_SLEW base func SS other net15409 rebuffer32067/A 78.1
   DATA_SLEW base func SS other _058676_ _105757_/A 76.5
   CLASS base func SS slew nets 12 pins 66 clock 10 sram 0 port 0 other 2 worst_clock 115.0 worst_data 78.1
   CLASS base func FF hold failing 0 sram 0 port 0 other 0 into_sram 0 near 1 worst 0.1 total 0.0
   HOLD_END pass 1 func FF u_fxform.g_twiddle[1].product_ir_high[7]$_DFF_P_/SI 0.1 from scan_in[5] port setup 341.173645

- Data slew: two register-to-register nets over 75 ps at SS, and two more
  within the 5% that slew repair keeps in hand. No SRAM output or port net.
- Hold: no end fails, one port path lies under the 2 ps margin at FF in both
  modes. Its setup slack is 341 ps, so it is not setup-critical and takes a
  delay cell.
- Setup: nothing fails.
- Clock slew: ten clock nets, frozen.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
   * - data slew
     - ``net15409``, a weak RVT inverter (INVx1) driving two repair buffers
     - driver to LVT (``rebuffer15441``, INVx1 R to L)
   * - data slew
     - ``_058676_`` and ``_059331_``, the sum output of one full adder and
       the carry output of another
     - one BUFx2 on each (``load_slew39110``, ``load_slew39111``)
   * - data slew
     - a BUFx2 driver near the limit
     - driver to SLVT (``rebuffer6888``, BUFx2 L to SL)
   * - hold
     - the scan-in path from ``scan_in[5]``, +0.1 ps at FF
     - one BUFx2 before the flop's SI pin (``hold39112``)

The cell-first pass for setup-critical hold ends found nothing to do. Both
resizes keep their footprint and pins, so their nets kept their wires.
Legalization with every other cell locked moved no cell of the base. Six nets
were routed again (the three nets that the new buffers split and the three
that they drive), and no other net's wires changed.

Since no end of route 6 is setup-critical, the stage ran once more as a
trial, not kept, with a 12 ps hold margin and 300 ps as the setup-critical
bound. The cell-first pass then changed three cells on port paths from
``coef_data`` into the coefficient registers (two INVx2 to INVx1, one BUFx5 to
BUFx4; all three were RVT, so only a smaller size was open), repair padded the
264 ends still under the margin with 270 buffers, and the router's figures
were +27.4 ps of setup and +12.0 ps of hold, with one cell of a new width
moved and one untouched net rerouted.

Figures after
-------------

Sign-off's figures, on its own extraction of the ECO layout. Cell shares and
utilization are ``make eco-cells``, moves ``make eco-moved``.

.. list-table::
   :header-rows: 1

   * - figure
     - base (production constraints)
     - ECO
   * - setup WNS, TNS at SS (func)
     - +30.1 ps, 0
     - +30.1 ps, 0
   * - hold worst at SS, func and shift
     - +17.6 ps, +17.6 ps
     - +20.3 ps, +20.3 ps
   * - hold worst at FF, func and shift
     - +1.3 ps, +1.3 ps
     - +5.7 ps, +5.7 ps
   * - data nets over 75 ps (SS, TT, FF)
     - 1, 0, 0
     - 0, 0, 0
   * - clock pins over 75 ps (SS, TT, FF)
     - 61, 4, 1
     - 61, 4, 1
   * - cells added, resized, moved, removed
     -
     - 3, 2, 0, 0
   * - nets routed again, other nets with changed wires
     -
     - 6, 0
   * - wire length, vias
     - 372,878.7 um, 641,426
     - 372,880.4 um, 641,438
   * - utilization
     - 58.70%
     - 58.70%
   * - SLVT cells, hold buffers
     - 11.6%, 2.2% of cell area
     - 11.59%, 2.20% of cell area
   * - static IR drop
     - 1.01%
     - 1.01% (7.07 mV) on each rail
   * - power, workload at TT
     - 128.2 mW
     - 128.2 mW

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       23 of 23 items passed
   PASS  frozen       5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 61 pins over; worst clkbuf_sram_0/A 0.1281 ns (at most 0.075), clkbuf_leaf_32_clk/A 0.113 ns (at most 0.075)
         fail slew/func/TT: 4 pins over; worst clkbuf_sram_0/A 0.09744 ns (at most 0.075), clkbuf_leaf_32_clk/A 0.07702 ns (at most 0.075)
         fail slew/func/FF: 1 pins over; worst clkbuf_sram_0/A 0.0829 ns (at most 0.075)
         (the same three lines for shift)
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1465 of 38408 compare points rest on 20000 random cycles
   N/A   antenna      the kit has no antenna rules

The frozen check (clock tree, pins, pin order, outline and logic against the
base's final DEF) passed with no except list. ``make eco-equivalence`` proved
the ECO netlist equal to the base's final netlist, register by register, with
scan shift free:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register,
   assuming control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 13

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - ``eco-moved``
     - 0 of 87,915 placed cells moved or removed
     - pass
   * - ``eco-unchanged``
     - 13 macros and 117,878 grid shapes, none changed
     - pass
   * - ``eco-cells``
     - SLVT 11.59%, hold buffers 2.20%, die 2:1
     - miss: utilization 58.70% against 54% within 4 points, as in the base
   * - ``eco-clocks``
     - ``clk`` register skew 34.7 ps at SS and 18.2 ps at FF, SRAM pins
       within the registers' range
     - pass

Open
----

- 61 clock pins on ten nets over 75 ps at SS (worst ``clkbuf_sram_0/A``,
  128.1 ps), 4 at TT and 1 at FF, in both modes. The tree is frozen, so the
  production revision inherits them from the base's tree plan until the
  clock slew fix in the base lands. The stage then runs again on the new base
  unchanged.
- Utilization stays at the base's 58.70%, the base's own open item.
- DRC ran on 87 of the die's 435 windows, as sign-off samples them.
- The whole sign-off of the production revision (``make signoff-eco``) has not
  been run in one piece. The groups above cover every check that reads the
  layout or its netlist. Lock, design, bench, coverage, mutants, goals and
  record were left out, since the ECO changes no RTL, bench or committed file
  that they read, and ``runs/signoff.csv`` holds no row for ``fde_eco`` yet.
  In ``rtl``, 1,465 of the 38,408 compare points (the twiddle products among
  them) rest on random cycles. The proof of the ECO against the base's netlist
  is complete.
