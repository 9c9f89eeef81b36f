# Tabuaeran-FDE

Tabuaeran-FDE is one slice of the equalizer of a 60 GHz single-carrier
backhaul receiver. It takes every eighth block pair of two polarizations in
the frequency domain, applies a per-bin 2x2 MMSE matrix, and runs two steps of
interference cancellation, stronger stream first. Each step remodulates one
stream's QPSK or 16-QAM decisions, cancels them from the other stream's
spectrum and slices it again. The block is flat, in the ASAP7 PDK, at
1.125 GHz, with about 60,000 synthesized cells and 13 SRAM macros. We keep
seven levels from one frozen RTL, and every RTL change of a later level is a
patch that make applies to a copy.

| level | sign-off name | what it is |
|---|---|---|
| base | `fde` | the layout of the engineering samples |
| production revision | `fde_eco` | the base re-closed by ECO under the tighter hold and transition figures of the production stepping, with a functional ECO of two registers on top (`CLEAR` also zeroes the error energies, and `ID` reads 0x46444532) |
| speed grade | `fde_1250` | the production function in a layout of its own for a 0.8 ns clock (1.25 GHz), in the same outline and pins |
| low-power stepping | `fde_lp` | the production function at the production clock in a layout of its own, in the same outline and pins, with each macro port's clock gated by its enable (107.4 mW on the workload against 130.5 mW) |
| its metal revision | `fde_lp_metal` | the stepping changed in metal alone with 19 of its spare cells and wires on M4 and below, so that a write to a read-only register is answered with `apb_slverr` (`ID` reads 0x46444533) |
| square derivative | `fde_square` | the metal revision's function in a square slot of 201.96 um a side with every pin on the west edge, laid out anew with its macros in two rows |
| its revision B | `fde_square_b` | the square's netlist, outline and pins laid out again to win back the area and power of its buffers (106.4 mW against 108.8 mW, 11,411 um2 of cells against 12,104) |

Square derivative (macros in a north and a south row, pins on the west edge):

<img src="runs/layout_square.png" alt="Routed square derivative" width="320">

## Targets and results

SRAM timing and power rest on the kit's typical-only fakeram views, so those
figures are estimates.

