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
as a whole: the project's partition budget check fails on the same run; every other project
script passes.

## Latest release-quality run: commit 0dd30fa (runs b21, t21)

`make -j2 signoff NUM_CORES=12` ran uninterrupted in a fresh clone of 0dd30fa with an empty build
folder, from synthesis of both levels to every check, in 2 hours 23 minutes (13:37 to 16:00 UTC). Since release
1.0 the top's clock tree aligns the top's registers with the partitions' registers, the partition's
ports give 0.15 ns on the hold side, and the ECO repairs slew and capacitance on the extracted
wires in every pass (`runs/closure.rst`).

- Partition b21: `SIGNOFF PASS` in make's own run (30 checks, the record included): setup
  +0.030 ns, hold +0.037 ns.
- Top t21: `SIGNOFF FAIL` on slack alone (30 checks passed, the record included): setup
  -0.041 ns at slow on 3 endpoints, `u_basis.cube_q[0]` to `u_basis.mix_qc_high[22]` the worst,
  and `u_adc/ctrl[1]`; hold +0.066 ns. The top's three ECO passes ended there (judge -0.047 ns).
  Two more passes with useful skew on t21's database were judged clean, +0.080 ns setup and
  +0.071 ns hold (trial t21x), and are not yet part of the flow's run.
- Project scripts on the same run: both floorplan checks, the AVDD drop, scan shift at both
  levels and the start states pass; flat timing fails at func slow on the top's own path
  (-0.047 ns), the ADC interface on `u_adc/ctrl[1]` (setup -0.025 ns at slow), and the partition
  budget check in 1 of 96 lines (setup -0.060 ns at `u_branch3/rb_data[31]`, slow); hold passes
  in every line.

So 0dd30fa is not signed off either, and no new release is named. Every miss stands in
`signoff/pending`.

## Status

Closed:

- Both levels are routed to GDS at full size with the outlines of the specification's physical
  plan (partition 1876.80 x 1251.18 um, top 5171.04 x 2585.52 um); the partition is
  `SIGNOFF PASS` in an uninterrupted clean-checkout `make signoff` (run b21).
- The top's tree now clocks its registers at the partitions' reference (4 buffers ahead of
  `clk_core`, 3.497 ns against 3.530 ns at slow in t21), and the partition budget check went from
  36 failing lines of 96 (t18) to one (t21, setup -0.060 ns at `u_branch3/rb_data[31]`); with the
  0.15 ns hold share every hold line passes.
- The hand-off views of run b21/t21 read back in all 18 steps (`make handoff-run`), the top's
  timing model in a chip wrapper included.
- The flow repeats exactly at a fixed thread count: an uninterrupted clean run of a676892 at 8
  threads (b19) gave the partition of release 1.0 byte for byte, its ECO included.
- CI starts from an empty build folder: 10 of 10 checks in 14.6 minutes (dry run of 67c213a; the
  later commits change records, documents and one ECO setting that is off by default).

Open, each in `signoff/pending` or in the run records:

- The partition budget check's one line (t21): the readback path from the far copy through the
  top's four-way select into the read-data register needs 0.060 ns more than its 60% outside.
- The top's setup at slow after its ECO (t21: -0.041 ns), and with it the ADC control interface
  (`u_adc/ctrl[1]` setup -0.025 ns at slow, `scripts/adc_clock_skew.tcl`). The basis generator's
  `mix_qc_high` product is a long XOR chain that sizing alone does not close, and the ADC control
  registers drive long wires with drive-1 cells; trial t21x closed both with two more ECO passes
  and useful skew on `mix_qc_high` (judged, not signed off).
- The partition's slack before its ECO is about -0.2 ns (b18: -0.244 ns); one attempt at its cause
  (no drive-1 repeaters) made placement worse and was taken back.
- The top's placed slack is -0.37 ns (t21; t17: -0.43 ns) against the goal of about 0.36 ns.
- The top's repair after global routing can string rebuffer cells in series; the ECO takes them
  out, but the flow step that makes them is unchanged.
