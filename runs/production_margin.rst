Margin of the base under the production constraints
====================================================

The routed base (route 6, ``build/fde/final.*``) was timed under the
production constraints, ``eco/func.sdc`` and ``eco/shift.sdc``: 10 ps of hold
uncertainty in place of 5, and 75 ps of max transition in place of 100 on
every net. ``make eco-margin`` ran sign-off's slack and electrical checks with
``signoff/fde_eco.toml`` pointed at the base (``-D layout=build/fde/final``),
and ``make eco-classes`` sorted the failing ends and nets by class and path
group on the parasitics that this run extracted. Both read the same
extraction, and their worst slacks agree to 0.1 ps.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 64 pins over; worst clkbuf_sram_0/A 0.1281 ns (at most 0.075), clkbuf_leaf_32_clk/A 0.113 ns (at most 0.075)
         fail slew/func/TT: 4 pins over; worst clkbuf_sram_0/A 0.09744 ns (at most 0.075), clkbuf_leaf_32_clk/A 0.07702 ns (at most 0.075)
         fail slew/func/FF: 1 pins over; worst clkbuf_sram_0/A 0.0829 ns (at most 0.075)
         (the same three lines for shift)
   PASS  slack        45 of 45 items passed
   figures: period_ns=0.8888 setup_slack_ns=0.030069 hold_slack_ns=0.001281

Failing ends and nets
---------------------

Path groups: SRAM outputs (the path starts at a macro pin), port paths (it
starts or ends at a port) and other. Slew counts nets with a pin over 75 ps,
each once, under the kind of net.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup ends failing (SRAM, port, other)
     - setup WNS
     - hold ends failing (SRAM, port, other)
     - hold worst
     - slew nets failing (clock, data), pins
   * - func SS
     - 0 (0, 0, 0)
     - +30.1 ps
     - 0 (0, 0, 0)
     - +17.6 ps
     - 11 (10, 1 other), 64
   * - func FF
     - 0 (0, 0, 0)
     - +274.8 ps
     - 0 (0, 0, 0)
     - +1.3 ps
     - 1 (1, 0), 1
   * - shift SS
     - 0 (0, 0, 0)
     - +1450.5 ps
     - 0 (0, 0, 0)
     - +17.6 ps
     - 11 (10, 1 other), 64
   * - shift FF
     - 0 (0, 0, 0)
     - +1704.7 ps
     - 0 (0, 0, 0)
     - +1.3 ps
     - 1 (1, 0), 1

TNS is 0 everywhere. At TT, which the targets do not name for hold, four
clock pins are over the limit and nothing else fails.

Hold
~~~~

The production uncertainty takes exactly 5 ps off every hold check, so the
fast corner's worst end falls from +6.3 to +1.3 ps and no end fails. That end
is the only one within 5 ps of failing at either corner: the scan input of a
forward-transform register, fed from ``scan_in[5]`` (a port path) through two
inverters and a hold buffer of the base.

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by clk)
   Endpoint: u_fxform.g_twiddle[1].product_ir_high[7]$_DFF_P_
   ...
                    0.0050    0.0000    0.1911 v u_fxform.g_twiddle[1].product_ir_high[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                              0.0100    0.1806   clock uncertainty
                                        0.0013   slack (MET)

No SRAM-fed or register-to-register end comes near. The base's flow
repaired hold with 10 ps of margin over its 5 ps of uncertainty, which covers
most of the production figure.

Data slew
~~~~~~~~~

One data net is over the limit at SS: ``net15409``, driven by
``rebuffer15441`` (INVx1, RVT) and read by two repair buffers, at 77.9 ps.
It lies on a register-to-register path (other). No SRAM output or port net is
over 75 ps at any corner.

Clock slew
~~~~~~~~~~

Ten clock nets, 61 pins in all, are over 75 ps at SS, the same in both modes.
The tree is frozen, so each one is a miss of the base's tree plan (the
specification, Clock tree: 45 ps at the flops), not a repair of this ECO.