| target | limit | base | production | speed grade | low-power stepping | metal revision | square derivative | square revision B | run |
|---|---|---|---|---|---|---|---|---|---|
| throughput | 2,048 cycles a pair | 2,048 | same RTL | 2,048, bench at 0.8 ns | 2,048, production bench | 2,048, metal bench | 2,048, metal bench | 2,048, metal bench | bench `workload` |
| latency, last bin offered to last soft symbol | 4,600 cycles | 4,444 worst, 4,164 at full load | same RTL | 4,444 worst, 4,164 at full load, bench at 0.8 ns | 4,164 at full load, production bench | 4,164 at full load, metal bench | 4,164 at full load, metal bench | 4,164 at full load, metal bench | bench, all runs; model search 4,460 |
| soft symbols against the model | bit-exact | 12 of 12 runs on RTL and netlists | 12 of 12 runs of the patched bench on the patched RTL and netlists | 12 of 12 runs of the patched bench at 0.8 ns on the patched RTL and netlists | 12 of 12 runs of the production bench on its RTL and netlists | 12 of 12 runs of the metal bench on its RTL and netlists | 12 of 12 runs of the metal bench on its RTL and netlists | 12 of 12 runs of the metal bench on its RTL and netlists | bench, gatesim |
| registers of the revision | interface note, Revisions | `ID` 0x46444531, energies kept across `CLEAR` | `ID` 0x46444532, energies zeroed by `CLEAR`, the clear winning a meet at one edge | as production | as production | `ID` 0x46444533, `apb_slverr` on writes to read-only registers | as metal revision | as square derivative | bench `registers`, `reset_clk`, `reset_apb` |
| setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps | 888.8 ps (grade 800 ps) | +29.4 ps | +29.4 ps | +24.4 ps | +25.6 ps | +25.6 ps | +28.0 ps | +24.5 ps | slack |
| hold at SS, FF; 5 ps (base) and 10 ps (production, grade) uncertainty | 0 | +19.3 ps, +1.7 ps | +19.4 ps, +3.2 ps | +24.9 ps, +8.8 ps | +23.5 ps, +8.0 ps | +23.5 ps, +5.2 ps | +24.3 ps, +8.5 ps | +22.0 ps, +8.8 ps | slack |
| port budgets | 356 ps, coefficients 400 ps (grade 320 ps, 360 ps); APB 2.5 ns | met | met | met | met | met | met | met | slack |
| max transition, clock nets included | 100 ps (base), 75 ps (production, grade) | met (worst 80.7 ps) | met (worst 71.6 ps) | met (worst 63.9 ps) | met (worst 59.7 ps) | met (worst 59.7 ps; the ECO's nets 61.6 ps at most in its own extraction) | met (worst 59.3 ps) | met (worst 72.3 ps) | electrical |
| SLVT cells | 35% at most | 10.3% | 10.3% | 15.1% | 13.9% | 13.9% | 13.9% | 20.8% | `make cell-report`, `make grade-cells` |
| hold buffers | 10% of cell area at most | 2.3% | 2.3% | 2.5% | 2.5% | 2.5% | 2.4% | 2.1% | `make cell-report`, `make grade-cells` |
| outline | 2:1 at 54% (square derivative 1:1, 40,801 um2 at most) | 285.66 x 142.83 um; floorplan 54.1% (layout 59.0%) | the base's, frozen | the base's; floorplan 54.2% (layout 61.3%) | the base's; floorplan 54.1% (layout 61.2%) | the stepping's, frozen | 201.96 x 201.96 um, 1:1, 40,788 um2 (goal 40,801); floorplan 54.1% (layout 61.1%) | the square's, frozen; floorplan 54.1% (layout 59.4%) | `make cell-report`, goals, frozen |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7; the ECO's wires on M2 to M4 | M2 to M7 | M2 to M7 | routing |
| static IR drop | 2% a rail | 1.14% | 1.14% | 1.25% at the grade's power | 1.07% | 1.07% | 1.02% | 1.01% | ir |
| pins | south edge, spine order (square derivative: west edge) | met | frozen | the base's, pin for pin | the base's, pin for pin | the stepping's, frozen | all on the west edge, grouped by where each bus goes | the square's, frozen | `make check-floorplan`, frozen |
| scan | full scan, 16 chains | 16 chains shift their pattern | 16 chains shift their pattern; both ECOs proved with scan | 16 chains shift their pattern | 16 chains shift their pattern; 120 spare flops out of scan | 16 chains shift their pattern; no scan pin touched | 16 chains shift their pattern; 112 spare flops out of scan | 16 chains shift their pattern | `make scan-shift`, `make function-scan-shift`, `make grade-scan-shift`, `make eco-equivalence`, `make function-scope` |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean | clean | drc, lvs |
| equivalence | proved | placed netlist = RTL; final = synthesized | final = patched RTL (synthesized, and as RTL); timing ECO = base's final; functional ECO = release 1.0's production netlist except the 126 intended points | placed netlist = patched RTL; final = its synthesis at 0.8 ns | placed netlist = its RTL; final = its synthesis; its RTL with the new gates held open = the production RTL (each synthesized, each netlist against its RTL, the two netlists against each other both ways) | final = its patched RTL (synthesized, and as RTL); only the error and `ID` bit 0 differ from the stepping's netlist | final = its synthesis from the metal revision's RTL (and as RTL); placed netlist = that RTL (CI) | final = the square's synthesis (and as RTL); placed netlist = the metal revision's RTL (CI) | equiv, rtl, `make eco-equivalence`, `make function-scope`, `make grade-equivalence`, `make lp-open-equivalence` |
| ECO: cells moved | 3% of placed cells at most | - | timing ECO 0 of 87,845 (4 added, 3 resized); functional ECO 0 of 87,849 (3 added, 1 resized, 10 nets routed again) | - (laid out anew) | - (laid out anew) | 0 added, moved, resized or removed; 19 spares rewired, 38 nets routed again, 378.3 um of wire | - (laid out anew) | - (laid out anew) | `make eco-moved`, `make function-moved`, frozen |
| ECO: tree, macros, pins, grid | frozen | - | unchanged | - | - | base layers, fill, tree, pins and every wire and via from V4 up unchanged | - | - (macros at the square's places, north row upright) | frozen, `make eco-unchanged` |
| clock skew at the registers, SRAM clock lag | 5% of the period (44.4 ps, grade 40 ps); SRAMs 0 to 40 ps late | 26.7 ps; SRAM pins 318.7 to 346.3 ps against registers 289.0 to 315.7 ps (SS) | 26.7 ps; as base | 18.8 ps; SRAM pins 324.7 to 344.0 ps against registers 307.4 to 326.2 ps (SS) | 27.0 ps; SRAM pins 298.8 to 326.9 ps against registers 283.1 to 310.1 ps (SS) | the stepping's tree: 27.0 ps; SRAM pins 298.8 to 326.9 ps | 23.8 ps (aim 25 ps); SRAM pins 317.9 to 343.9 ps against registers 301.6 to 325.4 ps (SS) | 21.0 ps; SRAM pins 329.4 to 354.2 ps against registers 312.3 to 333.4 ps (SS) | `make clock-report`, `make grade-clocks` |
| size | about 50,000 cells | 59,465 synthesized, 87,845 placed | 87,852 placed (the patched RTL synthesizes to 59,251) | 59,728 synthesized, 95,845 placed | 59,528 synthesized, 99,200 placed logic cells | the stepping's 99,200 placed logic cells | 59,980 synthesized, 98,418 placed logic cells | the square's 59,980 synthesized, 80,116 placed logic cells | size, placement |
| coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.2% branches; 26 of 30, 16 of 20 | patched RTL and bench: 99.8%, 99.2%; 26 of 30, 16 of 20 | patched RTL and bench at 0.8 ns: 99.8%, 99.2%; 26 of 30, 16 of 20 | its RTL and the production bench: 99.8%, 99.2%; 26 of 30, 16 of 20 | patched RTL and bench: 99.8%, 99.2%; 26 of 30, 16 of 20 | metal RTL and bench: 99.8%, 99.2%; 26 of 30, 16 of 20 | metal RTL and bench: 99.8%, 99.2%; 26 of 30, 16 of 20 | coverage, mutants |
| power, workload at TT (estimate) | none | 130.5 mW | 130.5 mW | 142.9 mW at 1.25 GHz | **107.4 mW** (limit 110) | 107.4 mW (limit 110) | **108.8 mW** (goal 110) | **106.4 mW** (goal 107) | power |

The size target of about 50,000 cells is the requirements' estimate, and the
locked limit is a ceiling. The two radix-2^2 transforms take about 42,000
cells (specification, Planned size), and nothing was padded or cut to move
the count. Every layout is built from the RTL of commit 09ffc10, whose last
change repaired the status crossing (runs/status_crossing.rst).

## Current state

Every level was built again from the repaired RTL of commit 09ffc10 and
signed off on clean checkouts (runs/status_crossing.rst): the base, the
production revision and the speed grade by `make signoff` at 149ca23, which
ended with SIGNOFF PASS `fde`, `fde_eco` and `fde_1250` and every own check
passing; the low-power stepping, its metal revision, the square derivative
and its revision B by `make signoff-lp signoff-metal signoff-square
signoff-square-b` at 858b145, which ended with SIGNOFF PASS `fde_lp_metal`,
`fde_square` and `fde_square_b` and every own check passing. There `fde_lp`
failed only its frozen check, which found no base DEF, and passed in full
once the base was built in that checkout (`signoff-lp` now builds it). No
commit between the two changes an input of the first three levels, and the
base built in both checkouts is byte-equal. The production revision is now
signed off under its own locked limits (`signoff/fde_eco.limits.toml`).
`signoff/pending` is empty. `make handoff-all` in the second checkout, once
`make production-sources` had made the production revision's folder that it
does not make itself, built and checked the hand-off views of all seven. No
release was made from these layouts.

Release 1.6 is commit 53014ee (runs/release_1_6.rst), the last release. Its
layouts carry the two status crossing faults (design review, C1 and C2).
Earlier releases and their weak points are in the [release
notes](doc/release_notes.rst).

Open now:

- eight mutant survivors, bench phases sampled rather than swept, and the
  `CLEAR` meet checked on `ERROR_C1` alone (testbench notes)
- a `CLEAR` that completes up to two `pclk` edges after an earlier one is
  sent is merged with it even where that one has acted (design review, C4);
  the interface note states it, and no test covers it
- base at +1.7 ps of hold at FF, and the production revision at +3.2 ps
- `make handoff-all` on a checkout where the production sources were not
  made stops at the production revision until `make production-sources` has
  run
- the bench itself is locked, so the long `preset_n` holds run on a patched
  copy (`make preset-bench`), on the base's RTL alone
- low-power stepping's open-gate equivalence proved through synthesized
  netlists (design review, L4)
- square derivative's unregistered handshake ports (design review, Q3)
- revision B at 106.4 mW against its goal of 107 mW, its shift-mode hold not
  read before sign-off, and a power recovery step whose margin handling was
  not confirmed (design review, V1, V2 and V6)

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, arithmetic, interface, integration notes, design review, release notes |
| `model/` | bit-exact reference model, test-case generator, job-level schedule search |
| `rtl/`, `macros/` | the RTL, one module per file, and behavioural models of the SRAM macros |
| `tb/`, `tests/` | the self-checking testbench, generated test cases, unit tests |
| `constraints/` | `func.sdc` and `shift.sdc` of the base |
| `flow/` | flow configuration and hooks: outline, macros, pins, grid, scan, clock tree |
| `eco/` | the production revision (timing ECO, functional ECO, their constraints, RTL and bench patches) and the low-power stepping's metal revision (its ECO script, patches and make targets) |
| `grade/` | the 1.25 GHz speed grade: its constraints, flow settings, design description and make targets |
| `lp/` | the low-power stepping: its RTL patch, flow settings, design description and make targets |
| `square/` | the square derivative: its flow settings, macro rows, west-edge pins, port-register placement and make targets |
| `square_b/` | revision B of the square derivative: its flow settings, placement and tree hooks (driver sizing, output-pin buffers, the channel step, power recovery) and make targets |
| `handoff/` | scripts that write and check the hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both revisions, the speed grade, the low-power stepping, its metal revision, the square derivative and its revision B, and the locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run records and pictures |

## Building and testing

We need the OpenROAD flow scripts with the ASAP7 platform, the synthesis,
layout, simulation and equivalence tools, Verilator, KLayout, Python 3 with
NumPy and pytest, and the installed `signoff` command, which is the project's
sign-off. [tools/README.rst](tools/README.rst) gives the tool of each step and
its version.

The test command is `make ci`. Its first step makes the patched sources that
several chains read, and fails when a patch does not apply. The other steps
run in six chains side by side, each on twelve cores given by `taskset`, and
on a machine with fewer cores it stops at once. It prints each step's log in
order and ends with a line `ci: N passed, N failed`. On a clean clone with an
empty HOME it took 910 s for 38 steps at commit 060070d, beside a sign-off
run on the machine.

| chain | steps |
|---|---|
| base | synthesis and the flow through global placement, the floorplan and scan check, the cell report on the placed DEF, the early sign-off run on the placed DEF and the equivalence proof, then the production revision's patched bench on its patched RTL (`make production-bench`, so that the patches cannot go stale), the metal revision's patched bench on its RTL (`make metal-bench`), and the proof that the low-power stepping's RTL with the new gates held open equals the production RTL |
| speed grade | its synthesis and placement, the floorplan check, its pins and outline against the base's placed DEF, the cell report, `signoff run signoff/fde_1250.toml --early` on its placed DEF, its equivalence proof and its bench |
| low-power stepping | the same steps on its own layout, and the locked production bench on its RTL |
| square derivative | its synthesis and placement, the floorplan check (two rows, pins on the west edge, 1:1), the cell report, `signoff run signoff/fde_square.toml --early` on its placed DEF and its equivalence proof (its bench is the metal revision's, run in the base chain), then the same five steps for revision B on its own placement |
| front end | the model's tests, the schedule search's tests, the unit tests of the register block and the status crossing (`make unit-tests`), the bench's `reset_apb` run with the long `preset_n` holds of `tb/preset_hold.patch` (`make preset-bench`, since the bench is locked), and `signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants` |
| gates | the stepping's cut-enable check for each gate |

`make signoff` builds every level below in turn and runs its sign-off and our
own checks. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and
`SIGNOFF_FLAGS=--release` applies the release bars.

| level | build | sign-off | own checks |
|---|---|---|---|
| base | synthesis to GDS | `signoff run signoff/fde.toml` | floorplan, scan shift through every chain, four-state checks after reset on RTL and netlist, cell shares and outline, clock latency, the unit tests and the long `preset_n` holds |
| production | timing ECO on the routed base, patched RTL and bench, functional ECO on the timing ECO's database | `make signoff-eco`, the whole `signoff run signoff/fde_eco.toml` on the functional ECO's layout | timing ECO's equivalence with the base, its cells moved, macros and grid, then the functional ECO's scope proof, cells moved, macros and grid unchanged, cell report, clock report, scan shift, four-state checks |
| speed grade | patched RTL to GDS | `make signoff-grade`, the whole `signoff run signoff/fde_1250.toml` with the patched bench at 0.8 ns | pins and outline against the base layout, floorplan, scan shift, four-state checks, cell report, clock report |
| low-power stepping | its RTL to GDS | `make signoff-lp`, the whole `signoff run signoff/fde_lp.toml` with the locked production bench | floorplan, scan shift, four-state checks, cell report, clock report, power by kind and unit |
| metal revision | patched RTL and bench, metal ECO on the stepping's routed database | `make signoff-metal`, the whole `signoff run signoff/fde_lp_metal.toml` with the patched bench and the frozen base layers, tree, pins and masks from V4 up | scope proof against the stepping's netlist and its fault case, floorplan, scan shift, four-state checks, cell report, clock report, power |
| square derivative | the metal revision's patched RTL to GDS | `make signoff-square`, the whole `signoff run signoff/fde_square.toml` with the metal revision's bench | floorplan of two rows with pins on the west edge, scan shift, four-state checks, cell report at 1:1, clock report, power by kind and unit |
| its revision B | the square's netlist to GDS in the square's outline and pins | `make signoff-square-b`, the whole `signoff run signoff/fde_square_b.toml` with the square's pins and outline frozen | floorplan, scan shift, four-state checks on the netlist, cell report, clock report, power by kind and unit |

`make handoff REVISION=base` (or `production`, `grade`, `lp`, `lp_metal`,
`square` or `square_b`) runs `make handoff-views`, which writes a revision's views from its
final layout into `build/handoff/REVISION/`, and then `make handoff-check`,
which checks them and holds each abstract to its die and pin edge. The views
are GDS, LEF abstract, Liberty at SS and FF (the grade's at its 0.8 ns
constraints), netlist, SPEF per corner and the SDC of both modes, as the
integration notes describe; revision B's abstract is also held to the
square's outline and pins. `make handoff-all` builds all seven. Nothing built
is committed.

| level | other targets |
|---|---|
| base | `make synth`, `make place`, `make global-route`, `make route`, `make final`, `make check-floorplan`, `make early`, `make equivalence`, `make timing`, `make picture`, `make final-picture`, `make scan-shift`, `make x-check`, `make cell-report`, `make clock-report` |
| production | `make eco`, `make eco-equivalence`, `make eco-picture`, `make eco-checks`, `make eco-margin`, `make eco-classes`, `make function-eco`, `make function-scope`, `make function-checks`, `make function-picture`, `make production-sources`, `make production-synth` |
| speed grade | `make grade-synth`, `make grade-place`, `make grade-final`, `make grade-timing`, `make grade-picture`, `make grade-frozen`, `make grade-cells`, `make grade-clocks`, `make endpoint-classes` |
| low-power stepping | `make lp-synth`, `make lp-place`, `make lp-final`, `make lp-picture`, `make lp-frozen`, `make lp-cells`, `make lp-clocks`, `make lp-power`, `make lp-gate-check` (every gate cut at once), `make lp-gate-check-each`, `make lp-open-equivalence`, `make lp-open-fault` (the same comparison with the single-port wrappers' gates held shut, which passes only where a difference is found) |
| metal revision | `make metal-sources`, `make metal-synth`, `make metal-bench`, `make metal-eco`, `make metal-scope`, `make metal-scope-fault`, `make signoff-metal` |
| square derivative | `make square-sources`, `make square-synth`, `make square-place`, `make square-global-route`, `make square-final`, `make square-timing`, `make square-check-floorplan`, `make square-cells`, `make square-early`, `make square-equivalence`, `make square-clocks`, `make square-power`, `make square-picture`, `make signoff-square` |
| its revision B | `make square-b-place`, `make square-b-global-route`, `make square-b-final`, `make square-b-check-floorplan`, `make square-b-cells`, `make square-b-early`, `make square-b-equivalence`, `make square-b-clocks`, `make square-b-power`, `make square-b-picture`, `make square-b-buffer-causes`, `make square-b-repair-alone`, `make signoff-square-b` |
