Integration notes
=================

These notes are for the chip team that places eight Tabuaeran-FDE slices on
the baseband spine. The slice is a flat ASAP7 block of 285.66 x 142.83 um
with 13 SRAM macros, clocked by ``clk`` at 1.125 GHz and ``pclk`` at 200 MHz.
It ships in two revisions: ``base`` for the engineering samples and
``production``, the ECO of the same layout under the production hold and
transition limits, with a functional ECO of two registers on top. Pins,
outline, power grid, macros and clock tree are the same in both. A third
layout, ``grade``, is the production revision's function laid out anew for
``clk`` at 1.25 GHz, in the same outline and pins. A fourth, the low-power
stepping ``lp``, is the production revision's function at the production
clock, laid out anew with the macros' clocks gated, in the same outline and
pins. Its metal revision ``lp_metal`` changes two register rules in metal
alone, on the stepping's base layers. The square derivative ``square`` is the
metal revision's function in a square outline of its own, 201.96 um a side,
with every pin on the west edge. Its revision B ``square_b`` is the same
netlist laid out again in the same outline and pins, with less area and power.

Telling the revisions apart
---------------------------

Software reads ``ID`` at 0x000: 0x46444531 is the base revision and
0x46444532 the production revision. Only two register rules differ
(interface note, Revisions). In the production revision ``CLEAR`` also sets
the four error energies to zero, so a driver that judges the gain of
cancellation can clear, wait for the jobs it needs, and read, and a zero then
means that no job of that kind completed since the clear. A driver that must
run on both revisions reads ``ID`` first and, on the base revision, keeps the
energies read before the clear for comparison instead. The ports, their
timing and every other register are the same, so the chip's logic and its
timing constraints need no change between the steppings.

The speed grade reads 0x46444532 too: its registers are the production
revision's, and ``ID`` does not tell the grades apart. The grades differ in
their layouts and timing views, so the chip's build and constraints, not its
software, must know which grade a part carries.

Low-power stepping
------------------

Software cannot tell the low-power stepping from the production revision:
``ID`` reads 0x46444532, every register and its rules are the production
revision's, and the ports' protocols, cycle behavior, latency and throughput
are the same (the locked production bench passes on it with the same cycle
figures). The outline and every pin are the same too, so it drops into the
production revision's slot. What differs:

- power: 107.4 mW on the workload against 130.5 mW (sign-off of each, TT,
  estimate), since each macro port's clock is gated by its enable
  (specification, Low-power stepping). The static drop follows the lower
  power; its figure is in the stepping's sign-off run.
- clock insertion: the stepping has its own tree (table under Clocks and
  resets), so the chip balances it with the stepping's figures.
- timing views and layout: the stepping has its own GDS, netlist, SPEF and
  timing models (``make handoff REVISION=lp``), written at the production
  constraints. A chip must time and merge a stepping part with its own views.

Spare cells. For later metal-only changes the stepping carries 60 groups of
spare cells in a 10 by 6 grid over the core, away from the macros: in each
group two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one
OAI22x1 and two DFFHQNx1 flops, all RVT, named ``spare_G_0`` to
``spare_G_11`` (G from 0 to 59), with every input on the net
``spare_tie_net_G`` of the tie cell ``spare_tie_G`` (TIELOx1). They are
marked do-not-touch, and the flops are out of scan.

Metal revision
--------------

The metal revision is the low-power stepping with a new ``ID``, 0x46444533,
and with ``apb_slverr`` on a write to a read-only register (interface note,
Revisions). Software tells the revisions apart by ``ID`` alone:

.. list-table::
   :header-rows: 1

   * - ``ID``
     - revision
   * - 0x46444531
     - base
   * - 0x46444532
     - production, speed grade or low-power stepping (the chip's build, not
       software, knows which)
   * - 0x46444533
     - metal revision of the low-power stepping

A driver that writes only ``CONTROL`` sees no difference. One that writes a
read-only register, for example to clear a status word by writing it, gets an
error response from the metal revision, and the write has no effect in every
revision. The ports, pins, outline, clock tree, power and timing at the ports
are the stepping's.

