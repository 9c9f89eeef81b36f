Speed grade at 0.8 ns: what limits it, and the plan
====================================================

The 1.25 GHz grade keeps the production revision's function, the released
outline and the pins, and is laid out anew for a 0.8 ns clock. Before the
first run of its flow the released base layout was timed (route 8, the layout
of releases 1.0 and 1.1) under the grade's functional constraints
(``grade/func.sdc``), with the SS parasitics that sign-off extracted from it in
the release 1.1 run, and classed its 200 worst setup endpoints by unit and
kind (``make endpoint-classes``, ``scripts/endpoint_classes.tcl``).

What limits 0.8 ns
------------------

Route 8 misses 0.8 ns by 53.4 ps at SS, which is its +35.4 ps at 888.8 ps less
the 88.8 ps that the period loses. Of the 200 worst endpoints, 195 lie in the
arithmetic pipelines and five in the slicer and the sequencer::

    Endpoint classes: the 200 worst setup endpoints of final.def at func.sdc
    CLASS transform / twiddle multiplier        99 endpoints, worst   -53.4 ps
    CLASS multiply array / complex multiplier   73 endpoints, worst   -52.6 ps
    CLASS transform / W8 rotation               20 endpoints, worst   -43.8 ps
    CLASS transform / butterfly                  3 endpoints, worst   -40.5 ps
    CLASS slicer / slicer logic                  4 endpoints, worst   -31.9 ps
    CLASS sequencer / control                    1 endpoints, worst   -30.6 ps

The worst path runs from a twiddle factor register of the forward transform's
W128 multiplier into one of its partial-product registers
(``u_fxform.g_twiddle[1].factor_1[9]`` to ``product_rr_high[22]``), the next
from the decision register of the multiply array into the cancellation
product (``u_mul_array.s_im[0]`` to ``xs_im[23]``). No SRAM read, no SRAM
write and no port is among the 200, so the macros, the channels and the pin
side are not what limits the grade. The production figures that the grade
takes (10 ps of hold uncertainty, 75 ps of transition) were already met on the
production ECO of this layout.

Synthesis of the patched RTL against the grade's constraints estimates a miss
of 67 ps on the multiply array's stages and 89 ps on the reset-gated soft
symbol outputs (``u_clk_reset.second_stage`` through the AND gate after the
output register). The output path's budget counts from the mean clock arrival
at the registers, which synthesis does not know, so only the layout can judge
it. The base's synthesis estimated a 25 ps miss at 888.8 ps where its routed
layout met the clock by 35 ps.

Plan
----

- Synthesis: against the grade's own 0.8 ns constraints, with the base's
  script and settings. The paths that limit are pipelined multiplier stages of
  nearly equal depth, and synthesis already maps them for delay; a tighter
  target would add area across the whole design for paths that placement
  repair sizes anyway.
- Threshold voltage: the flow keeps LVT, RVT and SLVT, LVT first for flops and
  tree. Repair is free to take SLVT on the arithmetic paths; the cell report
  holds the share to 35% of cells (route 8: 10.5%).
- Macros, channels and pins: as released. No SRAM or port path is near the
  limit, and the outline and pins must stay.
- Clock tree: the base's structure, with the SRAM clock pins hung on the
  register tree and the slew aim of 60 ps on the clock nets. No useful skew:
  the failing paths are register-to-register inside pipelines whose stages
  are equally deep, so borrowing for one stage would take the time from the
  next.
- Repair: setup margin 10 ps, hold margin 10 ps over the 10 ps uncertainty,
  slew margin 20% of the 75 ps limit (aim 60 ps), both corners, and hold
  repaired once more under the shift constraints, as in the base.
- Gate: route only when the flow's placed slack at SS is within 40 ps of the
  period with no overflow, and detailed routing only past the global-route
  gate of the base (no overflow, hold met, setup missed by no more than 2% of
  the period).

If the first attempt leaves the multipliers short at placement, the next
steps are SLVT on the multiplier cones by placement-stage repair with a larger
setup margin, then a tighter synthesis target for the transforms and the
multiply array, and only then a retiming patch.
