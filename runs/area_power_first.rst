Area and power of the partition, first measurements (runs a1 to a10)
====================================================================

The partition signs off at 75,857 logic cells and 85.11 mW (run b26, typical corner, workload
activity), of which 33.81 mW is clock network. The goal of the next step is 64,000 logic cells and
72 mW with the function bit-exact to the model and the placed slack no worse than about -0.36 ns.
This pass measured where the cells go between the flow's synthesis and a plain synthesis, tried RTL
reductions on branch ``area-power`` and estimated what clock gating would save. Nothing here is on
main. Run a10 took one setting through the clock tree and global routing, and no detailed routing
or sign-off was run.

Logic cells are cells of the netlist without buffers, ties and the four SRAMs, the count that
sign-off reports. Cell areas come from yosys's ``stat`` text, which gives three significant digits
per cell type, so areas are good to about 0.5%.

Runs
----

- a1: ``make branch-synth`` and ``make branch-place`` of 60f685f at 4 threads. Placed slack
  -0.11 ns, TNS -0.56 ns (``3_detailed_place.rpt``), as b26.
- a2: plain synthesis of each commit, as in First synthesis of the branch partition (``read_slang
  --keep-hierarchy``, ``synth``, ``dfflibmap``, ``abc -D 7000`` on the slow library),
  ``scripts/area/plain_synth.tcl``.
- a3: the flow's synthesis of each commit in a build folder of its own
  (``scripts/area/measure_commits.sh``).
- a4: the flow's synthesis of 60f685f with one setting changed at a time, and a5 the same on
  3d955cb and 1e1be0b (``scripts/area/synth_variants.sh``).
- a6: timing of the synthesized netlists without wires (OpenSTA, slow corner, the flow SDC,
  ``scripts/area/synth_timing.tcl``) and of a1's placed database by register group
  (``scripts/area/placed_groups.tcl``).
- a7: the clock power of each register in b26's layout, from the per-instance power table of the
  partition's sign-off in t27's run (the partition as b26) and the clock tree traced in its
  database (``scripts/area/clock_tree.tcl``, ``clock_share.py``, ``gating_estimate.py``).