Masks. The ECO changed wires on M1 to M4 and vias V0 to V3 only. The base
layers, every cell, the fill, the clock tree, and all wires and vias from V4
up are the released stepping's, which sign-off's ``frozen`` check compares
(``make signoff-metal``). A respin from the stepping therefore replaces the
masks of M1, M2, M3, M4, V0, V1, V2 and V3.

Spares. The change used 12 of the 720 spare cells; their tie cells stay and
still hold the unused spares of their groups.

.. list-table::
   :header-rows: 1

   * - group
     - spares used
     - left in the group
   * - 2, at (72, 13) um, beside the register slave
     - ``spare_2_0`` and ``spare_2_1`` (INVx2), ``spare_2_4`` and
       ``spare_2_5`` (NAND2x1), ``spare_2_6`` and ``spare_2_7`` (NOR2x1),
       ``spare_2_9`` (OAI22x1)
     - two BUFx2, one AOI22x1, two DFFHQNx1
   * - 15, at (158, 36) um
     - ``spare_15_2`` and ``spare_15_3`` (BUFx2)
     - all but the two buffers
   * - 25, at (162, 60) um, beside the read data registers
     - ``spare_25_1`` (INVx2), ``spare_25_5`` (NAND2x1), ``spare_25_9``
       (OAI22x1)
     - one INVx2, two BUFx2, one NAND2x1, two NOR2x1, one AOI22x1, two
       DFFHQNx1

The other 57 groups are untouched. In all, 708 spares are left: 117 INVx2,
118 BUFx2, 117 NAND2x1, 118 NOR2x1, 60 AOI22x1, 58 OAI22x1 and 120 DFFHQNx1.
A later change in group 2 has no NAND2 or NOR2 left there and should take
group 1 or 3, about 28 um away.

Square derivative
-----------------

