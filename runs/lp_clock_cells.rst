Low-power stepping: clock skew and cell growth against production
=================================================================

The low-power stepping is the production function with the clocks of 15 macro
ports gated by their enables, laid out anew with 60 groups of spare cells. In
release 1.3 it signed off with a clock skew at the registers of 42.4 ps at SS,
against 13.8 ps for the production revision and the limit of 44.4 ps (5% of
the period). It also has 99,133 placed cells and 12,290.8 um2 of cell area,
against 88,896 cells and 11,424.6 um2 for production. The causes below were
read from release 1.3's own outputs. No layout was rebuilt, since the metal
revision keeps the released tree.

Every figure below comes from release 1.3's build folder (``build/lp`` and
``build/production``, the flow's stage databases and logs, and the sign-off
parasitics in ``build/signoff/lp`` and ``build/signoff/eco``), read with the
queries listed at the end.

Clock skew
----------

The clock report of each layout, from the release run:

.. code-block:: text

   production  FIGURE clk_SS_register_latency_min_ps 323.0
               FIGURE clk_SS_insertion_ps 336.8
               FIGURE clk_SS_register_skew_ps 13.8
   stepping    FIGURE clk_SS_register_latency_min_ps 282.2
               FIGURE clk_SS_insertion_ps 324.6
               FIGURE clk_SS_register_skew_ps 42.4
               FIGURE clk_FF_register_skew_ps 33.6

In production the spread follows distance. The first register is 116 um from
the ``clk`` pin and the last one is in the far north-west corner, 335 um from
it, one stage deeper. In the stepping the first register is farther from the
pin than the last, so distance does not explain the skew. Two separate things
set its two ends.

.. list-table::
   :header-rows: 1

   * - sink
     - production
     - stepping
   * - latest register
     - ``u_spec_buf.bank_address[0][7]``, 336.8 ps, at (12.0, 120.2), 335 um
       from the clock pin, 10 stages, leaf ``clkbuf_leaf_14_clk`` (BUFx4f)
     - ``u_ixform.g_butterfly[7].feedback[13]``, 324.6 ps, at (232.1, 99.1),
       104 um from the clock pin, 8 stages through the inverse transform's
       gate, leaf ``clkbuf_leaf_113__013644_`` (BUFx8, 24 sinks) below
       ``clkbuf_2_2_0__013644_`` (BUFx16f)
   * - earliest register
     - ``u_ixform.w8_first_pipe[0]``, 323.0 ps, at (143.1, 32.4), 116 um from
       the clock pin, 9 stages
     - ``coef_word[38]``, 282.2 ps, at (92.7, 21.9), 156 um from the clock
       pin, 7 stages, leaf ``clkbuf_leaf_9_clk`` (BUFx8) below
       ``clkbuf_4_3__f_clk`` (BUFx6f at (120.4, 32.1))

The late end comes from the new gates. After the tree is built, each new
gate is hung where the base hangs a macro's feed buffer, on the input net of
the branch buffer nearest its macro. The base's feed is a BUFx8 with 0.82 fF
at its input. The stepping's gate is an ICGx8DC with 5.56 fF at its clock
pin, and the two ports of a delay line have a gate each. Four gates
therefore share one branch net in each transform, where production had three
BUFx8 feeds. The six nets that carry gates are the ones below.

.. list-table::
   :header-rows: 1

   * - branch net (driver)
     - gates on it
     - registers below it, SS
   * - ``clkbuf_2_2_0__013644_`` (BUFx16f), inverse transform
     - 4 and one BUFx8 feed
     - 1,069 at 307.4 to 324.6 ps
   * - ``clkbuf_3_6_0__013655_`` (BUFx12f), forward transform
     - 4 and one BUFx8 feed
     - 572 at 316.0 to 323.4 ps
   * - ``clkbuf_4_5_0_clk`` (BUFx4f, 52.4 ps slew), coefficient store
     - 2
     - 172 at 315.0 to 323.7 ps
   * - ``clkbuf_4_0_0_clk`` (BUFx6f, 48.7 ps slew), spectrum banks 0 and 1
     - 2
     - 255 at 316.4 to 321.4 ps
   * - ``clkbuf_4_10_0_clk`` (BUFx12f), decision store
     - 2
     - 268 at 308.9 to 311.9 ps
   * - ``clkbuf_4_2_0_clk`` (BUFx12f), spectrum bank 2
     - 1
     - 150 at 304.1 to 308.9 ps

