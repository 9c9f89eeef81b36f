Clock slew at the SRAM clock pins
=================================

The whole sign-off of route 6 (``signoff_reset_bypass.rst``) failed
electrical on eight clock pins over the 100 ps limit at SS, in both modes:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst clkbuf_sram_0/A 0.1281 ns (at most 0.1), clkbuf_leaf_32_clk/A 0.113 ns (at most 0.1)
   fail slew/shift/SS: 8 pins over; worst clkbuf_sram_0/A 0.1281 ns (at most 0.1), clkbuf_leaf_32_clk/A 0.113 ns (at most 0.1)

Cause
-----

The tree is built with the SRAM clock pins taken off the clock nets, and each
pin then got a buffer beside it that shared the input net of the nearest leaf
buffer. The macros hang from the north edge with their clock pins at the top,
so that leaf buffer stands 40 to 100 um south of the pin. Every such net of the
tree (six level-5 nets of ``clk``, each on a BUFx4f that the tree builder had
sized without the stub) thereby gained a wire up the channel, and all its leaf
buffers slowed with it. This was read on the routed layout with the sign-off
parasitics:

.. code-block:: text

   clknet_5_3__f_clk   BUFx4f   7 loads  158 um  worst 128.2 ps at clkbuf_sram_0/A
   clknet_5_8__f_clk   BUFx4f   8 loads  135 um  worst  99.7 ps
   clknet_5_1__f_clk   BUFx4f   7 loads  136 um  worst  98.7 ps

61 clock pins were over 75 ps. The stubs also made the SRAM pins late, 36.5 ps
after the last register against the 40 ps the tree plan allows.

Fix
---

``flow/cts_finish.tcl`` now builds the SRAM branch itself, in three steps:

- Each macro gets a feed buffer (BUFx8) for the clock net that its pins came
  off. It stands beside the branch buffer that drives the nearest leaf
  buffer, on that branch buffer's input net, and drives the wire up the
  channel alone. Each clock pin gets a BUFx8 of its own beside it. The macro
  is then as many stages from the root as the registers of that leaf, and no
  net of the tree reaches a macro.
- Every clock net whose slew exceeds 60 ps at some load on the placement
  estimate has its driver sized up one step. The tree builder aims its slew
  at the register pins only and can leave a branch net of ten or more leaf
  buffers on a BUFx4f. Three drivers were sized up here.
- The macros' latency is timed on the placement estimate. A macro that comes
  earlier than the middle of the allowed window (from the first register to
  40 ps after the last) gets a buffer ahead of its pin buffers for as long as
  each brings it nearer. Two were added, for the decision stores.

Everything is found by query: macros by their master, the tree by tracing from
the clock sources.

Results
-------

Route 6 against the same placement with the new tree hook, routed and signed
off with ``--only slack,electrical,clocks``. Clock pin slew was read on every
pin of the clock network with the sign-off SPEF, and latency comes from ``make
clock-report``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst clock pin slew, SS (func and shift)
     - 128.2 ps (``clkbuf_sram_0/A``)
     - 66.5 ps (``clkbuf_0_clk/A``)
   * - clock pins over 75 ps, SS (func and shift)
     - 61
     - 0
   * - clock pins over 100 ps, SS (func and shift)
     - 8
     - 0
   * - clock skew (sign-off)
     - 32.8 ps
     - 23.5 ps
   * - register latency, SS
     - 280.9 to 315.5 ps
     - 276.9 to 304.6 ps
   * - SRAM clock pin latency, SS
     - 308.1 to 352.0 ps
     - 294.7 to 320.7 ps
   * - register latency, FF
     - 162.8 to 181.0 ps
     - 160.6 to 180.3 ps
   * - SRAM clock pin latency, FF
     - 178.4 to 202.1 ps
     - 177.1 to 191.0 ps
   * - setup WNS, SS
     - +30.1 ps
     - +33.3 ps
   * - hold WNS, SS and FF
     - +22.6 ps, +6.3 ps
     - +25.2 ps, +6.7 ps
   * - buffers for the SRAM clock pins
     - 19
     - 34

The worst clock pin left is the root buffer's input. Its slew comes from the
driving cell of the constraints and the 100 um from the ``clk`` port to the
root buffer. Every net of the tree is at 52 ps or less. The SRAM pins now
trail the last register by 16.1 ps at most at SS, and come 17.8 ps after the
first.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   pass slew/func/SS: 0 pins over; worst rebuffer30987/A 0.07608 ns (at most 0.1)
   pass slew/shift/SS: 0 pins over; worst rebuffer30987/A 0.07608 ns (at most 0.1)
   fail pending/slew/func/SS: nothing fails under the pending row fde:electrical:slew/func/SS: remove the row
   PASS  clocks       16 of 16 items passed
   FIGURE clk_SS_register_skew_ps 27.8
   FIGURE clk_SS_sram_outside_ps 0.0
   Clock report SS: pass
   Clock report FF: pass

Electrical now fails only because the two pending rows for the clock slew
have nothing left to cover.

New sequencer netlist
---------------------

The new hook also ran on the placement of the sequencer netlist that
followed on the main line, from the tree to the final report. There the tree
builder left branch nets of 10 to 15 leaf buffers on a BUFx4f at up to 77 ps on
the placement estimate, which is why the slew step above was added. Nine
drivers were sized up. With the flow's own extraction, the worst clock pin was
63.0 ps (the ``pclk`` port net), no net of the tree was over 55 ps, and the
SRAM pins lay 23 to 42 ps after the first register and within 14 ps of the
last. The same netlist built with the old hook had 27 clock pins over 100 ps
(130.4 ps worst).

Not checked
-----------

Only the slack, electrical and clocks checks were run on the new layout. The
other layout checks (routing, antenna, DRC, LVS, IR drop) and the record
figures still need the next whole sign-off run.
