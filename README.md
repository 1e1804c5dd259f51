# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![routed top level, run t31](runs/img/pimc_routed.png)

## Release 1.4

Release 1.4 is commit b1d466d, whose design and flow files are those of cbfb1e2, with the layouts
of runs b31 (partition) and t31 (top). One `make -j2 signoff` at the default of 12 threads in a
fresh clone of cbfb1e2 with an empty build folder rebuilt both levels from synthesis to GDS with
their ECO stages in 2 hours 15 minutes. The partition's sign-off passed every check but the record,
whose figures this release moves, and the top's failed only on the record and on the partition's
report. `signoff run --record` on the same databases renewed `runs/signoff.csv` (b1d466d), and
`signoff run --release` then gave `SIGNOFF PASS` at both levels (30 and 31 checks). Every project
script passed on the same databases, and `make handoff-run` on that build wrote and read back every
hand-off view (30 of 30 steps). The design is signed off.

| Item | 1.2 (b26, t26) | Target | 1.4 (b31, t31) |
|---|---|---|---|
| partition logic cells (sign-off) | 75,857 | at most 64,000 | 58,983 |
| partition power at the workload, typical (sign-off) | 85.11 mW | at most 72 mW | 62.55 mW, of which the clock network 22.98 mW (36.7%, against 33.81 mW and 39.7%) |
| top placed slack, slow | -0.95 ns | within 0.36 ns of met | +0.21 ns, TNS 0 (flow report) |
| ECO passes to clean, each level | 1 and 3 | at most 2 | 2 and 2 |
| function | locked bench and cases | unchanged, model bit-exact, cancellation figures not lower | locked bench and cases pass at both levels, 32.4 dB at the top as before, residual period 18 and latency 7 as before |
| sign-off | `SIGNOFF PASS` both levels | `SIGNOFF PASS` both levels, `--release` | `SIGNOFF PASS` both levels with `--release` |

What changed since release 1.3 (records in `runs/area_power_first.rst`, `runs/basis_timing_first.rst`
and `runs/release14.rst`):

- Partition RTL: narrower products in the filter array and the Farrow lanes, one step
  normalization for both sources, delay lines of TAPS - 1 entries, the SRAMs' read enable low while
  deselected, and 32 more clock gates on the array's partials, tail results and gradients, the
  scalar block's results, the Farrow coefficients, Horner registers and replicas, the banks' write
  buffers, counts and read capture and the delay loop's stages. Every change was run on the locked
  vectors and on vectors of four more seeds, and the arithmetic ones against their previous version
  on random inputs.
- Partition synthesis: the modules above 3,500 NAND2 equivalents kept and the rest flattened into
  them, without yosys's generic ABC pass (which maps adders as ripple carries) and with yosys's own
  Brent-Kung carry map. The outline is sized from the new area: 1769.28 x 1179.36 um at 52.7%.
- Top: the cube stage forms its low-part carry a stage earlier and adds in carry-select form (same
  latency, proven equal by a SAT miter), and the top is synthesized without the generic ABC pass
  too. Its outline follows the partition's: 4883.76 x 2441.88 um.
- The top's ECO holds the partitions' inputs that come within 0.15 ns of their outside share as
  well as their outputs, and the partition's tree gets the clock fanout split that the top had.

Release 1.3 (commit b4e8a8f, layouts b28 and t28) stays buildable from its commit and passed
`signoff run --release` at both levels. Release 1.2 (commit eeb66bf, layouts b26 and t26) passed
`--release` at both levels. Release 1.1 (commit 392abfe, layouts b22 and t22) passed `--release`
at both levels, but a rebuild did not repeat its top. Release 1.0 (commit 16f816e, runs b18 and
t18) was not signed off as a whole, because its partition budget check failed in 36 of 96 lines.

## Status

Closed:

- Both levels are routed to GDS at full size, the partition in an outline re-derived from its new
  cell area at the specification's 53% (1769.28 x 1179.36 um) and the top in the outline that
  follows from it with channels of at most 40 um (4883.76 x 2441.88 um). One clean-checkout
  `make signoff` (runs b31, t31) passes every sign-off check but the record, and every project
  script, and `--release` passes at both levels after the record was renewed from that run.
- Area and power: the partition holds 58,983 logic cells and takes 62.55 mW at the workload (b31),
  against 75,857 and 85.11 mW in release 1.2.
- The top places at +0.21 ns (t31), and each level's ECO is judged clean after two passes.
- The ECO's budget step holds the partitions' outputs and, where they come within 0.15 ns of their
  outside share, their inputs at the slow corner, so the partition budget check passes in all 96
  lines (t31).
- The flow repeats at a fixed thread count: the placed partitions of b30 and b31 are the same file
  byte for byte. `make` defaults to the 12 threads of the runs of record.
- The hand-off stands alone: its SDC reads no other file and matches the sign-off's own reading,
  and its timing models read correctly in a chip wrapper (`runs/handoff.rst`).
- CI starts from an empty build folder: 10 of 10 checks in 21.2 minutes (dry run of cbfb1e2,
  whose files are those of release 1.4 but for documents and the record, beside the release runs).

Open, in the run records:

- The partition's repair after global routing can string rebuffer cells in series (11 in chains of
  four or more in s1). A hook that bypassed them and repaired again stopped with `EST-0104` in s1
  and b29 and was taken out; the ECO bypasses chains in its own passes. The top's step is as it was.
- The ECO's budget step holds the partitions' inputs and outputs at the slow corner only. The fast
  corner is held by the budget check alone.
