# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![routed top level, run t28](runs/img/pimc_routed.png)

## Release 1.3

Release 1.3 is commit b4e8a8f with the layouts of runs b28 (partition) and t28 (top). One
`make -j2 signoff` at the default of 12 threads in a fresh clone of b4e8a8f with an empty build
folder rebuilt both levels from synthesis to GDS with their ECO stages and gave `SIGNOFF PASS` at
both levels, and every project script passed on the same databases (2 hours 34 minutes, beside
other runs). `make handoff` on that build wrote and read back every hand-off view (30 of 30
steps). The design is signed off.

- Partition b28: setup +0.030 ns, hold +0.037 ns, 75,857 logic cells, die 2,348,215 um2, 85.11 mW
  at the workload. Its netlists are byte for byte those of b26.
- Top t28: setup +0.122 ns, hold +0.060 ns, 34,706 logic cells, die 13,369,827 um2. Its clock tree,
  routed database and ECO netlist are byte for byte those of t27 and t25, and its ECO was judged
  clean after two passes.
- Project scripts: both floorplan checks, the ADC clock skew and the ADC interface at 65% both
  ways, the AVDD drop and strap current density, the drop along the top's straps, scan shift at
  both levels, flat timing in both modes at both corners, the start states and the partition
  budgets (96 of 96 lines) all pass.
- `signoff run --release` on b28 and t28: `SIGNOFF PASS` at both levels (partition 30 checks, top
  31).

What changed since release 1.2 is the hand-off and one check. The layouts are those that the
commits after 1.2 (5de9226, 5f39b45) built in t27.

- Every SDC of the hand-off stands alone. For each level, mode and corner it holds the constraints
  as the level's sign-off reads them, with the port budgets on the register nearest the mean clock
  arrival at that corner. It sources nothing and names no file. The read-back compares every
  port's times in it with the level's own mode SDC read with the sign-off's helper, and finds
  them equal (largest difference 0.0 ps, against the 1 ps allowed).
- The hand-off carries a timing model for each level, mode and corner. Its clock pins hold the
  insertion delay that the port budgets count from, as clock tree paths, and its input checks
  carry the 5% derates. A wrapper SDC states the chip's side of each model. In that wrapper every
  port of the top meets setup and hold at slow and fast in both modes (least slack +0.065 ns), and
  the models agree with the netlists within 3.1 ps (partition) and 16.7 ps (top), where 20 ps is
  allowed. The top's Liberty of release 1.2, read this way, missed hold by 2.250 ns.
- `scripts/strap_drop/run.sh` solves the top's supply grid with the TopMetal2 straps fed only at
  their west and east ends, where the SoC's grid must meet them: 0.809% on `VDD` and 0.833% on
  `VSS` (t28), against 1.5%. The notes' hand estimate was about 1.0%.

Release 1.2 (commit eeb66bf, layouts b26 and t26) passed `signoff run --release` at both levels.
Release 1.1 (commit 392abfe, layouts b22 and t22) passed `--release` at both levels, but a
rebuild did not repeat its top. Release 1.0 (commit 16f816e, runs b18 and t18) was not signed
off as a whole, because its partition budget check failed in 36 of 96 lines.

## Status

Closed:

- Both levels are routed to GDS at full size with the outlines of the specification's physical
  plan (partition 1876.80 x 1251.18 um, top 5171.04 x 2585.52 um), and one clean-checkout
  `make signoff` (runs b28, t28) passes every sign-off check and project script.
- The flow repeats byte for byte at a fixed thread count: the partition in b22 to b24, b26 and
  b28, the top from synthesis to placement in t24 to t28, and, since 5f39b45, the top's tree,
  routing and ECO (t25, t27 and t28). `make` defaults to the 12 threads of the runs of record.
- The hand-off stands alone: its SDC reads no other file and matches the sign-off's own reading,
  and its timing models read correctly in a chip wrapper (section Release 1.3).
- The top's tree clocks its registers at the partitions' reference, and its ECO holds the outside
  share of the partitions' outputs, so the partition budget check passes in every line.
- CI starts from an empty build folder: 10 of 10 checks in 15.3 minutes (dry run of 4fbbbf3,
  whose files are those of release 1.3 but for documents, beside the end of the release run).

Open, in the run records:

- The top's placed slack, -0.95 ns (t28) against the goal of about -0.36 ns. The basis
  generator's cube path binds, and the ECO closes it. The order of the ports within each edge
  group follows their names, not the data flow.
- The margin before the ECO: the partition is at -0.14 ns at global route and its ECO closes it in
  one pass; the top's ECO took two (t25, t27, t28) or three (t26) passes.
- The ECO's budget step holds the partitions' outputs at the slow corner. The inputs and the fast
  corner are held by the budget check alone.
- The top's repair after global routing can string rebuffer cells in series. The ECO takes them
  out, but the flow step that makes them is unchanged.
- The hand-off's timing models take their input checks from the netlist at the operating point of
  their wrapper SDC, as scalars, and their outputs differ from the netlists by up to 16.7 ps. In
  the wrappers the resets carry no timing (`doc/integration.rst`, section Hand-off views).