The square derivative ``square`` is the metal revision's function for a chip
whose slices stand in a column beside a spine that runs north to south.
Software cannot tell it from the metal revision: ``ID`` reads 0x46444533,
every register and its rules are the metal revision's, and the ports'
protocols, cycle behavior, latency and throughput are the same (the metal
revision's bench passes on its RTL with the same cycle figures). What
differs is physical:

- outline: a square die of 201.96 x 201.96 um (40,788 um2), with the core
  1.35 um inside each edge;
- pins: all 339 signal pins on the west edge (table below), none on the
  other edges;
- timing and power views: the derivative has its own layout, clock tree,
  GDS, netlist, SPEF and timing models (``make handoff REVISION=square``),
  written at the production constraints, and a chip must time and merge it
  with its own views;
- spare cells: 56 groups on an 8 by 8 grid, the points that fell on a macro
  left out, named and tied as in the stepping.

Pins. Each pin is a 0.6 x 0.024 um shape on M4 at the die's west edge, at
x = 0, on the M4 tracks nearest an even spread over the core's height, so
0.576 or 0.624 um apart. Groups run north to south, bits ascending north to
south, I before Q. The y figures are pin centres on the die. Budgets are
those of the released revisions.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - bits
     - y (um)
     - clock
     - budget
   * - ``spec_data``
     - in
     - 48
     - 200.32 to 172.67
     - ``clk``
     - 356 ps
   * - ``spec_valid``, ``spec_ready``
     - in, out
     - 2
     - 172.09, 171.52
     - ``clk``
     - 356 ps
   * - ``coef_data``
     - in
     - 128
     - 170.94 to 96.30
     - ``clk``
     - 400 ps
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 2
     - 95.68, 95.10
     - ``clk``
     - 400 ps in, 356 ps out
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 4
     - 94.52 to 92.75
     - clock, asynchronous, test
     - 
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - 92.17 to 73.93
     - shift
     - 40% of 10 ns
   * - ``soft_valid``, ``soft_data``
     - out
     - 33
     - 73.36 to 54.54
     - ``clk``
     - 356 ps
   * - ``pclk``, ``preset_n``
     - in
     - 2
     - 53.96, 53.39
     - clock, asynchronous
     - 
   * - ``apb_addr`` to ``apb_prot``
     - in
     - 54
     - 52.76 to 21.61
     - ``pclk``
     - 2.5 ns
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - 34
     - 21.04 to 1.64
     - ``pclk``
     - 2.5 ns

Supply. ``VDD`` and ``VSS`` are the block's horizontal M8 straps, 1.6 um
wide, from x = 1.35 to 200.61 um: 18 ``VDD`` straps centred at
y = 6.65 + 10.8 k um (k = 0 to 17) and 19 ``VSS`` straps at
y = 4.05 + 10.8 k um (k = 0 to 18). The chip's vertical M9 straps keep the
released pitch and phase in the square slot, every 10.8 um, VDD and VSS in
turn, so that sign-off takes the feeds at x = 2.43 + 21.6 n um for VDD
(n = 0 to 9, ten a strap) and x = 13.23 + 21.6 n um for VSS (n = 0 to 8, nine
a strap), the sources in ``signoff/fde_square.toml``. The last VSS feed then
stands 14.6 um inside the core's east edge. A chip that moves its M9 straps
in this slot must keep at least that density and should give the block its
feed points for a new drop analysis.

Clock. ``clk`` enters at the middle of the west edge, and the tree's
insertion and skew are the derivative's own (table under Clocks and resets).

Square derivative, revision B
-----------------------------

Revision B ``square_b`` drops into the square derivative's slot unchanged.
It is the square's synthesized netlist laid out again, so software sees the
square derivative: ``ID`` reads 0x46444533, and registers, protocols, cycle
behavior, latency and throughput are the same. The outline, the 339 signal
pins and their shapes, and the ``VDD`` and ``VSS`` straps are the square's
(sign-off's ``frozen`` check, and the hand-off check that its abstract
matches the square's in outline and pins), and so are the M9 feed points
above. What differs is inside the block:

- timing views: the revision has its own placement, tree, netlist, SPEF and
  timing models (``make handoff REVISION=square_b``), and a chip must take
  them in place of the square's;
- power: the workload read 106.39 mW against the square's 108.83 mW
  (sign-off of the layouts built from the repaired RTL), so a chip's power and drop budgets may keep
  the square's figures;
- clock: the insertion and skew are the revision's own (table under Clocks and
  resets);
- spare cells: the same 56 groups at the same grid points, with their own
  placement.

The figures are those of final layout 5, whose settings are committed. Its
north row stands upright, unlike the square's: the macros keep the square's
places, and their pins face the same channels, but each north macro is the
mirror image of the square's about its horizontal axis. The abstract's
outline and pins are the square's all the same.

Speed grade
-----------

The grade drops into the production revision's slot: the outline and every
pin (name, layer, shape and place), the supply pins included, are the same,
and so are the registers and the ports' protocols. The macros stand where
they stand in the base, since the grade runs the same macro script, but no
check holds them there. What changes at the chip is the merged GDS, which
must be the grade's own, and timing.

.. list-table::
   :header-rows: 1

   * - figure
     - production
     - speed grade
   * - ``clk`` period
     - 888.8 ps
     - 800 ps
   * - spectra, soft symbols and other ``clk`` ports, in and out
     - 356 ps
     - 320 ps
   * - coefficients in
     - 400 ps
     - 360 ps
   * - APB, ``pclk``, scan shift
     - as production
     - as production

The budgets count from the mean clock arrival at the slice's registers, as
for the revisions. The grade's own tree, insertion delay and power are in
the table under Clocks and resets and under Supply. Its timing models
(``make handoff REVISION=grade``) are written at its own constraints, so
their minimum period for ``clk`` is 775 ps, and the chip must time a grade
part with the grade's views.

Hand-off views
--------------

``make handoff REVISION=base`` (or ``production``, ``grade``, ``lp`` or ``lp_metal``) builds the views from the
revision's final layout into ``build/handoff/REVISION/`` and then runs
``make handoff-check`` on them. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written from
   * - ``fde.gds``
     - layout, top cell ``fde``
     - the flow's merged GDS of the revision
   * - ``fde.lef``
     - abstract: pins, supply straps, and M1 to M8 blocked over the whole
       outline
     - the final database
   * - ``fde_SS.lib``, ``fde_FF.lib``
     - timing model, cell ``fde`` in libraries ``fde_SS`` and ``fde_FF``,
       functional mode
     - the final database, the corner's SPEF and the functional constraints
       without their port drivers, one corner in each session
   * - ``fde.v``
     - final netlist, flat
     - the flow's final netlist of the revision
   * - ``fde_SS.spef``, ``fde_FF.spef``
     - extracted parasitics
     - the final DEF
   * - ``fde_func.sdc``, ``fde_shift.sdc``
     - constraints of each mode, in plain SDC
     - the final database with both corners loaded

Pins
----

All 339 signal pins stand on the south (long) edge, in the spine's order
west to east, bits ascending west to east, I before Q. Each is a 0.024 x
0.6 um shape on M5 at the die edge, on average 0.835 um from the next. The
table gives the centre of the first and last pin of each group. Budgets are
those the block was closed against, counted from the mean clock arrival at
its registers, with a BUFx4 driver and 10 fF of load at each port.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - bits
     - side
     - layer
     - x (um)
     - clock
     - budget
   * - ``pclk``
     - in
     - 1
     - S
     - M5
     - 1.79
     - clock
     -
   * - ``preset_n``
     - in
     - 1
     - S
     - M5
     - 2.60
     - asynchronous
     - 4 ns in shift
   * - ``apb_addr``
     - in
     - 12
     - S
     - M5
     - 3.42 to 12.64
     - ``pclk``
     - 2.5 ns
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 3
     - S
     - M5
     - 13.45 to 15.13
     - ``pclk``
     - 2.5 ns
   * - ``apb_wdata``
     - in
     - 32
     - S
     - M5
     - 15.95 to 41.82
     - ``pclk``
     - 2.5 ns
   * - ``apb_strb``, ``apb_prot``
     - in
     - 7
     - S
     - M5
     - 42.68 to 47.68
     - ``pclk``
     - 2.5 ns
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - 34
     - S
     - M5
     - 48.49 to 76.04
     - ``pclk``
     - 2.5 ns
   * - ``spec_valid``
     - in
     - 1
     - S
     - M5
     - 76.91
     - ``clk``
     - 356 ps
   * - ``spec_ready``
     - out
     - 1
     - S
     - M5
     - 77.72
     - ``clk``
     - 356 ps
   * - ``spec_data``
     - in
     - 48
     - S
     - M5
     - 78.54 to 117.80
     - ``clk``
     - 356 ps
   * - ``coef_valid``
     - in
     - 1
     - S
     - M5
     - 118.62
     - ``clk``
     - 400 ps
   * - ``coef_ready``
     - out
     - 1
     - S
     - M5
     - 119.44
     - ``clk``
     - 356 ps
   * - ``coef_data``
     - in
     - 128
     - S
     - M5
     - 120.30 to 226.28
     - ``clk``
     - 400 ps
   * - ``clk``
     - in
     - 1
     - S
     - M5
     - 227.15
     - clock
     -
   * - ``rst_n``
     - in
     - 1
     - S
     - M5
     - 227.96
     - asynchronous
     - 4 ns in shift
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - S
     - M5
     - 228.78 to 229.64
     - static
     -
   * - ``scan_in``
     - in
     - 16
     - S
     - M5
     - 230.46 to 242.99
     - ``clk``, bit 15 ``pclk``
     - 356 ps, 4 ns in shift
   * - ``scan_out``
     - out
     - 16
     - S
     - M5
     - 243.85 to 256.33
     - ``clk``, bit 15 ``pclk``
     - 356 ps, 4 ns in shift
   * - ``soft_valid``, ``soft_data``
     - out
     - 33
     - S
     - M5
     - 257.20 to 283.88
     - ``clk``
     - 356 ps

The abstract blocks M1 to M8 over the whole outline, so the chip routes no
signal across the slice below M9. The slice uses M2 to M7 for signals and M8
for its supply straps only.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the horizontal M8 straps of the
block's grid, 1.6 um wide, from x = 1.35 to 284.31 um, 13 of each rail.
``VDD`` straps are centred at y = 6.65 + 10.8 k um and ``VSS`` straps at
y = 4.05 + 10.8 k um (k = 0 to 12). They are fed through V8 where the chip's
vertical M9 straps cross them.

- The chip's M9 straps must cross the slice at least every 10.8 um, VDD and
  VSS in turn, so that each rail is fed every 21.6 um along each of its
  straps. Sign-off takes the feed points at x = 2.43 + 21.6 k um for VDD
  (14 a strap) and x = 13.23 + 21.6 k um for VSS (13 a strap), the sources in
  ``signoff/fde.toml``.
- Fed at those points, the slice's own static drop is 7.1 mV (1.0%) on each
  rail at 128 mW, at the typical corner's 0.7 V. The drop of the chip's grid
  up to the feed points adds to it, so the chip keeps its own share within
  the rest of the 2% limit.
- The speed grade keeps the same grid and feed points. At 1.25 GHz it draws
  143 mW in the same workload, and its own drop is 8.8 mV (1.25%) on VDD and
  7.7 mV (1.11%) on VSS (sign-off of the grade, estimate).
- The SRAMs' supplies are M4 bars inside the block, joined to its grid. They
  need no connection from the chip.

Clocks and resets
-----------------

- ``clk`` and ``pclk`` are asynchronous, and each reset can be asserted alone.
  After ``rst_n`` the coefficient set is gone: the estimator must load it
  again, from beat 0, before the slice accepts spectra. Pairs in flight are
  lost and must be resent.
- ``preset_n`` leaves the datapath running. Status reads return zero until
  a snapshot taken after the release arrives, at most 150 ns after the
  release.
- In functional mode both resets are asserted asynchronously and released
  through a synchronizer in their own domain, so the chip has no setup or
  hold to meet at ``rst_n`` and ``preset_n``. In shift mode ``test_mode``
  takes them straight into the logic, and they count against the 4 ns shift
  budget like the other inputs.

Each clock has its own tree from its pin. The port budgets count from the
mean clock arrival at the slice's registers, so the chip's registers at the
other end of a port must be clocked at that time, which is later than the
slice's clock pin by the insertion delay below. The timing models carry the
insertion delay as their clock tree paths (base revision and speed grade,
ideal slew at the pin). The mean arrival is sign-off's, with a BUFx4 driving
the pin.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion SS
     - insertion FF
     - mean arrival SS, FF
     - max transition at the pin
     - pin capacitance
   * - ``clk``
     - 888.8 ps
     - 289 to 316 ps
     - 174 to 193 ps
     - 285 ps, 173 ps
     - not read
     - not read
   * - ``pclk``
     - 5 ns
     - 170 to 173 ps
     - 102 to 106 ps
     - 160 ps, 98 ps
     - not read
     - not read
   * - ``clk``, speed grade
     - 800 ps
     - 307 to 326 ps
     - 183 to 200 ps
     - 290 ps, 175 ps
     - not read
     - not read
   * - ``pclk``, speed grade
     - 5 ns
     - 169 to 173 ps
     - 103 to 107 ps
     - 160 ps, 98 ps
     - not read
     - not read
   * - ``clk``, low-power stepping
     - 888.8 ps
     - 283 to 310 ps
     - 169 to 183 ps
     - not read
     - not read
     - not read
   * - ``pclk``, low-power stepping
     - 5 ns
     - 218 to 220 ps
     - 130 to 133 ps
     - not read
     - not read
     - not read
   * - ``clk``, square derivative
     - 888.8 ps
     - 302 to 325 ps
     - 178 to 195 ps
     - not read
     - not read
     - not read
   * - ``pclk``, square derivative
     - 5 ns
     - 124 to 129 ps
     - 76 to 79 ps
     - not read
     - not read
     - not read
   * - ``clk``, square derivative, revision B
     - 888.8 ps
     - 312 to 333 ps
     - 188 to 206 ps
     - not read
     - not read
     - not read
   * - ``pclk``, square derivative, revision B
     - 5 ns
     - 102 to 105 ps
     - 60 to 62 ps
     - not read
     - not read
     - not read

Every insertion figure is the clock report's register latencies on the
sign-off parasitics of the layouts built from the repaired RTL (``make
clock-report``, ``make grade-clocks``, ``make lp-clocks``, ``make
square-clocks`` and ``make square-b-clocks``), and the base's and the speed
grade's mean arrivals are their sign-off's. The pin transition and pin
capacitance were not read on these layouts, and the timing models carry
their own insertion.

Estimator and spine
-------------------

- Each slice takes every eighth block pair. A packet's coefficients are loaded
  once per packet over the coefficient port (1,024 beats), with the stronger
  stream, the two modulations and the number of pairs this slice equalizes
  with them in bin 0. The estimator must give each slice its own pair count.
- A packet boundary costs a slice 2,224 to 2,665 cycles, counted as the
  spacing beyond 2,048 cycles between the last beats on either side of the
  boundary with sources that offer at once (specification, Packet
  boundaries). The spine's rate of 1.76 Gsym/s leaves 570 spare cycles a
  pair. Eight slices keep up
  only with packets of at least five pairs a slice (40 block pairs). Shorter
  packets are equalized correctly, but the spine must then hold spectra back.
- Spectra must be scaled as the arithmetic note states (Y = a (H S + n) with
  a = 0.177). A spectrum that is much louder saturates the inverse
  transform; ``SATURATIONS`` counts every event, and software should lower the
  gain ahead of the slice when it rises.
- Soft symbols leave without back-pressure: 512 of the weaker stream, then,
  after other jobs, 512 of the stronger stream, for each pair in order. The
  last symbol of a pair leaves within 4,600 cycles of the first cycle in
  which the pair's last bin is offered (4,460 at most in the model's search,
  4,164 at full load), which the demapper and decoder schedule may assume. The
  slice holds a last bin only for pacing, when it comes sooner than 2,048
  cycles after the previous one; such a pair counts from its acceptance.

