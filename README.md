# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![routed top level, run t11](runs/img/pimc_routed.png)

## Status

The design is not signed off. Both levels are routed to GDS at full size. The last whole run is the
clean-checkout `make signoff` of commit f2f1910 (4 h 0 min, runs b12 and t11, record in
`runs/route_fourth.rst`). It rebuilt the partition from its clock tree and the top from synthesis,
ran the ECO stage at both levels and all checks, and ended with three of nine checks failed: the
partition missed setup by 4.6 ps at one clock gate's enable, the top by 3.0 ps at the ADC's
`ctrl[2]` with two drivers over their capacitance limit, and the flat timing check of that commit
failed. One more ECO pass at each level, run outside make with the ECO script of commit f55a1cf, then
met both: the partition of record is run b13 (setup +0.034 ns, hold +0.046 ns, `SIGNOFF OPEN` on
size alone: 70,113 logic cells against the 54,000 allowed) and the top of record is run t12 (setup
+0.114 ns, hold +0.055 ns, every own check of the top passing, `SIGNOFF OPEN` on `levels` alone,
which waits for the partition). Both were judged again with `--record`, so `runs/signoff.csv` holds
their figures. `make signoff` now holds those
passes (a seventh at the partition, a third at the top), and has not been run whole with them.

The flat timing check had three faults of its own, now fixed (design review rows 19 to 21): it took
the top's port budgets from a mean clock arrival over both levels' registers, a second SPEF read
doubled wire capacitance once that was fixed, and it read the kit's copy of the standard cell
Liberty rather than the platform's, which the flow and sign-off read. With the check as committed
now, flat timing passes at both corners in both modes on runs t11 and t12 with b12, and on t12
with b13. Every open item, with its figure, is listed in `signoff/pending`.

The routed databases were built from the RTL of commit e8fff12 (unchanged), runs b12 and t11 by
the flow of commit f2f1910, runs b13 and t12 by its ECO script with the step
`flow/scripts/cap_limit.tcl` added (commit f55a1cf). Figures below come from those runs; the
project's scripts that judged them are those of commit ef3b003 and later.

The partition's planned size does not hold: with K = 2, the smallest accepted tap count, it
synthesizes to about 70,000 logic cells against the planned 36,000, because each of its 18
multipliers costs about 1,400 cells in a library without a full-adder cell. The outlines are derived
from the measured area (partition 1791.84 x 1194.48 um, top 4944.24 x 2472.12 um).

## RTL freeze

The RTL is frozen at commit e8fff12, from which every run of record was built. The routed runs
meet timing at both levels without a further RTL change (b13, t12); coverage by the design's own
bench is 99.5% of lines and 96.0% of branches in the partition and 99.7% and 97.4% at the top (runs
b13 and t12), and `make test` runs the coverage check on both levels. A later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its commit. Two open items are
such reasons on record: the partition's size (`signoff/pending`, `pimc_branch:size`) and its slack
at placement, before the clock tree's useful skew (-0.93 ns in run b5, `runs/route_second.rst`;
timing repair at placement reaches -0.60 ns, `runs/route_fourth.rst`), which a third pipeline stage
in the filter array would end at the cost of moving every result of the array in the slot table
(`runs/synth_branch_timing2.rst`).

## Targets and results

Figures are from the sign-off command unless the run column names a script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup +0.034 ns, hold +0.046 ns (fast) | b13 (b12: -0.005 ns, b11: +0.027 ns, b5: -0.469 ns) |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup +0.114 ns, hold +0.055 ns (fast) | t12 (t11: -0.003 ns at `u_adc/ctrl[2]`, t10: +0.120 ns) |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 99.5% and 96.0%, top 99.7% and 97.4%, by the design's own bench | b13, t12 |
| mutants | 85% of 30, 70% of 20 in control | partition 90.0% and 85.0%, top 90.0% and 95.0% | b13, t12 |
| partition size | 36,000 cells planned, 54,000 allowed | 70,113 logic cells | b13 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t12 |
| partition outline | 3:2 at 53% | 1791.84 x 1194.48 um, 66.7% of the core after routing | b13; b12, `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um | 4944.24 x 2472.12 um, 37.8 um channels | t11, `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b13, t12 |
| antennas | clean | clean at both levels | b13, t12 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels (t11: two drivers over their capacitance limit) | b13, t12 |
| static IR drop | 1.5% per level | partition 0.158%, top 0.248% | b13, t12 |
| ADC clock skew | at most 0.5 ns | 0.059 ns slow, 0.022 ns fast | t12, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | pass: control setup +0.122 ns (slow), hold +0.126 ns (fast); data setup +1.601 ns, hold +1.183 ns | t12, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | pass: 0.121% at each pin, strap current density 16% of the DC limit | t11, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b12, t11 with b12 (`make signoff`), `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | pass: setup +0.044 ns (slow), hold +0.051 ns (fast), both modes | t12 with b13 (t11 and t12 with b12: +0.004 ns, +0.051 ns), `scripts/flat_timing/run.sh` of ef3b003 |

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
| `make test` | the test command: unit benches, the four-state check, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through placement, `signoff run --early` on both levels and the floorplan check |
| `make branch-place`, `make top-place` | a level through detailed placement, each stage redone only when the content of its inputs changed |
| `make branch-final`, `make top-final` | a level to GDS |
| `make branch-views`, `make top-views` | hand-off views: abstract LEF, netlist, Liberty for slow, typical and fast (each corner in a session of its own), SPEF and SDC; the top's also its GDS |
| `make signoff` | both levels to GDS with their views and through the ECO stage, then `signoff run` on each level's eco variant and the project's own scripts on the eco databases |
| `make branch-eco`, `make top-eco` | the ECO stage on a routed level (`flow/scripts/eco.tcl`), in passes, written as the flow variant `eco` with its views; `signoff run signoff/pimc_branch.toml -D variant=eco` and `signoff run signoff/pimc.toml -D variant=eco -D branch_variant=eco -D branch_views=build/pimc_branch/views_eco` judge it |
| `make own-check-tests` | the bad-input runs of the scan shift and flat timing scripts |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

`make test` (`.ci/run`) passed all 10 checks in 22.3 minutes on 8 threads from an empty `build/`
(dry run of commit 466bc18 in a fresh clone with an empty home).
A clean-checkout `make signoff NUM_CORES=8` of commit f2f1910 took 14,444 s (4 h 0 min) from the
partition's clock tree through every check, with the partition's synthesis to placement taken from
an earlier build whose inputs had the same content; the stage times are in `runs/route_fourth.rst`.
`build/` holds all results and is best made a link to a folder outside the checkout.
