# Tabuaeran-FDE

Tabuaeran-FDE is one slice of the equalizer of a 60 GHz single-carrier
backhaul receiver. It takes every eighth block pair of two polarizations in
the frequency domain, applies a per-bin 2x2 MMSE matrix, and runs two steps of
interference cancellation, stronger stream first: each step remodulates one
stream's QPSK or 16-QAM decisions, cancels them from the other stream's
spectrum and slices it again. The block is flat, in the ASAP7 PDK, at
1.125 GHz, with about 58,000 standard cells and 13 SRAM macros.

![Placed layout: macros along the north edge, pins on the south edge](runs/placement.png)

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 2,048 cycles a pair | 2,048 | testbench `workload` in the front-end sign-off run, af9318e |
| latency, last bin to last soft symbol | 4,600 cycles | 4,278 worst | testbench, all runs, af9318e |
| soft symbols against the model | bit-exact | 12 of 12 runs pass | front-end sign-off run, af9318e |
| clock at SS, 5% OCV, 25 ps uncertainty | 888.8 ps | WNS -15.8 ps after global placement, ideal clocks | runs/first_placement.rst, a2ce4e9 |
| size | about 50,000 cells | 58,385 cells after synthesis | runs/first_placement.rst, a2ce4e9 |
| outline | 2:1 at 54% utilization | 285.7 x 142.8 um, 57.5% after placement repair | runs/first_placement.rst, a2ce4e9 |
| pins | south edge, spine order | met | floorplan check, a2ce4e9 |
| equivalence of the placed netlist | proved | proved | `make equivalence`, 0dc6c5f |
| hold at SS and FF, max transition 100 ps, SLVT share, hold-buffer area, IR drop, DRC, LVS | see the requirements | not yet measured: the design is not routed | |

The design is not signed off. It has been taken through global placement; the
clock tree, routing and the whole sign-off run are the next work, and
`signoff/pending` lists what is open.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, arithmetic, interface, integration notes, design review |
| `model/` | bit-exact reference model, test-case generator, job-level schedule search |
| `rtl/`, `macros/` | the RTL, one module per file, and behavioural models of the SRAM macros |
| `tb/`, `tests/` | the self-checking testbench, generated test cases, unit tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow configuration and hooks: outline, macros, pins, grid, scan |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records and pictures |

## Building and testing

The tools are the OpenROAD flow scripts with the ASAP7 platform, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, Python 3 with NumPy and
pytest, and the installed `signoff` command, which is the project's sign-off.

The test command is `make ci`. It runs the model's tests, the front-end
sign-off checks (`signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants`),
synthesis and the flow through global placement, the floorplan and scan check,
the early sign-off run on the placed DEF and the equivalence proof, and ends
with a line `ci: N passed, N failed`.

Other targets: `make synth`, `make place`, `make check-floorplan`,
`make early`, `make equivalence`, `make timing`, `make picture`.
