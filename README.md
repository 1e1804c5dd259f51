# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![routed top level](runs/img/pimc_routed.png)

## Status

The design is not signed off. Both levels are routed to GDS at full size (runs b3 and t6), and the
sign-off command gives `SIGNOFF OPEN` on each: every failing check is on the pending list. The
partition passes 25 checks, DRC and LVS among them, and misses setup at the slow corner by 1.06 ns;
four of its SRAM output pins are over their capacitance limit, and its cell count is over the limit.
The top passes 27 checks and misses hold at the fast corner (-0.095 ns into the partitions'
sample pins), seven hold-buffer outputs over the capacitance limit, and `levels`, which waits for
the partition. A hold ECO on the routed top fixed most of the hold misses but broke antenna rules,
and was not kept (`runs/route_top_first.rst`). Every open item, with its figure, is listed in
`signoff/pending`.

The routed databases were built from the RTL of commit e8fff12 and the flow of the commit that
records them in `runs/signoff.csv`. The RTL is not frozen: the partition's setup miss calls for
another RTL cut. A set of cuts on branch `rtl-timing` lowered the functional TNS at placement in
its own runs but placed worse in the project's build, as `runs/synth_branch_timing2.rst` records.

The partition's planned size does not hold: with K = 2, the smallest accepted tap count, it
synthesizes to about 70,000 logic cells against the planned 36,000, because each of its 18
multipliers costs about 1,400 cells in a library without a full-adder cell. The outlines are derived
from the measured area (partition 1791.84 x 1194.48 um, top 4944.24 x 2472.12 um).

## Targets and results

Figures are from the sign-off command unless the run column names a script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup -1.057 ns, hold +0.027 ns | b3 |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup +0.204 ns, hold -0.095 ns (fast) | t6 |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 100% and 96.9%, top 100% and 97.9% | b3, t6 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% at each level | b3, t6 |
| partition size | 36,000 cells planned, 54,000 allowed | 70,113 logic cells | b3 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t6 |
| partition outline | 3:2 at 53% | 1791.84 x 1194.48 um, 64.5% of the core after routing | b3 |
| top outline | 2:1, channels at most 40 um | 4944.24 x 2472.12 um, 37.8 um channels | t6, `scripts/check_floorplan_top.tcl` |
| DRC, LVS, antennas | clean | clean at both levels | b3, t6 |
| static IR drop | 1.5% per level | partition 0.161%, top 0.123% | b3, t6 |
| ADC clock skew | at most 0.5 ns | 0.047 ns slow, 0.018 ns fast | t6, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | control hold -0.025 ns at fast | t6, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | 0.121%, 16% of the DC current limit | t6, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b3, t6, `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | setup -1.355 ns, hold -0.32 ns | t6, `scripts/flat_timing/run.sh` |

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
| `scripts/` | the project's own checks (floorplan, ADC clock skew, AVDD drop, scan shift, flat timing) |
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
| `make test` | the test command: unit benches, the four-state check, `signoff run --only lock,design,bench,mutants` on both levels, the partition through placement, `signoff run --early` on both levels and the floorplan check |
| `make branch-place`, `make top-place` | a level through detailed placement, each stage redone only when the content of its inputs changed |
| `make branch-final`, `make top-final` | a level to GDS |
| `make branch-views` | the partition's hand-off views: abstract LEF, netlist, Liberty and SPEF for slow, typical and fast, and its SDC |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the project's own scripts |
| `make own-check-tests` | the bad-input runs of the scan shift and flat timing scripts |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

`make test` took 26 minutes on 8 threads from an empty `build/` (dry run of commit 8024950), most of
it the partition's synthesis and placement and the mutant draws. A whole `make signoff` has not been
run from a clean checkout yet: its stages ran one by one in this pass, the partition to GDS in about
75 minutes, the top in about 60, and the sign-off runs in 10.5 and 16 minutes. `build/` holds all
results and is best made a link to a folder outside the checkout.
