Low-power stepping: plan before any RTL change
==============================================

The goal of the stepping ``fde_lp`` is the workload's power at most 110 mW at the production
clock (0.8888 ns), on its own extracted layout, with the production revision's function, cycle
behavior, register map, outline and pins. The production revision drew 130.8 mW in its release
sign-off runs (release 1.1 and release 1.2).

Source of the figures
---------------------

The production revision's sign-off folder of the release 1.2 run (``make signoff`` on a clean
checkout at 12fe3c3, runs/release_1_2.rst): ``power/instances.tsv`` (each instance's internal,
switching and leakage power on the workload, TT, with the extracted parasitics),
``activity/activity.tcl`` (each pin's toggle rate and duty on the workload) and the macros'
Liberty views. ``scripts/power_breakdown.py`` sorts them by kind and unit and works out each
macro clock pin's power from its Liberty clock energy (1.345 pJ a transition on every macro of
the kit) and its toggle rate. Its output for that run is runs/power_production.rst; the figures
below are taken from it.

Power by kind
-------------

=============================  =========  ==========================================
kind                           mW         note
=============================  =========  ==========================================
macro clock pins               50.63      19 pins; each charges every edge it sees
macros, other pins             2.06       of which 1.68 leakage
macros' fixed figures          38.00      limits file; no change recovers them
flops                          17.89      13.3 of them in the two transforms
clock tree                     6.43       the tree builder's buffers and SRAM feeds
clock gates                    0.02       13 gates
combinational                  15.82
**total**                      **130.84** sign-off's power_mw: 130.84
=============================  =========  ==========================================

Leakage is 1.78 mW in all, most of it in the macros' views. By unit (macros' fixed figures
included): inverse transform 31.4, forward transform 24.3, spectrum buffer 22.0, coefficient
store 19.3, decision store 8.5, clock tree 6.4, cells that synthesis named afresh 16.6 (they
carry no unit), the rest under 1 each.

Macro ports on the workload
---------------------------

The kit's SRAM models charge every clock edge at each clock pin, whatever the enables, and
the project's macro models hold their read data while a port is idle. The duty below is the share of the
workload's time in which the port's enable is high; for these registered enables it is the
share of cycles in which the port is used.

=======================================  =========  ==========  =========  ==============
macro (pins)                             clock      enable      mW now    mW at duty
=======================================  =========  ==========  =========  ==============
spectrum buffer, banks 0, 1, 2 (clk)     free       0.35, 0.35,  9.09       3.00
                                                    0.28
coefficient store, banks 0, 1 (clk)      free       0.45        6.06       2.72
decision store, banks 0, 1 (clk)         free       0.055       6.06       0.34
forward lines 256 and 128 (rclk, wclk)   gated 69%  0.345       8.36       4.16
inverse lines 256 and 128 (rclk, wclk)   gated 93%  0.464       11.24      5.64
forward line 64 (rclk, wclk)             gated 69%  1 (tied)    4.18       4.18
inverse line 64 (rclk, wclk)             gated 93%  1 (tied)    5.62       5.62
**all 19 pins**                                                 **50.63**  **25.65**
=======================================  =========  ==========  =========  ==============

The three memories on the free clock see an edge in every cycle and use a third, half and a
twentieth of them. The 256- and 128-sample delay lines run on their transform's gated clock
(69% and 93% of cycles), and each of their ports is used every other cycle (the ``phase``
register). The 64-sample lines read and write in every cycle that their transform runs: their
enables are tied high in the RTL.

Registers: the flops' 17.9 mW are mostly the transforms' (13.3 mW), whose pipelines already
stop with their gate when the transform is idle. The flops on the free clock draw 2.8 mW in all
(about 1,800 flops, about 1.5 uW each), so gating more registers could recover at most that,
and less the new gates' own share. The spectrum buffer, coefficient store and multiply array
already gate their wide registers (u_even_gate, u_data_gate, u_capture_gate, u_carry_gate,
u_lower_gate, u_third_gate).

Levers and expected savings
---------------------------

1. **A clock gate at each macro port whose enable is not tied high** (15 of 19 pins), enabled
   by that port's own enable. Expected: macro clock pins 50.63 -> 25.65 mW, a saving of
   25.0 mW, and 105.9 mW in all before the new gates' own power (the existing 13 gates draw
   1.3 uW each, so 15 more add about 0.02 mW). Cost: 15 ICGx1 cells (about 4 um2 in all).
   Timing: each gate's enable is the macro's own enable, which comes straight from a register
   in every case (``bank_enable`` in the three memories, ``phase`` in the transforms), so the
   gating check has nearly the whole cycle. The macro's clock pin moves one gate's delay
   behind the gate's clock pin; the tree plan's 40 ps window for the SRAM clock lag
   (specification, clock tree) has to hold that, and the clock report gives it. Hold into the
   macros is judged at FF as before.
2. **The 64-sample lines stay on their transform's clock.** Their ports are enabled in every
   cycle in which the clock runs, so a gate saves nothing; a gate whose enable is held high
   also passes no edge in the flow's timer, which would leave the macro untimed there.
3. **More register gating: not taken.** At most 2.8 mW (every free-clock flop stopped), for
   new gates in the slicer, sequencer, registers and stores, each with its own proof, while
   lever 1 alone is expected to leave about 4 mW under the goal.
4. **Threshold voltage: not taken.** Leakage is 1.8 mW in all at TT, so swapping cells to a
   slower flavor could recover little of it, and would cost the setup margin.

Expected result of attempt 1: about 106 mW on the workload at the production clock, with the
same cell count but 15 gates and the spare cells, and the production revision's timing margin
less the gates' effect on the SRAM paths. If the first layout misses 110 mW, the next attempt
takes lever 3 on the units that the stepping's own breakdown ranks highest.
