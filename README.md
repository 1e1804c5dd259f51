# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![routed top level, run t26](runs/img/pimc_routed.png)

## Release 1.2

Release 1.2 is commit eeb66bf with the layouts of runs b26 (partition) and t26 (top). One
`make -j2 signoff NUM_CORES=12` in a fresh clone of eeb66bf with an empty build folder rebuilt
both levels from synthesis to GDS with their ECO stages and gave `SIGNOFF PASS` at both levels,
and every project script passed on the same databases (2 hours 59 minutes, beside other runs). The
design is signed off.

- Partition b26: setup +0.030 ns, hold +0.037 ns, 75,857 logic cells, die 2,348,215 um2. It is
  byte for byte the partition of b22 and b24.
- Top t26: setup +0.129 ns, hold +0.051 ns, 34,706 logic cells, die 13,369,827 um2. Its ECO was
  judged clean after three passes.
- Project scripts: both floorplan checks, the ADC clock skew and the ADC interface at 65% both
  ways, the AVDD drop and strap current density, scan shift at both levels, flat timing in both
  modes at both corners, the start states and the partition budgets (96 of 96 lines) all pass.
- `signoff run --release` on b26 and t26: `SIGNOFF PASS` at both levels (partition 30 checks, top
  31).
- The hand-off views of b26 and t26 read back in all 18 steps (`make handoff-run`, 203 s).

Two changes since release 1.1 made the run repeatable and clean. The top's floorplan sorted each
edge's ports by their handles, which hold addresses, so the top's layout changed from run to run
(db49eed sorts them by name). The transmit inputs each run 2.05 mm through the channel between
the partitions, where no buffer can stand, and their extracted load reached 614.6 fF against the
600 fF that the specification's driver allows (run t24). They are now routed at twice the minimum
spacing, which keeps them at 175 to 309 fF (1b0a01f, run t26).

Two commits follow the release. 5de9226 makes 12 threads the default, and 5f39b45 sorts the ADC's
interface registers by name, since their address order hung two capture flops on other leaves of
the ADC's clock in t26 than in t25. The top of 5f39b45 (run t27) repeated t25's clock tree, routed
database and ECO byte for byte, and its sign-off gave `SIGNOFF PASS` at both levels. Neither
commit has had a clean-checkout run of its own.

Release 1.1 (commit 392abfe, layouts b22 and t22) passed `signoff run --release` at both levels,
but a rebuild did not repeat its top. Release 1.0 (commit 16f816e, runs b18 and t18) was not
signed off as a whole, because its partition budget check failed in 36 of 96 lines.

## Status

Closed:

- Both levels are routed to GDS at full size with the outlines of the specification's physical
  plan (partition 1876.80 x 1251.18 um, top 5171.04 x 2585.52 um), and one clean-checkout
  `make signoff` (runs b26, t26) passes every sign-off check and project script.
- The flow repeats byte for byte at a fixed thread count: the partition in b22 to b24 and b26, the
  top from synthesis to placement in t24 to t26, and, with 5f39b45, the top's tree, routing and
  ECO (t27 against t25). In eeb66bf the ADC's clock leaves could still differ between runs (t26
  against t25). `make` now defaults to the 12 threads of the runs of record.
- The top's tree clocks its registers at the partitions' reference, and its ECO holds the outside
  share of the partitions' outputs, so the partition budget check passes in every line.
- CI starts from an empty build folder: 10 of 10 checks in 16.6 minutes (dry run of bb9a136
  beside other runs; 20.5 minutes for 5de9226 beside a `make signoff`).

Open, in the run records:

- The top's placed slack, -0.95 ns (t26) against the goal of about -0.36 ns. The basis
  generator's cube path binds, and the ECO closes it. The order of the ports within each edge
  group follows their names, not the data flow.
- The margin before the ECO: the partition is at -0.14 ns at global route and its ECO closes it in
  one pass; the top's ECO took two (t25) or three (t26) passes.
- The ECO's budget step holds the partitions' outputs at the slow corner. The inputs and the fast
  corner are held by the budget check alone.