- a8: ``make branch-place`` of 1e1be0b flat (``SYNTH_HIERARCHICAL=0`` on make's command line),
  ``NUM_CORES=4``, in a build folder of its own.
- a9: the same with ``SYNTH_MINIMUM_KEEP_SIZE=3500 SYNTH_ARGS=``, the modules above 3,500 NAND2
  equivalents kept and the generic ABC pass kept. The placed databases of a1, a8 and a9 were read
  at the slow corner with the flow SDC (``scripts/area/placed_paths.tcl``,
  ``gated_uncertainty.tcl``, ``placed_groups.tcl``) and counted with ``cell_list.tcl`` and
  ``placed_cells.py``. Their synthesized netlists ran the unit bench on the locked vectors with the
  kit's cell models in Icarus (``scripts/area/netlist_bench.sh``), and so did the netlist of
  1e1be0b with the committed settings from a3.
- a10: 1d60519, which commits a9's settings to ``flow/pimc_branch/config.mk`` and sizes the outline
  from a9's floorplan (``BRANCH_CELL_AREA = 855000``). ``make branch-place`` and ``make
  branch-cts`` at 8 threads in a build folder of its own, then ORFS's ``do-grt`` target on the same
  folder, since the Makefile has no target that stops after global routing. The floorplan check ran
  as ``branch-check-floorplan`` runs it, and the clock tree and global routing were read with
  ``scripts/area/tree_timing.tcl``.

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Flow synthesis (a1)
     - Plain synthesis (a2)
     - Placed, logic (a1)
     - Placed, buffers (a1)
     - Placed, ties (a1)
   * - filter array (``u_array``)
     - 29,199
     - 20,460
     - 29,199
     - 2,670
     - 1,865
   * - Farrow generator (``u_farrow``)
     - 23,499
     - 15,979
     - 23,229
     - 4,114
     - 862
   * - source state, two
     - 7,287
     - 5,776
     - 6,909
     - 264
     - 42
   * - gain, discriminator and squares (``u_scalar``)
     - 5,759
     - 4,005
     - 5,753
     - 718
     - 448
   * - history windows, two
     - 3,867
     - 3,148
     - 3,867
     - 445
     - 464
   * - delay loop filter
     - 2,212
     - 1,364
     - 2,212
     - 210
     - 116
   * - history banks, four
     - 1,588
     - 1,108
     - 1,588
     - 397
     - 888
   * - slot control and reset synchronizer
     - 126
     - 114
     - 124
     - 8
     - 1
   * - port registers, residual and readback
     - 2,320
     - 1,653
     - 2,298
     - 1,499
     - 0
   * - total
     - 75,857
     - 53,607
     - 75,179
     - 10,325
     - 4,686

The flow's 80,960 cells are the 75,857 logic cells with 5,051 buffers from ABC's area script and 52
ties. The 54,780 cells in First synthesis of the branch partition (section Cells per unit) were
counted on older RTL, and the same script gives 53,607 on 60f685f. The filter array and the Farrow
generator hold 16,259 of the 22,250 cells between the two syntheses.

The placed units are counted from instance names in the databases, the synthesized ones from
yosys's hierarchy, so a few cells at the boundaries move between the source units and the ports.

Synthesis settings
------------------

Each row changes one setting of ``flow/pimc_branch/config.mk`` on 60f685f (a4) and on the RTL of
this branch with three and with four multipliers a tap (3d955cb and 1e1be0b, a5). The slack is the
worst register group without wires (a6), which was +1.31 ns for the flow as committed (the step
normalization) against -0.11 ns after placement.

.. list-table::
   :header-rows: 1

   * - Setting
     - 60f685f, logic cells
     - Area (um2)
     - Slack without wires (ns)
     - 3d955cb, logic cells
     - 1e1be0b, logic cells
   * - flow as committed
     - 75,857
     - 918,500
     - +1.31
     - 68,605
     - 70,883
   * - generic ABC pass kept (``SYNTH_ARGS`` empty)
     - 70,113
     - 861,000
     - +1.00
     - 61,904
     - 64,386
   * - yosys's own Brent-Kung carry map instead of Kogge-Stone
     - 70,644
     - 878,000
     - +1.43
     - 63,081
     - 65,490
   * - ABC speed script (``ABC_AREA = 0``)
     - 69,185
     - 957,400
     - -0.25
     - 
     - 
   * - flat (``SYNTH_HIERARCHICAL = 0``)
     - 63,854
     - 813,400
     - 
     - 58,563
     - 58,418
   * - units kept, multipliers flattened (``SYNTH_MINIMUM_KEEP_SIZE = 3500``)
     - 68,954
     - 863,400
     - +1.31
     - 65,845
     - 64,391
   * - all of the first four changes
     - 58,401
     - 832,900
     - 
     - 
     - 
   * - modules above 3,500 kept and generic ABC pass kept (a9)
     - 
     - 
     - 
     - 
     - 56,497

The settings overlap, so their savings do not add up. Keeping the hierarchy is the largest single
cost (12,003 cells). Flattening only the modules below 3,500 NAND2 equivalents, mainly the
multipliers, gives back 6,903 of it, 3,438 in the array and 3,062 in the Farrow generator, with the
same slack without wires. The constants at the multipliers' ports are not the cause. Fixing the
negation by parameter where it is constant (3be94fb) saved 230 cells in plain synthesis but cost
1,243 in the flow's, and 3d955cb reverts it. A flat netlist carries about 68,000 ABC buffers until
the floorplan removes them, and its timing without wires is not meaningful.

The generic ABC pass and the Kogge-Stone map were chosen for placed timing (Placed timing of the
partition, section The adders), and the slack without wires does not show what they buy. Runs a8
and a9 placed two of the settings (below).

Repair after synthesis
----------------------

Run a1 by cell type:

.. code-block:: text

   stage                         logic    buffers   ties   hold
   synthesis                     75,857     5,051     52      0
   floorplan                     75,179         0  4,690      0
   placement                     75,179    10,325  4,686      0
   b26 routed (sign-off layout)  75,489    12,699  4,686  1,001

- The floorplan removes the 5,037 ABC buffers and 692 unused instances, 260 of them flip-flops. Most
  are the last entries of the delay lines, which the filter array never reads at K = 2, and upper
  product bits of the Farrow multipliers. Synthesis keeps them because they drive module ports.
- The floorplan places 4,690 tie cells (4,289 ``tiehi``, 401 ``tielo``) for 4,961 constant pins.
  4,124 of the pins are the ``RESET_B`` pins of flip-flops without reset, because every flip-flop
  of the library has one, 440 are the SRAMs' BIST, mask and delay pins and 397 are logic inputs.
- Placement inserts 10,325 buffers (8,657 ``buf_1``). The placer's timing-driven ``repair_design``
  put in 6,423 in its first call, at an overflow of 0.63, and the repair after placement 285. Setup
  repair adds 54 more and resizes 34 cells. Apart from the scan swap (5,481 flip-flops to
  ``sdfrbpq``) only 31 cells change their master.
- Hold cells come with the clock tree. b26 holds 1,001 ``dlygate4sd3_1`` and 2,141 clock-tree cells
  (1,392 of them ``buf_16``), and 307 clock inverters count as logic.

The placed count is thus the synthesized count less unused cells, with about 14% buffers and 6%
ties on top.

RTL reductions
--------------

Each commit on ``area-power`` was checked with the unit bench (``tests/branch/run.sh``, locked
vectors) and with the same bench on vectors that ``tests/branch/make_vectors.py`` made from the
model with seeds 11, 23, 37 and 101 (``scripts/area/bench_seeds.sh``). The same bench ran at K = 3
(seeds 5 and 11) and K = 5 (seed 5) on a copy of the RTL with ``TAPS`` changed. All 136 runs over
the 17 commits from 60f685f to 3d955cb passed (``scripts/area/replay_benches.sh``), and 1e1be0b
passed the same eight, at K = 2 as follows for every commit:

.. code-block:: text

   K = 2, seed locked: 43200 cycles, 2399 residuals, 0 mismatches BENCH PASS
   K = 2, seed 11: 43200 cycles, 2399 residuals, 0 mismatches BENCH PASS
   K = 2, seed 23: 43200 cycles, 2399 residuals, 0 mismatches BENCH PASS
   K = 2, seed 37: 43200 cycles, 2399 residuals, 0 mismatches BENCH PASS
   K = 2, seed 101: 43200 cycles, 2399 residuals, 0 mismatches BENCH PASS

Where a unit's outputs must match in every cycle, the unit was also run against its previous
version on 200,000 cycles of random inputs, a quarter of them at the extremes of their range
(``scripts/area/diff_bench.py``). That check found that the conjugate's pre-add of the tap update
needs 20 bits (-b_q - b_i reaches 2^18), which the bench vectors never reach.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Plain (a2)
     - Flow (a3)
     - Exact by
   * - 60f685f
     - main
     - 53,607
     - 75,857
     - 
   * - 8b1ac9c
     - three real multipliers per complex product, pre-adds ahead of the operand registers
     - -1,476
     - -2,497
     - construction, random inputs
   * - 93a8883
     - one step normalization for both sources, in the scalar block
     - -246
     - -362
     - schedule, bench
   * - ec9ff8f
     - 16-bit multiplier operand in Farrow lanes 0, 1, 4 and 5
     - +113
     - -441
     - operand ranges, bench
   * - 76a2343
     - Farrow products modulo 2^36
     - -217
     - -265
     - users' bit ranges, bench
   * - bb9a093
     - array products modulo 2^37
     - -236
     - -1,507
     - range, random inputs
   * - f5fabeb
     - normalization exponent from the OR of the powers
     - -187
     - -110
     - construction, random inputs
   * - 8438a71
     - pre-adds after the operand registers
     - -120
     - +696
     - random inputs
   * - 99cf828 to 1e4021b
     - clock gates (below)
     - -2,951
     - -2,377
     - bench, random inputs for the array, scalar and Farrow
   * - 3be94fb
     - negation fixed by parameter where constant (reverted in 3d955cb)
     - -230
     - +1,243
     - construction, random inputs for the array
   * - 6ec16f0
     - delay lines of TAPS - 1 entries, the ones the array reads
     - -353
     - -389
     - bench
   * - 3d955cb
     - all of the above but 3be94fb
     - 47,934
     - 68,605
     - 
   * - 1e1be0b
     - four multipliers a tap again, the rest of 3d955cb kept
     - 49,999
     - 70,883
     - random inputs, bench

Notes on the changes:

- Three multipliers form b_i (a_i + a_q), a_i (b_q - b_i) and a_q (b_i + b_q). They save 738 cells a
  tap in plain synthesis and 1,249 in the flow's. With the pre-adds ahead of the operand
  registers, those registers end at -0.22 to -1.98 ns without wires (a6), on the path that is
  already the worst after placement (``u_ctrl/slot`` to ``u_array/a_q``, -0.11 ns in a1). After
  the registers, the multipliers' first stage ends at +0.90 ns without wires, against +1.98 ns
  before. In a1 that stage lost 1.5 ns from synthesis to placement (+0.46 ns placed), so about
  -0.6 ns is to be expected there. Neither form was placed.
- The shared normalization removes 1,487 cells from the source units, but the scalar block grows by
  1,035 for the unit and its input selects. Taking each exponent from the OR of the powers (the
  leading one of the larger of two powers is that of their OR) removes 243 more.
- The filter array's data operands cannot be narrowed exactly. The gained taps multiply the gain by
  a tap, both 18 bits, and the model lets both use their full range. The taps reach -131,072 in the
  locked vectors (seed 5) and with seeds 11 and 23. Every other operation has one 16-bit operand.
  Only lanes 2 and 3 of the Farrow generator take a gain, so the other four lanes take 16 bits.
- Every result of the array is below TAPS 2^35 in magnitude and every user of a Farrow lane takes
  its low 36 bits, so both are formed with fewer bits, which removes the upper part of each
  carry-save tree.
- The flow's synthesis repeats itself on the same RTL (75,857 cells in a1 and a3), but a unit whose
  RTL did not change moved by up to 240 cells between commits (the Farrow generator from bb9a093 to
  5796dca, the array by 160 from bb9a093 to f5fabeb). A change to a unit's own RTL can move it by
  more. The Farrow gates (6b6bb5f) save 524 cells in plain synthesis but add 732 in the flow's, and
  the same RTL with the Horner registers ungated again (a3, from the working tree, not committed)
  gave 24,620 cells, 1,061 more. From 5796dca to 6b6bb5f the multipliers came out the same (12,068
  cells), and the difference lies in the generator's own adders (600 more ``nand2_1``, 246 fewer
  ``o21ai_1``). Steps below about 1,000 cells in the two large units are therefore not resolved by
  one flow run.

