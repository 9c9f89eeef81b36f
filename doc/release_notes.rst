Release notes
=============

Every release of Tabuaeran-FDE is one commit. Each section names that commit
and the run record in ``runs/`` that says how it was signed off. The current
figures of every level are in the README's table of targets and in
``runs/signoff.csv``.

Release 1.6
-----------

Release 1.6 is commit 53014ee. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of that commit, beside the lock folder and with an
empty HOME, in 155 minutes, and then ``make handoff-all`` in the
same clone (runs/release_1_6.rst).

- Base, production, speed grade, low-power stepping, metal revision and
  square derivative: **SIGNOFF PASS fde** (29 checks passed), **fde_eco**
  (30), **fde_1250** (30), **fde_lp** (30), **fde_lp_metal** (30) and
  **fde_square** (29), with the release bars, at release 1.5's figures, and
  every own check of the six passed.
- Revision B of the square derivative (the square's netlist, outline and
  pins laid out again to win back its buffers' area and power,
  runs/square_b_layout.rst): **SIGNOFF PASS fde_square_b** (30 checks
  passed), with the release bars, and every own check passed. These are the
  floorplan, scan shift through 16 chains, four-state checks on the
  netlist (the RTL is the square's), cell report (11,383.6 um2 against the goal of 11,600, SLVT 15.2%,
  hold buffers 2.4%), clock report (skew 19.0 ps at SS, SRAM pins inside
  their window) and power (105.32 mW against the goal of 107 mW).
- Hand-off views of all seven were built and checked (``make
  handoff-all``); revision B's abstract matches the square's in outline and
  pins.
- ``signoff/pending`` is empty.

Known weak points at release 1.6: those of release 1.5 below, and these of
revision B:

- Setup at global routing read +11.0 ps, the lowest of its layouts, against
  +21.0 ps at sign-off (run record, final layout 5).
- Shift-mode hold is not read before sign-off, and the power recovery step's
  setup margin was not confirmed by a run of its own; in the released layout
  that step changed no cell (design review, V1, V2 and V6).
- The channel step acts only where design repair has buffered a gated
  macro's clock; a long channel wire left unbuffered would be found by the
  clock report on the extracted layout, not by the flow.
- The 93.9 um2 of hold cells more than final layout 3 were not traced.

Release 1.5
-----------

Release 1.5 is commit 7527065. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of that commit, beside the lock folder and with an
empty HOME, in 132 minutes, and then ``make handoff-all`` in the same clone
(runs/release_1_5.rst).

- Base, production, speed grade, low-power stepping and metal revision:
  **SIGNOFF PASS fde** (29 checks passed), **fde_eco** (30), **fde_1250**
  (30), **fde_lp** (30) and **fde_lp_metal** (30), with the release bars, at
  release 1.4's figures, and every own check of the five passed.
- Square derivative (the metal revision's function in a die of 201.96 um a
  side with every pin on the west edge, laid out anew with its macros in two
  rows, runs/square_layout.rst): **SIGNOFF PASS fde_square** (29 checks
  passed), with the release bars, and every own check passed. These are the
  floorplan (two rows, west-edge pins, 1:1), scan shift through 16 chains,
  four-state checks on RTL and netlist, cell report (54.1%, SLVT 11.1%, hold
  buffers 2.5%), clock report (skew 29.2 ps at SS against the limit of
  44.4 ps and the aim of 25 ps, SRAM pins inside their window) and power
  (109.28 mW against the goal of 110 mW).
- Hand-off views of all six were built and checked (``make handoff-all``).
- ``signoff/pending`` is empty.

Known weak points at release 1.5, each described where it lies:

- Eight mutant survivors (four in each draw), and the forward transform's
  output framing, which serves only a clock-gate enable and an assertion
  (Testbench, Mutants).
- Bench phases are sampled, not swept (Testbench, Open points).
- The ``CLEAR`` meet is checked on ``ERROR_C1`` alone, since no port shows
  when the other energies take their figures (Testbench, Production
  revision).
- The rtl check pairs the sequencer's job-queue index bits only through
  ``[[retimed]]``, which the equivalence proof covers.
