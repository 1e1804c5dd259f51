# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate
of the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow
generator, an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive
ADC is placed inside the top as a black box.

<img src="runs/img/pimc_branch_at_limit.png" width="450" alt="partition of releases 1.6 and 1.7 with its spare clusters in blue, the five used in the ECO in green and the ECO's new wires in red">

## Release

| Release | Commit | Layouts | Sign-off |
|---|---|---|---|
| 1.7 | aad1d9f (release 1.6 with the residual serializer mended and the top laid out again; sign-off record of f19a451) | b37 (b36 built again) with its `at_limit` variant e12, t37 | `SIGNOFF PASS` on both `at_limit` configurations with `--release` (31 and 31 checks) |
| 1.6 | 17f6a98 (release 1.5 with the metal-only ECO `at_limit`) | b36, t36 and their `at_limit` variants (run e11) | `SIGNOFF PASS` on both `at_limit` configurations with `--release` (31 and 32 checks) |
| 1.5 | efb9c30 (design and flow of 775523e) | b36, t36 | `SIGNOFF PASS` at both levels with `--release` (30 and 31 checks) |

Release 1.7 mends the top's residual serializer, which lost branch 3's word of a frame when the
next ADC strobe came exactly 4 cycles later, and lays the top out again (t37) around release 1.6's
partition. The partition is release 1.6's: make builds release 1.5's partition (b37 repeats b36
exactly) and applies the metal-only ECO `at_limit` to it (e12), which adds readback bit 30, set
while a source's integer delay is 16 or 240 (`eco/README.rst`). The ECO's RTL and test change stays
a set of patches in `eco/patches` that make applies to a copy, and its physical change moves the
inputs of 25 spare cells and routes the changed nets on Metal2 and Metal3 with every other wire
held (`eco/at_limit`). The top's ECO stage reads the `at_limit` partition's views and GDS, so the
top has no ECO of its own. `eco/at_limit/top.py`, which read release 1.5's top again around the
`at_limit` partition for release 1.6, is no longer needed: it stays in the tree outside the build
and CI, and runs as `make top-at-limit` at commit 17f6a98. The picture shows the partition with its
spare clusters, the five that the ECO uses and its new wires. The runs are recorded in the
[run record of release 1.7](runs/release17.rst), and every release's history and figures in the
[release notes](doc/releases.rst).

## Targets of release 1.7

Figures of runs e12 (the `at_limit` partition on b37) and t37, from `signoff run` on
`signoff/pimc_branch_at_limit.toml` and `signoff/pimc_at_limit.toml` and from the project's own
checks on the same databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| residual bus | no word lost for ADC strobes at least 4 cycles apart (interface note, Residual bus) | the `resync` tail (pairs of strobes 4 to 20 cycles apart, four strobes 4 apart) passes on the RTL, in the sign-off bench and on t37's netlist around e12's; the RTL before the mend fails it with 4 lost words | r1, r2, t37 |
| partition | release 1.6's layout: `[frozen]` against release 1.5's with no cell added, removed, moved or resized | `[frozen]` 15 of 15, 55 nets rerouted; every figure of release 1.6's record again | e12 |
| top layout | laid out from the mended RTL around the `at_limit` partition | routed without overflow or violation; 73 spare clusters, farthest cell 146.8 um | t37 |
| sign-off | `SIGNOFF PASS` on both `at_limit` configurations with `--release` | 31 and 31 checks | e12, t37 |
| timing | setup at slow, hold at fast, both modes, both levels, flat | partition +0.061 / +0.049 ns, top +0.105 / +0.059 ns, flat +0.054 / +0.045 ns | e12, t37 |
| power at the workload | typical corner | partition 62.671 mW, top 314.86 mW | e12, t37 |
| readback bit 30 | tested at both levels on the patched RTL and the ECO netlists | patched benches pass on e12's netlist and on t37 around it (17 cases, `limits` 9,056 words) | e12, t37 |
| project scripts | every one passes | `make signoff` 18 of 18 (three sign-off runs and 15 own checks); hand-off read back in 30 of 30 steps | e12, t37 |

## Status

Closed in release 1.7:

- The residual serializer sends the word that is due when a new frame's residuals arrive, and the
  `resync` case holds strobes 4 cycles apart and the spacings around it.
- The top is laid out again and signed off with `--release` around the `at_limit` partition, and
  `make signoff` passes every check on the build.
- The specification gives the convergence worst case as measured in run c1 at fractions of 0.40
  to 0.60, the clipping of the mixer and decimator inside the unit circle, and six facts that a
  reader had to guess (slot counter at reset, basis word spacing, the first cycle after reset, the
  range of true delays, the readback step, both resets together).

On main after release 1.7, in the layouts (runs b38, e13 and t38 of one build, `runs/antenna.rst`):

- Release 1.7's GDS broke the antenna rule on one partition net at an SRAM's input and on 69 top
  nets at the partitions' inputs, which the flow's `check_antennas` and the sign-off command's
  antenna check do not see: the SRAMs' LEF and the blocks' abstracts hold no gate or wire figures.
  Both levels now put an `sg13g2_antennanp` beside each input of the SRAMs (partition, 744 diodes),
  of the partitions and the ADC (top, 973), and beside each gate that these blocks drive
  (`flow/scripts/pin_diodes.tcl`). The partition's own flow up to its final stage and the top's up
  to its clock tree are release 1.7's by content.