Scan
----

Scan is full, with 16 chains of the kit's SDFH flops, which have only an
inverted output. In shift mode both clocks run at 100 MHz with ``scan_en``
and ``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers, so
the tester drives ``rst_n`` and ``preset_n`` straight into the logic. In
functional mode both must be held at 0. Each chain starts at ``scan_in[i]``
and ends at ``scan_out[i]``. The lengths below are those of the base
revision. ``make scan-shift`` traces and shifts the chains of any layout.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 2, 4 to 6, 8 to 10, 12, 13
     - ``clk``
     - 785 each
     - inverted
   * - 3, 7, 11, 14
     - ``clk``
     - 786 each
     - not inverted
   * - 15
     - ``pclk``
     - 361
     - inverted

Timing models
-------------

The models hold the functional mode, in which ``scan_en`` and ``test_mode``
are held at 0, so these two pins have no arcs. Every other input has a setup
and a hold check against its clock, except the two resets (setup only) and
the inputs that the block never reads (``apb_prot``, ``apb_strb[3:1]``,
``apb_wdata[31:1]``, ``apb_addr[1:0]``). Every output has a clock-to-output
arc, as a table of input slew and load.

- The checks at the inputs include the block's derates (5% on cells and
  wires, 10% on the SRAMs' own arcs) but no clock uncertainty, which the chip
  adds.
