# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![routed top level, run t18](runs/img/pimc_routed.png)

## Release 1.0

Release 1.0 is commit 16f816e. Its layouts are runs b18 (partition) and t18 (top), from one
`make -j2 signoff NUM_CORES=8` in a fresh clone with an empty build folder, resumed twice in that
build after fixes to the ECO stage (`runs/closure.rst`). The sign-off command gives
`SIGNOFF PASS` at both levels, also with `--release` (partition 30 checks, top 31), once the
top's record was renewed with `--record` from the same databases. Release 1.0 is not signed off
as a whole: the project's partition budget check fails on the same run and stands in
`signoff/pending`; every other project script passes.

## Status

Closed at 16f816e:

- Both levels are routed to GDS at full size with the outlines of the specification's physical
  plan (partition 1876.80 x 1251.18 um, top 5171.04 x 2585.52 um), and the partition is
  `SIGNOFF PASS` (run b18: setup +0.032 ns, hold +0.041 ns, 75,857 logic cells against 80,000
  planned). The top is `SIGNOFF PASS` (run t18: setup +0.049 ns, hold +0.055 ns, 34,706 logic
  cells against 32,000 planned), with the partition's run as its level.
- The count of excepted endpoints no longer follows the routing: the reset bounds ended at every
  antenna diode on the reset tree, and now end at the registers. The partition's ECO stage ran
  twice on the same database and wrote byte-identical results.
- Each ECO pass is judged as sign-off times it (one corner and one mode a session, extracted
  parasitics), and the passes stop when it is clean: one pass at the partition (run b12 took seven),
  one at the top.
- Clock-gate enables carry 0.1 ns of extra setup uncertainty in the flow and the ECO.
- CI starts from an empty build folder and runs its checks side by side: 10 of 10 in 15.8 minutes
  (dry run of 4dd948d).
- The partition gives the same outputs from zeros, ones and random flip-flop and SRAM start states,
  on the RTL and on the routed netlist (`tests/start_state/run.sh`).

Open, each in `signoff/pending` or in the run records:

- The project's budget check (`scripts/budgets/run.sh`) fails: the top's clock tree balances the
  partitions' `clk` pins with its own registers, and the partitions' registers are 1.8 ns inside
  those pins, so the top uses up to 1.4 ns more than its 60% share of the partition budgets
  (t18). Whole paths and flat timing pass. An attempt to delay the top's register tree is recorded in
  `runs/closure.rst` and was not taken.
- The partition's slack before its ECO is -0.244 ns (b18), no better than b15's -0.203 ns; the one
  attempt at its cause (no drive-1 repeaters) made placement worse and was taken back.
- The top's placed slack is -0.43 ns (t17) against the goal of about 0.36 ns; t15 placed at
  -0.22 ns with the same flow and b16's views.
- The top's repair after global routing can string rebuffer cells in series (52 in t17); the ECO
  now takes them out, but the flow step that makes them is unchanged.

- `make handoff-run` on the release build read back 14 of 18 steps: the top's timing model read in
  a generated chip wrapper with the top's SDC fails on a warning, since the SDC's list of partitions
  matches nothing there. Every view loads in its own level's reading.

The records of this pass are in `runs/closure.rst`; the run table is `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit e8fff12, from which every run of record was built. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the sign-off command on runs b18 and t18 unless the run column names a script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup +0.032 ns, hold +0.041 ns (fast) | b18 (b15: +0.037 ns) |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup +0.049 ns, hold +0.055 ns (fast) | t18 (t14: +0.105 ns) |
| slack before the ECO | the ECO cleans up | partition -0.244 ns, one ECO pass; top -0.312 ns (t16), -0.13 ns (t17), one pass after the rebuffer chains were taken out | b18, t16 to t18, `flow/scripts/eco_judge.sh` |
| placed slack, partition | within about 0.36 ns (5%) | -0.11 ns | b18, flow report |
| placed slack, top | within about 0.36 ns (5%) | -0.43 ns (over) | t17, flow report (t15: -0.22 ns) |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 100% and 96.9%, top 100% and 97.9% | b18, t18 |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95.0%, top 96.7% and 95.0%; by the main runs alone (what binds at a release) partition 90.0% and 85.0%, top 90.0% and 95.0% | b18, t18 |
| partition size | 80,000 cells planned, 120,000 allowed | 75,857 logic cells | b18 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t18 |
| partition outline | 3:2 at 53%, die at most 2,350,000 um2 | 1876.80 x 1251.18 um (2,348,220 um2), 52.7% at floorplan | b18, `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um, die at most 13,400,000 um2 | 5171.04 x 2585.52 um (13,369,779 um2), 37.8 um channels | t18, `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b18, t18 |
| antennas | clean | clean at both levels | b18, t18 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | b18, t18 |
| static IR drop | 1.5% per level | partition 0.143%, top 0.117% | b18, t18 |
| ADC clock skew | at most 0.5 ns | 0.041 ns slow, 0.015 ns fast | t18, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | pass: control setup +0.084 ns (slow), hold +0.052 ns (fast); data setup +1.623 ns, hold +1.176 ns | t18, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | pass: 0.121% at each pin, strap current density 16% of the DC limit | t18, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b18, t18 with b18, `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | pass: setup +0.024 ns (slow), hold +0.042 ns (fast), both modes | t18 with b18, `scripts/flat_timing/run.sh` |
| start states | outputs equal from any start | pass: RTL and routed netlist equal to the model from zeros, ones and three random starts | b18, `tests/start_state/run.sh` |
| partition budgets at the top | within the 60% outside share | FAIL: 36 of 96 lines over, by up to 1.428 ns (setup, `u_branch3/rb_data[21]`) and 0.347 ns (hold, `u_branch0/scan_in[3]`) at slow | t18 with b18, `scripts/budgets/run.sh` |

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
| `scripts/` | the project's own checks (floorplan, ADC clock skew, AVDD drop, scan shift, flat timing, partition budgets), the hand-off collection and read-back, and the integration figures |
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
| `make own-check-tests` | the bad-input runs of the project's own scripts: scan shift, flat timing, start states and partition budgets |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

`make test` (`.ci/run`) passed all 10 checks in 15.8 minutes from an empty `build/` (dry run of commit 4dd948d
in a fresh clone with an empty home; 16.4 minutes for 3db55fe beside the routing of run b18). CI
links `build/` to a new folder under `/var/cache/pimc-ci` for every run.
`make -j2 signoff NUM_CORES=8 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"` rebuilds
both levels from synthesis and runs every check; the release run and its stage times are in
`runs/closure.rst`. `-j2` runs the top's flow beside the partition's ECO, and the `ORFS` setting
keeps each flow call to one job.
`build/` holds all results and is best made a link to a folder outside the checkout.