- `scripts/antenna/run.sh` checks each GDS layer by layer, with the gates and wires inside the
  macros, and stands in for the sign-off command's antenna check under a `tool:` row of
  `signoff/pending`; `make signoff` runs it on the partition's eco and `at_limit` variants and on
  the top. It finds no marker on any of the three, and 4 gates over the limit on release 1.7's
  partition (232 on Metal3 at `g_bank[1]`'s SRAM).
- `SIGNOFF PASS` on all three configurations of `make signoff`: partition setup +0.018 ns and hold
  +0.048 ns (62.691 mW), top +0.211 / +0.061 ns (314.93 mW, record 18 of 18); no release was cut.

On main after release 1.7, in the documents only:

- The specification's convergence conditions name their basis, complex white Gaussian noise through
  a 129-tap Kaiser-windowed sinc low-pass (beta 8) that is 6 dB down at +-0.293 of the sample rate,
  and the complex gain, and cover true delays from 16 to 240.5 with D at the nearest integer. The
  limit for any noise realization of them is 24.5 dB, 0.45 dB below the lowest realization measured
  (24.95 dB at 84.54 in run c3); at fractions just above one half the figure has a mean of 26.32 dB
  and a standard deviation of 0.40 dB over 6000 realizations at each of two delays (run c3).
- True delays from 240.5 to 241, where D can only be 240, are stated apart: the acquisition slip
  leaves 0.25% of realizations at 240.97 and 0.1% of those drawn from 240.5 to 241.0 below 24.5 dB
  (run c3). An echo more than half a sample below the lower limit runs the delay to the upper limit,
  where only a load brings it back and readback bit 30 (`at_limit`) shows it (run c3).

Open:

- The antenna checks ran by hand on the build of b38, e13 and t38 after their fix (56622ae);
  `make signoff` of fdfdc59 passed its other 18 checks and failed these three on a report path.
  The partition's setup slack fell from +0.061 to +0.018 ns after the ECO routed the SRAMs' nets
  again; the path (`u_farrow`, a multiplier lane) was not analysed.
- `pimc`'s own abstract holds no antenna figures either; the SoC must put a diode beside each
  `pimc` input or check the merged GDS (integration notes, Antenna protection).
- `make signoff` in one command from a fresh checkout: the stages were built by make in an empty
  build folder (`make -j2 top-spef branch-at-limit`, `make top-eco`), and `make signoff` of aad1d9f
  then found them unchanged and passed its 18 checks on them.
- The sign-off command takes twelve bench runs at most, so `limits` is an extra bench there, which
  a release does not count; the project's gate-level targets judge the flag.
- The 24.5 dB convergence limit for any realization rests on the 14,017 realizations of runs c1 and
  c3 and their spread, not on a bound; it holds for the basis spectrum of its conditions only
  (run c2). `tests/branch/converge.py` has no case near a fraction of one half and fails below
  25 dB, not the limit. The RTL was not run in run c3's conditions.
- b37's placed slack reads -0.30 ns in the flow's report, b36's record -0.21 ns, while every later
  figure of b37 equals b36's. Where b36's figure came from was not found.
- From release 1.6: the route's anchor check uses minimum spacing only, `spare_r05c13` counts whole
  for the distance rule although it keeps only its buffer and flop, and `final.py` and `splice.py`
  duplicate a DEF parser.
- From release 1.5: t34's LVS short and four-pass top ECO (cause not found), the untimed spare
  flops, rebuffer chains after the partition's global route, the models' scalar input checks and
  untimed resets in their wrappers, and the strap drop's ideal sources.

The pending list (`signoff/pending`) holds one row, `pimc*:antenna`, whose reason starts with
`tool:`: the sign-off command's antenna check passes nets whose gates lie inside the SRAMs, the
partitions or the ADC and counts a diode that only a higher metal joins. Nothing fails under it;
the project's `scripts/antenna/run.sh` stands in. No other sign-off check is excused.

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
| `make own-check-tests` | the bad-input runs of the project's own scripts, the floorplan checks' spare rules and the antenna check included |
| `make check-branch-antenna`, `make check-at-limit-branch-antenna`, `make check-top-antenna` | the antenna check of the GDS (`scripts/antenna/run.sh`) on the partition's eco and `at_limit` variants and on the top's eco variant; `make check-antenna-tests` runs it on drawn layouts and bad inputs |
| `make diode-images` | each level's pin diodes, whole and at one block's pins |
| `make spare-images`, `make at-limit-image` | each level's eco variant with its spare clusters marked; the at_limit partition with the used spares and the ECO's new wires |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

Release 1.7 was built from an empty build folder with
`make -j2 top-spef branch-at-limit` and then `make top-eco`, both with
`NUM_CORES=8 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"` (1 hour 37 minutes in
all). The results repeat exactly only at a fixed thread count. `-j2` runs the top's flow beside the
partition's ECO stages, and the `ORFS` setting keeps each flow call to one job. `build/` holds
every result and is best made a link to a folder outside the checkout, as CI links it to a new
folder under `/var/cache/pimc-ci` for every run.

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`,
and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff`
counts as signed off. Its antenna check cannot see the nets at the hardened blocks' edges, so the
project's `scripts/antenna/run.sh`, a run-time copy of the kit's KLayout antenna deck made
stricter, stands in for it (`signoff/pending`).
