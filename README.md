# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![placed top level](runs/img/pimc_placed.png)

## Status

The design is not signed off. Both levels are synthesized and placed at full size, but timing is
not closed: the partition misses by 1.17 ns at placement, and no level has been routed. The
functional sign-off checks (lock, design, bench and the partition's mutants) pass on both levels; the
top's mutants catch 80% against 85%. Every open item, with its figure, is listed in
`signoff/pending`. The figures below come from commit e8fff12 and the runs named in `runs/runs.rst`.

The partition's planned size does not hold: with K = 2, the smallest accepted tap count, it
synthesizes to about 70,000 logic cells against the planned 36,000, because each of its 18
multipliers costs about 1,400 cells in a library without a full-adder cell. The outlines are derived
from the measured area (partition 1791.84 x 1194.48 um, top 4944.24 x 2472.12 um).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock | 7.2338 ns at slow, OCV 5% | partition WNS -1.17 ns placed; top +0.03 ns placed (`func`) | b2, t3 |
| residual period | at most 18 cycles | 18 cycles | bench `workload`, e8fff12 |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload`, e8fff12 |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge`, e8fff12 |
| partition size | 36,000 cells planned, 54,000 allowed | 70,125 logic cells | b2 |
| top size | 32,000 cells planned, 48,000 allowed | 34,708 logic cells | top synthesis, 67350a9 |
| partition outline | 3:2 at 53% | 1791.84 x 1194.48 um, 55.2% at floorplan | b2 |
| top outline | 2:1, channels at most 40 um | 4944.24 x 2472.12 um, 37.8 um channels | t3 |
| ADC clock skew | at most 0.5 ns | 0.047 ns slow, 0.023 ns fast (placeholder abstract) | t2 |
| ADC interface at 65% | slack not negative | ctrl setup 0.174 ns, dout setup 1.266 ns at slow (placeholder abstract) | t2 |
| AVDD static drop | at most 2% | 0.12%, 16% of the DC current limit | t2 |
| static IR drop, digital | 1.5% per level | not run | |
| DRC, LVS, antennas | clean | not run | |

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

`make test` takes about 30 minutes on 8 threads from an empty `build/`, most of it the partition's
synthesis and placement and the top's mutant draw. `build/` holds all results and is best made a link to a folder outside the checkout.