- The clock-to-output arcs and the clock tree paths carry no derate. The chip
  must derate the cell ``fde`` as it derates its own cells (0.95 early, 1.05
  late) to reproduce the block's own timing.
- Each output has two arcs from its clock. The one with ``sdf_cond`` holds the
  early (hold) times, the other the late ones. A tool that keeps only one arc
  for a pair of pins loses the early times.
- The setup checks on ``rst_n`` and ``preset_n`` come from the block's own
  bound on the reset's assertion path and ask nothing of the chip.
- At 10 fF, clock-to-output is 304 to 558 ps at SS and 173 to 326 ps at FF
  (base revision, not derated, earliest to latest over all outputs).

Constraints
-----------

The SDC files are the block's own constraints as sign-off reads them, written
out in plain SDC once the layout is final. Their port delays refer to one
register clock pin that lies near the mean clock arrival at both corners, so
they fit only the netlist of the same revision, and port slacks come out
within about a picosecond of sign-off's, which takes that pin at each corner
alone. ``set_driving_cell`` names the cell without a library, so that each
corner takes its own.

With the kit's stock Liberty, OpenSTA passes no clock through the ICG clock
gates while their ``SE`` pin is held at 1, so in shift mode 19,557 endpoints
behind the gates go untimed. Sign-off times them on a copy of the Liberty
without the gate's enable condition, and shift timing at the chip needs the
same.