- The hand-off's timing models take their input checks from the netlist at the operating point of
  their wrapper SDC, as scalars. In the wrappers the resets carry no timing
  (`doc/integration.rst`, section Hand-off views).
- The drop along the top's straps (`scripts/strap_drop/run.sh`) takes the strap ends as ideal
  sources and each partition copy as one current sink over its pins.
- `make own-check-tests` on b31 and t31 misses one case: the flat timing check rejects the SPEF
  with three nets dropped, but reports 34 drivers without full parasitics (the 12 expected and 22
  partly annotated) where the test expects exactly 12 (`runs/release14.rst`).
- The release draws of b31 and t31 leave eleven survivors on the main runs, of which
  `runs/release14.rst` (section Coverage and mutants) lists seven. Since release 1.4 the bench
  catches seven of them, and the other four are proved equivalent, but the sign-off command still
  counts those four as survivors (`runs/mutants15.rst`).

The records of this pass are in `runs/release14.rst`, those of the passes before in
`runs/handoff.rst`, `runs/area_power_first.rst`, `runs/basis_timing_first.rst` and
`runs/closure.rst`; the run table is `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit 6298a94, from which every run of release 1.4 was built. It merges the
partition's area and power changes (1e1be0b), whose reasons are the measurements in
`runs/area_power_first.rst`, and the top's cube stage (4552031), whose reason is the placed timing
report of t28 (`runs/basis_timing_first.rst`). A later change to `rtl/` needs a reason from a report,
a review or a failing test, named in its commit.

## Targets and results

Figures are from the sign-off command on runs b31 and t31 (the clean-checkout `make signoff` of
commit cbfb1e2, the layouts of release 1.4) unless the run column names a script or another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup +0.033 ns, hold +0.047 ns (fast) | b31 |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup +0.135 ns, hold +0.039 ns (fast) | t31 |
| slack before the ECO | the ECO cleans up | partition: two passes, -0.564 then +0.030 ns; top: two passes, -0.377 then +0.129 ns (judge) | b31, t31, `flow/scripts/eco_judge.sh` |
| placed slack, partition | within about 0.36 ns (5%) | -0.03 ns | b31, flow report |
| placed slack, top | within about 0.36 ns (5%) | +0.21 ns | t31, flow report (t28: -0.95 ns) |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model); the RTL of 6298a94 is bit-exact to the model on the locked vectors and four more seeds | `tests/branch/converge.py` (e8fff12), `runs/area_power_first.rst` |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge`, t31 |
| coverage, lines and branches | 90% | partition 100% and 96.8%, top 100% and 97.8%; by the main runs alone (release) partition 99.5% and 95.5%, top 99.7% and 97.2% | b31, t31 |
| mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 95.0%, top 90.0% and 95.0%; by the main runs alone (release) partition 90.0% and 85.0%, top 86.7% and 95.0% | b31, t31 |
| partition size | 80,000 cells planned, 120,000 allowed | 58,983 logic cells | b31 |
| top size | 32,000 cells planned, 48,000 allowed | 40,254 logic cells | t31 |
| partition power at the workload | | 62.55 mW at typical, clock network 22.98 mW | b31 |
| top power at the workload | | 315.22 mW at typical, the four partitions included | t31 |
| partition outline | 3:2 at 53%, die at most 2,350,000 um2 | 1769.28 x 1179.36 um (2,086,618 um2), 52.7% at floorplan | b31, `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um, die at most 13,400,000 um2 | 4883.76 x 2441.88 um (11,925,556 um2), 37.80 um channels | t31, `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b31, t31 |
| antennas | clean | clean at both levels | b31, t31 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | b31, t31 (b30: one clock buffer over the fanout limit) |
| static IR drop | 1.5% per level | partition 0.223%, top 0.128% | b31, t31 |
| static drop along the top's straps, fed at their ends | 1.5% per level | 0.719% `VDD`, 0.701% `VSS` | t31, `scripts/strap_drop/run.sh` |
| ADC clock skew | at most 0.5 ns | 0.039 ns slow, 0.016 ns fast | t31, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | control setup +0.129 ns (slow), hold +0.067 ns (fast), and +0.025 ns and +0.006 ns before the ECO; data setup +1.624 ns (slow), hold +1.182 ns (fast) | t31, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | 0.121% at each pin, strap current density 16% of the DC limit | t31, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b31, t31 with b31, `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | setup +0.029 ns (func, slow), hold +0.042 ns (fast); shift passes | t31 with b31, `scripts/flat_timing/run.sh` |
| start states | outputs equal from any start | RTL and routed netlist equal to the model from zeros, ones and three random starts | b31, `tests/start_state/run.sh` |
| partition budgets at the top | within the 60% outside share, 0.15 ns hold share | 96 of 96 lines; setup at least +0.176 ns (`u_branch0/scan_in[1]`, slow), hold at least +0.130 ns (`u_branch1/cfg_param[4]`, fast) | t31 with b31, `scripts/budgets/run.sh` (t30: 1 line over) |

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

`make test` (`.ci/run`) passed all 10 checks in 21.2 minutes from an empty `build/` (dry run of
commit cbfb1e2 in a fresh clone with an empty home, beside the release's sign-off runs). CI links `build/` to a new folder under `/var/cache/pimc-ci` for every run.
`make -j2 signoff ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"` rebuilds both
levels from synthesis and runs every check at the default of 12 threads (run b31/t31: 2 hours
15 minutes).
The results repeat exactly only at a fixed thread count. The release run is recorded in
`runs/release14.rst`. `-j2` runs the top's flow beside the partition's ECO, and the `ORFS`
setting keeps each flow call to one job.
`build/` holds all results and is best made a link to a folder outside the checkout.