- The top's timing model, read at chip level without its tree, counts the port budgets from the
  clock's edge at the port, so with the larger insertion delay of the aligned tree its ports read
  setup -1.750 ns and hold -2.132 ns at slow (hand-off read-back of t21); a chip-level session must
  count them from the mean arrival (`doc/integration.rst`).

The records of this pass are in `runs/closure.rst`; the run table is `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit e8fff12, from which every run of record was built. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the sign-off command on runs b21 and t21 (commit 0dd30fa) unless the run column names a script or another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup +0.030 ns, hold +0.037 ns (fast) | b21 (b18: +0.032 ns) |
| main clock, top | 7.2338 ns at slow, OCV 5% | FAIL: setup -0.041 ns (3 endpoints), hold +0.066 ns (fast); two more ECO passes judged +0.080 ns | t21 (t18: +0.049 ns); trial t21x |
| slack before the ECO | the ECO cleans up | partition: one ECO pass, judged +0.021 ns; top: three passes, -0.368, -0.061, -0.047 ns (judge) | b21, t21, `flow/scripts/eco_judge.sh` (b18: -0.244 ns before the ECO) |
| placed slack, partition | within about 0.36 ns (5%) | -0.11 ns | b21, flow report |
| placed slack, top | within about 0.36 ns (5%) | -0.37 ns (over by 0.01 ns) | t21, flow report (t17: -0.43 ns, t15: -0.22 ns) |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 100% and 96.9%, top 100% and 97.9% | b18, t18 (b21, t21: pass) |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95.0%, top 96.7% and 95.0%; by the main runs alone (what binds at a release) partition 90.0% and 85.0%, top 90.0% and 95.0% | b18, t18 (b21, t21: pass) |
| partition size | 80,000 cells planned, 120,000 allowed | 75,857 logic cells | b21 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t21 |
| partition outline | 3:2 at 53%, die at most 2,350,000 um2 | 1876.80 x 1251.18 um (2,348,220 um2), 52.7% at floorplan | b21, `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um, die at most 13,400,000 um2 | 5171.04 x 2585.52 um (13,369,779 um2), 37.8 um channels | t21, `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b21, t21 |
| antennas | clean | clean at both levels | b21, t21 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | b21, t21 |
| static IR drop | 1.5% per level | partition 0.146%, top 0.117% | b21, t21 |
| ADC clock skew | at most 0.5 ns | 0.036 ns slow, 0.015 ns fast | t21, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | FAIL: control setup -0.025 ns (slow), hold +0.063 ns (fast); data setup +1.630 ns, hold +1.178 ns | t21, `scripts/adc_clock_skew.tcl` (t18: pass, +0.084 ns) |
| AVDD static drop | at most 2% | pass: 0.121% at each pin, strap current density 16% of the DC limit | t21, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b21, t21 with b21, `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | FAIL: setup -0.047 ns (func, slow, the top's own path); hold +0.043 ns (fast); shift passes | t21 with b21, `scripts/flat_timing/run.sh` |
| start states | outputs equal from any start | pass: RTL and routed netlist equal to the model from zeros, ones and three random starts | b21, `tests/start_state/run.sh` |
| partition budgets at the top | within the 60% outside share, 0.15 ns hold share | FAIL: 1 of 96 lines over, setup -0.060 ns (`u_branch3/rb_data[31]`, slow); hold at least +0.114 ns | t21 with b21, `scripts/budgets/run.sh` (t18: 36 of 96 lines) |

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

`make test` (`.ci/run`) passed all 10 checks in 14.6 minutes from an empty `build/` (dry run of commit 67c213a
in a fresh clone with an empty home, beside the partition's placement of run b21; 15.8 minutes for 4dd948d). CI
links `build/` to a new folder under `/var/cache/pimc-ci` for every run.
`make -j2 signoff NUM_CORES=8 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"` rebuilds
both levels from synthesis and runs every check (run b21/t21 used `NUM_CORES=12`: 2 hours 23
minutes); the release run and its stage times are in
`runs/closure.rst`. `-j2` runs the top's flow beside the partition's ECO, and the `ORFS` setting
keeps each flow call to one job.
`build/` holds all results and is best made a link to a folder outside the checkout.
