# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![routed top level, run t22](runs/img/pimc_routed.png)

## Release 1.1

Release 1.1 is commit 392abfe with the layouts of runs b22 (partition) and t22 (top), and
`signoff run --release` on them gives `SIGNOFF PASS` at both levels (partition 30 checks, top 31).
The layouts come from one uninterrupted `make -j2 signoff NUM_CORES=12` in a fresh clone of
88ddef2 with an empty build folder (1 hour 58 minutes). 392abfe differs from 88ddef2 only in its
pending list, which that run showed to be stale. Every project script passed on the same databases.

- Partition b22: setup +0.030 ns, hold +0.037 ns, 75,857 logic cells, die 2,348,215 um2.
- Top t22: setup +0.132 ns, hold +0.059 ns, 34,706 logic cells, die 13,369,827 um2. The top's
  ECO now times the partitions' outputs at their budget's share, and it was clean after three
  passes.
- Project scripts: both floorplan checks, the ADC clock skew and the ADC interface at 65% both
  ways, the AVDD drop and strap current density, scan shift at both levels, flat timing in both
  modes at both corners, the start states and the partition budgets (96 of 96 lines) all pass.
- The hand-off views of b22 and t22 read back in all 18 steps (`make handoff-run`).

The design is not yet signed off by a single clean-checkout `make signoff`. That run of 88ddef2
failed the top on the stale pending row alone. The run of 392abfe (b23, t23) failed the top on its
record alone, since its wire length was 2.5% over the recorded figure. The top's floorplan sorted
each edge's ports by their handles, which hold addresses, so the top's pin order and layout changed
from run to run. Commit db49eed sorts them by name, and a whole run of it has not ended yet
(`signoff/pending` key `pimc:record`).

Release 1.0 (commit 16f816e, runs b18 and t18) was not signed off as a whole, because its partition
budget check failed in 36 of 96 lines.

## Status

Closed:

- Both levels are routed to GDS at full size with the outlines of the specification's physical
  plan (partition 1876.80 x 1251.18 um, top 5171.04 x 2585.52 um) and meet every sign-off check
  and project script (runs b22, t22).
- The top's tree clocks its registers at the partitions' reference (4 buffers ahead of
  `clk_core`, 3.520 ns against 3.540 ns at slow in t22), and the top's ECO holds the outside share
  of the partitions' outputs, so the partition budget check passes in every line.
- The partition repeats byte for byte at a fixed thread count (b22 and b23, ECO included).
- CI starts from an empty build folder: 10 of 10 checks in 14.9 minutes (dry run of de875ca, with
  the top's new pin order; 14.1 minutes for 88ddef2).

Open, in `signoff/pending` or in the run records:

- A whole clean-checkout `make signoff` of db49eed (the top's pin order fixed), and the top's
  record renewed from it.
- The margin before the ECO: the partition is at -0.14 ns at global route and its ECO closes it in
  one pass; the top's ECO takes two or three passes.
- The top's placed slack, -0.47 ns (t22) and -0.74 ns (t23), against the goal of about 0.36 ns.
  With the ports in name order it placed at -0.95 ns (t24, the run of db49eed, not yet ended).
- The ECO's budget step holds the partitions' outputs at the slow corner. The inputs and the fast
  corner are held by the budget check alone.
- The top's repair after global routing can string rebuffer cells in series. The ECO takes them
  out, but the flow step that makes them is unchanged.
- The top's timing model, read at chip level without its tree, counts the port budgets from the
  clock's edge at the port, so with the aligned tree's insertion delay its ports read large
  negative slack in a chip wrapper. A chip-level session must count them from the mean arrival
  (`doc/integration.rst`).

The records of this pass are in `runs/closure.rst`; the run table is `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit e8fff12, from which every run of record was built. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the sign-off command on runs b22 and t22 (commit 88ddef2, the layouts of release
1.1) unless the run column names a script or another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup +0.030 ns, hold +0.037 ns (fast) | b22 (b23 the same) |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup +0.132 ns, hold +0.059 ns (fast) | t22 (t23: +0.132 ns, +0.027 ns) |
| slack before the ECO | the ECO cleans up | partition: one ECO pass, judged +0.021 ns; top: three passes, +0.066, -0.102, +0.127 ns (judge) | b22, t22, `flow/scripts/eco_judge.sh` (t23: two passes) |
| placed slack, partition | within about 0.36 ns (5%) | -0.11 ns | b22, flow report |
| placed slack, top | within about 0.36 ns (5%) | -0.47 ns (over by 0.11 ns) | t22, flow report (t23: -0.74 ns, t21: -0.37 ns) |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 100% and 96.9%, top 100% and 97.9%; by the main runs alone (release) partition 99.5% and 96.0%, top 99.7% and 97.4% | b22, t22 |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95.0%, top 96.7% and 95.0%; by the main runs alone (release) partition 90.0% and 85.0%, top 90.0% and 95.0% | b22, t22 |
| partition size | 80,000 cells planned, 120,000 allowed | 75,857 logic cells | b22 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t22 |
| partition outline | 3:2 at 53%, die at most 2,350,000 um2 | 1876.80 x 1251.18 um (2,348,215 um2), 52.7% at floorplan | b22, `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um, die at most 13,400,000 um2 | 5171.04 x 2585.52 um (13,369,827 um2), 37.8 um channels | t22, `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b22, t22 |
| antennas | clean | clean at both levels | b22, t22 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | b22, t22 |
| static IR drop | 1.5% per level | partition 0.146%, top 0.117% | b22, t22 |
| ADC clock skew | at most 0.5 ns | 0.035 ns slow, 0.015 ns fast | t22, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | control setup +0.127 ns (slow), hold +0.067 ns (fast); data setup +1.639 ns (slow), hold +1.179 ns (fast) | t22, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | 0.121% at each pin, strap current density 16% of the DC limit | t22, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b22, t22 with b22, `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | setup +0.054 ns (func, slow), hold +0.043 ns (fast); shift passes | t22 with b22, `scripts/flat_timing/run.sh` |
| start states | outputs equal from any start | RTL and routed netlist equal to the model from zeros, ones and three random starts | b22, `tests/start_state/run.sh` |
| partition budgets at the top | within the 60% outside share, 0.15 ns hold share | 96 of 96 lines; setup at least +0.284 ns (`u_branch0/scan_in[3]`, slow), hold at least +0.146 ns (`u_branch2/cfg_param[4]`, fast) | t22 with b22, `scripts/budgets/run.sh` (t21: 1 line over) |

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

`make test` (`.ci/run`) passed all 10 checks in 14.9 minutes from an empty `build/` (dry run of commit de875ca
in a fresh clone with an empty home, beside a `make signoff`; 14.1 minutes for 88ddef2). CI
links `build/` to a new folder under `/var/cache/pimc-ci` for every run.
`make -j2 signoff NUM_CORES=8 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"` rebuilds
both levels from synthesis and runs every check (run b22/t22 used `NUM_CORES=12`: 1 hour 58
minutes); the release run and its stage times are in
`runs/closure.rst`. `-j2` runs the top's flow beside the partition's ECO, and the `ORFS` setting
keeps each flow call to one job.
`build/` holds all results and is best made a link to a folder outside the checkout.