The 2,486 registers below these nets lie at 304.1 to 324.6 ps at SS, and the
other 9,450 at 282.2 to 314.7 ps. Every register later than 314.7 ps is below
a net with gates (1,707 of them). At FF the two groups read 178.9 to 201.0 ps
and 167.4 to 185.5 ps. The finish step's slew sizing also raised the inverse
transform's branch buffer from BUFx12f to BUFx16f, the only BUFx16f in the
tree, since the tree builder's buffers below each root end at BUFx12f. The
worst transition of the whole layout is at a gate's clock pin:

.. code-block:: text

   slew/func/SS | 0 pins over; worst u_ixform.u_line128.g_gated.u_write_gate.u_icg/CLK 0.06796 ns (at most 0.075)

With the sign-off parasitics unchanged, the 15 gates swapped to ICGx5 (2.06 fF
at the clock pin) bring the last register to 314.7 ps and the skew to
32.5 ps. That alone is no fix, because the weaker gate makes the SRAM pins
trail by 51.6 ps, 11.6 ps outside the tree plan's window.

The early end is the tree builder's own work. The 113 registers below
``clkbuf_4_3__f_clk`` (the coefficient capture registers ``coef_word``,
sequencer counters, and control flops of the multiply array and coefficient
store, at x 78 to 137 um and y 12 to 52 um) are 7 stages from the root, where
the other 11,823 are 8 or 9. They lie at 282.2 to 285.1 ps at SS and 167.4 to
170.2 ps at FF. At SS that is 5 ps ahead of the next register and 13 ps
ahead of the bulk, which starts at 295.6 ps. The builder's own summary for
``clk`` already shows a looser tree than the base's.

.. list-table::
   :header-rows: 1

   * - tree builder's summary, ``clk``
     - base (production's tree)
     - stepping
   * - skew at build
     - 5.2 ps
     - 14.4 ps
   * - stages from the root
     - 9 to 10
     - 7 to 9
   * - leaf buffers
     - 682
     - 589

Both are within the clock tree plan's 25 ps for the tree's own skew. The
cause of the group's lead is traced below (Cause of the early leaf group).

The extra hold cells of the stepping follow its skew. Of the hold cells on
paths between two registers (1,993 in production, 2,689 in the stepping), 607
of the stepping's lie on paths whose capture clock comes more than 10 ps after
the launch clock, against 2 in production. Hold cells into the macros stayed
level (1,894 and 1,851).

Cell growth
-----------

The cells of both layouts by kind, classified by instance name and master in
the final DEF. The first block adds up to the cell report's ``logic_cells``
and ``cell_area_um2``.

.. list-table::
   :header-rows: 1

   * - kind (instance names)
     - production cells
     - production um2
     - stepping cells
     - stepping um2
   * - synthesized cells in the layout
     - 58,056
     - 9,226.5
     - 57,334
     - 9,179.5
   * - buffers of global placement (``rebuffer*``)
     - 22,457
     - 1,402.4
     - 31,195
     - 2,039.1
   * - slew repair buffers (``load_slew*``)
     - 768
     - 86.6
     - 1,520
     - 194.1
   * - cells of repair after the tree (``remap*``)
     - 1,786
     - 184.2
     - 1,991
     - 204.0
   * - port buffers (``input*``, ``output*``)
     - 155
     - 14.5
     - 129
     - 12.7
   * - hold cells (``hold*``)
     - 4,202
     - 345.6
     - 4,815
     - 401.8
   * - clock tree buffers, built
     - 839
     - 129.8
     - 736
     - 124.7
   * - SRAM clock pin, feed and delay buffers
     - 34
     - 5.9
     - 21
     - 3.7
   * - clock gates of the RTL (ICGx1)
     - 13
     - 3.4
     - 13
     - 3.4
   * - clock gates of the macro ports (ICGx8DC)
     - 0
     - 0.0
     - 15
     - 10.5
   * - spare cells
     - 0
     - 0.0
     - 720
     - 89.2
   * - tie cells of the spare groups
     - 0
     - 0.0
     - 60
     - 2.6
   * - tie cells
     - 584
     - 25.5
     - 584
     - 25.5
   * - cells of the functional ECO
     - 2
     - 0.2
     - 0
     - 0.0
   * - **placed cells (cell report)**
     - **88,896**
     - **11,424.6**
     - **99,133**
     - **12,290.8**
   * - taps and row ends, not counted
     - 5,239
     - 152.8
     - 5,239
     - 152.8
   * - decaps, not counted
     - 63,444
     - 13,776.0
     - 62,874
     - 12,804.9
   * - fill, not counted
     - 43,609
     - 906.2
     - 48,727
     - 1,011.1

Of the 10,237 added cells and 866.2 um2, the buffers of global placement and
slew repair make 9,490 cells and 744.2 um2. The stepping is placed and
repaired against the production transition limit of 75 ps, which the flow's
20% slew margin turns into an aim of 60 ps. The production revision is the
base's layout, placed at 100 ps (an aim of 80 ps) and only patched by the ECO,
so it never paid this. The flow's stage databases show where the buffers
come in, during timing-driven global placement (23,051 in the base, 31,955 in
the stepping). The speed grade, also laid out anew at 75 ps, has 31,740 of
them. The same design repair, run alone on the first global placement of
each layout, shows the limit's share directly.

.. list-table::
   :header-rows: 1

   * - placement
     - transition limit, slew margin
     - buffers inserted
     - nets repaired
     - area added
   * - base
     - 100 ps, 20%
     - 7,757
     - 5,327
     - 689.9 um2
   * - base
     - 75 ps, 20%
     - 16,401
     - 12,528
     - 1,401.2 um2
   * - base
     - 75 ps, 10%
     - 13,854
     - 10,248
     - 1,184.6 um2
   * - stepping
     - 75 ps, 20%
     - 16,229
     - 12,402
     - 1,383.8 um2

The stepping's own netlist and placement need no more buffers than the base's
at the same limit.

The rest of the growth is small. The spare groups add 780 cells and 91.8 um2,
as planned. The hold cells add 613 cells and 56.2 um2 with the skew above.
The gates add 10.5 um2 over the feeds they replace, the tree is 116 buffers
smaller, and 722 fewer synthesized cells remain after placement.

Cause of the early leaf group
-----------------------------

We rebuilt the stepping's tree on a copy of its placement database with the
flow's settings, hooks and libraries on four threads, and timed it on
placement estimates after ``set_wire_rc -clock -layers {M4 M5}``. The rebuild
gave the release run's tree (the same summary lines and the same 7-stage
group). Our timer reads about 15 ps more than the builder's own summary
throughout.

