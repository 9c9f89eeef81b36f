Square derivative: layout attempts
==================================

The square derivative is the metal revision's RTL in a die of 201.96 um a
side with every pin on the west edge (specification, Square derivative).
Four floorplans were laid out, each judged at global routing before the next
was made; the third and fourth were routed and signed off. Every run was
``make square-global-route`` or ``make square-final`` on 8 threads, and
``make signoff-square`` for sign-off, from the working tree of the day. The
placement and global-route figures are the flow's own, on its estimates at
SS and FF with the production constraints.

.. list-table::
   :header-rows: 1

   * - attempt
     - floorplan and tree
     - stage and judge
     - setup SS, hold SS and FF (ps)
     - overflow
   * - 1
     - north row R0/MY as released, south row with the released alternation
       (its first line facing east into a channel); the stepping's tree, then
       gates fed one level up
     - global route, route gate
     - +25.9, +25.4, +10.1 without the feeds; +22.2, +20.3, +10.0 with them
     - none without the feeds; 10 gcell edges with them
   * - 2
     - south row turned (first line faces west); tree built under a 60 ps
       clock-path limit, early leaves padded
     - global route
     - +19.9, +29.7, +10.1
     - none
   * - 3
     - after the plan's independent read: handshake pins moved, port
       registers at their pins, coefficient channel 22.68 um, mouth bands,
       blockages over the taller macro of each pair, late gated macros a
       stage earlier
     - routed; whole sign-off and own checks
     - global route +21.5, +28.2, +10.0; sign-off +30.2 setup, +9.9 hold
     - none
   * - 4
     - north row flipped (MX and R180), clock pins next to the logic
     - routed; whole sign-off and own checks
     - global route +19.4, +28.1, +10.1; sign-off +25.8 setup, +7.0 hold
     - none

Attempt 1: the south row's first delay line
-------------------------------------------

With the released alternation counted from the east end, the westmost
delay line (the forward transform's 256-sample line) stood MY, its pins
facing east into the channel it shares with the 128-sample line. Global
placement put the registers that capture its read data west of it, among the
forward transform's logic, so their wires crossed over the macro. The first
global route passed; the second, with the gate feeds, which changed only the
tree and its repair, left overflow on 10 gcell edges over the macro:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:_013561_ net:_013562_ net:_013566_ net:_013568_ net:_014013_ net:_024031_ net:_030288_ net:net14548
   	comment: capacity:7 usage:8 congestion:1
   	bbox = (115.1400, 8.5500) - (115.7100, 9.1200) on Layer -

The nets are ``u_fxform.u_line256``'s ``rdata_out`` bits, which drive
``u_fxform.line256_word``. A floorplan that overflows on a change of the tree
alone is marginal, so the next one turns the south row: the first line stands
R0 and faces the open logic to its west, the other five pair up across two
channels, and the last one faces a 10.8 um strip at the east edge.

Attempt 2: the tree
-------------------

The south row turned left no overflow. The tree came from the stepping's
recipe with the gates fed one level up (``FDE_GATE_FEED``). Its spread on the
flow's estimate was then set by the two causes found in the stepping
(runs/lp_clock_cells.rst): the finish step's slew sizing and leaf groups
ahead of the rest. Under the 60 ps clock-path limit no branch was sized up
after the build (``Clock buffers sized up for slew: 0``), and padding the
early leaves left the leaves at 312.9 to 330.9 ps. The plan's independent
read (design review, Q3 to Q8) was made on this attempt's placement.

Attempt 3: the read's fixes, routed
-----------------------------------

The fixes of Q3 to Q7 went in together: the handshake pins next to the clock
and reset, the data ports' registers set beside their pins before repair
(176 inputs and 14 outputs, 235 cells, 691 placement buffers and inverters
taken out), the coefficient channel widened from 19.44 to 22.68 um at the
west space's cost, a soft-blocked band 10.8 um deep below each north
channel's mouth, and each channel's blockage over the taller macro of its
pair. A partial blockage at half density was tried for the mouth bands
first, but the detailed placer refuses the taps under it, and a blockage both
soft and partial makes a DEF that the readers refuse, so the bands are soft.

Global routing closed without overflow, and the route gate let it through.
Sign-off passed every check but ``record`` (the derivative had no rows yet),
and the own checks passed but one:

.. code-block:: text

   FIGURE clk_SS_register_skew_ps 24.1
   FIGURE clk_SS_sram_latency_min_ps 322.9
   FIGURE clk_SS_sram_latency_max_ps 383.0
   MISS clk at SS: SRAM clock pins at 322.9 to 383.0 ps, registers at 299.0 to 323.1 ps, lag allowed 40.0 ps

The late pins were the coefficient stores'. Their gates had already been
moved a stage earlier on the flow's estimate (392.4 to 371.1 ps and 394.9 to
375.9 ps against a window middle of 345.5 ps), which the extracted wires did
not bear out. In R0 and MY a macro's clock pin is at its top, so in a
hanging row it stands 84 um up the channel from the logic, at the far end of
the wire that the gate drives.