Clock gating
------------

In b26's layout an ungated flip-flop costs 6.05 uW of its own and 7.01 uW of clock tree at the
workload (a7, 4,007 flip-flops). The 1,474 flip-flops behind the 18 existing gates cost 0.88 uW and
1.12 uW. Those gates already cover the sources' delay lines, taps, gains, powers and delays, the
windows' sample stores and the Farrow generator's prompt and difference registers. The tree power is
spread over the flip-flops below each buffer by their number. A gated register is estimated to save
its own and its tree power in the cycles that it is not loaded, less 1.27 uW a flip-flop (the
remainder that the gated registers of b26 show at their duty of about 1/18) and 2.7 uW a gate. The
estimate assumes that the clock tree is rebuilt with each gated group behind its own gate.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Loaded (per frame of 18)
     - Own (mW)
     - Tree (mW)
     - Saving (mW)
     - Gated on this branch
   * - array partials
     - 480
     - 1
     - 2.33
     - 2.73
     - 4.15
     - 99cf828
   * - array tail results (replica, output, slope, gained head)
     - 264
     - 1
     - 1.28
     - 1.85
     - 2.61
     - 99cf828
   * - array gradients
     - 140
     - 2
     - 0.71
     - 0.91
     - 1.26
     - 99cf828
   * - scalar results (powers, mix, correlation)
     - 436
     - 1
     - 2.27
     - 2.74
     - 4.16
     - 5796dca
   * - Farrow coefficients
     - 120
     - 6
     - 0.73
     - 0.96
     - 0.96
     - 6b6bb5f
   * - Farrow Horner registers
     - 126
     - 6
     - 0.77
     - 1.16
     - 1.12
     - 6b6bb5f
   * - Farrow early and late replicas
     - 64
     - 2
     - 0.33
     - 0.41
     - 0.57
     - 6b6bb5f
   * - bank read capture
     - 128
     - 0 to 2.2
     - 0.70
     - 1.03
     - 1.46
     - bc23b9a
   * - bank write buffer
     - 160
     - 0.9
     - 0.77
     - 0.95
     - 1.41
     - bc23b9a
   * - bank write counts
     - 68
     - 0.9
     - 0.34
     - 0.42
     - 0.62
     - bc23b9a
   * - delay loop stages
     - 110
     - 2
     - 0.60
     - 0.72
     - 1.02
     - 1e4021b
   * - array pending partials
     - 160
     - 4
     - 1.06
     - 0.97
     - 1.37
     - 
   * - Farrow multiplier pipelines
     - 400
     - 13
     - 2.99
     - 4.18
     - 1.48
     - 
   * - bank SRAM input registers
     - 160
     - 1.8
     - 0.78
     - 0.97
     - 1.36
     - 
   * - array multiplier pipelines and operands
     - 712
     - 14
     - 5.41
     - 5.21
     - 1.45
     - 
   * - port data registers
     - 64
     - 2.2
     - 0.72
     - 0.36
     - 0.86
     - 
   * - residual and error registers
     - 64
     - 1
     - 0.32
     - 0.36
     - 0.56
     - 
   * - window anchors
     - 48
     - 1
     - 0.24
     - 0.29
     - 0.43
     - 

