# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate
of the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow
generator, an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive
ADC is placed inside the top as a black box.

<img src="runs/img/pimc_routed.png" width="450" alt="routed top level, run t31">

## Release

| Release | Commit | Layouts | Sign-off |
|---|---|---|---|
| 1.5 | *next release, its line goes here* | | |
| 1.4 | b1d466d (design and flow of cbfb1e2) | b31, t31 | `SIGNOFF PASS` at both levels with `--release` (30 and 31 checks) |

Release 1.4 is signed off, and its RTL is frozen at 6298a94. The history of every release is in the
[release notes](doc/releases.rst).

## Targets and results

Figures are from the sign-off command on b31 and t31 (the clean-checkout `make signoff` of cbfb1e2,
record b1d466d) unless the run column names a script or another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock | 7.2338 ns at slow, OCV 5% | partition setup +0.033 ns, hold +0.047 ns (fast); top +0.135 ns, +0.039 ns | b31, t31 |
| ECO passes to clean | at most 2 each level | partition 2 (-0.564, then +0.030 ns), top 2 (-0.377, then +0.129 ns) | `flow/scripts/eco_judge.sh` |
| placed slack | within about 0.36 ns (5%) | partition -0.03 ns, top +0.21 ns (TNS 0) | flow report |
| residual period, latency | at most 18 cycles, 8 edges | 18 cycles, 7 edges | bench `workload` |
| cancellation, K = 2 | at least 25 dB | 27.3 dB worst case (model), RTL bit-exact to it | `tests/branch/converge.py` |
| cancellation at the top | at least 29 dB | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 100% and 96.8%, top 100% and 97.8%; main runs alone 99.5% and 95.5%, 99.7% and 97.2% | b31, t31 |
| mutants, all and control | 85% of 30, 70% of 20 | partition 93.3% and 95.0%, top 90.0% and 95.0%; main runs alone 90.0% and 85.0%, 86.7% and 95.0% | b31, t31 |
| logic cells | partition at most 64,000 (80,000 planned), top at most 48,000 (32,000 planned) | 58,983 and 40,254 | b31, t31 |
| power at the workload, typical | partition at most 72 mW | partition 62.55 mW (clock network 22.98 mW), top 315.22 mW with the four partitions | b31, t31 |
| partition outline | 3:2 at 53%, die at most 2,350,000 um2 | 1769.28 x 1179.36 um (2,086,618 um2), 52.7% | `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um, die at most 13,400,000 um2 | 4883.76 x 2441.88 um (11,925,556 um2), 37.80 um channels | `scripts/check_floorplan_top.tcl` |
| DRC, LVS, antennas, electrical | clean, Liberty and SDC limits | pass at both levels | b31, t31 |
| static IR drop | 1.5% per level | partition 0.223%, top 0.128% | b31, t31 |
| drop along the top's straps | 1.5% | 0.719% `VDD`, 0.701% `VSS` | `scripts/strap_drop/run.sh` |
| ADC clock skew | at most 0.5 ns | 0.039 ns slow, 0.016 ns fast | `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | control setup +0.129 ns, hold +0.067 ns; data +1.624 ns, +1.182 ns | `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | 0.121% at each pin | `scripts/avdd_drop.tcl` |
| scan shift, flat timing | every chain, slack not negative | pass; flat setup +0.029 ns, hold +0.042 ns | `scripts/scan_shift`, `scripts/flat_timing` |
| function | locked bench and cases unchanged | pass at both levels | b31, t31 |
| start states | outputs equal from any start | RTL and routed netlist equal to the model from five starts | `tests/start_state/run.sh` |
| partition budgets at the top | 60% outside share, 0.15 ns hold share | 96 of 96 lines, least setup +0.176 ns, hold +0.130 ns | `scripts/budgets/run.sh` |

## Status

Closed, with figures of b31 and t31 (cbfb1e2, record b1d466d):

- Both levels are routed to GDS at full size, and `signoff run --release` passes at both levels.
- The partition's area and power targets are met, the top places with positive slack, and each
  level's ECO is clean after two passes.
- The partition budget check passes in all 96 lines, since the ECO also holds the inputs.
- The flow repeats at a fixed thread count (b30 and b31 placed byte for byte).
- The hand-off stands alone and reads back in 30 of 30 steps.
- CI passes 10 of 10 checks from an empty build folder in 21.2 minutes (dry run of cbfb1e2).

Open, with figures of the same runs unless named:

- The partition's repair after global routing can string rebuffer cells in series (11 in chains of
  four or more, s1). The ECO bypasses such chains in its own passes.
- The ECO's budget step holds the partitions' inputs and outputs at the slow corner only. The fast
  corner is held by the budget check alone.
- The hand-off's timing models take their input checks as scalars at the operating point of their
  wrapper SDC, and in the wrappers the resets carry no timing.
- The drop along the top's straps takes the strap ends as ideal sources and each partition copy as
  one current sink over its pins.
- `make own-check-tests` misses one case. The flat timing check rejects a SPEF with three nets
  dropped, but reports 34 drivers without full parasitics where the test expects exactly 12.
- Seven mutants (three of the partition, four of the top) survive the locked bench, listed in the
  [run record of release 1.4](runs/release14.rst), section Coverage and mutants.

The pending list (`signoff/pending`) is empty. No sign-off check is excused, and none of the
project's own checks stands in for a problem of the sign-off command.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command that CI calls (`.ci/run`): unit benches, the four-state check and `signoff run --only lock,design,bench,coverage,mutants` on both levels on 4 processors, beside the partition through placement on 6 threads with the floorplan check and `signoff run --early` |
| `make branch-place`, `make top-place` | a level through detailed placement, each stage redone only when its inputs changed |
| `make branch-final`, `make top-final` | a level to GDS |
| `make branch-views`, `make top-views` | hand-off views of a level |
| `make branch-eco`, `make top-eco` | the ECO stage on a routed level, written as the flow variant `eco`, judged by `signoff run signoff/pimc_branch.toml -D variant=eco` and `signoff run signoff/pimc.toml -D variant=eco -D branch_variant=eco -D branch_views=build/pimc_branch/views_eco` |
| `make signoff` | both levels to GDS through the ECO stage, `signoff run` on each eco variant and the project's own scripts |
| `make handoff`, `make handoff-run`, `make handoff-tests` | every view of the eco variant in `build/handoff/`, read back by its consumer; the same on an existing build; bad views fed to the read-back |
| `make own-check-tests` | the bad-input runs of the project's own scripts |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

The release was built with
`make -j2 signoff ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"` at the default of
12 threads (2 hours 15 minutes for b31 and t31). The results repeat exactly only at a fixed thread
count. `-j2` runs the top's flow beside the partition's ECO, and the `ORFS` setting keeps each
flow call to one job. `build/` holds every result and is best made a link to a folder outside the
checkout, as CI links it to a new folder under `/var/cache/pimc-ci` for every run.

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff`
counts as signed off.
