ECO round 1: hold repair pads ends that already meet
=====================================================

The first run of the ECO stage on route 6 took the classes of
``production_margin.rst`` in order: data slew, then hold with setup held. Its
figures are the router's own, from its extraction of the routed ECO, which
reads hold about 1 ps worse than sign-off.

Before the round, the router's extraction showed two data nets over 75 ps at
SS, both register-to-register (other), and one end under the 2 ps hold margin
at FF, the scan input fed from ``scan_in[5]`` (port path, +0.1 ps, 341 ps of
setup slack, so not setup-critical).

.. code-block:: text

   DATA_SLEW base func SS other net15409 rebuffer32067/A 78.1
   DATA_SLEW base func SS other _058676_ _105757_/A 76.5
   HOLD_END pass 1 func FF u_fxform.g_twiddle[1].product_ir_high[7]$_DFF_P_/SI 0.1 from scan_in[5] port setup 341.173645

Slew repair mended both nets with two buffers and two resized drivers. Hold
repair, asked for a 2 ps margin, then went on after that one end was mended
and padded every end within reach of its own target:

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |   0.109 |   0.000 | u_fxform.g_twiddle\[1\].product_ir_high\[7\]$_DFF_P_/SI
           2 |       1 |       1 |            0 |    +0.0% |   5.197 |   0.000 | u_spec_buf.g_bank\[1\].captured\[35\]$_DFF_P_/SI
       final |      63 |     361 |            0 |    +0.1% |   6.889 |   0.000 | u_fxform.w8_re_1\[12\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 361 hold buffers.

One buffer had already lifted the only failing end to +5.2 ps. The other 360
buffers and 63 resizes bought 1.7 ps at ends that met the margin, at the cost
of 121 base nets routed again and about 360 new nets, each a chance for the
router to disturb its neighbours and for sign-off to read a new wire.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - round 1
   * - setup WNS, SS
     - +27.5 ps
     - +27.3 ps
   * - hold worst, FF (both modes)
     - +0.1 ps
     - +6.9 ps
   * - data nets over 75 ps, SS
     - 2
     - 0
   * - clock nets over 75 ps, SS
     - 10
     - 10 (frozen)
   * - cells added, resized, moved
     -
     - 363, 65, 0

Decision
--------

Hold repair now runs with ``-hold_missed_only``, so it pads only the ends
under the margin and leaves those that meet it alone. Round 2
(``eco_production.rst``) mended the same end with one buffer.
