# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate
of the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow
generator, an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive
ADC is placed inside the top as a black box.

<img src="runs/img/pimc_branch_at_limit.png" width="450" alt="partition of release 1.6 with its spare clusters in blue, the five used in the ECO in green and the ECO's new wires in red">

## Release

| Release | Commit | Layouts | Sign-off |
|---|---|---|---|
| 1.6 | 17f6a98 (release 1.5 with the metal-only ECO `at_limit`) | b36, t36 and their `at_limit` variants (run e11) | `SIGNOFF PASS` on both `at_limit` configurations with `--release` (31 and 32 checks) |
| 1.5 | efb9c30 (design and flow of 775523e) | b36, t36 | `SIGNOFF PASS` at both levels with `--release` (30 and 31 checks) |

Release 1.6 adds readback bit 30, `at_limit`, set while a source's integer delay is 16 or 240
(`eco/README.rst`). It is made as an ECO on release 1.5: the RTL and test change is a set of
patches in `eco/patches` that make applies to a copy, and the physical change moves the inputs of
25 spare cells of the partition from their ties and routes the changed nets on Metal2 and Metal3
with every other wire held (`eco/at_limit`). Release 1.5's RTL and flow are unchanged, and make
still rebuilds it; the floorplan check and the hand-off gained settings for the ECO that leave
release 1.5's own runs as they were (run e10). The picture shows the partition with its spare clusters, the five that the ECO
uses and its new wires. The runs are recorded in the [run record of release 1.6](runs/release16.rst),
and every release's history and figures in the [release notes](doc/releases.rst).

## Targets of release 1.6

Figures of run e11, the at_limit variants that make builds on b36/t36, from `signoff run` on
`signoff/pimc_branch_at_limit.toml` and `signoff/pimc_at_limit.toml` and from the project's own
checks on the at_limit databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| partition base layers | `[frozen]` base layers, placement, clock tree, ports, pins, pin order, outline; no cell added, removed, moved or resized | `[frozen]` 15 of 15: cells added, removed, moved, resized 0; 55 nets rerouted | e11 |
| metal layers touched | as few as serve | Metal2, Metal3, Via1, Via2, and the bottom plates of the new Via1s on Metal1; every layer from Via3 up held by `[frozen]` | e11 |
| top layout | unchanged, `[frozen]` on every layer | `[frozen]` 21 of 21: netlist, placement, clock tree, pins, outline and every metal and via layer unchanged | e11 |
| sign-off | `SIGNOFF PASS` both `at_limit` configurations with `--release`; release 1.5's pass on the same build | `SIGNOFF PASS` with `--release`, 31 and 32 checks; release 1.5's 30 and 31 checks pass again | e11, e10 |
| equivalence | the ECO netlist equals the patched RTL | `equiv` 6 of 6 against the patched RTL's synthesis, `rtl` 7 of 7 | e11 |
| timing | setup at slow, hold at fast, both modes, both levels, flat | partition +0.061 / +0.049 ns, top +0.064 / +0.063 ns, flat +0.054 / +0.047 ns; into `rb_data[30]` +0.503 / +0.435 ns | e11 |
| the flag | tested at both levels on RTL and netlists, fails on release 1.5 | passes on the patched RTL and the ECO netlists (partition `limits` 19,800 cycles, top 17 cases); fails on release 1.5's netlists (19,338 mismatches, top 104 errors) | e11 |
| project scripts | every one passes on the `at_limit` databases | 14 of 14 checks of the at_limit lane, both sign-offs among them; 15 damaged at_limit databases rejected by the floorplan check | e11 |

## Status

Closed in release 1.6:

- Readback bit 30, `at_limit`, on release 1.5 as a metal-only ECO, tested at both levels on the
  patched RTL and on the ECO netlists. The floorplan check tells a used spare from an untied one.
- The partition and the top signed off on their `at_limit` configurations with `--release`, and
  release 1.5's configurations pass again on the same build (run e10).

Open:

- `make signoff` ran on the build of release 1.5, whose stages make found unchanged by content,
  and not from a clean checkout.
- The sign-off command takes twelve bench runs at most, so `limits` is an extra bench there, which
  a release does not count; the project's gate-level targets judge the flag.
- From release 1.5: t34's LVS short and four-pass top ECO (cause not found), the untimed spare
  flops, rebuffer chains after the partition's global route, the models' scalar input checks and
  untimed resets in their wrappers, and the strap drop's ideal sources.

The pending list (`signoff/pending`) is empty. No sign-off check is excused, and none of the
project's own checks stands in for a problem of the sign-off command.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command that CI calls (`.ci/run`): unit benches, the four-state check and `signoff run --only lock,design,bench,coverage,mutants` on both levels on 4 processors, beside the partition through placement on 6 threads with the floorplan check and `signoff run --early` |
| `make branch-place`, `make top-place` | a level through detailed placement, each stage redone only when its inputs changed |
| `make branch-final`, `make top-final` | a level to GDS |
| `make branch-views`, `make top-views` | hand-off views of a level |
| `make branch-eco`, `make top-eco` | the ECO stage on a routed level, written as the flow variant `eco`; the partition's is judged by `signoff run signoff/pimc_branch.toml -D variant=eco`, and the top's reads the partition's `at_limit` views and is judged by `signoff run signoff/pimc_at_limit.toml` |
| `make branch-at-limit` | the metal-only ECO `at_limit` on the partition's routed eco variant, written as the flow variant `at_limit` with its GDS and views (`eco/README.rst`) |
| `make signoff` | both levels to GDS through the ECO stages, `signoff run` on the partition's eco and `at_limit` variants and on the top, and the project's own scripts on each |
| `make handoff`, `make handoff-run`, `make handoff-tests` | every view of the partition's `at_limit` variant and the top's eco variant in `build/handoff/` with the change in the manifest, read back by its consumer; the same on an existing build; bad views fed to the read-back |
| `make own-check-tests` | the bad-input runs of the project's own scripts, the floorplan checks' spare rules included |
| `make spare-images`, `make at-limit-image` | each level's eco variant with its spare clusters marked; the at_limit partition with the used spares and the ECO's new wires |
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