The group is not early when the tree is built. The builder balances latency,
not levels, and made up for the missing stage with a weak branch buffer:
``clkbuf_4_3__f_clk`` was built as a BUFx4f driving eight BUFx8 leaf buffers
over 42 by 32 um, where its two sister branches have a BUFx12f, a BUFx4f and
eight BUFx4f leaves. The edge at the group's leaf inputs was 67.6 ps, the
only clock net of the built tree above 60 ps, and that slow edge stood in for
the stage. Just after the build the group read 311.8 to 314.1 ps against
312.5 to 326.8 ps for the rest. The builder aims its slew at the register
pins alone, and nothing bounds it inside the tree below the 75 ps limit:

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 45.0 ps at the registers (-max_slew and -load_ratio) and drive 24 pin(s) at most (-sink_clustering_size).
   [INFO CTS-0102]  Path depth 7 - 9
   Clock buffers sized up for slew: 2

The finish step then sizes up each clock driver whose net passes 60 ps. It
raised ``clkbuf_4_3__f_clk`` from BUFx4f to BUFx6f (the second sized buffer;
the other was ``clkbuf_2_2_0__013644_`` under the new gates), which cut the
edge at the leaf inputs to 49 ps and their arrival by 9.2 ps, and moved the
113 registers to 298.5 to 300.9 ps. No later step rebalances them, so they
lead the bulk by 14 ps. Level balancing is always on in this builder, and the
group had passed the skew limit at build.

.. list-table::
   :header-rows: 1

   * - trial on the stepping's placement
     - registers at each stage count
     - tree buffers
     - skew after the finish step (ps)
     - with the gates' clock inputs off (ps)
   * - as released
     - 7: 113, 8: 11,775, 9: 48
     - 700
     - 44.7
     - 28.5
   * - ``-balance_levels``, or ``-max_skew 10``
     - as released
     - 700
     - 44.7
     - not run
   * - clock-path transition limit of 60 ps before the build
     - 8: 8,146, 9: 1,162, 10: 2,628
     - 745
     - 29.8
     - 13.5
   * - BUFx4f taken off the buffer list
     - 8: 4,070, 9: 4,076, 10: 3,790
     - 740
     - 27.6
     - 11.5
   * - cluster diameter of 20 um
     - 8: 8,146, 9: 3,790
     - 786
     - 30.8
     - 17.0

