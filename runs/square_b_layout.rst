Square derivative, revision B: layout attempts
==============================================

Revision B lays the square derivative's netlist out again in its outline and
pins, to win back the area and power of its first layout's buffers
(specification, Square derivative, revision B). Each setting was judged by
cells by kind and timing at global routing, and the ones that got that far
by power by kind on the routed layout (``signoff run
signoff/fde_square_b.toml --only power`` with its own ``--out``). Trials ran
as flow variants of their own from the working tree of the day, on 3 to 8
threads, beside each other; the final layout was built by ``make
square-b-final`` on the default 8 threads and signed off by ``make
signoff-square-b``. Cell areas are placed standard cells, spares included,
from each layout's DEF.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one it builds on
     - global route: setup SS, hold FF (ps)
     - cell area (um2)
     - routed power (mW)
   * - square, attempt 4
     - released layout
     - +19.4, +10.1
     - 12,339.8
     - 109.28
   * - square, attempt 3, laid out again
     - north row upright, otherwise the released settings
     - +21.5, +10.0
     - 12,242.8
     - 107.77
   * - 1
     - square settings; global placement keeps none of its trial buffers
     - +23.6, +10.0
     - 11,787.2
     - 108.60
   * - 2
     - 1 with the slew repair margin at 10% in place of 20%
     - +26.6, +10.1
     - 11,808.7
     - 108.49
   * - 3
     - 1 with power recovery after the tree (20 ps kept)
     - +22.7, +10.0
     - 11,773.3
     - 108.27
   * - 4
     - 1 with the scan flops taken off the repair's list of barred cells
     - not routed: repair inserted 17,175 buffers against 17,093 and sized
       no flop
     -
     -
   * - 6
     - 1 with scan flops (to x3) and INVx1/x2 sized before repair
     - +16.2, +10.0
     - 11,655.8
     - 108.09
   * - 7
     - 6 with a two-level scan-enable tree (BUFx6f leaves of 20 pins)
     - +18.6, +10.2
     - 11,732.1
     - not routed
   * - 8
     - 6 with power recovery after the tree
     - +19.6, +9.9
     - 11,632.7
     - 108.27
   * - 9
     - 8 with a scan-enable tree of BUFx4f leaves of 12 pins
     - +18.6, +10.1
     - 11,801.8
     - not routed
   * - 10
     - 8 with the north row upright
     - +12.7, +10.2
     - 11,714.0
     - 107.40
   * - 12
     - 10 with the xp sizes open to synthesis and layout
     - +18.7, +10.1
     - 11,108.0
     - 104.84
   * - 13
     - 10 with the xp sizes open to layout only
     - +18.6, +10.2
     - 11,294.4
     - 105.51

Trial 5 (scan flops alone sized) was superseded by 6 before it was routed.

Cause of the square's spread
----------------------------

Attempt 3 of the square, laid out again from its settings, read the same
global-route figures and the same 107.77 mW as the first time, so the 1.51 mW
between attempts 3 and 4 is the floorplan's and not the flow's noise. By
kind, from the two power folders (``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - attempt 3, upright
     - attempt 4, flipped
   * - placement buffers
     - 6.84
     - 7.49
   * - slew buffers
     - 0.95
     - 1.45
   * - switching on the macros' output nets
     - 0.35
     - 0.61
   * - clock tree
     - 6.20
     - 6.28
   * - other logic, flops and macros
     - 93.43
     - 93.45

By unit, the logic that synthesis named after no unit takes 1.19 mW of it
(18.77 against 19.96 mW). Flipped, the coefficient stores' read data pins
stand at the far end of their channel, about 84 um from the logic, so their
nets and the buffers on them are longer. Trials that kept one floorplan and
barely changed the cells moved by 0.1 to 0.3 mW (trials 1, 2, 3, 6 and 8).

What each trial showed
----------------------

- Trial 1: with no placement buffers kept, design repair inserted 17,093
  buffers in 12,853 nets on the new placement, against 8,489 on the square's
  own placement (``make square-b-repair-alone``), so the saving was 553 um2
  and 0.68 mW, not the 1,600 um2 that the square's placement promised. The
  repair found 13,278 slew misses at its 60 ps target: 8,357 of the buffered
  nets span less than 10 um, behind FAx1 (6,122 buffers), SDFHx1 (4,946) and
  INVx1 (3,288).
- Trial 2: fewer slew buffers, more setup repair after the tree (remap cells
  140.6 to 318.5 um2), no gain.
- Trial 4: the repair does not size a flop up where a buffer serves, even
  when allowed.
- Trial 6: 2,185 flops to SDFHx2, 48 to SDFHx3 and 1,678 inverters sized;
  14,098 repair buffers. Flop switching rose from 1.32 to 1.53 mW as the
  flops drive their nets themselves, and the buffers fell from 8.02 to
  6.65 mW.
- Trials 7 and 9: the repair's own scan-enable chains (1,389 buffers,
  212.9 um2) came out smaller than a built tree plus the repair's additions
  to it (227.7 um2 in trial 7), and the scan enable draws no power in
  function, so the tree was dropped.
