Production ECO
==============

The production revision of the slice is the base layout re-closed for the
production stepping's figures: 10 ps of hold uncertainty in place of 5, and a
max transition of 75 ps in place of 100 on every net, clock nets included.
Everything else is the base's: the RTL, the clocks at 1.125 GHz and 200 MHz,
5% OCV, 25 ps of setup uncertainty, the port budgets, the outline and the
pins. The engineering samples ship from the base layout as it stands.

The ECO starts from the routed database that ``make`` rebuilds
(``build/flow/results/asap7/fde/base/6_final.odb``) and edits a copy of it.
The clock tree, the macros, the pins and the power grid are frozen. Cells may
be added, resized or given another threshold, and at most 3% of the placed
cells may move. The base's RTL, constraints and flow scripts are not touched,
so the base rebuilds exactly.

Constraints
-----------

``func.sdc`` and ``shift.sdc`` source the base's constraints of the same mode
and then set the two production figures, each with its reason. Any later
change of the base's constraints therefore reaches the production revision
too.

Stage
-----

``eco.tcl`` runs in the router, on OpenROAD commands. Both modes are timed at
SS and FF in one session (four scenes), on parasitics extracted from the
routed base. The clock tree (every clock net and every cell that drives one),
the registers and the macros are dont_touch for every repair. A pass then
takes the failing classes in this order:

#. Data slew. ``repair_design`` sizes or buffers every data net over the
   limit, keeping 5% of it in hand. A clock pin over 75 ps is a miss of the
   base's tree plan and is only reported, with its figure.
#. Hold, with setup held. An end under the hold margin whose setup slack is
   short (under ``ECO_SETUP_CRITICAL``, in either mode) first gets slower
   cells on its short path: a higher threshold (SLVT to LVT to RVT) or one
   size smaller, kept only where hold gains and setup stays met through the
   changed cell and everywhere else. ``repair_timing -hold -hold_missed_only``
   then pads what is left, and pads nothing that already meets the margin.
#. Setup, only if the repairs above broke it, by sizing and buffering without
   cell moves.

Before each class the failing nets and ends are printed (``DATA_SLEW``,
``HOLD_END`` and ``CLASS`` lines of ``eco.log``) with their path group: SRAM
outputs, port paths or other.

Cells of the base that kept their master and place are locked around
``detailed_placement``, so only new cells and cells of a new width move. A
threshold swap keeps the footprint and the pins, so its nets keep their
wires. Nets whose pins changed or moved lose their wires, and incremental
global routing and detailed routing route them alone. Antennas are checked
and repaired, fill and decaps are placed again, and a second pass runs only
if extracted timing still shows a miss. The log ends with the figures against
the base: cells added, resized, moved and removed, nets routed again, and nets
whose wires the router moved although the ECO did not touch them.

Settings
--------

.. list-table::
   :header-rows: 1

   * - variable
     - value
     - meaning
   * - ``ECO_HOLD_MARGIN``
     - 2 ps
     - hold slack that repair aims for at ends that miss it
   * - ``ECO_SLEW_MARGIN``
     - 5%
     - share of the slew limit that slew repair keeps in hand
   * - ``ECO_SETUP_CRITICAL``
     - 60 ps
     - setup slack under which a hold end takes slower cells first
   * - ``ECO_SETUP_MARGIN``
     - 0 ps
     - setup slack that no change may cut into
   * - ``ECO_PASSES``
     - 2
     - most passes of repair and routing

Targets
-------

.. list-table::
   :header-rows: 1

   * - make target
     - result
   * - ``make eco``
     - ``build/eco/fde_eco.def``, ``.v`` and ``.gds``
   * - ``make eco-margin``
     - sign-off's slack and electrical checks on the base under the
       production constraints (``build/signoff-margin``)
   * - ``make eco-signoff``
     - sign-off's layout checks and the frozen check on the ECO
       (``build/signoff-eco``)
   * - ``make eco-classes``
     - failing ends and nets by class and path group, at SS and FF in both
       modes, from a DEF and sign-off's parasitics of it (``CLASS_DEF``,
       ``CLASS_PARASITICS``)
   * - ``make eco-equivalence``
     - the ECO netlist against the base's final netlist, register by
       register, scan included
   * - ``make eco-checks``
     - ``eco-moved``, ``eco-unchanged``, ``eco-cells`` and ``eco-clocks``
   * - ``make signoff-eco``
     - the whole sign-off of the production revision, then
       ``eco-equivalence`` and ``eco-checks`` on its parasitics

``signoff/fde_eco.toml`` is the ECO's sign-off configuration. It includes the
locked limits, takes the production constraints as its modes, and compares the
ECO with the base's final DEF under ``[frozen]`` (clock tree, pins, pin order,
outline and logic). ``-D layout=build/fde/final`` points it at the base.

Own checks
----------

Each check exits non-zero on a miss and when it cannot run. ``eco-classes``
is a report and fails only when it cannot run.

- ``scripts/eco_moved.tcl`` compares the components of the base's and the
  ECO's DEF by name. Cells moved, turned or removed (fill and decaps aside)
  may be at most 3% of the base's placed standard cells (87,915 in route 6,
  sign-off's ``placed_cells``).
- ``scripts/eco_unchanged.tcl`` requires the same macros with the same status,
  place and orientation, and the same special wires and vias on every supply
  net, shape for shape.
- ``eco-cells`` and ``eco-clocks`` run the base's cell report (SLVT share,
  hold buffers, utilization, outline) and clock report on the ECO's DEF and
  sign-off's parasitics of it.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``eco-moved``
     - ECO DEF with every twentieth placed cell shifted one site east
     - ``MISS 4.999% of the placed cells moved or removed, target at most 3%``
   * - ``eco-unchanged``
     - ECO DEF with one coefficient store 216 nm east and one M5 strap
       narrowed; a DEF that does not exist
     - ``MISS macros or power grid differ from the base`` (one macro, two
       shapes); ``FAIL cannot read build/eco/missing.def``
   * - ``eco-equivalence``
     - ECO netlist with one AND2 turned into an OR2
     - ``NOT-EQUIVALENT (exit 1)``
   * - ``eco-classes``
     - a parasitics folder that does not exist
     - ``eco-classes: build/nothing/SS.spef is missing``