The counts are b26's registers, before the changes above. The gates of this branch cover 2,065
flip-flops with 32 gates and 18 more flip-flops, and about 19.4 mW of the estimate. The other rows
hold about 7.5 mW. With the SRAM change below, 85.11 mW would fall to about 65.6 mW, and to about
58 mW with every row. The changes in area would lower the combinational power as well, which is not
estimated here.

Each new gate's enable comes from a flip-flop or a few gates behind flip-flops, decoded a cycle
ahead where needed, because the flow reads enables at the gate's own clock pin optimistically
(Closure toward sign-off, section Clock-gate enables). Without wires the new enables end at +5.97 ns
or more (3d955cb, a6), where the windows' existing gates end at +4.18 ns. The rows without a commit
need more than that.

- The pending partials must read zero outside the tails, so a gate needs a zeroing load after
  each tail, or the rows need an AND.
- Both multiplier pipelines load in 13 or 14 slots of 18. The operands are zero in the others, so
  the pipelines do not switch much there, and their saving is small.
- The SRAM input registers load on ``read_request`` or ``buffer_full``. The read request comes out
  of the window's compare logic and reaches the gate late.
- The port data registers would take their enables from the input pins.

The SRAMs are deselected between accesses. ``A_MEN`` is high in 17.4%, 13.4%, 4.9% and 4.9% of the
cycles of the four banks in the workload. ``A_REN`` was tied to the inverse of the write, though,
and the macro's Liberty view charges 0.30 pJ at typical for a clock edge with only ``A_REN`` high.
Commit cbecb59 holds it low while the macro is deselected, which is worth about 0.15 mW.

The clock tree itself is the largest single consumer. The 1,392 ``buf_16`` cells that drive b26's
tree take 28.5 mW of the 33.8 mW, 19.4 mW of it internal, each leaf buffer serving about eight
flip-flops (``CTS_CLUSTER_SIZE = 8``). Smaller leaf buffers were not tried.

Placement of the synthesis settings
-----------------------------------

The outline does not follow the netlist. ``outline.tcl`` sizes the core from ``BRANCH_CELL_AREA``
(1,020,000 um2) and ``BRANCH_UTIL``, so a8 and a9 were placed in the committed die of 1876.80 x
1251.18 um (core 1861.44 x 1236.06 um, 2,300,851 um2) with the SRAMs and pins where a1 has them.
Utilization is the area of the cells and SRAMs over the core, at the floorplan as
``scripts/check_floorplan_branch.tcl`` measures it and again after detailed placement. WNS, TNS and
the failing endpoints are the slow corner with placement parasitics (``placed_paths.tcl``), and
WNS and TNS agree with ``3_detailed_place.rpt``. The slack before repair is the first line of the
placement's setup repair in ``3_4_place_resized.log``, with its violating endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - Logic, synthesis
     - Logic, placed
     - Buffers
     - Ties
     - Utilization, floorplan
     - Utilization, placed
     - Slack before repair (ns)
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - a1, 60f685f as committed
     - 75,857
     - 75,179
     - 10,325
     - 4,686
     - 52.7%
     - 56.5%
     - -0.398 (280)
     - -0.113
     - -0.56
     - 12
   * - a8, 1e1be0b flat
     - 58,418
     - 58,418
     - 13,115
     - 4,502
     - 46.7%
     - 51.8%
     - -1.077 (907)
     - -0.554
     - -26.67
     - 190
   * - a9, 1e1be0b with modules above 3,500 kept and the generic ABC pass
     - 56,497
     - 56,462
     - 11,401
     - 4,519
     - 45.7%
     - 49.9%
     - -0.491 (483)
     - -0.076
     - -1.66
     - 65
   * - a10, as a9 in the outline of 855,000 um2
     - 56,497
     - 56,462
     - 11,274
     - 4,519
     - 52.9%
     - 57.7%
     - -0.404 (415)
     - -0.225
     - -15.06
     - 155

