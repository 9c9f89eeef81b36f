Speed grade, route 1: the first layout at 0.8 ns
=================================================

The first attempt followed the plan ("Speed grade at 0.8 ns: what limits it,
and the plan") with no change to the RTL, the hooks or the margins: the
patched RTL synthesized against ``grade/func.sdc``, the base's floorplan,
macro row, pins and grid, and the base's tree and repair settings under the
grade's constraints. Synthesis estimated a miss, but placement met 0.8 ns and
every stage after it kept the margin, so the layout was routed and signed
off.

Stages
------

The flow's own timer gave these figures (ps, SS unless marked).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - judged by
   * - synthesis
     - -67 (multiply array), -89 (reset-gated outputs)
     -
     - estimate of the layout, ideal clocks
   * - global placement and repair
     - +1.7
     -
     - flow, ideal clocks
   * - clock tree and repair
     - +19.8
     - +10.0
     - flow, propagated clocks
   * - global route
     - +18.8
     - +23.9 (SS), +10.1 (FF)
     - route gate
   * - final report
     - +19.5
     -
     - flow, extracted

The placed slack was within the 40 ps that the plan asks before routing, and
global routing ended with no overflow (2,151 tracks short on the first routes,
none after the fourth pass). Detailed routing left no violation.

Sign-off
--------

The first ``make signoff-grade`` on this layout took the production
revision's design description and passed every check but three::

    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  power        3 of 4 items passed
            fail period/clk: the workload test=workload runs clk at 0.888 ns, and the mode func signs it off at 0.8 ns
    ERROR ir           0 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for fde_1250
    figures: ... period_ns=0.8 setup_slack_ns=0.025251 hold_slack_ns=0.007658

The power check needs the workload at the grade's period, and the production
revision's description has ``clk`` at 0.8888 ns. The drop check needs the
workload's power, so it could not run. The grade now has a description of its
own, written by ``grade/design.py``, with ``clk`` at 0.8 ns and
``+period_ns=0.8`` on every bench run, so all twelve runs of the locked bench
run at the grade's clock (2,048 cycles a pair and 4,164 cycles of latency in
the workload). The record check needs the grade's rows in
``runs/signoff.csv``, written by a run with ``--record``.

The second run, ``make signoff-grade SIGNOFF_FLAGS=--record`` on the same
layout with the grade's description, passed::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    figures: ... power_mw=143.16 period_ns=0.8 setup_slack_ns=0.025251 hold_slack_ns=0.007658
    SIGNOFF PASS fde_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The workload draws 143.2 mW at TT, and the static drop is 1.25% on VDD and
1.11% on VSS.

Every own check passed on this layout: pins and outline against the base
layout (341 pins, no change), the floorplan check, scan shift through all 16
chains, the four-state checks on the patched RTL and the final netlist, the
cell report and the clock report at SS and FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route 8 under the grade's constraints
     - grade route 1
   * - setup WNS at SS (sign-off)
     - -53.4 ps
     - +25.3 ps
   * - hold WNS at SS, FF (10 ps uncertainty)
     - not timed
     - +23.8 ps, +7.7 ps
   * - worst transition
     - not timed
     - 70.7 ps (limit 75)
   * - cells placed (logic and taps)
     - 88,870
     - 97,865
   * - cell area
     - 11,423 um2
     - 12,157 um2
   * - layout utilization
     - 59.5%
     - 61.3%
   * - SLVT cells
     - 10.5%
     - 13.9%
   * - hold buffers, share of cell area
     - 3.0%
     - 2.4%
   * - clk insertion at SS, skew at the registers (clock report)
     - 336.8 ps, 13.9 ps
     - 330.8 ps, 21.6 ps
   * - SRAM clock pins after the latest register at SS
     - 13 to 30 ps
     - 2 to 23 ps

The worst setup endpoints moved from the multipliers to the butterflies
(``make endpoint-classes`` on sign-off's SS parasitics)::

    CLASS transform / butterfly                  59 endpoints, worst    25.3 ps
    CLASS transform / W8 rotation                18 endpoints, worst    28.7 ps
    CLASS transform / twiddle multiplier         88 endpoints, worst    29.9 ps
    CLASS multiply array / complex multiplier    16 endpoints, worst    31.0 ps
    CLASS sequencer / control                    18 endpoints, worst    34.5 ps
    CLASS slicer / slicer logic                   1 endpoints, worst    40.9 ps

The worst path runs from the W32 twiddle multiplier's result register into
the next butterfly's feedback register in the forward transform
(``u_fxform.g_twiddle[0].result[16]`` to ``g_butterfly[2].feedback[31]``). The worst hold
(+7.7 ps at FF) is a scan path between two partial-product registers of a
twiddle multiplier.

The first build placed with six threads and ran the later stages with eight.
Built again from synthesis with eight threads at every stage, the final DEF
was byte for byte the same (``cmp`` of the two files). The routed layout is
pictured in ``runs/layout_grade.png``.