- The top's repair after global routing can string rebuffer cells in series. The ECO takes them
  out, but the flow step that makes them is unchanged.
- The top's timing model, read at chip level without its tree, counts the port budgets from the
  clock's edge at the port, so with the aligned tree's insertion delay its ports read large
  negative slack in a chip wrapper (hold -2.250 ns at slow, t26). A chip-level session must count
  them from the mean arrival (`doc/integration.rst`).

The records of this pass are in `runs/closure.rst`; the run table is `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit e8fff12, from which every run of record was built. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the sign-off command on runs b26 and t26 (the clean-checkout `make signoff` of
commit eeb66bf, the layouts of release 1.2) unless the run column names a script or another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup +0.030 ns, hold +0.037 ns (fast) | b26 (b22 to b24 the same) |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup +0.129 ns, hold +0.051 ns (fast) | t26 (t25: +0.122 ns, +0.060 ns) |
| slack before the ECO | the ECO cleans up | partition: one ECO pass, judged +0.021 ns; top: three passes, -0.242, -0.125, +0.124 ns (judge) | b26, t26, `flow/scripts/eco_judge.sh` (t25: two passes) |
| placed slack, partition | within about 0.36 ns (5%) | -0.11 ns | b26, flow report |
| placed slack, top | within about 0.36 ns (5%) | -0.95 ns (over by 0.59 ns) | t26, flow report (t22: -0.47 ns, t23: -0.74 ns) |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 100% and 96.9%, top 100% and 97.9%; by the main runs alone (release) partition 99.5% and 96.0%, top 99.7% and 97.4% | b26, t26 |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95.0%, top 96.7% and 95.0%; by the main runs alone (release) partition 90.0% and 85.0%, top 90.0% and 95.0% | b26, t26 |
| partition size | 80,000 cells planned, 120,000 allowed | 75,857 logic cells | b26 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t26 |
| partition outline | 3:2 at 53%, die at most 2,350,000 um2 | 1876.80 x 1251.18 um (2,348,215 um2), 52.7% at floorplan | b26, `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um, die at most 13,400,000 um2 | 5171.04 x 2585.52 um (13,369,827 um2), 37.8 um channels | t26, `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b26, t26 |
| antennas | clean | clean at both levels | b26, t26 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | b26, t26 |
| static IR drop | 1.5% per level | partition 0.146%, top 0.117% | b26, t26 |
| ADC clock skew | at most 0.5 ns | 0.038 ns slow, 0.015 ns fast | t26, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | control setup +0.124 ns (slow), hold +0.048 ns (fast); data setup +1.628 ns (slow), hold +1.177 ns (fast) | t26, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | 0.121% at each pin, strap current density 16% of the DC limit | t26, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b26, t26 with b26, `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | setup +0.054 ns (func, slow), hold +0.043 ns (fast); shift passes | t26 with b26, `scripts/flat_timing/run.sh` |
| start states | outputs equal from any start | RTL and routed netlist equal to the model from zeros, ones and three random starts | b26, `tests/start_state/run.sh` |
| partition budgets at the top | within the 60% outside share, 0.15 ns hold share | 96 of 96 lines; setup at least +0.269 ns (`u_branch0/scan_in[0]`, slow), hold at least +0.187 ns (`u_branch3/cfg_param[16]`, fast) | t26 with b26, `scripts/budgets/run.sh` (t21: 1 line over) |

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

`make test` (`.ci/run`) passed all 10 checks in 16.6 minutes from an empty `build/` (dry run of
commit bb9a136 in a fresh clone with an empty home, beside other runs; 20.5 minutes for 5de9226
beside a `make signoff`). CI links `build/` to a new folder under `/var/cache/pimc-ci` for every run.
`make -j2 signoff ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"` rebuilds both
levels from synthesis and runs every check at the default of 12 threads (run b26/t26: 2 hours
59 minutes beside other runs).
The results repeat exactly only at a fixed thread count. The release run and its stage times
are in `runs/closure.rst`. `-j2` runs the top's flow beside the partition's ECO, and the `ORFS`
setting keeps each flow call to one job.
`build/` holds all results and is best made a link to a folder outside the checkout.