- Synthesis alone gave nothing: ``-goal area`` read 20,224.6 um2 against
  20,215.2 with macros, ``-effort high`` gave the same netlist, a 75 ps
  transition limit in its constraints gave the same netlist, and barring the
  full adder cost 945.5 um2.
- Trial 10: upright, the coefficient stores' clock pins are at the far end
  of the channel, and the tree's late-macro step kept them inside the window
  (SRAM pins 322.6 to 335.4 ps against registers 301.4 to 327.7 ps, skew
  26.3 ps). Setup at global routing fell to +12.7 ps and read +20.3 ps at
  sign-off.
- Trial 12: the xp sizes shrink the netlist to 8,448.8 um2, and global
  routing still closes (first-pass overflow 7,188 tracks, none at the end),
  DRC and routing clean. It reads 104.84 mW but leaves the square's outline
  51.9% full by the cell report, below the 54% target, since the outline is
  frozen. It was not taken.
- Trial 13: the square's netlist, with the xp sizes open only to repair and
  recovery, keeps 54.1% and reads 105.51 mW. The hold cells fall to 237.3 um2
  with the HB delay cells free.
- Trials 12 and 13 had a fault: with the xp sizes free, port buffering took
  the delay cell HB1xp67, which the port-register step does not take for a
  buffer, so no port register was set beside its pin. The revision sets the
  square's BUFx3 for the ports.

Final layout
------------

The final layout takes trial 13's settings with the square's port buffer.
Final layouts 1 to 3 and 5 were each built from the settings committed at
the time and signed off with ``make signoff-square-b``; final layout 4 was
judged by the clock report alone.

.. list-table::
   :header-rows: 1

   * - final layout
     - change
     - result
   * - 1
     - trial 13 with the square's BUFx3 on the ports, so that the port
       registers stand at their pins again (209 ports, 275 cells)
     - SIGNOFF FAIL on two checks. ``electrical``: 22 soft-symbol outputs
       met their reset gate with no buffer, since repair had sized the gates
       up and left no slew buffer between them and the pins. ``rtl``: the
       job kind's bits ``u_seq.go_kind[1]`` and ``[3]`` found no partner, so
       three registers behind them were not proved. 105.39 mW, 11,386 um2
   * - 2
     - a buffer beside each output pin that logic drives (33, under
       dont_touch); ``u_seq.go_kind*`` listed with ``u_seq.go_buffer*`` under
       ``[[retimed]]``
     - SIGNOFF PASS (29), own checks passed but the clock report: the first
       coefficient store's clock pin read 401.4 ps against registers at 291.5
       to 315.9 ps, 45.5 ps outside the window, where the flow's estimate had
       flagged only the second store (370.7 ps, moved a stage earlier to
       352.8 ps). 105.39 mW, 11,401 um2, setup +27.5 ps
   * - 3
     - the north row flipped as in the square; global routing then left one
       gcell edge in the north-west corner one track short (capacity 6, usage
       7), so 12% of each layer's tracks is kept back in place of 15%
     - SIGNOFF FAIL on ``goals`` alone: cell area 11,661.1 um2 against
       11,600. Every own check passed (SRAM pins 312.5 to 333.6 ps against
       registers 294.6 to 322.2 ps, skew 27.6 ps). 106.57 mW, setup +37.4 ps
       at SS, hold +9.6 ps at FF in both modes

Flipped, with the smallest gates free, the tree step's setup repair
inserted 15,044 buffers and resized 90,289 cells, where trial 8 (flipped,
without them) needed few: the far read data of the coefficient stores and
the slower xp gates together. Those buffers (896.0 um2, 3.13 mW) take the
area goal.

.. list-table::
   :header-rows: 1

   * - kind
     - square (um2, mW)
     - final layout 3 (um2, mW)
   * - synthesized cells
     - 9,165.5
     - 9,081.8
   * - buffers named ``rebuffer`` (placement in the square, setup repair
       after the tree in revision B)
     - 2,047.7, 7.49
     - 896.0, 3.13
   * - slew repair buffers
     - 363.5, 1.45
     - 1,076.7, 4.56
   * - hold cells
     - 313.3, 0.99
     - 174.8, 0.29
   * - clock tree (mW)
     - 6.28
     - 6.07
   * - combinational (mW)
     - 19.18
     - 16.55
   * - placed cells, power
     - 12,339.8, 109.28
     - 11,661.1, 106.57

Final layout 4 stood the north row upright again and had the late-macro
step also try a macro that the estimate put within 20 ps of the window's top.
Both coefficient stores went a stage earlier on the estimate (357.0 to
338.6 ps and 372.2 to 360.1 ps), and on sign-off's parasitics the SRAM pins
read 294.0 to 382.8 ps against registers at 290.1 to 316.6 ps, 26.2 ps
outside the window. Its sign-off was stopped after that reading, and the
guard was taken out of the flow again.