Attempt 4: the north row flipped
--------------------------------

The north row now stands MX (pins west) and R180 (pins east), which keeps
every pin edge and channel and brings each clock pin to 0.3 um above the
macro's lower edge, next to the band. On the flow's estimate the SRAM pins
moved to 305 to 329 ps against leaves at 288.1 to 305.5 ps; no gate needed to
go a stage earlier, and 13 early pins got delay buffers. Sign-off and the
own checks:

.. code-block:: text

   SIGNOFF FAIL fde_square (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=40788 cell_area_um2=12340 power_mw=109.28 setup_slack_ns=0.025795 hold_slack_ns=0.007025
   FIGURE clk_SS_register_latency_min_ps 271.0
   FIGURE clk_SS_insertion_ps 300.2
   FIGURE clk_SS_register_skew_ps 29.2
   FIGURE clk_SS_sram_latency_min_ps 289.1
   FIGURE clk_SS_sram_latency_max_ps 313.3
   FIGURE clk_SS_sram_outside_ps 0.0
   FIGURE clk_FF_register_skew_ps 16.9
   FIGURE slvt_cells_pct 11.12
   FIGURE hold_buffer_area_pct 2.54
   FIGURE total_mw 109.28

The run with ``--record`` that followed on the same layout wrote the
derivative's rows of runs/signoff.csv.

The flip has a cost at placement. In MX the coefficient stores' read data
pins, which sit at the bottom of the macro in R0, stand at the far end of the
channel, and the placed timing before the tree step's repair (``make
square-timing``, ideal clocks) read -137.0 ps, from the store's read path
into ``u_coef_store.coef_b``, where attempt 1 read -6.7 ps and attempt 3
-36.9 ps. That is outside the 5% of the period (44.4 ps) by which a
floorplan is judged at placement. Repair after the tree closed it: global
routing read +19.4 ps and sign-off +25.8 ps, so the route went ahead on the
global-route figure. A layout with the clock pins near the logic and the read
data near it too would need the stores upright with their clock fed up the
channel by a stronger stage; that was not tried.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 3
     - attempt 4
   * - register skew at SS, FF (ps)
     - 24.1, 21.4
     - 29.2, 16.9
   * - register latency at SS (ps)
     - 299.0 to 323.1
     - 271.0 to 300.2
   * - SRAM pins at SS (ps)
     - 322.9 to 383.0 (19.9 outside)
     - 289.1 to 313.3 (inside)
   * - setup at SS, worst hold (ps)
     - +30.2, +9.9
     - +25.8, +7.0
   * - workload power (mW)
     - 107.77
     - 109.28
   * - placed cells, cell area (um2)
     - 99,637, 12,242.8
     - 98,397, 12,339.8
   * - SLVT, hold buffers
     - 13.9%, 3.1%
     - 11.1%, 2.5%

Ports
~~~~~

Worst slack of each port group at SS in attempt 4, from one query of
sign-off's SS parasitics with the production constraints read as sign-off
reads them (the budgets counted from the mean clock arrival), with the path's
ends:

.. list-table::
   :header-rows: 1

   * - group
     - setup (ps)
     - hold (ps)
     - worst setup path
   * - ``spec_data`` in
     - +268.6
     - +67.3
     - ``spec_data[39]`` to ``spec_word[39]``
   * - ``spec_valid`` in
     - +74.9
     - +93.6
     - to ``u_seq.in_flight[2]``
   * - ``spec_ready`` out
     - +97.4
     - +264.1
     - from ``u_clk_reset.second_stage`` (the reset gate)
   * - ``coef_data`` in
     - +218.9
     - +67.0
     - ``coef_data[67]`` to ``coef_word[67]``
   * - ``coef_valid`` in
     - +49.5
     - +57.2
     - to ``u_seq.pairs_left[2]``
   * - ``coef_ready`` out
     - +174.7
     - +215.0
     - from ``u_clk_reset.second_stage``
   * - ``soft_valid``, ``soft_data`` out
     - +85.3
     - +151.8
     - from ``u_clk_reset.second_stage`` to ``soft_data[24]``
   * - APB in, out
     - +1,603.0, +1,830.8
     - +100.8, +217.0
     - ``apb_addr[9]`` to ``u_regs.apb_rdata[11]``; the ``pclk`` reset to
       ``apb_ready``

The handshakes are the tightest ports, as the plan's read found (design
review, Q3): ``coef_valid`` reaches the sequencer with 49.5 ps to spare.

Register skew
~~~~~~~~~~~~~

