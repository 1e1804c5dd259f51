# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![placed partition](runs/img/pimc_branch_placed.png)

## Status

The design is not signed off. STATUS_PLACEHOLDER

## Targets and results

RESULTS_PLACEHOLDER

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface note, verification plan, design review table |
| `rtl/` | SystemVerilog of both levels, one module per file, and the ADC's port stub |
| `model/` | bit-exact reference model, and the generator of the test cases in `tests/cases/` |
| `tb/` | top-level testbench and the ADC's simulation model |
| `tests/` | unit benches of the partition and the basis generator, the four-state check, view checks |
| `views/adc/` | the ADC's LEF and Liberty, written from its pin sheet |
| `constraints/` | SDC of both levels by mode (`func`, `shift`) and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of both levels |
| `scripts/` | the project's own checks (floorplan, ADC clock skew, AVDD drop) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of this machine kind: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, the IHP SG13G2
kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges every level. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: unit benches, the four-state check, `signoff run --only lock,design,bench` on both levels, the partition through placement, `signoff run --early` on both levels and the floorplan check |
| `make branch-place`, `make top-place` | a level through detailed placement, each stage redone only when the content of its inputs changed |
| `make branch-final`, `make top-final` | a level to GDS |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

`build/` holds all results and is best made a link to a folder outside the checkout.