- The drop along the top's straps (`scripts/strap_drop/run.sh`) takes the strap ends as ideal
  sources and each partition copy as one current sink over its pins.

The records of this pass are in `runs/handoff.rst`, those of the passes before in `runs/closure.rst`;
the run table is `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit e8fff12, from which every run of record was built. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the sign-off command on runs b28 and t28 (the clean-checkout `make signoff` of
commit b4e8a8f, the layouts of release 1.3) unless the run column names a script or another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup +0.030 ns, hold +0.037 ns (fast) | b28 (b22 to b26 the same) |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup +0.122 ns, hold +0.060 ns (fast) | t28 (t25, t27 the same; t26: +0.129 ns, +0.051 ns) |
| slack before the ECO | the ECO cleans up | partition: one ECO pass, judged +0.021 ns; top: two passes, -0.242, +0.117 ns (judge) | b28, t28, `flow/scripts/eco_judge.sh` (t26: three passes) |
| placed slack, partition | within about 0.36 ns (5%) | -0.11 ns | b28, flow report |
| placed slack, top | within about 0.36 ns (5%) | -0.95 ns (over by 0.59 ns) | t28, flow report (t22: -0.47 ns, t23: -0.74 ns) |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 100% and 96.9%, top 100% and 97.9%; by the main runs alone (release) partition 99.5% and 96.0%, top 99.7% and 97.4% | b28, t28 |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95.0%, top 96.7% and 95.0%; by the main runs alone (release) partition 90.0% and 85.0%, top 90.0% and 95.0% | b28, t28 |
| partition size | 80,000 cells planned, 120,000 allowed | 75,857 logic cells | b28 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t28 |
| partition outline | 3:2 at 53%, die at most 2,350,000 um2 | 1876.80 x 1251.18 um (2,348,215 um2), 52.7% at floorplan | b28, `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um, die at most 13,400,000 um2 | 5171.04 x 2585.52 um (13,369,827 um2), 37.8 um channels | t28, `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b28, t28 |
| antennas | clean | clean at both levels | b28, t28 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | b28, t28 |
| static IR drop | 1.5% per level | partition 0.146%, top 0.117% | b28, t28 |
| static drop along the top's straps, fed at their ends | 1.5% per level | 0.809% `VDD`, 0.833% `VSS` | t28, `scripts/strap_drop/run.sh` |
| ADC clock skew | at most 0.5 ns | 0.037 ns slow, 0.015 ns fast | t28, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | control setup +0.117 ns (slow), hold +0.070 ns (fast); data setup +1.628 ns (slow), hold +1.178 ns (fast) | t28, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | 0.121% at each pin, strap current density 16% of the DC limit | t28, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b28, t28 with b28, `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | setup +0.054 ns (func, slow), hold +0.043 ns (fast); shift passes | t28 with b28, `scripts/flat_timing/run.sh` |
| start states | outputs equal from any start | RTL and routed netlist equal to the model from zeros, ones and three random starts | b28, `tests/start_state/run.sh` |
| partition budgets at the top | within the 60% outside share, 0.15 ns hold share | 96 of 96 lines; setup at least +0.274 ns (`u_branch0/scan_in[0]`, slow), hold at least +0.182 ns (`u_branch3/cfg_param[16]`, fast) | t28 with b28, `scripts/budgets/run.sh` (t21: 1 line over) |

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
| `scripts/` | the project's own checks (floorplan, ADC clock skew, AVDD drop, drop along the top's straps, scan shift, flat timing, partition budgets), the hand-off collection, generation and read-back, and the integration figures |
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
| `make handoff` | every view of both levels and the ADC's from the eco variant in `build/handoff/` (GDS, abstract LEF, netlist, SPEF per corner, the partition's views of the top's sign-off), and, written from them, a stand-alone SDC, a timing model and the model's wrapper SDC for each level, mode and corner, with a `MANIFEST` of sizes, checksums, commit and `RUN_NAME`; each view is read back by OpenROAD, OpenSTA or KLayout, the SDC against the sign-off's own reading and the models against the netlists (30 steps); `make handoff-run` does the same for an existing build, and `make handoff-tests` feeds the read-back bad views |
| `make own-check-tests` | the bad-input runs of the project's own scripts: scan shift, flat timing, start states, partition budgets and the drop along the top's straps |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

`make test` (`.ci/run`) passed all 10 checks in 15.3 minutes from an empty `build/` (dry run of
commit 4fbbbf3 in a fresh clone with an empty home, beside the end of the release run). CI links `build/` to a new folder under `/var/cache/pimc-ci` for every run.
`make -j2 signoff ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"` rebuilds both
levels from synthesis and runs every check at the default of 12 threads (run b28/t28: 2 hours
34 minutes beside other runs).
The results repeat exactly only at a fixed thread count. The release run is recorded in
`runs/handoff.rst`. `-j2` runs the top's flow beside the partition's ECO, and the `ORFS`
setting keeps each flow call to one job.
`build/` holds all results and is best made a link to a folder outside the checkout.
