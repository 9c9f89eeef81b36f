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
     - sign-off's layout checks and the frozen check on the production
       revision, which is the functional ECO's layout (``build/signoff-eco``)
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
       ``eco-equivalence``, ``eco-moved`` and ``eco-unchanged`` on the timing
       ECO and ``function-checks`` on the functional ECO

``signoff/fde_eco.toml`` is the production revision's sign-off
configuration. It includes the production revision's locked limits
(``signoff/fde_eco.limits.toml``: the base's, with a max transition of 75 ps
and a hold uncertainty of 10 ps for every clock and mode), takes the production
constraints as its modes, names the patched RTL and testbench as its design
(``build/production/design.json``), takes the patched RTL synthesized as the
base is for its equivalence check, and compares the functional ECO's layout
with the timing ECO's DEF under ``[frozen]`` (clock tree, pins, pin order and
outline; logic changes by design). ``-D layout=build/fde/final`` points it at
the base.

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

Functional ECO
==============

Release 1.1 changes two registers of the production revision (interface
note, Revisions): ``CLEAR`` also zeroes the four error energies, and ``ID``
reads 0x46444532. The production stepping had not taped out, so the change is
taken as a late change is taken, by a second ECO on the routed database of
the timing ECO. The frozen RTL, the testbench and both earlier stages' scripts
stay as they are, so ``make`` still rebuilds every database of release 1.0.

Patches
-------

``production_rtl.patch`` adds the counters' clear to the energies' reset and
changes the ID constant. ``production_tb.patch`` adds the testbench's checks
of the new rules (``tb/README.rst``, Production revision).
``make production-sources`` copies ``rtl/`` and ``tb/`` to
``build/production``, applies both patches there and writes the design
description that names the copies. ``make production-synth`` synthesizes the
patched RTL as the base is, for sign-off's equivalence check, and
``make production-bench`` runs every run of the patched testbench on the
patched RTL, as CI does.

Stage
-----

``function.tcl`` runs in the router on ``build/flow/results/asap7/fde/eco/6_final.odb``
and finds everything by query:

- The energies are the 124 registers named ``error_energy``. Their
  next-state cone is traced back to registers and ports, and the pins in it
  whose net is the ``clk`` reset alone (after its synchronizer and test
  bypass, through buffers and inverters) are listed with the reset's
  polarity there. Every cell after such a pin must feed the energies alone.
- The counters' clear term is searched after the clear register: nets whose
  truth table over the reset and that register is "released and no clear" or
  its complement. The netlist holds both, so the energies need no new
  function. Each listed pin moves to the term of its own polarity, the one
  whose driver is nearest, and the old reset nets keep their other loads.
- ``ID`` is read through the 32 ``u_regs.apb_rdata`` registers. The bits that
  differ between the two ID words get a new next state at word 0: a bit that
  clears is ANDed with "word not 0", a bit that sets takes the next state of
  a bit that read 1 in the old word (which at word 0 is "read, no reset").
  The word-0 term is built from what the register decode already holds. Nets
  after the address ports are classified by their truth table over the ten
  word-address bits, as "all of a set of bits are zero" or "any of them is
  one", and the largest sets are taken. The decode holds "word not 0" as one
  net, so one inverter gives the other polarity.

The session set-up, the records and the miss count repeat those of
``eco.tcl``, since the timing ECO's script stays as it was released and
cannot be split into shared parts. New cells start at the centre of the cells
that they connect and are then legalized with every other cell locked. Nets whose pins changed lose their
wires and are routed again alone, then antennas, fill and extraction follow.
Repair runs only if the routed change leaves a slew, hold or setup miss, and
then only on that.