a9 meets both goals at placement. It synthesizes to 56,497 logic cells, 14,386 fewer than 1e1be0b as
committed, and places 56,462. Its worst slack is 0.04 ns better than a1's, but it fails on 65
endpoints against 12. a8 misses the slack by 0.19 ns and buffers more than a1 on fewer cells (730
``buf_8`` and 66 ``buf_16`` against 317 and 13). Between a1 and b26 the routed layout gained 310
logic cells, mainly clock inverters, so a9 would sign off at about 56,800 if the clock tree adds as
many.

a9 combines the generic ABC pass with the kept modules. a8 missed the slack on paths that cross
the boundaries of the units (below), and ``SYNTH_MINIMUM_KEEP_SIZE`` keeps those of the four large
modules. On 1e1be0b the two settings save about as much together as apart (6,497 and 6,492 cells
alone, 14,386 together).

.. list-table::
   :header-rows: 1

   * - Unit (1e1be0b, synthesis)
     - As committed (a3)
     - Generic ABC pass (a5)
     - Modules above 3,500 kept (a5)
     - Both (a9)
   * - filter array
     - 26,380
     - 24,800
     - 23,907
     - 20,903
   * - Farrow generator
     - 23,559
     - 20,526
     - 20,285
     - 17,473
   * - gain, discriminator and squares
     - 5,716
     - 5,523
     - 5,728
     - 5,500
   * - delay loop filter
     - 2,220
     - 1,906
     - 2,220
     - 1,906
   * - sources, windows, banks, control and ports
     - 13,008
     - 11,631
     - 12,251
     - 10,715
   * - total
     - 70,883
     - 64,386
     - 64,391
     - 56,497

Note that ``SYNTH_MINIMUM_KEEP_SIZE = 3500`` keeps only the filter array, the Farrow generator, the
scalar block and the delay loop filter. The sources, windows, banks, slot control, reset
synchronizer and clock-gate wrappers are flattened into the top together with the multipliers. ABC
names the logic cells of flattened modules without their path, so a8 and a9 can only be split by
the modules that are kept.

The synthesized netlists of a8 and a9 pass the unit bench on the locked vectors exactly as the RTL
does, and so does that of 1e1be0b with the committed settings. The runs are zero-delay, with the
kit's cell, clock-gate and SRAM models.

.. code-block:: text

   a8 netlist: 43200 cycles, 2399 residuals, 0 mismatches BENCH PASS
   a9 netlist: 43200 cycles, 2399 residuals, 0 mismatches BENCH PASS
   1e1be0b netlist, committed settings: 43200 cycles, 2399 residuals, 0 mismatches BENCH PASS

Worst paths
~~~~~~~~~~~

The ten worst endpoints of a1 are bits of ``u_array/a_q`` from ``u_ctrl/slot[3]``, at -0.113 to
-0.015 ns over 19 cells, four of them placement buffers on the decoded slot select. Those of a8 and
a9 are listed below with the cells on the path.

.. code-block:: text

   a8
    -0.554  40  u_farrow.horner[1][15]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[1]$_DFFE_PN0P_/Q
    -0.515  39  u_farrow.horner[2][15]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[1]$_DFFE_PN0P_/Q
    -0.444  38  u_farrow.horner[1][13]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[1]$_DFFE_PN0P_/Q
    -0.437  40  u_farrow.horner[1][14]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[1]$_DFFE_PN0P_/Q
    -0.395  40  u_farrow.horner[4][17]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[2]$_DFFE_PN0P_/Q
    -0.374  43  u_farrow.horner[4][20]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[2]$_DFFE_PN0P_/Q
    -0.373  41  u_farrow.horner[3][20]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[1]$_DFFE_PN0P_/Q
    -0.371  43  u_farrow.horner[4][18]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[2]$_DFFE_PN0P_/Q
    -0.371  43  u_farrow.horner[4][19]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[2]$_DFFE_PN0P_/Q
    -0.368  41  u_farrow.horner[3][19]$_DFF_P_/D  <-  g_window[0].u_window.offset_select[1]$_DFFE_PN0P_/Q

   a9
    -0.076  25  u_array/g_tap[1].u_mul_iq.sum[15]$_DFF_P_/D  <-  u_array/op[2]$_DFF_PN0_/Q
    -0.060  47  u_array/b_q[19]$_SDFF_PN0_/D  <-  u_array/g_tap[1].u_mul_iq.carry[4]$_DFF_P_/Q
    -0.059  47  u_array/b_q[18]$_SDFF_PN0_/D  <-  u_array/g_tap[1].u_mul_iq.carry[4]$_DFF_P_/Q
    -0.054  46  g_source[1].u_source.gained_q[10]$_DFF_PN0_/D  <-  u_array/g_tap[1].u_mul_iq.carry[4]$_DFF_P_/Q
    -0.054  46  g_source[0].u_source.gained_q[10]$_DFF_PN0_/D  <-  u_array/g_tap[1].u_mul_iq.carry[4]$_DFF_P_/Q
    -0.049  26  u_array/g_tap[1].u_mul_iq.sum[17]$_DFF_P_/D  <-  u_array/op[2]$_DFF_PN0_/Q
    -0.049  47  g_source[1].u_source.gained_q[27]$_DFF_PN0_/D  <-  u_array/g_tap[0].u_mul_qi.sum[7]$_DFF_P_/Q
    -0.049  47  g_source[0].u_source.gained_q[27]$_DFF_PN0_/D  <-  u_array/g_tap[0].u_mul_qi.sum[7]$_DFF_P_/Q
    -0.047  47  u_array/b_q[32]$_SDFF_PN0_/D  <-  u_array/g_tap[1].u_mul_iq.carry[4]$_DFF_P_/Q
    -0.045  45  g_source[0].u_source.gained_q[4]$_DFF_PN0_/D  <-  u_array/g_tap[1].u_mul_iq.carry[4]$_DFF_P_/Q

