# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![routed top level, run t14](runs/img/pimc_routed.png)

## Status

The design is not signed off: the partition's size (75,857 logic cells against the 54,000 allowed)
keeps both levels at `SIGNOFF OPEN`. Both levels are routed to GDS at full size, and every other
check of the sign-off command passes at both levels.

The runs of record are b15 and t14, the clean-checkout `make -j2 signoff NUM_CORES=8` of commit
34b5fcd (3 h 23 min from the partition's synthesis through every check, record in
`runs/placed_timing.rst`). That commit synthesizes the partition without yosys's generic ABC pass,
which had rebuilt its adders as gate chains, and repairs setup at placement
(`flow/scripts/place_repair.tcl`): the partition's placed slack went from -0.93 ns (run b5) to
0.00 ns. Partition b15: setup +0.037 ns, hold +0.056 ns, `SIGNOFF OPEN` on size alone. Top t14:
setup +0.105 ns, hold +0.060 ns, `SIGNOFF OPEN` on `levels` alone, which waits for the partition.
Both were judged again with `--record`, so `runs/signoff.csv` holds their figures. Of the
project's own checks on that run, eight of nine passed; the partition's floorplan check failed,
because its outline came from the cell area before the scan swap (56.5% at floorplan against
53% +- 3).

Commit 14be84c derives the partition's outline from the area measured after the swap (1,020,000
um2, die 1876.80 x 1251.18 um). Its placement is run b16 (placed slack -0.02 ns, floorplan check
52.7%, passing) and the top's placement on b16's views is run t15 (placed slack -0.22 ns, floorplan
check passing). `make signoff` with that outline has not been run whole, so the routed layouts of
record (b15, t14) have the outline of 34b5fcd (partition 1814.40 x 1209.60 um, top 5004.72 x
2502.36 um). A whole clean-checkout `make signoff` of the earlier flow (commit 82371b7, runs b14 and
t13) repeated b13's partition figures exactly and met timing at the top (+0.177 ns); its top failed
only the record check, on the count of excepted endpoints (2922 against 2916 recorded), a figure
that has moved between runs of the same RTL and SDC before and was not read further. Every open item, with its figure, is listed in `signoff/pending`.

The partition's planned size does not hold: with K = 2, the smallest accepted tap count, it
synthesizes to about 76,000 logic cells against the planned 36,000, because each of its 18
multipliers costs about 1,400 cells in a library without a full-adder cell.

## RTL freeze

The RTL is frozen at commit e8fff12, from which every run of record was built. The routed runs
meet timing at both levels, and the placed slack is within the goal at both levels (b16, t15),
without a further RTL change; coverage by the design's own bench is 99.5% of lines and 96.0% of
branches in the partition and 99.7% and 97.4% at the top (runs b13 and t12), and `make test` runs
the coverage check on both levels. A later change to `rtl/` needs a reason from a report, a review
or a failing test, named in its commit. The partition's size (`signoff/pending`,
`pimc_branch:size`) is such a reason on record.

## Targets and results

Figures are from the sign-off command unless the run column names a script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup +0.037 ns, hold +0.056 ns (fast) | b15 (b14: +0.034 ns, b12: -0.005 ns) |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup +0.105 ns, hold +0.060 ns (fast) | t14 (t13: +0.177 ns, t11: -0.003 ns) |
| placed slack, partition | within about 0.36 ns (5%) | -0.02 ns (outline of 14be84c); 0.00 ns (outline of 34b5fcd) | b16, b15 (b5: -0.93 ns), flow report |
| placed slack, top | within about 0.36 ns (5%) | -0.22 ns on b16's views | t15 (t14: -0.35 ns, t13: -0.18 ns), flow report |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 99.5% and 96.0%, top 99.7% and 97.4%, by the design's own bench | b13, t12 (RTL unchanged since) |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95.0%, top 96.7% and 95.0% (sign-off); by the design's own bench alone partition 90.0% and 85.0%, top 90.0% and 95.0% | b15, t14; b13, t12 |
| partition size | 36,000 cells planned, 54,000 allowed | 75,857 logic cells (70,113 before b15) | b15 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t14 |
| partition outline | 3:2 at 53% | 1814.40 x 1209.60 um, 56.5% at floorplan (FAIL); 1876.80 x 1251.18 um, 52.7% (14be84c) | b15, b16, `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um | 5004.72 x 2502.36 um, 37.8 um channels | t14 (t15: 5171.04 x 2585.52 um), `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b15, t14 |
| antennas | clean | clean at both levels | b15, t14 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | b15, t14 |
| static IR drop | 1.5% per level | partition 0.193%, top 0.129% | b15, t14 |
| ADC clock skew | at most 0.5 ns | 0.032 ns slow, 0.014 ns fast | t14, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | pass: control setup +0.113 ns (slow), hold +0.119 ns (fast); data setup +1.642 ns, hold +1.176 ns | t14, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | pass: 0.121% at each pin, strap current density 16% of the DC limit | t14, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b15, t14 with b15, `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | pass: setup +0.057 ns (slow), hold +0.057 ns (fast), both modes | t14 with b15, `scripts/flat_timing/run.sh` |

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
| `make test` | the test command: unit benches, the four-state check and `signoff run --only lock,design,bench,coverage,mutants` on both levels, held to 4 processors, beside the partition through placement on 6 threads, which is followed by the floorplan check and `signoff run --early` on both levels |
| `make branch-place`, `make top-place` | a level through detailed placement, each stage redone only when the content of its inputs changed |
| `make branch-final`, `make top-final` | a level to GDS |
| `make branch-views`, `make top-views` | hand-off views: abstract LEF, netlist, Liberty for slow, typical and fast (each corner in a session of its own), SPEF and SDC; the top's also its GDS |
| `make signoff` | both levels to GDS with their views and through the ECO stage, then `signoff run` on each level's eco variant and the project's own scripts on the eco databases |
| `make branch-eco`, `make top-eco` | the ECO stage on a routed level (`flow/scripts/eco.tcl`), in passes, written as the flow variant `eco` with its views; `signoff run signoff/pimc_branch.toml -D variant=eco` and `signoff run signoff/pimc.toml -D variant=eco -D branch_variant=eco -D branch_views=build/pimc_branch/views_eco` judge it |
| `make handoff` | every view of both levels and the ADC's from the eco variant in `build/handoff/` (GDS, abstract LEF, Liberty and SPEF per corner, netlist, SDC by mode) with a `MANIFEST` of sizes, checksums, commit and `RUN_NAME`, each view read back by OpenROAD, OpenSTA or KLayout; `make handoff-run` collects and reads back an existing build alone, and `make handoff-tests` feeds the read-back bad views |
| `make own-check-tests` | the bad-input runs of the scan shift and flat timing scripts |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

`make test` (`.ci/run`) passed all 10 checks in 23.4 minutes from an empty `build/` (dry run of commit 51d1951
in a fresh clone with an empty home, on a machine shared with other place-and-route runs, load average 4 to 17
on 15 cores). The partition's placement took 20.9 minutes of it, and the checks beside it were done after 15.5.
A clean-checkout `make -j2 signoff NUM_CORES=8 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"`
of commit 34b5fcd took 12,187 s (3 h 23 min) from the partition's synthesis through every check;
`-j2` runs the top's flow beside the partition's ECO passes, and the `ORFS` setting keeps each
flow call to one job. The stage times are in `runs/placed_timing.rst`.
`build/` holds all results and is best made a link to a folder outside the checkout.