Parasitics
----------

The SPEF is extracted by OpenROAD from the final DEF with the platform's
``rcx_patterns.rules`` and the via resistances of its ``setRC.tcl``, as
sign-off extracts it. The router's own extraction read 11% more wire
capacitance. The rules hold one process corner, so both files hold the same
extraction, and sign-off times both corners on it. For the base revision
they hold 94,212 nets and 53.4 pF of wire, the same per net as sign-off's.
Nets without a load (294 drivers, such as unused SRAM read bits and unread
APB inputs) have no wire and no entry.

Estimates
---------

The SRAMs are the kit's fakeram macros, with one typical Liberty view that
sign-off and the models use at both corners, derated by 10%. Figures that
rest on it are estimates:

- the minimum period in each model and the sign-off slack of paths into and
  out of the SRAMs;
- the power and the static drop, which take the SRAM power given for IR
  analysis.

The port arcs of the models start or end at registers beside the pins and
rest on no SRAM view. The fakeram macros have no layout, so their cells in
``fde.gds`` are empty and the chip must merge the real memories' layouts
before DRC and LVS. The netlist and the GDS name them as
``fakeram_256x128``, ``fakeram7_256x256``, ``fakeram7_256x32``,
``fakeregfile_128x64`` and ``fakeregfile_64x64``.