- a8 is limited by the Farrow generator's Horner registers. The path from the window's
  ``offset_select`` to ``u_farrow/horner`` is in a1 as well (36 cells, -0.003 ns). Flat, it
  arrives at 7.106 ns against 6.681 ns, with 0.79 ns in four placement buffers on
  ``offset_select`` and the lane's adders mapped as chains of XOR and carry cells. The
  Horner registers are gated on this branch (6b6bb5f), which adds 0.10 ns of uncertainty (below).
- a8's other failing groups run from the multipliers' sum and carry registers through their final
  adders into the next unit, ``u_array.b_i`` at -0.304 ns, ``g_source[*].u_source.gained_i`` at
  -0.275 ns and ``u_scalar.g_power[*].prompt_reg`` at -0.186 ns. In a1 ``u_array/b_i`` was at
  +0.091 ns and ``gained_i`` at +0.282 ns. Flat, those adders come out as carry chains of
  alternating ``o21ai`` and ``a21oi`` cells.
- a9 has two kinds of path. The first multiplier stage of the array's taps is limited by the
  operation register ``u_array/op``. Its decode drives two ``buf_2`` and an ``xnor2_1`` with six
  loads on 75 fF, which switches with 0.98 ns of slew (0.85 ns), and the operand selects behind it
  are drive-1 cells with 40 to 80 fF of load. The second runs from the multipliers' sum and carry
  registers through the final add of the product to ``u_array/b_q`` and the sources'
  ``gained_q``. Its carry is a chain of 19 ``nand2_2`` and three ``nand3_1`` from 2.14 to 4.58 ns,
  the ripple form of the generic ABC pass that run b5 found (Placed timing of the partition,
  section The adders). ABC mapped it to drive 2, and the path ends at -0.06 ns.

Neither run shows the slot decode of a1 among its worst endpoints. In a9 ``u_array/a_q`` ends at
-0.030 ns and ``u_ctrl.active`` at +0.014 ns.

Clock uncertainty behind the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow SDC gives the clock pins of the clock gates 0.32 ns of setup uncertainty for their enable
checks. With the ideal clock of placement, OpenSTA carries that value on to every register behind
a gate, so 3,536 register clock pins on 1e1be0b (1,474 on 60f685f) are checked with 0.32 ns
instead of 0.22 ns. ``gated_uncertainty.tcl`` sets those registers back to 0.22 ns and leaves
0.32 ns on the gates' own pins.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - WNS, 0.22 ns behind the gates
     - TNS, 0.22 ns behind the gates
     - Failing endpoints, 0.22 ns behind the gates
   * - a1
     - -0.113
     - -0.56
     - 12
     - -0.113
     - -0.56
     - 12
   * - a8
     - -0.554
     - -26.67
     - 190
     - -0.454
     - -14.97
     - 104
   * - a9
     - -0.076
     - -1.66
     - 65
     - -0.076
     - -0.57
     - 17
   * - a10
     - -0.225
     - -15.06
     - 155
     - -0.214
     - -6.89
     - 100

The repair at placement worked against the larger value, so the right-hand columns are not what a
placement with 0.22 ns would give. How the clock tree step and sign-off treat the pin uncertainty
was not looked at.

Outline and logs
~~~~~~~~~~~~~~~~

- With the outline kept, ``check_floorplan_branch.tcl`` fails on a8 (46.7%) and a9 (45.7%), since
  it allows 53% +- 3. a9's floorplan holds 853,702 um2 of cells, so a ``BRANCH_CELL_AREA`` of about
  860,000 um2 would bring it back to 53%. Run a10 placed the smaller outline (below).
- The flat and partly flat netlists name the registers of flattened modules with dots
  (``g_source[1].u_source.gained_q``) where the hierarchical netlist has slashes. No flow script or
  constraint file matches on these names. The unit split of ``placed_cells.py`` does.
- a8's netlist carried 62,164 ABC buffers, which the floorplan removed. The floorplan of a8
  removed no unused instances, against 43 in a9 and 692 in a1, because the flat synthesis drops
  them itself.
- The logs of a8 and a9 hold the same two warnings as a1's, the setup repair's RSZ-0062 and the
  global router's GRT-0281 on ``clk`` (1,945 and 1,942 terminals, against 4,030 in a1 before the
  branch's gates). a8 took 16 minutes from synthesis to placement at 4 threads and a9 12 minutes.

Smaller outline and clock tree (run a10)
----------------------------------------

Run a10 places a9's netlist in an outline sized from a9's floorplan. The floorplan of a9 holds
853,702 um2 of standard cells and 197,954 um2 of SRAMs, and ``BRANCH_CELL_AREA`` is that area
rounded up to 855,000 um2. ``outline.tcl`` then gives a die of 1746.24 x 1164.24 um and a core of
1730.88 x 1149.12 um (304 rows, 1,988,989 um2), at 52.9% with the same netlist. Rounding up to
860,000 um2 adds a row and gives 52.5%. The synthesized netlist of a10 is the same file as a9's,
byte for byte, so the two runs differ only in the outline.

The floorplan check passes every item:

