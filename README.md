# Albula-PIMC

Albula-PIMC is a four-branch adaptive PIM canceller for a 4T4R FDD small-cell radio, on IHP SG13G2 at
138.24 MHz. The top level (`pimc`) forms a third-order basis from each of the four transmit paths,
mixes it to the receive channel and decimates it to 7.68 MS/s. Four hardened partitions
(`pimc_branch`, one per receive branch, each with four 256 x 32 SRAMs) subtract an adaptive estimate of
the PIM from their branch's ADC samples, with two sources per branch, each a cubic Farrow generator,
an NLMS filter, a complex gain loop and a delay-lock loop. The analog team's quad receive ADC is
placed inside the top as a black box.

![routed top level](runs/img/pimc_routed.png)

## Status

The design is not signed off. Both levels are routed to GDS at full size. The partition of record
is run b11 (run b5 from a clean-checkout `make signoff`, then six passes of the ECO stage) and the
top of record is run t10 (run t7 from the same `make signoff`, then two passes of the top's ECO
stage against the views of run b8, with b8's GDS merged). The sign-off command gives
`SIGNOFF OPEN` on the partition, open on size alone: 70,113 logic cells against the 54,000 allowed.
Its timing is met (setup +0.027 ns at slow, hold +0.050 ns at fast). On the top, timing, the ADC's
control window, antennas, DRC, LVS and the electrical checks pass, and the run is `SIGNOFF OPEN` on
`levels` alone, which waits for the partition's size. Every open item, with its figure, is listed in
`signoff/pending`.

What changed in this pass (record in `runs/route_third.rst`): the top's flow SDC had timed setup
into the partitions' and the ADC's clock pins with no uncertainty, because an uncertainty given on a
pin for hold replaces the clock's on both sides; both SDC files of the flow now give the setup side
too (the mode files, which sign-off reads, were right). The ECO tunes the ADC's control pins between
the sheet's hold at the fast corner and its setup at the slow corner (`flow/scripts/window.tcl`),
repairs antennas after its route, lets a register that took too much useful skew give a buffer back,
and sizes with a setup margin in its last pass at each level. `make signoff` now runs the ECO stage
on both levels and judges the eco variants.

The routed databases were built from the RTL of commit e8fff12 (unchanged). Runs b5 and t7 come from
the flow of commit 12e9161, runs b6 to b8 from the ECO stage of commit ac87a17, runs b9 to b11, t9 and
t10 from the ECO stage as committed now, each run outside make on the clean-checkout build. `make
signoff` as committed now has not been run whole: it would rebuild the partition from its clock tree
(a comment and a name in the skew script changed), run all six ECO passes from there (the step that
gives skew back did not exist in the first three), and rebuild the top from synthesis with the fixed
flow SDC, so its results will differ from the runs of record.

The partition's planned size does not hold: with K = 2, the smallest accepted tap count, it
synthesizes to about 70,000 logic cells against the planned 36,000, because each of its 18
multipliers costs about 1,400 cells in a library without a full-adder cell. The outlines are derived
from the measured area (partition 1791.84 x 1194.48 um, top 4944.24 x 2472.12 um).

## RTL freeze

The RTL is frozen at commit e8fff12, from which every run of record was built. The routed runs
meet timing at both levels without a further RTL change (b11, t10); coverage is 100% of lines at
both levels and 96.9% (partition) and 97.9% (top) of branches in the sign-off runs b11 and t10, and
`make test` runs the coverage check on both levels. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit. Two open items are such reasons on record:
the partition's size (`signoff/pending`, `pimc_branch:size`) and its slack at placement, before the
clock tree's useful skew (-0.93 ns in run b5, `runs/route_second.rst`), which a third pipeline stage
in the filter array would end at the cost of moving every result of the array in the slot table
(`runs/synth_branch_timing2.rst`).

## Targets and results

Figures are from the sign-off command unless the run column names a script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup +0.027 ns, hold +0.050 ns (fast) | b11 (b10: -0.010 ns, b9: -0.067 ns, b8: -0.102 ns, b5: -0.469 ns) |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup +0.120 ns, hold +0.054 ns (fast) | t10 (t9: -0.016 ns, t8: -0.083 ns at `u_adc/ctrl`) |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 100% and 96.9%, top 100% and 97.9% | b11, t10 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% at each level | b11, t10 |
| partition size | 36,000 cells planned, 54,000 allowed | 70,113 logic cells | b11 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t10 |
| partition outline | 3:2 at 53% | 1791.84 x 1194.48 um, 66.8% of the core after routing | b11, `scripts/check_floorplan_branch.tcl` |
| top outline | 2:1, channels at most 40 um | 4944.24 x 2472.12 um, 37.8 um channels | t10, `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b11, t10 |
| antennas | clean | clean at both levels (the ECO repairs them now; t8 had 2 nets over the ratio) | b11, t10 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | b11, t10 |
| static IR drop | 1.5% per level | partition 0.166%, top 0.145% | b11, t10 |
| ADC clock skew | at most 0.5 ns | 0.040 ns slow, 0.017 ns fast | t10, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | pass: control setup +0.126 ns (slow), hold +0.117 ns (fast); data setup +1.640 ns, hold +1.171 ns | t10, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | pass: 0.121% at each pin, strap current density 16% of the DC limit | t10, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b9 to b11, t9 and t10 (with b8), `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | fail: setup -0.078 ns (slow) inside the partition copies, b8's own path; hold and the top's ports pass | t10 with b8, `scripts/flat_timing/run.sh` of this commit |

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
| `scripts/` | the project's own checks (floorplan, ADC clock skew, AVDD drop, scan shift, flat timing) |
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
| `make test` | the test command: unit benches, the four-state check, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through placement, `signoff run --early` on both levels and the floorplan check |
| `make branch-place`, `make top-place` | a level through detailed placement, each stage redone only when the content of its inputs changed |
| `make branch-final`, `make top-final` | a level to GDS |
| `make branch-views`, `make top-views` | hand-off views: abstract LEF, netlist, Liberty for slow, typical and fast (each corner in a session of its own), SPEF and SDC; the top's also its GDS |
| `make signoff` | both levels to GDS with their views and through the ECO stage, then `signoff run` on each level's eco variant and the project's own scripts on the eco databases |
| `make branch-eco`, `make top-eco` | the ECO stage on a routed level (`flow/scripts/eco.tcl`), in passes, written as the flow variant `eco` with its views; `signoff run signoff/pimc_branch.toml -D variant=eco` and `signoff run signoff/pimc.toml -D variant=eco -D branch_variant=eco -D branch_views=build/pimc_branch/views_eco` judge it |
| `make own-check-tests` | the bad-input runs of the scan shift and flat timing scripts |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

`make test` (`.ci/run`) passed all 10 checks in 24.4 minutes on 8 threads from an empty `build/`
(dry run of commit 76d7704 in a fresh clone with an empty home, with the coverage check added). A clean-checkout `make signoff NUM_CORES=8` took 3,567 s
up to a stop in the partition's final report (commit 20b59dc), and 9,338 s more from the
partition's clock tree through every check (commit 12e9161); the stage times are in
`runs/route_second.rst`. It did not hold the ECO stage then; as committed now it does, and that has
not been run whole (see Status). `build/` holds all results and is best made a link to a folder outside the checkout.