What was checked
----------------

``make handoff-check`` runs the checks below on the built views and fails
when a view is missing or cannot be read. Each part was seen to fail once, on an
abstract with a pin stripped of its shape, a fast model copied from the slow
one, a SPEF without one port's net, an SDC naming a port that does not exist
and a cut-off GDS. Sign-off itself judges the layout, the netlist and the
timing, and the README lists what it has not yet passed.

.. list-table::
   :header-rows: 1

   * - view
     - checked
     - not checked
   * - abstract
     - reads in OpenROAD, every signal pin has a shape on a routing layer at
       the south edge, ``VDD`` and ``VSS`` have M8 shapes
     - antenna data (none is written), spacing of the chip's wires to the
       pins
   * - timing models
     - both read in OpenSTA and link with the abstract, each has every pin of
       the abstract, and each of the 85 outputs is faster at FF than at SS,
       early and late
     - the input checks at each corner. Once, for the base revision, the
       models with the chip's derate matched flat timing of the netlist with
       the SPEF within 0.8 ps at all 588 port checks other than the resets
   * - netlist
     - links against the kit's Liberty at both corners
     - equivalence, which sign-off covers
   * - SPEF
     - reads on the netlist at each corner, and annotates every net that has
       a load
     - agreement with sign-off's extraction, compared once for the base
       revision
   * - SDC
     - each mode reads on the netlist without a warning at both corners and
       defines ``clk`` and ``pclk``. Setup and hold are printed, not judged
     - the shift-mode endpoints behind the clock gates (see above)
   * - GDS
     - one top cell ``fde`` with the abstract's outline, a label for every
       pin, and no empty cell but the fakeram macros
     - DRC and LVS, which sign-off runs
