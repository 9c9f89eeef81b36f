# Tabuaeran-FDE

Tabuaeran-FDE is one slice of the equalizer of a 60 GHz single-carrier
backhaul receiver. It takes every eighth block pair of two polarizations in
the frequency domain, applies a per-bin 2x2 MMSE matrix, and runs two steps of
interference cancellation, stronger stream first: each step remodulates one
stream's QPSK or 16-QAM decisions, cancels them from the other stream's
spectrum and slices it again. The block is flat, in the ASAP7 PDK, at
1.125 GHz, with about 59,000 synthesized cells and 13 SRAM macros.

![Routed layout: macros along the north edge, pins on the south edge](runs/layout.png)

## Targets and results

Figures come from the whole sign-off run of route 6 (runs/signoff_reset_bypass.rst,
commit 6513f92) unless the row names another run. SRAM timing and power rest
on the kit's typical-only fakeram views, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 2,048 cycles a pair | 2,048 | testbench `workload` |
| latency, last bin to last soft symbol | 4,600 cycles | 4,278 worst | testbench, all runs |
| soft symbols against the model | bit-exact | 12 of 12 runs pass, on RTL and netlists | bench, gatesim |
| setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps | 888.8 ps | WNS +30.1 ps | slack |
| hold at SS and FF, 5 ps | 0 | +22.6 ps, +6.3 ps | slack |
| max transition | 100 ps | 8 clock pins over, worst 128 ps (open) | electrical |
| SLVT cells | 35% at most | 11.6% | `make cell-report` |
| hold buffers | 10% of cell area at most | 2.2% | `make cell-report` |
| outline | 2:1 at 54% | 285.66 x 142.83 um; 58.7% after routing (open) | placement, `make cell-report` |
| signal layers | M1 to M7 | M2 to M7 | routing |
| static IR drop | 2% a rail | 1.01% | ir |
| pins | south edge, spine order | met | `make check-floorplan` |
| scan | full scan, 16 chains | 16 chains shift their pattern | `make scan-shift` |
| DRC, LVS | clean | clean | drc, lvs |
| equivalence | proved | placed netlist proved equal to the RTL; final netlist proved equal to the synthesized one; final against RTL proved but for 1,465 of 38,408 points, which rest on random cycles | `make equivalence`, equiv, rtl |
| size | about 50,000 cells | 58,712 after synthesis, 87,915 placed with scan inverters, buffers and taps | size, placement |
| coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.4% branches; 26 of 30, 14 of 20 | coverage, mutants |

The design is not signed off. The whole run ends in SIGNOFF FAIL on the clock
slew and on two recorded figures that a constraint fix moved; these and the
utilization miss stand in `signoff/pending` with their causes. The production
ECO under the raised hold and transition limits has not been started.

The RTL is frozen at commit 16b27e8.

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

`make signoff` rebuilds the slice from synthesis to GDS (`make final`),
runs the whole `signoff run signoff/fde.toml` and then the project's own
checks: the floorplan check, the scan shift through every chain, the
four-state check after reset, the cell shares and the clock latency.

Other targets: `make synth`, `make place`, `make route`, `make final`,
`make check-floorplan`, `make early`, `make equivalence`, `make timing`,
`make picture`, `make final-picture`, `make scan-shift`, `make x-check`,
`make cell-report`, `make clock-report`.