.. list-table::
   :header-rows: 1

   * - clock net (driver)
     - pins over, of
     - worst pin at SS
   * - ``clknet_5_3__f_clk`` (BUFx4f)
     - 8 of 8
     - ``clkbuf_sram_0/A`` 128.1 ps
   * - ``clknet_5_8__f_clk`` (BUFx4f)
     - 9 of 9
     - ``clkbuf_sram_1/A`` 99.9 ps
   * - ``clknet_5_1__f_clk`` (BUFx4f)
     - 8 of 8
     - ``clkbuf_sram_17/A`` 98.6 ps
   * - ``clknet_5_0__f_clk`` (BUFx4f)
     - 8 of 8
     - ``clkbuf_sram_16/A`` 90.7 ps
   * - ``clknet_sram_17`` (BUFx4f)
     - 1 of 2
     - ``clkbuf_sram_17/Y`` 83.7 ps
   * - ``clknet_sram_3`` (BUFx4f)
     - 1 of 2
     - ``clkbuf_sram_3/Y`` 83.3 ps
   * - ``clknet_sram_0`` (BUFx4f)
     - 1 of 2
     - ``clkbuf_sram_0/Y`` 83.0 ps
   * - ``clknet_5_12__f_clk`` (BUFx4f)
     - 15 of 15
     - ``clkbuf_sram_3/A`` 82.9 ps
   * - ``clknet_5_2__f_clk`` (BUFx4f)
     - 9 of 9
     - ``clkbuf_sram_18/A`` 82.6 ps
   * - ``clknet_sram_2`` (BUFx4f)
     - 1 of 2
     - ``clkbuf_sram_2/Y`` 82.1 ps

Six are fifth-level nets of the ``clk`` tree, each driven by a BUFx4f that
also carries one of the buffers which hang an SRAM clock pin on the register
tree after it is built. The other four are nets from such a buffer (BUFx4f)
to its SRAM clock pin. The SRAM buffers were added after the tree's own slew
repair, which is the cause that the base's pending list names for its 8 pins
over 100 ps. At FF only ``clkbuf_sram_0/A`` is over (82.9 ps), and at TT four
pins (``clkbuf_sram_0/A`` 97.4 ps, ``clkbuf_leaf_32_clk/A`` 77.0 ps and two
more of that net at 75.1 ps).

What the ECO has to do
----------------------

- Mend the one data net over 75 ps.
- Keep hold at or above 0 at FF after the new cells and wires, with the
  1.3 ps end above in view.
- Leave the clock nets to the tree's fix in the base, and list them as open
  for the production revision until then.

Route 8
-------

The layout of the deadline sequencer with the new SRAM clock tree was timed
the same way at the start of the ECO stage (``CLASS base`` lines of
``eco.log``, the router's own extraction, which read hold about 1 ps worse
than sign-off on route 6):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup ends failing, WNS
     - hold ends failing, worst
     - slew nets over 75 ps (clock, data), pins
   * - func SS
     - 0, +27.7 ps
     - 0, +19.1 ps
     - 9 (0, 9 other), 28
   * - func FF
     - 0, +271.0 ps
     - 0, +1.6 ps (one port path within 5 ps)
     - 0
   * - shift SS
     - 0, +1,131.8 ps
     - 0, +19.1 ps
     - 9 (0, 9 other), 28
   * - shift FF
     - 0, +1,559.2 ps
     - 0, +1.6 ps
     - 0

No clock pin is over 75 ps any more, so the frozen tree leaves the ECO
nothing it cannot repair. The nine data nets (worst 78.8 ps) are
register-to-register nets, none on an SRAM output or a port, and the one
end near a hold miss is again the scan input path from ``scan_in[5]``, with
over 300 ps of setup slack. The base closure needed no further setup margin
on the SRAM-fed and port paths for the production figures.
