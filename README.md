# Tabuaeran-FDE

Tabuaeran-FDE is one slice of the equalizer of a 60 GHz single-carrier
backhaul receiver. It takes every eighth block pair of two polarizations in
the frequency domain, applies a per-bin 2x2 MMSE matrix, and runs two steps of
interference cancellation, stronger stream first: each step remodulates one
stream's QPSK or 16-QAM decisions, cancels them from the other stream's
spectrum and slices it again. The block is flat, in the ASAP7 PDK, at
1.125 GHz, with about 60,000 synthesized cells and 13 SRAM macros. It ships
in two revisions from one frozen RTL: the base layout for the engineering
samples, and a production revision re-closed from it by ECO under the tighter
hold and transition figures of the production stepping, with a functional ECO
of two registers on top (`CLEAR` also zeroes the error energies, and `ID`
reads 0x46444532). A 1.25 GHz speed grade carries the production revision's
function in a layout of its own, made anew for a 0.8 ns clock in the same
outline and pins ([runs/layout_grade.png](runs/layout_grade.png)). A
low-power stepping carries the production revision's function at the
production clock in a layout of its own, with each macro port's clock gated
by its enable, in the same outline and pins, at 107.2 mW on the workload
against 130.8 mW ([runs/layout_lp.png](runs/layout_lp.png),
runs/lp_stepping.rst). Its metal revision changes the stepping in metal
alone, with 12 of its spare cells and wires on M4 and below: a write to a
read-only register is answered with `apb_slverr`, and `ID` reads 0x46444533
(runs/metal_eco3.rst). A square derivative carries the metal revision's
function into a square slot of 201.96 um a side with every pin on the west
edge, laid out anew with its macros in two rows (runs/square_layout.rst).

Base revision (engineering samples):

![Routed base layout: macros along the north edge, pins on the south edge](runs/layout.png)

Production revision (timing and functional ECOs of the base):

![Routed production layout](runs/layout_production.png)

Square derivative (macros in a north and a south row, pins on the west edge):

<img src="runs/layout_square.png" alt="Routed square derivative" width="320">

## Release 1.5

Release 1.5 is commit 7527065. `make signoff SIGNOFF_FLAGS=--release` ran once
on a clean checkout of that commit, beside the lock folder and with an empty
HOME, in 132 minutes, and then `make handoff-all` in the same clone
(runs/release_1_5.rst).

- Base, production, speed grade, low-power stepping and metal revision:
  **SIGNOFF PASS fde** (29 checks passed), **fde_eco** (30), **fde_1250**
  (30), **fde_lp** (30) and **fde_lp_metal** (30), with the release bars, at
  release 1.4's figures, and every own check of the five passed.
- Square derivative (the metal revision's function in a die of 201.96 um a
  side with every pin on the west edge): **SIGNOFF PASS fde_square** (29
  checks passed), with the release bars, and every own check passed:
  floorplan (two rows, west-edge pins, 1:1), scan shift through 16 chains,
  four-state checks on RTL and netlist, cell report (54.1%, SLVT 11.1%, hold
  buffers 2.5%), clock report (skew 29.2 ps at SS against the limit of
  44.4 ps and the aim of 25 ps; SRAM pins inside their window) and power
  (109.28 mW against the goal of 110 mW).
- Hand-off views of all six were built and checked (`make handoff-all`).
- `signoff/pending` is empty.

## Release 1.4

Release 1.4 is commit 24ca4fc. `make signoff SIGNOFF_FLAGS=--release` ran once
on a clean checkout of that commit, beside the lock folder and with an empty
HOME, in 91 minutes, and then `make handoff-all` in the same clone
(runs/release_1_4.rst).

- Base, production, speed grade and low-power stepping: **SIGNOFF PASS fde**
  (29 checks passed), **SIGNOFF PASS fde_eco** (30), **SIGNOFF PASS
  fde_1250** (30) and **SIGNOFF PASS fde_lp** (30), with the release bars, at
  release 1.3's figures, and every own check of the four passed.
- Metal revision of the low-power stepping (`ID` 0x46444533, and
  `apb_slverr` on a write to a read-only register), made on the stepping's
  routed database with 12 of its spare cells, no cell added, moved, resized
  or removed, and new wire on M2 to M4 only: **SIGNOFF PASS fde_lp_metal**
  (30 checks passed), with the release bars, on the patched RTL and bench,
  with sign-off's frozen check of the base layers, fill, tree, pins, outline
  and every wire and via from V4 up against the released stepping. Its own
  checks passed: the scope proof against the stepping's netlist (exactly the
  two intended next states differ) and its fault case, floorplan, scan shift
  through 16 chains, four-state checks on RTL and netlist, cell report, clock
  report and power (107.19 mW).