- The speed grade leaves +7.7 ps of hold at FF and its worst transition at
  70.7 ps of 75, and its bench and mutants are the production revision's,
  run at 0.8 ns (Testbench, Speed grade).
- The low-power stepping's clock skew at the registers is 42.4 ps at SS
  against the limit of 44.4 ps. Its late end comes from the 15 new gates'
  clock pins on six branch nets and its early end from one leaf group a
  stage nearer the root. Its 10,237 cells over production's are mostly
  placement and slew buffers for the 75 ps limit (runs/lp_clock_cells.rst,
  which also gives the next layout's changes).
- The stepping's RTL with the new gates held open is proved equal to the
  production RTL through their synthesized netlists, not RTL against RTL,
  because a direct comparison against the production RTL gave no answer
  within 1,200 s (design review, L4).
- With any one of the stepping's 15 new gates cut short by a cycle
  (``make lp-gate-check-each``), the locked bench fails in 12 runs (11 for
  the third spectrum bank), every failing run at that gate's own assertion.
  None of the eight mutant survivors of its sign-off lies in a new gate's
  enable.
- In the metal revision two nets that the ECO taps, driven by x1 cells,
  reach 72.8 ps and 69.7 ps of transition in the ECO's own extraction,
  against 75 ps, and no rule-abiding change lowers them (design review, M1).
- The metal revision's error checks in mid-traffic run at one point of the
  workload, not at random phases (Testbench, Metal revision).
- In the square derivative the register skew is 29.2 ps at SS against the
  aim of 25 ps (limit 44.4 ps). Its late end is one branch of weak buffers
  over the spectrum buffer's capture registers in the north-west corner,
  which the finish step's padding of early leaves cannot reach, and a layout
  that read 24.1 ps missed the SRAM window (runs/square_layout.rst).
- The square derivative's workload power is 109.28 mW against the 110 mW
  goal, 0.72 mW of margin, where the stepping had 2.81 mW.
- The square derivative's handshake ports reach the sequencer and the reset
  gate without a register (design review, Q3), at +49.5 ps at the tightest,
  and 19 of its 33 soft outputs keep their registers where placement put
  them.
- The square derivative's flipped north row puts the coefficient stores'
  read data at the far end of their channel. Placed timing before the tree
  step's repair read -137.0 ps, outside the 5% by which a floorplan is
  judged at placement, and global routing +19.4 ps.

Release 1.4
-----------

Release 1.4 is commit 24ca4fc. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of that commit, beside the lock folder and with an
empty HOME, in 91 minutes, and then ``make handoff-all`` in the same clone
(runs/release_1_4.rst).

- Base, production, speed grade and low-power stepping: **SIGNOFF PASS fde**
  (29 checks passed), **SIGNOFF PASS fde_eco** (30), **SIGNOFF PASS
  fde_1250** (30) and **SIGNOFF PASS fde_lp** (30), with the release bars, at
  release 1.3's figures, and every own check of the four passed.
- Metal revision of the low-power stepping (``ID`` 0x46444533, and
  ``apb_slverr`` on a write to a read-only register), made on the stepping's
  routed database with 12 of its spare cells, no cell added, moved, resized
  or removed, and new wire on M2 to M4 only (runs/metal_eco3.rst):
  **SIGNOFF PASS fde_lp_metal** (30 checks passed), with the release bars,
  on the patched RTL and bench. Sign-off's frozen check held the base
  layers, fill, tree, pins, outline and every wire and via from V4 up against
  the released stepping. Its own checks passed: the scope proof against the
  stepping's netlist (exactly the two intended next states differ) and its
  fault case, floorplan, scan shift through 16 chains, four-state checks on
  RTL and netlist, cell report, clock report and power (107.19 mW).
- Hand-off views of all five were built and checked (``make handoff-all``).
- ``signoff/pending`` is empty.

Release 1.3
-----------

Release 1.3 is commit f48c732. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of that commit, beside the lock folder and with an
empty HOME, in 76 minutes, and then ``make handoff-all`` in the same clone,
in 11 (runs/release_1_3.rst).

- Base, production and speed grade: **SIGNOFF PASS fde** (29 checks
  passed), **SIGNOFF PASS fde_eco** (30) and **SIGNOFF PASS fde_1250** (30,
  now with sign-off's frozen check of pins and outline against the base),
  with the release bars, at release 1.2's figures, and every own check of
  the three passed.
- Low-power stepping (the production revision's function with each macro
  port's clock gated by its enable, at the production clock, in the same
  outline and pins, runs/lp_stepping.rst): **SIGNOFF PASS fde_lp** (30
  checks passed), with the release bars, on its own layout with its patched
  RTL and the locked production bench, at 107.19 mW on the workload against
  the limit of 110 mW. Its own checks passed: floorplan, scan shift through
  16 chains, four-state checks on RTL and netlist, cell report, clock report
  (SRAM pins within the window), and the power by kind and unit. Its routed
  layout is pictured in runs/layout_lp.png.
- Hand-off views of all four were built and checked (``make handoff-all``).
- ``signoff/pending`` is empty.

Release 1.2
-----------

Release 1.2 is commit 12fe3c3. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of that commit, beside the lock folder and with an
empty HOME, in 67 minutes, and then ``make handoff-all`` in the same clone
(runs/release_1_2.rst).

- Base and production: **SIGNOFF PASS fde** (29 checks passed) and
  **SIGNOFF PASS fde_eco** (30 checks passed), with the release bars, at
  release 1.1's figures, and every own check of both passed.
- Speed grade (the production revision's function at 1.25 GHz, in a layout
  of its own made anew for a 0.8 ns clock in the same outline and pins):
  **SIGNOFF PASS fde_1250** (29 checks passed), with the release bars, on
  its own layout with the patched RTL and the locked bench at 0.8 ns. Its own
  checks passed: pins and outline equal to the base layout's, floorplan,
  scan shift, four-state checks on RTL and netlist, cell report, clock
  report. It met 0.8 ns at its first attempt, with no RTL change
  (runs/grade_route1.rst). Its routed layout is pictured in
  runs/layout_grade.png.
- Hand-off views of all three were built and checked (``make handoff-all``).
- ``signoff/pending`` is empty.

Release 1.1
-----------

Release 1.1 is commit 8d44e0d. ``make signoff SIGNOFF_FLAGS=--release`` ran
once on a clean checkout of that commit, beside the lock folder and with an
empty HOME, in 47 minutes, and then ``make handoff-all`` in the same clone,
in 8 (runs/release_1_1.rst).

- Base (engineering samples, unchanged from release 1.0): **SIGNOFF PASS
  fde** (29 checks passed, the lock check included), with the release bars,
  at release 1.0's figures, and every own check passed (floorplan, scan
  shift, four-state checks on RTL and netlist, cell report, clock report).
- Production: the timing ECO of release 1.0, then the functional ECO of two
  registers (runs/function_eco.rst). ``CLEAR`` also zeroes the error
  energies, and ``ID`` reads 0x46444532. **SIGNOFF PASS fde_eco** (30 checks
  passed), with the release bars, judging the patched RTL and testbench on
  the functional ECO's layout. The own checks passed: the timing ECO's
  netlist equal to the base's, cells moved and macros and grid unchanged,
  and the scope proof of the functional ECO against release 1.0's production
  netlist (only the 126 intended points differ), no cell moved, macros and
  grid unchanged, cell and clock reports, scan shift, four-state checks.
  The routed production layout, with both ECOs, is pictured in
  runs/layout_production.png.
- Hand-off views of both revisions were built and checked
  (``make handoff-all``).
- ``signoff/pending`` is empty.

Release 1.0
-----------

Release 1.0 (commit d56cdd0, runs/release_1_0.rst) holds the same base
layout and the production layout before the functional ECO. The routed base
layout, with the macros along the north edge and the pins on the south edge,
is pictured in runs/layout.png.

Before this release the RTL was frozen again at commit dadaffc
(specification), after the sequencer's booking rule was replaced following a
review (design review, S1 and D1 to D5). One change followed in commit
7c53a55, for review finding D1, so that ``coef_ready`` waits until every
spectrum buffer is free, since a packet's last P0W can run after its C2. The
layouts of both revisions are built from the RTL of 7c53a55, which no later
commit changes, and the production revision's functional change is a patch in
``eco/`` applied to a copy. The outline is frozen at 285.66 x 142.83 um.