The aim of 25 ps at SS was met in attempt 3 (24.1 ps) but not in the
attempt that keeps the SRAM window (29.2 ps against the limit of 44.4 ps).
On the sign-off parasitics the bulk of the registers of attempt 4 lies at 275
to 285 ps (10,906 of 11,936), and the late end is one branch: the spectrum
buffer's capture registers and their neighbours in the west space at the
north-west corner (x 4 to 15 um, y 130 to 196 um), 473 registers at 290 to
300.2 ps, below a chain of weak buffers (BUFx6f, BUFx6f, BUFx8, BUFx4f,
BUFx4f). The early end is six registers at 271.0 ps. The finish step's
padding moves only leaves that lead, and on the flow's estimate that
branch did not stand out (leaves at 288.1 to 305.5 ps). A trial step that
sized up the buffers above the latest leaves, whose own leaves were all late,
made no round narrow the spread on the flow's estimate and was not kept.

Cells and power against the stepping
------------------------------------

Cells by kind in the final DEF of each, classified by instance name and
master as in runs/lp_clock_cells.rst:

.. list-table::
   :header-rows: 1

   * - kind
     - stepping cells
     - stepping um2
     - square cells
     - square um2
   * - synthesized cells in the layout
     - 57,334
     - 9,179.5
     - 57,111
     - 9,165.5
   * - buffers of global placement (``rebuffer*``)
     - 31,195
     - 2,039.1
     - 31,170
     - 2,047.7
   * - slew repair buffers (``load_slew*``)
     - 1,520
     - 194.1
     - 2,405
     - 363.5
   * - cells of repair after the tree (``remap*``)
     - 1,991
     - 204.0
     - 1,772
     - 182.0
   * - hold cells (``hold*``)
     - 4,815
     - 401.8
     - 3,753
     - 313.3
   * - port buffers (``input*``, ``output*``)
     - 129
     - 12.7
     - 55
     - 5.7
   * - clock tree buffers, built
     - 736
     - 124.7
     - 746
     - 128.7
   * - SRAM pin, feed and delay buffers, gate feeds, leaf pads
     - 21
     - 3.7
     - 45
     - 8.1
   * - clock gates (ICGx1 of the RTL, ICGx8DC of the macro ports)
     - 28
     - 13.9
     - 28
     - 13.9
   * - spare cells and their tie cells
     - 780
     - 91.8
     - 728
     - 85.7
   * - tie cells
     - 584
     - 25.5
     - 584
     - 25.5
   * - **placed cells**
     - **99,133**
     - **12,290.8**
     - **98,397**
     - **12,339.8**

- The placement buffers are as many as the stepping's (31,170 against
  31,195), so the square's shorter wires do not change them. They come with
  the 75 ps transition limit on short nets everywhere, as the stepping's
  record found, not with long wires.
- Slew repair adds 885 buffers (169 um2). The port registers now stand at the
  west edge and drive the wires to the logic themselves, up to 220 um for the
  coefficient words, where placement had buffered the wire from the pin.
- Hold cells fall by 1,062 (88.5 um2), with the narrower clock spread
  (29.2 ps against 42.4 ps).
- Port buffers fall by 74, since the port registers stand at their pins.
- The tree adds 24 buffers: 13 SRAM delay buffers, 5 leaf pads and the gate
  feeds less the ones that went unused.
- Eight spare groups fall on macros and are left out.

Power on the workload at TT, by kind (``make square-power``, from sign-off's
power folder), against the stepping's release 1.3 figures:

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - stepping
     - square
   * - macro clock pins
     - 25.65
     - 25.65
   * - macro, other pins
     - 2.06
     - 2.41
   * - flops
     - 17.62
     - 17.69
   * - clock gates
     - 0.08
     - 0.07
   * - clock tree
     - 6.08
     - 6.28
   * - combinational
     - 17.70
     - 19.18
   * - macros' fixed figures
     - 38.00
     - 38.00
   * - **sum**
     - **107.19**
     - **109.28**

The macro clock pins, flops and gates are the stepping's. The combinational
share rises by 1.48 mW with the slew buffers and the long wires that the port
registers now drive, the clock tree by 0.20 mW with its delay buffers, and
the macros' other pins by 0.35 mW. That leaves 0.72 mW to the 110 mW goal,
against 2.81 mW in the stepping. Attempt 3 read 107.77 mW before the north
row was flipped; the difference was not split by kind, since its power
folder was overwritten by the next run.

Not checked
-----------

- The port slack table above rests on one query of the sign-off
  parasitics at SS; sign-off's slack check judges every port in both modes
  and corners.
- Attempt 3's power by kind, and the cause of its 1.51 mW lower figure, were
  not read here. Attempt 3 was later laid out again and split by kind in the
  record "Square derivative, revision B: layout attempts".
- The trial late-branch sizing was judged on the flow's estimate alone.