- Hand-off views of all five were built and checked (`make handoff-all`).
- `signoff/pending` is empty.

## Release 1.3

Release 1.3 is commit f48c732. `make signoff SIGNOFF_FLAGS=--release` ran once
on a clean checkout of that commit, beside the lock folder and with an empty
HOME, in 76 minutes, and then `make handoff-all` in the same clone, in 11
(runs/release_1_3.rst).

- Base, production and speed grade: **SIGNOFF PASS fde** (29 checks
  passed), **SIGNOFF PASS fde_eco** (30) and **SIGNOFF PASS fde_1250** (30,
  now with sign-off's frozen check of pins and outline against the base),
  with the release bars, at release 1.2's figures, and every own check of
  the three passed.
- Low-power stepping (the production revision's function with each macro
  port's clock gated by its enable, at the production clock):
  **SIGNOFF PASS fde_lp** (30 checks passed), with the release bars, on its
  own layout with its patched RTL and the locked production bench, at
  107.19 mW on the workload against the limit of 110 mW. Its own checks
  passed: floorplan, scan shift through 16 chains, four-state checks on RTL
  and netlist, cell report, clock report (SRAM pins within the window), and
  the power by kind and unit.
- Hand-off views of all four were built and checked (`make handoff-all`).
- `signoff/pending` is empty.

## Release 1.2

Release 1.2 is commit 12fe3c3. `make signoff SIGNOFF_FLAGS=--release` ran once
on a clean checkout of that commit, beside the lock folder and with an empty
HOME, in 67 minutes, and then `make handoff-all` in the same clone
(runs/release_1_2.rst).

- Base and production: **SIGNOFF PASS fde** (29 checks passed) and
  **SIGNOFF PASS fde_eco** (30 checks passed), with the release bars, at
  release 1.1's figures, and every own check of both passed.
- Speed grade (the production revision's function at 1.25 GHz):
  **SIGNOFF PASS fde_1250** (29 checks passed), with the release bars, on
  its own layout with the patched RTL and the locked bench at 0.8 ns. Its own
  checks passed: pins and outline equal to the base layout's, floorplan,
  scan shift, four-state checks on RTL and netlist, cell report, clock
  report. It met 0.8 ns at its first attempt, with no RTL change
  (runs/grade_route1.rst).
- Hand-off views of all three were built and checked (`make handoff-all`).
- `signoff/pending` is empty.

## Release 1.1

Release 1.1 is commit 8d44e0d. `make signoff SIGNOFF_FLAGS=--release` ran once on
a clean checkout of that commit, beside the lock folder and with an empty
HOME, in 47 minutes, and then `make handoff-all` in the same clone, in 8
(runs/release_1_1.rst).

- Base (engineering samples, unchanged from release 1.0): **SIGNOFF PASS fde**
  (29 checks passed, the lock check included), with the release bars, at
  release 1.0's figures, and every own check passed (floorplan, scan shift,
  four-state checks on RTL and netlist, cell report, clock report).
- Production: the timing ECO of release 1.0, then the functional ECO of two
  registers (runs/function_eco.rst). **SIGNOFF PASS fde_eco** (30 checks
  passed), with the release bars, judging the patched RTL and testbench on
  the functional ECO's layout. The own checks passed: the timing ECO's
  netlist equal to the base's, cells moved and macros and grid unchanged; the
  scope proof of the functional ECO against release 1.0's production netlist
  (only the 126 intended points differ), no cell moved, macros and grid
  unchanged, cell and clock reports, scan shift, four-state checks.
- Hand-off views of both revisions were built and checked (`make
  handoff-all`).
- `signoff/pending` is empty.

Release 1.0 (commit d56cdd0, runs/release_1_0.rst) holds the same base
layout and the production layout before the functional ECO.

## Targets and results

SRAM timing and power rest on the kit's typical-only fakeram views, so those
figures are estimates.

| target | limit | base | production | speed grade | low-power stepping | metal revision | square derivative | run |
|---|---|---|---|---|---|---|---|---|
| throughput | 2,048 cycles a pair | 2,048 | same RTL | 2,048, bench at 0.8 ns | 2,048, production bench | 2,048, metal bench | 2,048, metal bench | bench `workload` |
| latency, last bin offered to last soft symbol | 4,600 cycles | 4,444 worst, 4,164 at full load | same RTL | 4,444 worst, 4,164 at full load, bench at 0.8 ns | 4,164 at full load, production bench | 4,164 at full load, metal bench | 4,164 at full load, metal bench | bench, all runs; model search 4,460 |
| soft symbols against the model | bit-exact | 12 of 12 runs on RTL and netlists | 12 of 12 runs of the patched bench on the patched RTL and netlists | 12 of 12 runs of the patched bench at 0.8 ns on the patched RTL and netlists | 12 of 12 runs of the production bench on its RTL and netlists | 12 of 12 runs of the metal bench on its RTL and netlists | 12 of 12 runs of the metal bench on its RTL and netlists | bench, gatesim |
| registers of the revision | interface note, Revisions | `ID` 0x46444531, energies kept across `CLEAR` | `ID` 0x46444532, energies zeroed by `CLEAR`, the clear winning a meet at one edge | as production | as production | `ID` 0x46444533, `apb_slverr` on writes to read-only registers | as metal revision | bench `registers`, `reset_clk`, `reset_apb` |
| setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps | 888.8 ps (grade 800 ps) | +35.4 ps | +35.4 ps | +25.3 ps | +31.3 ps | +31.3 ps | +25.8 ps | slack |
| hold at SS, FF; 5 ps (base) and 10 ps (production, grade) uncertainty | 0 | +24.8 ps, +5.5 ps | +19.9 ps, +4.6 ps | +23.8 ps, +7.7 ps | +27.0 ps, +7.7 ps | +27.0 ps, +7.8 ps | +27.9 ps, +9.6 ps (shift at FF +7.0 ps) | slack |
| port budgets | 356 ps, coefficients 400 ps (grade 320 ps, 360 ps); APB 2.5 ns | met | met | met | met | met | met; tightest `coef_valid` +49.5 ps at SS | slack |
| max transition, clock nets included | 100 ps (base), 75 ps (production, grade) | met | met | met (worst 70.7 ps) | met | met (worst 72.8 ps in the ECO's own extraction, on a tapped net) | met (worst 69.6 ps) | electrical |
| SLVT cells | 35% at most | 10.5% | 10.5% | 13.9% | 12.2% | 12.2% | 11.1% | `make cell-report`, `make grade-cells` |
| hold buffers | 10% of cell area at most | 3.0% | 3.0% | 2.4% | 3.3% | 3.3% | 2.5% | `make cell-report`, `make grade-cells` |
| outline | 2:1 at 54% (square derivative 1:1, 40,801 um2 at most) | 285.66 x 142.83 um; floorplan 54.3% (layout 59.5%) | the base's, frozen | the base's; floorplan 54.3% (layout 61.3%) | the base's; floorplan 54.2% (layout 61.7%) | the stepping's, frozen | 201.96 x 201.96 um, 1:1, 40,788 um2 (goal 40,801); floorplan 54.1% (layout 61.7%) | `make cell-report`, goals, frozen |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7; the ECO's wires on M2 to M4 | M2 to M7 | routing |
| static IR drop | 2% a rail | 1.14% | 1.14% | 1.25% at the grade's power | 1.07% | 1.07% | 1.00% | ir |
| pins | south edge, spine order (square derivative: west edge) | met | frozen | the base's, pin for pin | the base's, pin for pin | the stepping's, frozen | all on the west edge, grouped by where each bus goes | `make check-floorplan`, frozen |
| scan | full scan, 16 chains | 16 chains shift their pattern | 16 chains shift their pattern; both ECOs proved with scan | 16 chains shift their pattern | 16 chains shift their pattern; 120 spare flops out of scan | 16 chains shift their pattern; no scan pin touched | 16 chains shift their pattern; 112 spare flops out of scan | `make scan-shift`, `make function-scan-shift`, `make grade-scan-shift`, `make eco-equivalence`, `make function-scope` |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean | drc, lvs |
| equivalence | proved | placed netlist = RTL; final = synthesized | final = patched RTL (synthesized, and as RTL); timing ECO = base's final; functional ECO = release 1.0's production netlist except the 126 intended points | placed netlist = patched RTL; final = its synthesis at 0.8 ns | placed netlist = its RTL; final = its synthesis; its RTL with the new gates held open = the production RTL (each synthesized, each netlist against its RTL, the two netlists against each other both ways) | final = its patched RTL (synthesized, and as RTL); only the error and `ID` bit 0 differ from the stepping's netlist | final = its synthesis from the metal revision's RTL (and as RTL); placed netlist = that RTL (CI) | equiv, rtl, `make eco-equivalence`, `make function-scope`, `make grade-equivalence`, `make lp-open-equivalence` |
| ECO: cells moved | 3% of placed cells at most | - | timing ECO 0 of 88,870 (23 added, 14 resized); functional ECO 0 of 88,893 (3 added, 10 nets routed again, 56 um of wire) | - (laid out anew) | - (laid out anew) | 0 added, moved, resized or removed; 12 spares rewired, 26 nets routed again, 216.5 um of wire | - (laid out anew) | `make eco-moved`, `make function-moved`, frozen |
| ECO: tree, macros, pins, grid | frozen | - | unchanged | - | - | base layers, fill, tree, pins and every wire and via from V4 up unchanged | - | frozen, `make eco-unchanged` |
| clock skew at the registers, SRAM clock lag | 5% of the period (44.4 ps, grade 40 ps); SRAMs 0 to 40 ps late | 13.9 ps; 13 to 30 ps (SS) | 13.8 ps; 13 to 30 ps (SS) | 21.6 ps; 2 to 23 ps (SS) | 42.4 ps; SRAM pins 318.6 to 352.1 ps against registers 282.2 to 324.6 ps (SS) | the stepping's tree: 42.4 ps; SRAM pins 318.6 to 352.1 ps | 29.2 ps (aim 25 ps, best 24.1 ps in a layout that missed the SRAM window); SRAM pins 289.1 to 313.3 ps against registers 271.0 to 300.2 ps (SS) | `make clock-report`, `make grade-clocks` |
| size | about 50,000 cells | 60,228 synthesized, 88,870 placed | 88,896 placed (the patched RTL synthesizes to 59,784) | 60,095 synthesized, 97,865 placed | 59,956 synthesized, 99,133 placed logic cells | the stepping's 99,133 placed logic cells | 59,658 synthesized, 98,397 placed logic cells | size, placement |
| coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.2% branches; 26 of 30, 16 of 20 | patched RTL and bench: 99.8%, 99.2%; 26 of 30, 16 of 20 | patched RTL and bench at 0.8 ns: 99.8%, 99.2%; 26 of 30, 16 of 20 | its RTL and the production bench: 99.8%, 99.2%; 26 of 30, 16 of 20 | patched RTL and bench: 99.8%, 99.2%; 26 of 30, 16 of 20 | metal RTL and bench: 99.8%, 99.2%; 26 of 30, 16 of 20 | coverage, mutants |
| power, workload at TT (estimate) | none | 130.8 mW | 130.8 mW | 143.2 mW at 1.25 GHz | **107.2 mW** (limit 110) | 107.2 mW (limit 110) | **109.3 mW** (goal 110) | power |

The size target is the requirements' estimate of about 50,000 cells; the
locked limit is a ceiling. The count lies above the estimate because the two
radix-2^2 transforms take about 42,000 cells, a third of the slice's flops in
their short delay lines (specification, Planned size). Nothing was padded or
cut to move it.

The RTL was frozen again at commit dadaffc (specification), after the
sequencer's booking rule was replaced following a review (design review, S1
and D1 to D5). One change followed in commit 7c53a55, for review finding D1:
`coef_ready` waits until every spectrum buffer is free, since a packet's last
P0W can run after its C2. The layouts of both revisions are built from the
RTL of 7c53a55, which no later commit changes; the production revision's
functional change is a patch in `eco/` applied to a copy. The outline is
frozen at 285.66 x 142.83 um.

Known weak points, each described where it lies: eight mutant survivors
(four in each draw) and the forward transform's output framing, which serves
only a clock-gate enable and an assertion (tb/README.rst); bench phases are sampled, not swept; the
`CLEAR` meet is checked on `ERROR_C1` alone, since no port shows when the
other energies take their figures (tb/README.rst, Production revision); the
rtl check pairs the sequencer's job-queue index bits only through
`[[retimed]]`, which the equivalence proof covers. The speed grade leaves
+7.7 ps of hold at FF and its worst transition at 70.7 ps of 75, and its
bench and mutants are the production revision's, run at 0.8 ns (testbench
notes, Speed grade). The low-power stepping's clock skew at the registers is
42.4 ps at SS against the limit of 44.4 ps; its late end comes from the 15
new gates' clock pins on six branch nets and its early end from one leaf
group a stage nearer the root, and its 10,237 cells over production's are
mostly placement and slew buffers for the 75 ps limit (runs/lp_clock_cells.rst,
which also gives the next layout's changes). Its RTL with the new gates held
open is proved equal to the production RTL through their synthesized
netlists, not RTL against RTL: a direct comparison against the production
RTL gave no answer within 1,200 s (design review, L4). With any one of the
15 new gates cut short by a cycle (`make lp-gate-check-each`), the locked
bench fails in 12 runs (11 for the third spectrum bank), every failing run
at that gate's own assertion. None of the
eight mutant survivors of its sign-off lies in a new gate's
enable. In the metal revision two nets that the ECO taps, driven by x1
cells, reach 72.8 ps and 69.7 ps of transition in the ECO's own extraction,
against 75 ps, and no rule-abiding change lowers them (design review, M1).
Its error checks in mid-traffic run at one point of the workload, not at
random phases (tb/README.rst, Metal revision). In the square derivative the
register skew is 29.2 ps at SS against the aim of 25 ps (limit 44.4 ps); its
late end is one branch of weak buffers over the spectrum buffer's capture
registers in the north-west corner, which the finish step's padding of early
leaves cannot reach, and a layout that read 24.1 ps missed the SRAM window
(runs/square_layout.rst). Its workload power is 109.28 mW against the 110 mW
goal, 0.72 mW of margin, where the stepping had 2.81 mW. Its handshake ports
reach the sequencer and the reset gate without a register (design review,
Q3), at +49.5 ps at the tightest, and 19 of its 33 soft outputs keep their
registers where placement put them. Its flipped north row puts the
coefficient stores' read data at the far end of their channel: placed timing
before the tree step's repair read -137.0 ps, outside the 5% by which a
floorplan is judged at placement, and global routing +19.4 ps.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, arithmetic, interface, integration notes, design review |
| `model/` | bit-exact reference model, test-case generator, job-level schedule search |
| `rtl/`, `macros/` | the RTL, one module per file, and behavioural models of the SRAM macros |
| `tb/`, `tests/` | the self-checking testbench, generated test cases, unit tests |
| `constraints/` | `func.sdc` and `shift.sdc` of the base |
| `flow/` | flow configuration and hooks: outline, macros, pins, grid, scan, clock tree |
| `eco/` | the production revision (timing ECO, functional ECO, their constraints, RTL and bench patches) and the low-power stepping's metal revision (its ECO script, patches and make targets) |
| `grade/` | the 1.25 GHz speed grade: its constraints, flow settings, design description and make targets |
| `lp/` | the low-power stepping: its RTL patch, flow settings, design description and make targets |
| `square/` | the square derivative: its flow settings, macro rows, west-edge pins, port-register placement and make targets |
| `handoff/` | scripts that write and check the hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both revisions, the speed grade, the low-power stepping, its metal revision and the square derivative, and the locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run records and pictures |

## Building and testing

The tools are the OpenROAD flow scripts with the ASAP7 platform, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, KLayout, Python 3 with NumPy
and pytest, and the installed `signoff` command, which is the project's
sign-off.

The test command is `make ci`. It first makes the patched sources that
several chains read, as a step of its own that counts as a failure when a
patch does not apply (seen to fail on a broken patch). Its other steps run in
six chains side by side, on twelve cores that `taskset` gives each chain (a
chain's steps take as many threads); on a machine with fewer cores it stops
at once and says so. Each step's log is printed in order once all have
ended:

- base: synthesis and the flow through global placement, the floorplan and
  scan check, the cell report on the placed DEF, the early sign-off run on
  the placed DEF and the equivalence proof; then the patched testbench of the
  production revision on its patched RTL (`make production-bench`, so that
  the patches cannot go stale), the metal revision's patched bench on its
  RTL (`make metal-bench`), and the proof that the low-power stepping's RTL
  with the new gates held open equals the production RTL;
- speed grade: its synthesis and placement, the floorplan check, its pins and
  outline against the base's placed DEF, the cell report,
  `signoff run signoff/fde_1250.toml --early` on its placed DEF, its
  equivalence proof and its bench;
- low-power stepping: the same steps on its own layout, and the locked
  production bench on its RTL;
- square derivative: its synthesis and placement, the floorplan check (two
  rows, pins on the west edge, 1:1), the cell report,
  `signoff run signoff/fde_square.toml --early` on its placed DEF and its
  equivalence proof (its bench is the metal revision's, run in the base
  chain);
- front end: the model's tests and the schedule search's tests, and the
  front-end sign-off checks
  (`signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants`);
- gates: the stepping's cut-enable check for each gate.

It ends with a line `ci: N passed, N failed`. On a clean clone with an empty
HOME it took 502 s for 31 steps beside another run on the machine
(runs/release_1_5.rst).

`make signoff` rebuilds the base from synthesis to GDS, runs the whole
`signoff run signoff/fde.toml` and the project's own checks (floorplan, scan
shift through every chain, four-state checks after reset on RTL and netlist,
cell shares and outline, clock latency), then builds the production
revision (the timing ECO on the routed base, the patched RTL and bench, and
the functional ECO on the timing ECO's database) and runs
`make signoff-eco`: the whole `signoff run signoff/fde_eco.toml` on the
functional ECO's layout, the timing ECO's equivalence with the base and its
cells moved and macros and grid, and the functional ECO's own checks (scope
proof, cells moved, macros and grid unchanged, cell report, clock report,
scan shift, four-state checks). Last it builds the speed grade from the
patched RTL to GDS and runs `make signoff-grade`: the whole
`signoff run signoff/fde_1250.toml`, with the patched bench at 0.8 ns, and
the own checks on the grade's final layout (pins and outline against the
base layout, floorplan, scan shift, four-state checks, cell report, clock
report). Then it builds the low-power stepping from its RTL to GDS and runs
`make signoff-lp`: the whole `signoff run signoff/fde_lp.toml` with the
locked production bench, and the own checks on its final layout
(floorplan, scan shift, four-state checks, cell report, clock report, and
the power by kind and unit). Last it makes the metal revision (the patched
RTL and bench, and the metal ECO on the stepping's routed database) and runs
`make signoff-metal`: the whole `signoff run signoff/fde_lp_metal.toml` with
the patched bench, the frozen base layers, tree, pins and masks from V4 up,
and the own checks (the scope proof against the stepping's netlist and its
fault case, floorplan, scan shift, four-state checks, cell report, clock
report, power). Last it builds the square derivative from the metal
revision's patched RTL to GDS and runs `make signoff-square`: the whole
`signoff run signoff/fde_square.toml` with the metal revision's bench, and the
own checks on its final layout (floorplan of two rows with pins on the west
edge, scan shift, four-state checks, cell report at 1:1, clock report, and
the power by kind and unit). `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars.

`make handoff REVISION=base` (or `production`, `grade`, `lp`, `lp_metal` or `square`) builds the
hand-off views of a revision from its final layout into
`build/handoff/REVISION/`: GDS, LEF abstract, Liberty at SS and FF, netlist,
SPEF per corner and the SDC of both modes, and checks them
(`make handoff-check`, which also holds each abstract to its revision's die
and pin edge); `make handoff-all` builds all six. The grade's Liberty is
written at its own 0.8 ns constraints.
doc/integration.rst describes them. Nothing built is committed.

Other targets: `make synth`, `make place`, `make route`, `make final`,
`make eco`, `make check-floorplan`, `make early`, `make equivalence`,
`make eco-equivalence`, `make timing`, `make picture`, `make final-picture`,
`make eco-picture`, `make function-eco`, `make function-scope`,
`make function-checks`, `make function-picture`, `make production-sources`,
`make production-synth`, `make scan-shift`, `make x-check`, `make cell-report`,
`make clock-report`, `make eco-checks`, `make eco-margin`, `make eco-classes`,
`make handoff-views`, `make handoff-check`, `make grade-synth`,
`make grade-place`, `make grade-final`, `make grade-timing`,
`make grade-picture`, `make grade-frozen`, `make grade-cells`,
`make grade-clocks`, `make endpoint-classes`, `make lp-synth`,
`make lp-place`, `make lp-final`, `make lp-picture`, `make lp-frozen`,
`make lp-cells`, `make lp-clocks`, `make lp-power`, `make lp-gate-check`
(every gate cut at once), `make lp-gate-check-each`,
`make lp-open-equivalence`, `make lp-open-fault` (the same comparison with
the single-port wrappers' gates held shut, which passes only where a
difference is found), `make metal-sources`, `make metal-synth`,
`make metal-bench`, `make metal-eco`, `make metal-scope`,
`make metal-scope-fault`, `make signoff-metal`, `make square-sources`,
`make square-synth`, `make square-place`, `make square-global-route`,
`make square-final`, `make square-timing`, `make square-check-floorplan`,
`make square-cells`, `make square-early`, `make square-equivalence`,
`make square-clocks`, `make square-power`, `make square-picture`,
`make signoff-square`, `make global-route`.