On route 8 the change took 3 cells (``AND2x2``, ``AO21x1`` and ``INVx1``, all
RVT, beside the read data registers), 4 pins moved to existing nets, 10 nets
routed again and 56 um of wire. No cell moved, was resized or was removed,
and the ECO's own timing stayed at +27.7 ps setup and +5.1 ps hold
(``function.log``, before sign-off's extraction).

Scope proof
-----------

``make function-scope`` compares the functional ECO's netlist with the
production netlist of release 1.0, register by register with scan included,
in one sweep that lists every compare point that differs and every one left
undecided. ``tools/eco_scope.py`` passes only if none is undecided, every
point that differs is the next state of an energy bit or of
``u_regs.apb_rdata[0]`` or ``[1]``, and all 126 of those differ.

Own checks of the functional ECO (``make function-checks``) are
``function-scope``, ``function-moved`` and ``function-unchanged`` (against
the timing ECO's DEF, with the timing ECO's scripts), ``function-cells`` and
``function-clocks`` (the cell and clock reports on the final DEF and
sign-off's parasitics of it), ``function-scan-shift`` (the scan shift through
every chain of the final layout) and ``function-x-check`` (the four-state
checks after reset on the patched RTL and the final netlist).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``function-scope``
     - functional ECO netlist with one ``AND2x2`` of the forward transform's
       twiddle multiplier turned into an ``OR2x2``
     - 17 ``MISS ... differs and is not an intended point`` lines, exit 1

Metal revision
==============

The metal revision changes the low-power stepping after its base layers are
fixed, in metal alone (specification, Metal revision): ``ID`` reads
0x46444533, and a write to a read-only register is answered with
``apb_slverr``. The stepping's RTL, flow and scripts stay as they are, so
``make`` still rebuilds its released database, and the change is a script on
that database.

Patches
-------

``lp_metal_rtl.patch`` adds the write term to the error's next state and
changes the ID constant. ``lp_metal_tb.patch`` adds the bench's checks of the
new rule (``tb/README.rst``, Metal revision). ``make metal-sources`` copies
``rtl/`` and ``tb/`` to ``build/lp_metal``, applies the production, stepping
and metal patches there in that order, and writes the design description of
the copies. ``make metal-synth`` synthesizes the patched RTL as the stepping's
is, for sign-off's equivalence check, and ``make metal-bench`` runs every run
of the patched bench on the patched RTL, as CI does.

Stage
-----

``metal.tcl`` runs in the router on the stepping's ``6_final.odb`` and finds
everything by query. ``logic.tcl`` holds the net-value queries that it shares
with ``function.tcl``, and ``modes.tcl`` the two modes at both corners that
all three ECO scripts time.

- The cut point of each register whose next state changes is its D pin, or
  the input of the buffers ahead of it while the net between reaches M5 and
  has no other load.
- The terms are found by their function: the decode nets of the address bits
  by 1,024-row truth tables over ``apb_addr[11:2]`` (a net that depends on
  anything else has no table), the inverted write strobe by a table over
  ``apb_write``, the response by name (the D pin of ``ready_register``).
  Of the nets that compute a term, one without wire above M4 is taken, then
  one whose driver is stronger than x1 and whose transition is within
  ``METAL_SLEW_AIM_PS`` before the change (an INVxp33 took a new branch to
  142 ps, an OAI21x1 a 13 um branch to 77 ps), then the one nearest the cut
  point; where none has
  no wire above M4, the complement through a spare inverter. A net farther
  than ``METAL_TAP_UM`` from the cut point is reached through a spare buffer
  beside its nearest pin, or a spare inverter where the complement is taken.
- A spare's wire to a cut point farther than ``METAL_REPEAT_UM`` gets spare
  repeaters on the way, each within that distance of the one before and a
  third of it nearer the cut point: buffers
  where one is free, inverters otherwise, and one more inverter at the end of
  an odd count. The spares within ``METAL_TAP_UM`` of the cut point are left
  to the gates there.
- Each gate is the nearest free spare of its kind (every input still on the
  group's tie net). Its inputs leave the tie net, and its output gets a new
  net named ``metal_*``.
- The new next state is the old one OR NOR(p, q), by an OAI22 whose lower
  inputs take the old next state inverted.

Nets whose pins changed lose their wires and are routed again alone, on M2
to M4, with antennas cured by metal bridges; fill and cells stay. The script
stops with an error, before it writes anything, if a cell was added,
removed, moved or resized, if any wire or via from V4 up changed on any net,
or on a routing or antenna violation, a slew miss or a timing miss. It
prints the worst transition of every net that it touched, and sets
dont_touch again on every spare, tie cell and tie net.

.. list-table::
   :header-rows: 1

   * - variable
     - value
     - meaning
   * - ``METAL_TOP_LAYER``
     - M4
     - highest layer of the change; the masks above stay as released
   * - ``METAL_TAP_UM``
     - 20 um
     - distance beyond which a tapped net is reached through a spare buffer
   * - ``METAL_REPEAT_UM``
     - 30 um
     - longest wire from one spare repeater to the next
   * - ``METAL_SLEW_AIM_PS``
     - 50 ps
     - transition before the change above which a tapped net is passed over
   * - ``METAL_ID_OLD``, ``METAL_ID_NEW``
     - 0x46444532, 0x46444533
     - the ID words; a bit may only be set

Checks
------

``signoff/fde_lp_metal.toml`` is the metal revision's sign-off
configuration. It includes the stepping's locked limits unchanged, names the
patched RTL and bench, takes the patched RTL's synthesis for its equivalence
check, and compares the ECO's layout with the stepping's final DEF under
``[frozen]``: base layers (every cell and the fill in place), clock tree,
pins, pin order and outline, and the wires and vias on V4 and M5 to M8.
``make signoff-metal`` runs it and then the own checks: ``metal-scope`` (the
ECO's netlist against the stepping's, with ``tools/eco_scope.py``: exactly
the next states of ``u_regs.apb_slverr`` and ``u_regs.apb_rdata[0]`` differ),
``metal-scope-fault`` (the same sweep with only the error register named as
intended, which must fail on the ID bit), and the stepping's floorplan, scan
shift, four-state, cell, clock and power checks on the ECO's layout.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ECO stage
     - ``METAL_TOP_LAYER=M3``, so that wire on M4 counts as frozen
     - ``Error: ... metal ECO: wire from M3 up changed, slew misses``, exit 1,
       no database written
   * - ``metal-scope``
     - the ID bit left out of the intended points (``make metal-scope-fault``)
     - ``MISS u_regs.apb_rdata[0]... differs and is not an intended point``
   * - ``metal-scope``
     - the ECO's netlist with one ``AND2x2`` of the multiply array turned into
       an ``OR2x2`` (a copy, run once by hand)
     - 48 ``MISS ... differs and is not an intended point`` lines, for bits of
       ``u_mul_array.ay_re`` and ``ay_im``, exit 1