Final layout 5
--------------

The clock path of final layout 2, read on its sign-off parasitics at SS
(``report_checks -from`` the first coefficient store's clock pin with the
clock path expanded), showed where the 45.5 ps came from. The gate stood
beside the branch buffer at the foot of the channel, and design repair had
taken its output net, a signal net to the repair, for a long slew-limited
wire and buffered it with three small cells up the channel:

.. code-block:: text

   u_coef_store.u_bank0.u_clock_gate.u_icg/GCLK (ICGx8DC)   254.2
   load_slew144689/Y (BUFx6f_ASAP7_75t_R)                   300.1
   load_slew144688/Y (BUFx2_ASAP7_75t_R)                    333.0
   load_slew144473/Y (BUFx3_ASAP7_75t_R)                    356.5
   clkbuf_sram_0/Y (BUFx8_ASAP7_75t_L)                      399.4
   u_coef_store.u_bank0.g_wide.u_macro/clk                  401.4

The second coefficient store had one such cell (BUFx4f, 41 ps). The
late-macro step reads the estimate before design repair, so it never saw
these cells. Final layout 5 stands the north row upright and adds a channel
step to revision B's tree hook (``square_b/cts_finish.tcl``): where repair
has put cells between a gated macro's clock gate and the macro's own clock
buffers, the cells come out, the gate gets a BUFx12f of its own on its clock
input, and the gate moves half way along the wire from that buffer to the
macro's buffer. Both nets become clock nets under dont_touch, and setup and
hold are repaired once more. It moved the two coefficient stores' gates
into their channels, to (118.3, 148.6) and (137.9, 136.5) um.

.. list-table::
   :header-rows: 1

   * - figure
     - final layout 3 (flipped)
     - final layout 5 (upright, channel step)
   * - global route: setup SS, hold FF (ps)
     - +22.1, +10.0
     - +11.0, +10.0
   * - sign-off setup at SS (ps)
     - +37.4
     - +21.0
   * - sign-off hold at FF, func and shift (ps)
     - +9.6, +9.6
     - +9.5, +9.5
   * - SRAM clock pins at SS (ps)
     - 312.5 to 333.6
     - 294.0 to 323.8
   * - registers at SS (ps)
     - 294.6 to 322.2
     - 290.8 to 309.8
   * - register skew at SS (ps)
     - 27.6
     - 19.0
   * - cell area (um2)
     - 11,661.1
     - 11,383.6
   * - power on the workload (mW)
     - 106.57
     - 105.32

By kind, against the square and final layout 3 (cells from each layout's
DEF, power from each sign-off power folder's instances):

.. list-table::
   :header-rows: 1

   * - kind (um2, mW)
     - square
     - final layout 3
     - final layout 5
     - cause of the difference
   * - synthesized cells
     - 9,165.5
     - 9,081.8
     - 9,144.9
     - the same netlist; scan flops and inverters sized before repair, and
       recovery sizing down to the xp cells
   * - buffers named ``rebuffer``
     - 2,047.7, 7.49
     - 896.0, 3.13
     - none
     - placement keeps none of its trial buffers; upright, the tree step's
       setup repair needs none for the coefficient stores' read data
   * - slew repair buffers
     - 363.5, 1.45
     - 1,076.7, 4.56
     - 1,540.7, 5.75
     - design repair buffers the final placement once, in place of the
       placement buffers
   * - cells of repair after the tree (``remap``)
     - 182.0, 0.37
     - 172.6, 0.25
     - 161.1, 0.25
     - 
   * - hold cells
     - 313.3, 0.99
     - 174.8, 0.29
     - 268.7, 0.40
     - the HB delay cells free to hold repair in both revision B layouts;
       the 93.9 um2 between layouts 3 and 5 was not traced
   * - clock tree (mW)
     - 6.28
     - 6.07
     - 5.95
     - 
   * - combinational (mW)
     - 19.18
     - 16.55
     - 15.22
     - holds the buffer rows above: no ``rebuffer`` cells, more slew
       buffers
   * - placed cells, power
     - 12,339.8, 109.28
     - 11,661.1, 106.57
     - 11,383.6, 105.32
     - 

Power recovery after the tree changed nothing in final layout 5: its table
in the tree stage's log ends with no cell removed, resized or inserted, at a
worst setup slack of +26.2 ps, so none of final layout 5's gain over the
square comes from that step.

Both goals, the SRAM window and every margin now hold together. The
committed settings are final layout 5's. Before it, three final layouts had
met the goals and the window in turn but never all together: upright, the
coefficient stores' clock pins came out late on extracted wires (45.5 and
26.2 ps); flipped, their read data needed 896 um2 of setup buffers.

Not checked
-----------

- Trial 5 and trials 7 and 9 were not routed, and trial 4 went no further
  than the repair's count.
- The routed power of each trial is one run; the spread between runs of one
  setting was not measured beyond the square's attempt 3.