.. code-block:: text

   PASS utilization at floorplan 52.9%, target 53%
   PASS outline 1746.24 x 1164.24 um, aspect 1.4999
   PASS 2 SRAMs R0 along the north edge, 2 MX along the south edge, within the western 880 um
   PASS no cell within 16 um of an SRAM
   PASS every signal pin on Metal2 or Metal3 at the east edge within the northern 300 um
   PASS 4 scan chains hold all 5423 scan flops
   check_floorplan_branch: all checks passed

Placement
~~~~~~~~~

a10 places at -0.225 ns, 0.15 ns worse than a9 and within the goal of -0.36 ns. It started the
setup repair better than a9 (-0.404 ns on 415 endpoints against -0.491 ns on 483), but the repair
ended at -0.146 ns against -0.019 ns. The placed utilization is 57.7% against 56.5% in a1.

The worst endpoints are all the second kind of path in a9, from the sum and carry registers of a tap
through the final add of the product to ``u_array/b_q``, the tails' ``head_reg_q`` and the sources'
``gained_q``. The carry is the same ripple of ``nand2_2`` cells, from 2.60 to 5.18 ns, and five
placement buffers on the path take 1.06 ns. The first multiplier stage, which limited a9, now has
room.

.. code-block:: text

   endpoint (worst path)                        a9 slack   a10 slack
   g_source[1].u_source.gained_q[16]              +0.087      -0.225
   u_array/b_q[25]                                +0.111      -0.214
   u_array/b_q[19]                                -0.060      -0.165
   u_array/g_tap[1].u_mul_iq.sum[15]              -0.076      +0.167

   a10
    -0.225  45  g_source[1].u_source.gained_q[16]$_DFF_PN0_/D  <-  u_array/g_tap[1].u_mul_qi.sum[4]$_DFF_P_/Q
    -0.225  45  g_source[0].u_source.gained_q[16]$_DFF_PN0_/D  <-  u_array/g_tap[1].u_mul_qi.sum[4]$_DFF_P_/Q
    -0.217  46  u_array/g_tail[1].head_reg_q[4]$_DFF_P_/D  <-  u_array/g_tap[1].u_mul_qi.sum[4]$_DFF_P_/Q
    -0.214  47  u_array/b_q[25]$_SDFF_PN0_/D  <-  u_array/g_tap[1].u_mul_qi.sum[4]$_DFF_P_/Q
    -0.201  46  u_array/g_tail[1].head_reg_q[1]$_DFF_P_/D  <-  u_array/g_tap[1].u_mul_qi.sum[4]$_DFF_P_/Q

The same netlist thus moves by 0.1 to 0.3 ns on these paths between two placements, in both
directions, and the worst slack follows whichever kind of path comes out worse.

Clock tree and global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same build went on through ``make branch-cts`` and ORFS's ``do-grt``. Both steps ran as the
flow has them, with useful skew and full setup and hold repair after the tree and the repair of the
worst 5% of endpoints after global routing. The slack below is the slow corner with the SDC that
each step wrote, read by ``tree_timing.tcl`` with placement parasitics after the tree and with a
fresh global route of the database after global routing. The tree step's log agrees (-0.04 ns,
TNS -0.09 ns), and ``5_global_route.rpt`` is 0.03 ns worse (-0.46 ns, TNS -157.54 ns). Hold is the
slow corner as well, and the tree step's log gives +0.07 ns. The endpoints before repair are those
that the repair counted with its margin of 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Stage of a10
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Hold (ns)
     - Logic
     - Buffers
     - Hold cells
   * - placement
     - -0.225
     - -15.06
     - 155
     - 
     - 56,462
     - 11,274
     - 0
   * - clock tree, before repair
     - -0.802
     - 
     - 25
     - 
     - 
     - 
     - 
   * - clock tree
     - -0.040
     - -0.09
     - 3
     - +0.104
     - 56,781
     - 14,766
     - 1,237
   * - global routing, before repair
     - -0.775
     - 
     - 1,713
     - 
     - 
     - 
     - 
   * - global routing
     - -0.433
     - -149.09
     - 1,103
     - +0.157
     - 56,781
     - 15,195
     - 1,427
   * - b26, global routing (main)
     - -0.14
     - 
     - 
     - 
     - 
     - 
     - 

The tree step added 3,784 cells to the clock network: 1,776 ``buf_16`` in the tree itself (67 of
them delay buffers), 1,631 ``buf_4`` of useful skew and 377 dummy loads, of which 319 are
inverters that count as logic. b26's routed layout holds 2,141 clock-tree cells, 1,392 of them
``buf_16``, for about as many flip-flops (5,423 here, 5,481 in a1). The tree builds a subtree for
each of the 50 gates, named after the gated net (``horner_clock``, ``partial_clock``), which is
probably where the 384 extra ``buf_16`` come from. No power was computed on it.

