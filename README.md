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
reads 0x46444532).

Base revision (engineering samples):

![Routed base layout: macros along the north edge, pins on the south edge](runs/layout.png)

Production revision (timing and functional ECOs of the base):

![Routed production layout](runs/layout_production.png)

## Release 1.0

Release 1.0 is commit d56cdd0. Its layouts are those of commit 11ad46e: the
commits between them change documents, run records, pictures, the recorded
figures and the production configuration's time-outs only, and the commits
after d56cdd0 only document the release (runs/release_1_0.rst).

- Base: `make signoff` on a clean checkout of 11ad46e with an empty HOME
  rebuilt the slice to GDS and gave **SIGNOFF PASS fde** (28 checks passed),
  and every own check passed (floorplan, scan shift, four-state checks on RTL
  and netlist, cell report, clock report). `signoff run signoff/fde.toml
  --release` on the same clone passed as well (release bars applied).
- Production: `make signoff-eco SIGNOFF_FLAGS=--release` on the same clean
  clone, pulled to commit d56cdd0 (which adds the production revision's recorded figures),
  rebuilt nothing and gave **SIGNOFF PASS fde_eco** (29 checks passed) with
  the release bars applied, then proved the ECO netlist equal to the base's
  final netlist and passed the ECO's own checks (cells moved, macros and grid
  unchanged, cell report, clock report).
- Hand-off views of both revisions were built and checked in the same clean
  clone (`make handoff-all`).
- `signoff/pending` is empty.

## Targets and results

SRAM timing and power rest on the kit's typical-only fakeram views, so those
figures are estimates.

| target | limit | base | production | run |
|---|---|---|---|---|
| throughput | 2,048 cycles a pair | 2,048 | same RTL | bench `workload` |
| latency, last bin offered to last soft symbol | 4,600 cycles | 4,444 worst, 4,164 at full load | same RTL | bench, all runs; model search 4,460 |
| soft symbols against the model | bit-exact | 12 of 12 runs on RTL and netlists | 12 of 12 runs on its netlist | bench, gatesim |
| setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps | 888.8 ps | +35.4 ps | +35.4 ps | slack |
| hold at SS, FF; 5 ps (base) and 10 ps (production) uncertainty | 0 | +24.8 ps, +5.5 ps | +19.9 ps, +4.5 ps | slack |
| max transition, clock nets included | 100 ps (base), 75 ps (production) | met | met | electrical |
| SLVT cells | 35% at most | 10.5% | 10.5% | `make cell-report` |
| hold buffers | 10% of cell area at most | 3.0% | 3.0% | `make cell-report` |
| outline | 2:1 at 54% | 285.66 x 142.83 um; floorplan 54.3% (layout 59.5%) | the base's, frozen | `make cell-report`, goals |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | routing |
| static IR drop | 2% a rail | 1.14% | 1.14% | ir |
| pins | south edge, spine order | met | frozen | `make check-floorplan`, frozen |
| scan | full scan, 16 chains | 16 chains shift their pattern | ECO netlist proved equal with scan | `make scan-shift`, `make eco-equivalence` |
| DRC, LVS | clean | clean | clean | drc, lvs |
| equivalence | proved | placed netlist = RTL; final = synthesized | ECO netlist = base's final | `make equivalence`, equiv, `make eco-equivalence` |
| ECO: cells moved | 3% of placed cells at most | - | 0 of 88,870 (23 added, 14 resized) | `make eco-moved` |
| ECO: tree, macros, pins, grid | frozen | - | unchanged | frozen, `make eco-unchanged` |
| clock skew at the registers, SRAM clock lag | 44.4 ps; SRAMs 0 to 40 ps late | 13.9 ps; 13 to 30 ps (SS) | 13.9 ps; 13 to 30 ps (SS) | `make clock-report` |
| size | about 50,000 cells | 60,228 synthesized, 88,870 placed | 88,893 placed | size, placement |
| coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.2% branches; 26 of 30, 16 of 20 | same RTL and bench | coverage, mutants |
| power, workload at TT (estimate) | none | 130.8 mW | 130.8 mW | power |

The size target is the requirements' estimate of about 50,000 cells; the
locked limit is a ceiling. The count lies above the estimate because the two
radix-2^2 transforms take about 42,000 cells, a third of the slice's flops in
their short delay lines (specification, Planned size). Nothing was padded or
cut to move it.

The RTL is frozen at commit dadaffc (specification), after the sequencer's
booking rule was replaced following a review (design review, S1 and D1 to
D5). The outline is frozen at 285.66 x 142.83 um.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, arithmetic, interface, integration notes, design review |
| `model/` | bit-exact reference model, test-case generator, job-level schedule search |
| `rtl/`, `macros/` | the RTL, one module per file, and behavioural models of the SRAM macros |
| `tb/`, `tests/` | the self-checking testbench, generated test cases, unit tests |
| `constraints/` | `func.sdc` and `shift.sdc` of the base |
| `flow/` | flow configuration and hooks: outline, macros, pins, grid, scan, clock tree |
| `eco/` | the production ECO stage and its constraints |
| `handoff/` | scripts that write and check the hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run records and pictures |

## Building and testing

The tools are the OpenROAD flow scripts with the ASAP7 platform, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, KLayout, Python 3 with NumPy
and pytest, and the installed `signoff` command, which is the project's
sign-off.

The test command is `make ci`. It runs the model's tests and the schedule
search's tests, the front-end sign-off checks
(`signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants`),
synthesis and the flow through global placement, the floorplan and scan
check, the cell report on the placed DEF, the early sign-off run on the placed
DEF and the equivalence proof, and ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the base from synthesis to GDS, runs the whole
`signoff run signoff/fde.toml` and the project's own checks (floorplan, scan
shift through every chain, four-state checks after reset on RTL and netlist,
cell shares and outline, clock latency), then builds the production
revision by ECO and runs `make signoff-eco`: the whole
`signoff run signoff/fde_eco.toml`, the equivalence of the ECO netlist with
the base's final netlist, and the ECO's own checks (cells moved, macros and
grid unchanged, cell report, clock report). `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv.

`make handoff REVISION=base` (or `production`) builds the hand-off views of a
revision from its final layout into `build/handoff/REVISION/`: GDS, LEF
abstract, Liberty at SS and FF, netlist, SPEF per corner and the SDC of both
modes, and checks them (`make handoff-check`); `make handoff-all` builds both.
doc/integration.rst describes them. Nothing built is committed.

Other targets: `make synth`, `make place`, `make route`, `make final`,
`make eco`, `make check-floorplan`, `make early`, `make equivalence`,
`make eco-equivalence`, `make timing`, `make picture`, `make final-picture`,
`make eco-picture`, `make scan-shift`, `make x-check`, `make cell-report`,
`make clock-report`, `make eco-checks`, `make eco-margin`, `make eco-classes`,
`make handoff-views`, `make handoff-check`.