Under the 60 ps limit the builder leaves no clock net above 60 ps, the finish
step sizes only the two drivers whose nets carry macro gates, and the 113
registers are 10 stages from the port. It costs 45 buffers, and the bulk
comes 13 ps later. Without BUFx4f the bulk comes 24 ps later. The square
derivative therefore builds its tree under the 60 ps clock-path limit
(``FDE_TREE_CLOCK_SLEW`` in ``flow/cts_setup.tcl``), with the gates fed one
level up and a final padding of early leaves; its figures are in the run
record "Square derivative: layout attempts". The limit stays in the flow's
own constraints after the tree step, which no later repair reads for clock
nets, and sign-off reads the production constraints.

These trials were not legalized after repair, routed or signed off; they
rest on placement estimates at SS. Why the builder chose a weak branch
buffer here, and not a stacked one as in the sister branches, is not in its
log.

Next layout
-----------

For the skew:

- Feed the gates of each branch from one buffer one level up, a BUFx12f on the
  input net of the branch buffer that now carries them. The branch net then
  sees one 2.26 fF input in place of up to four 5.56 fF clock pins, and the
  macro pins stay as many stages from the root as the registers.
- Bring the 7-stage group in line, either by the tree builder's level
  balancing (``clock_tree_synthesis -balance_levels``) or by padding in the
  finish step for a leaf group that leads the rest, as it already pads early
  macros.

We tried both on the stepping's database after the clock tree stage, timed on
placement estimates, without legalizing or routing. The second line takes the
gates' clock inputs off their nets altogether, as a bound.

.. code-block:: text

   as released                              registers 298.5 to 343.3 skew 44.7; SRAM pins 351.9 to 399.1
   gate clock inputs off                    registers 298.5 to 327.0 skew 28.5
   gates fed one level up (BUFx12f)         registers 300.0 to 328.6 skew 28.6; SRAM pins 336.6 to 381.2
   and BUFx4f ahead of clkbuf_4_3__f_clk    registers 312.6 to 328.5 skew 15.8; SRAM pins 336.6 to 381.2

The base's tree reads 8.1 ps on the same estimate. The estimate puts the SRAM
pins 55.8 ps after the last register for the released layout, where the
sign-off parasitics give 27.5 ps. After both changes the estimate gives
52.7 ps, which suggests that the macros stay within the window once routed.

For the growth, the placement buffers are the cost of the production
transition limit on a fresh layout, and they stay. A 10% slew margin would
save about 2,500 of them on the trial above, but data nets would then be
repaired only to 67.5 ps, closer to the limit, so we do not propose it. The
hold cells are expected to fall back toward production's count with the
skew, and the spare cells stay.

Queries
-------

All were one-off sessions on release 1.3's files, none kept in the
repository.

- Latency by sink. The clock report's libraries, LEFs, DEF, SDC and SPEF were
  read in ``openroad -exit -no_init``, the ``clk`` net was walked from the port
  through every buffer and clock gate, and ``get_property <pin>
  arrival_max_rise`` and ``slew_max_rise`` were printed at each stage and
  register clock pin. At FF the same ran with the fast libraries and SPEF.
- Gate swap. ``swapMaster`` to ICGx5 on the 15 gates, in the same session.
- Trials and the builder's database. The stage database ``4_cts.odb`` of each
  flow variant, read in the router because of its schema, with
  ``estimate_parasitics -placement`` after ``set_wire_rc -clock -layers {M4
  M5}`` as the tree step uses. Feeds and the pad were made with
  ``odb::dbInst_create`` and reconnected by ``connect``.
- Cells by kind. Every instance of the final DEF, with its master's type and
  area, grouped by instance name. Counts per stage came from each stage
  database in the same way.
- Design repair. ``repair_design -slew_margin 20 -cap_margin 10``, and
  ``-slew_margin 10`` once, on the stage database ``3_1_place_gp_skip_io.odb`` under
  ``constraints/func.sdc`` and ``eco/func.sdc``.
- Hold cells. ``find_timing_paths -through hold*/A -path_delay min`` for every
  hold cell at SS with the sign-off SPEF, with the launch and capture
  registers' latency taken from the first query.

Not checked
-----------

- No layout was rebuilt or routed, so neither change has been through sign-off
  or the clock report. The trials rest on placement estimates, with the trial
  buffers set down over existing cells and not legalized, and these estimates
  read the SRAM lag about 28 ps longer than the sign-off parasitics do.
- The gate swap kept the released wires and parasitics.
- The tree builder's choice of a weak branch buffer for the early group is
  not explained by its log (Cause of the early leaf group).
- The hold attribution takes the worst path through each hold cell at SS
  only. Our sessions do not set the port budgets as sign-off does, so paths
  from and to ports were not judged.
- The trials of the cause section are placement estimates of a rebuilt
  tree, not routed layouts.