Before useful skew, the worst endpoints after the tree were the enables of the windows' and
sources' clock gates (``u_icg_window``, ``u_icg_lines``) at -0.80 ns. The gates' clock pins are
reached from 1.62 ns, against 2.5 to 2.9 ns at the registers that launch their enables. The repair
closed them (the window's gate ends at +0.015 ns). The three failing endpoints after the tree are
``res_data`` bits from ``u_array/g_tail[0].replica_reg_q[0]``, whose clock arrives 0.35 ns after
that of ``res_data``.

After global routing, 1,713 endpoints failed before repair, and the repair of the worst 5% left
1,103. The worst paths are of two kinds:

.. code-block:: text

    -0.433  46  u_array/g_tail[0].head_reg_i[8]$_DFF_P_/D  <-  u_array/g_tap[1].u_mul_qq.sum[1]$_DFF_P_/Q
    -0.423  50  u_array/a_i[15]$_SDFF_PN0_/D  <-  u_scalar/mix_shift[0]$_DFF_P_/Q
    -0.421  46  g_source[0].u_source.gain_i[15]$_DFF_PN0_/D  <-  u_scalar/mix_shift[0]$_DFF_P_/Q
    -0.418  48  g_source[1].u_source.gain_i[13]$_DFF_PN0_/D  <-  u_scalar/mix_shift[0]$_DFF_P_/Q
    -0.415  46  u_array/g_tail[0].head_reg_i[16]$_DFF_P_/D  <-  u_array/g_tap[1].u_mul_qq.sum[1]$_DFF_P_/Q
    -0.413  45  g_source[0].u_source.gained_i[10]$_DFF_PN0_/D  <-  u_array/g_tap[1].u_mul_qq.sum[1]$_DFF_P_/Q

- The final add of the array's products, as at placement. Its carry is a ripple of about 30
  ``nand2`` and ``nand3`` cells that takes 3.75 ns of the 7.23 ns period. ``head_reg_i`` is behind
  a gate and is checked with 0.32 ns of uncertainty.
- The gain update from ``u_scalar/mix_shift`` to ``u_array/a_i`` and the sources' ``gain_i``, the
  path that limited a1. The repair after global routing put a chain of eight ``rebuffer`` cells
  (``buf_1``) on it, 0.92 ns. The flow removes such chains in the tree step
  (``rebuffer_chains.tcl``) but not after global routing.

Main's partition was at -0.14 ns at global routing (b26) and its ECO closed it in one pass. a10 is
0.29 ns worse than that on about 1,100 endpoints, and the ECO was not run on it.

The placement log of a10 holds the same RSZ-0062 and GRT-0281 (1,942 terminals on ``clk``) as a9's,
and the repair after global routing gives RSZ-0062 again. Global routing had no overflow (33% of
the resources used, 4.26 m of wire), and its antenna repair left no violation with 81 diodes. At 8
threads synthesis to placement took 13 minutes, the tree 7 and global routing 13, of which 8 were
the repair.

Where this leaves the partition
-------------------------------

- With four multipliers a tap, the RTL of this branch (1e1be0b) synthesizes to 70,883 logic cells
  in the flow, 4,974 fewer than main. The three-multiplier form (3d955cb) gives 68,605, but its
  pre-adds sit on the slot's longest paths.
- No RTL change alone reaches 64,000 cells in the flow's synthesis. With one setting changed (a5),
  1e1be0b gives 58,418 flat, 64,386 with the generic ABC pass and 64,391 with the multipliers
  flattened into their units. Flat, the three multipliers no longer save anything (58,563).
- With both of the last two settings, 1e1be0b synthesizes to 56,497 logic cells and places at
  -0.076 ns (a9), within the goal, in the committed outline at 45.7%. Flat it places at -0.554 ns
  (a8). a9's worst paths are the array's first multiplier stage and the ripple carries of the
  generic ABC pass, and its outline must shrink to pass the floorplan check.
- In the outline of 855,000 um2 the same netlist passes the floorplan check at 52.9% and places at
  -0.225 ns (a10). It reaches -0.040 ns after the tree and -0.433 ns on 1,103 endpoints after global
  routing, against -0.14 ns for main (b26). The logic count stays at 56,781 through global routing.
  The final add of the array's products, a ripple carry from the generic ABC pass, limits the slack
  at every stage, and its slack moved by 0.3 ns between a9 and a10 with the outline alone.
- The slack without wires of a path can move by about 1 ns with the mapping of its module alone.
  The gain update from ``u_scalar/mix_shift`` to ``u_array/a_q`` (-0.11 ns placed in a1) reached
  the scalar block's output at 4.18 ns on main and between 4.78 and 5.47 ns on this branch, where
  that logic did not change. On 1e1be0b ``u_array/a_q`` ends at +1.47 ns without wires against
  +2.11 ns on main.
- The gates of this branch are estimated at about 19 mW, which would bring the partition to about
  66 mW, below the 72 mW goal. a10's tree holds 1,776 ``buf_16`` against 1,392 in b26, which
  works against that estimate, and a sign-off power run is needed to settle it.

Not run and not checked
-----------------------

- 1e1be0b was placed only with the settings of a8 and a9. The committed settings, each setting
  alone and every other commit were not placed, and the three-multiplier form is expected to miss
  the -0.36 ns goal in either place of its pre-adds.
- a8 and a9 stop at detailed placement. a10 (a9's netlist in the smaller outline) stops after
  global routing. No detailed routing, ECO, power analysis or sign-off was run on any of them, and
  the timing after the tree and global routing was read at the slow corner only.
- The unit bench was not run again for a10. Nothing in ``rtl/`` changed after 1e1be0b, and a10's
  synthesized netlist is the same file as a9's, which passed the bench.
- Only the locked vectors ran on the netlists, at zero delay. Nothing checked the netlists for
  equivalence with the RTL, and the placed netlists, with their buffers, ties and scan chains,
  were not simulated.
- No clock tree was built for the new gates, so their enable timing and the tree power under them
  are estimates. The power figures are not sign-off figures.
- The differential check was not run on the shared normalization, whose outputs differ from the
  previous version in cycles where nothing reads them, nor on the Farrow narrowing (random operands
  wider than the scalar block ever sends), the delay lines (changed ports) or the banks (SRAM
  model). The bench alone checks those.
- The first variant runs read the branch's RTL while it was being changed. They were discarded and
  run again from exported commits (a4, a5).
- Other values of K were simulated (K = 3 and 5) but not synthesized.
