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
is run b8 (run b5 from a clean-checkout `make signoff`, then the three passes of the ECO stage) and
the top of record is run t8 (run t7 from the same `make signoff`, then the top's ECO stage against
b8's views, with b8's GDS merged). The sign-off command gives `SIGNOFF OPEN` on the partition (size,
and setup -0.102 ns on 3 endpoints). On the top its whole run gave `SIGNOFF FAIL`, because the
pending list that it read still held run t7's rows; 26 checks passed, DRC and LVS among them, and
the four affected checks, run again with the corrected list, leave open setup -0.083 ns and hold
-0.006 ns (both at the ADC's control pins), two nets over the antenna ratio after the top's ECO, and
`levels`, which waits for the partition. Every open item, with its figure, is listed in
`signoff/pending`.

What changed in this pass (record in `runs/route_second.rst`): the partition's 1 ns setup miss in the
filter array's second stage is answered by useful skew after the clock tree (registers whose own
paths have slack to spare are clocked later), and by the ECO stage on the routed database; its SRAM
pins meet their capacitance and slew limits with repair margins; the top's hold misses into the
partitions are gone with a flow-only hold margin at the blocks' clock pins, and its hold buffers meet
the capacitance limit after a last repair following global routing. The top's hand-off views
(`make top-views`) are built now (for run t7; not yet for t8).

The routed databases were built from the RTL of commit e8fff12 (unchanged). Runs b5 and t7 come from
the flow of commit 12e9161, runs b6 to b8 and t8 from the ECO stage as committed in ac87a17, run outside
make on that build. Later commits change records, the pending list and this file only. The RTL is
not frozen: a third pipeline stage in the filter array would end the adder chain that the skew now
works around, but it moves every result of the array in the slot table (`runs/synth_branch_timing2.rst`).

The partition's planned size does not hold: with K = 2, the smallest accepted tap count, it
synthesizes to about 70,000 logic cells against the planned 36,000, because each of its 18
multipliers costs about 1,400 cells in a library without a full-adder cell. The outlines are derived
from the measured area (partition 1791.84 x 1194.48 um, top 4944.24 x 2472.12 um).

## Targets and results

Figures are from the sign-off command unless the run column names a script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| main clock, partition | 7.2338 ns at slow, OCV 5% | setup -0.102 ns (3 endpoints), hold +0.050 ns | b8 (b5: -0.469 ns) |
| main clock, top | 7.2338 ns at slow, OCV 5% | setup -0.083 ns, hold -0.006 ns (fast), both at `u_adc/ctrl` | t8 (t7: -0.267 ns, -0.007 ns) |
| residual period | at most 18 cycles | 18 cycles | bench `workload` |
| latency, ADC pins to east edge | at most 8 edges | 7 edges | bench `workload` |
| cancellation (specification, K = 2) | at least 25 dB | 27.3 dB worst case (model and RTL bit-exact) | `tests/branch/converge.py`, e8fff12 |
| cancellation at the top, narrowed transmit data | at least 29 dB (bench) | 32.4 dB worst branch | bench `converge` |
| coverage, lines and branches | 90% | partition 100% and 96.9%, top 100% and 97.9% | b8, t8 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% at each level | b8, t8 |
| partition size | 36,000 cells planned, 54,000 allowed | 70,113 logic cells | b8 |
| top size | 32,000 cells planned, 48,000 allowed | 34,706 logic cells | t8 |
| partition outline | 3:2 at 53% | 1791.84 x 1194.48 um, 66.5% of the core after routing (b5) | b5, b8 |
| top outline | 2:1, channels at most 40 um | 4944.24 x 2472.12 um, 37.8 um channels | t7, `scripts/check_floorplan_top.tcl` |
| DRC, LVS | clean | clean at both levels | b8, t8 |
| antennas | clean | partition clean; top 2 nets over the ratio after its ECO (t7 clean) | b8, t8 |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass at both levels | b8, t8 |
| static IR drop | 1.5% per level | partition 0.166%, top 0.145% | b8, t8 |
| ADC clock skew | at most 0.5 ns | 0.040 ns slow, 0.017 ns fast | t7, `scripts/adc_clock_skew.tcl` |
| ADC interface at 65% | slack not negative | control setup -0.258 ns (slow), hold -0.006 ns (fast) | t7, `scripts/adc_clock_skew.tcl` |
| AVDD static drop | at most 2% | pass | t7, `scripts/avdd_drop.tcl` |
| scan shift through every chain | every chain as stitched | pass at both levels | b5, t7, `scripts/scan_shift/run.sh` |
| flat timing across both levels | slack not negative | setup -0.670 ns, hold -0.383 ns | t7 with b5, `scripts/flat_timing/run.sh` |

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
| `make test` | the test command: unit benches, the four-state check, `signoff run --only lock,design,bench,mutants` on both levels, the partition through placement, `signoff run --early` on both levels and the floorplan check |
| `make branch-place`, `make top-place` | a level through detailed placement, each stage redone only when the content of its inputs changed |
| `make branch-final`, `make top-final` | a level to GDS |
| `make branch-views`, `make top-views` | hand-off views: abstract LEF, netlist, Liberty for slow, typical and fast (each corner in a session of its own), SPEF and SDC; the top's also its GDS |
| `make signoff` | both levels to GDS with their views, then `signoff run` on each level and the project's own scripts |
| `make branch-eco`, `make top-eco` | the ECO stage on a routed level (`flow/scripts/eco.tcl`), written as the flow variant `eco`; `signoff run signoff/pimc_branch.toml -D variant=eco` and `signoff run signoff/pimc.toml -D variant=eco -D branch_variant=eco -D branch_views=build/pimc_branch/views_eco` judge it |
| `make own-check-tests` | the bad-input runs of the scan shift and flat timing scripts |
| `python3 model/cases.py` | regenerates the test cases of the top-level bench |

`make test` (`.ci/run`) passed all 10 checks in 21.8 minutes on 8 threads from an empty `build/`
(dry run of commit 34cfc4d in a fresh clone with an empty home). A clean-checkout `make
signoff NUM_CORES=8` took 3,567 s up to a stop in the partition's final report (commit 20b59dc), and
9,338 s more from the partition's clock tree through every check (commit 12e9161); the stage times
are in `runs/route_second.rst`. The ECO stage is not part of `make signoff` yet. `build/` holds all
results and is best made a link to a folder outside the checkout.
