Functional ECO of the production revision on route 8
======================================================

Release 1.1 asks two register changes of the production stepping only:
``CLEAR`` also zeroes the four error energies, and ``ID`` reads 0x46444532.
``make function-eco`` ran ``eco/function.tcl`` on the routed database of the
timing ECO (the production layout of release 1.0, route 8), and
``make eco-signoff`` then ran sign-off's layout checks and the frozen check on
the result, with ``--only equiv,rtl,structure,crossings`` for the netlist
against the patched RTL. The whole sign-off of both revisions is in
``release_1_1.rst``.

What the netlist already held
-----------------------------

The patched RTL puts ``clear_counters`` into the energies' synchronous reset,
the term that the counters already use. The stage traced the energies'
next-state cone (124 registers) back to registers and ports and found the
``clk`` reset entering it at four pins, all on cells that feed the energies
alone:

.. code-block:: text

   FUNCTION clear term: net10543 (released and no clear), _048229_ (reset or clear)
   FUNCTION energy pin _095922_/A: net22175 to net10543
   FUNCTION energy pin _095925_/A: net27476 to _048229_
   FUNCTION energy pin _096341_/B: net27476 to _048229_
   FUNCTION energy pin _096370_/B: net27476 to _048229_

``_048229_`` is the counters' own "reset or clear" net (an inverter after the
AND of the synchronized reset and the clear register's QN), and ``net10543``
its complement one inverter further on. Each pin moved to the net of its own
polarity, so the energies changed without any new cell. The old reset nets
keep their other loads.

``ID`` needs new function, since no register held the constant. The ID word
changes bits 0 (1 to 0) and 1 (0 to 1). The search of the register decode
for nets that depend only on the ten word-address bits found one that is 0
exactly at word 0:

.. code-block:: text

   FUNCTION word-0 term N of 10 address bits (mask 0x3ff): _027575_

So bit 0 takes its old next state ANDed with that net (``AND2x2``), and bit 1
takes its old next state ORed with bit 0's old next state at word 0
(``AO21x1``, fed by one ``INVx1`` of the term). A first version of the stage
built the word-0 decode from the address ports instead: it took 10 cells
(three of them slew buffers, because the address bits are driven from the
west edge and the read data registers sit 150 um east), resized 9 cells and
added 1,742 um of wire. A second one placed the inverter at the read data
registers and needed a slew buffer on the term's weak NAND2 driver. New cells
now start at the centre of what they connect.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 production
     - functional ECO
   * - cells added, resized, moved, removed
     - (23, 14, 0, 0 against the base)
     - 3, 0, 0, 0
   * - nets routed again
     -
     - 10
   * - wire length (sign-off)
     - 392,122 um
     - 392,177 um
   * - placed cells (sign-off)
     - 88,893
     - 88,896
   * - setup, SS, func
     - +35.4 ps
     - +35.4 ps
   * - hold at 10 ps uncertainty, SS and FF
     - +19.9 ps, +4.5 ps
     - +19.9 ps, +4.6 ps
   * - worst clock slew
     - 28.7 ps
     - 28.7 ps

Sign-off's layout checks all passed (``eco-signoff``: slack, electrical,
clocks, placement, macros, grid, routing, parasitics, corners, sdc,
constrained, exceptions and frozen, with ``cells_added`` 3 and
``nets_rerouted`` 10), and so did ``equiv`` (the final netlist against the
patched RTL synthesized as the base is), ``structure`` and ``crossings``.
``make function-scope`` proved every compare point other than the 126
intended ones equal to the production netlist of release 1.0:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 126 compare points seem to differ and 0 are not decided
   FIGURE scope_points_differing 126
   Scope check PASS: only the intended points differ, every other point is proved equal

The same check failed, as it must, on a copy of the netlist with one
``AND2x2`` of the forward transform's twiddle multiplier turned into an
``OR2x2``: 143 points differed, and the 17 unintended ones were listed.

The patched RTL synthesizes to 59,784 cells, against 60,228 for the frozen
RTL. That netlist serves only as the equivalence check's reference, and the
layout keeps the base's cells.

Not run here: the testbench, gate-level simulation, coverage and mutants on
the patched design, power, drop, DRC and LVS, which the whole sign-off of
``release_1_1.rst`` covers.
