# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate
of the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow
generator, an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive
ADC is placed inside the top as a black box.

<img src="runs/img/pimc_branch_spares.png" width="450" alt="routed partition of run b36 with its 66 spare clusters in red">

## Release

| Release | Commit | Layouts | Sign-off |
|---|---|---|---|
| 1.5 | efb9c30 (design and flow of 775523e) | b36, t36 | `SIGNOFF PASS` at both levels with `--release` (30 and 31 checks) |
| 1.4 | b1d466d (design and flow of cbfb1e2) | b31, t31 | `SIGNOFF PASS` at both levels with `--release` (30 and 31 checks) |

Release 1.5 is the signed-off release. It adds spare cells at both levels (the integration notes,
section Spare cells) and answers the findings of release 1.4. Its runs are recorded in the
[run record of release 1.5](runs/release15.rst), and the history of every release is in the
[release notes](doc/releases.rst). The picture shows the partition of run b36 with its spare
clusters marked. Release 1.4 stays buildable from its commit.

## Targets of release 1.5

Figures of b36 and t36, the clean-checkout `make -j2 signoff` of 775523e at 8 threads, from
`signoff run` on their eco variants and from the project's own checks on their final databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| spare clusters, partition | about 1% of logic area, every cell within 150 um | 64 grid and 2 gap clusters (12,231 um2 with the clock gate, 1.4%), farthest cell 149.0 um | b36, floorplan check |
| spare clusters, top | every cell of the centre column within 150 um | 68 grid and 4 gap clusters, farthest cell 143.8 um | t36, floorplan check |
| partition die | at most 2,150,000 um2, 53% | 1780.32 x 1186.92 um (2,113,097 um2), 52.7% with the spares | b36 |
| top die | at most 12,300,000 um2, channels at most 40 um | 4914.00 x 2457.00 um (12,073,698 um2), channels 37.80 um | t36 |
| partition power at the workload, typical | at most 64 mW | 62.67 mW (clock network 22.45 mW) | b36 |
| ECO passes to clean | at most 2 each level | partition 2, top 1 | b36, t36 |
| main clock | slack not negative | partition setup +0.061 ns, hold +0.049 ns; top +0.064 ns, +0.063 ns | b36, t36 |
| logic cells | partition at most 64,000, spares left out | 58,983; top 40,254 | b36, t36 |
| function | bench and cases of 1.4 all pass, model bit-exact | pass at both levels, 18 cycles, latency 7, 32.4 dB | b36, t36 |
| coverage, main runs alone | 90% lines and branches | partition 99.5% and 97.1%, top 99.7% and 98.3% | b36, t36 |
| mutants, main runs alone | 85% of 30, 70% of 20 in control | 93.3% and 100% at both levels; the four survivors are proved equivalent | b36, t36, `tests/mutants/prove.sh` |
| own-check-tests | every case passes | every case passes, 29 expectations in six scripts, none missed | b36, t36, `make own-check-tests` |
| sign-off | `SIGNOFF PASS` both levels, `--release` | `SIGNOFF PASS`, 30 and 31 checks | b36, t36 |

## Status

Closed in release 1.5:

- Spare clusters at both levels, placed after global placement and legalized before the tree,
  counted in the partition's outline and checked by both floorplan checks, whose bad inputs are
  rejected (`tests/floorplan/run.sh`). The spare flops are clocked through one clock gate whose
  enable is tied low, because sign-off rejects a register clocked in no mode.
- The flat timing test's miss. Its inputs were the base variant's, whose netlist lacks the antenna
  diodes that its SPEF holds. The test now reads the eco variant, and the check fails on SPEF
  names that the netlist lacks ([record](runs/flat_timing_test15.rst)).
- The eleven mutants that release 1.4's own bench left alive. Seven are caught by new stimulus, and
  four are proved equivalent ([record](runs/mutants15.rst)).
- The ECO's budget step holds the partitions' hold share at the fast corner too
  ([record](runs/eco_budgets15.rst)).
- The partition's power (62.67 mW) and both ECOs' passes. Every ECO pass of the partition now
  sizes with the setup margin of 0.05 ns.

Open:

- The top's ECO needed four passes in run t34 (ccdb2a0), where `u_adc/ctrl[6]` swung between
  -0.41 and +0.14 ns, and t34's LVS found one short between two nets that its base route already
  held. Its cause is not found. t36 is clean in one pass and in LVS.
- The spare flops have no clock arrival behind their tied gate, so they are untimed until a change
  puts one on the main tree. The top's setup margin is +0.064 ns at `u_adc/ctrl[6]` (t31: +0.135).
- From release 1.4: rebuffer chains after the partition's global route, the models' scalar input
  checks and untimed resets in their wrappers, and the strap drop's ideal sources.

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
| `make own-check-tests` | the bad-input runs of the project's own scripts, the floorplan checks' spare rules included |
| `make spare-images` | each level's eco variant with its spare clusters marked |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

The release was built with
`make -j2 signoff NUM_CORES=8 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"`
(2 hours 30 minutes for b36 and t36, beside another run). The results repeat exactly only at a fixed thread
count. `-j2` runs the top's flow beside the partition's ECO, and the `ORFS` setting keeps each
flow call to one job. `build/` holds every result and is best made a link to a folder outside the
checkout, as CI links it to a new folder under `/var/cache/pimc-ci` for every run.

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff`
counts as signed off.
