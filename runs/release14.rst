Release 1.4: the partition's area and power, and the top's margin (runs s1, u1 to u3, b29, b30, t30)
===========================================================================================

Release 1.3 (b28, t28) signed off with 75,857 logic cells and 85.11 mW in each partition and the
top placed at -0.95 ns. This pass brings in the RTL of branches ``area-power`` (1e1be0b: narrower
products, one step normalization, delay lines of TAPS - 1 entries, the SRAM's read enable low while
deselected and 32 more clock gates; Area and power of the partition, first measurements) and
``basis-timing`` (4552031: the cube stage's carry formed a stage earlier and a carry-select add;
The top's cube stage at placement), and changes the synthesis of both levels. Runs s1 and u1 to u3
were trials in a working tree. b29 was a clean-checkout ``make signoff`` that stopped in the
partition's global route (below), and b30 and t30 are the clean-checkout ``make signoff`` of the
release commit.

Synthesis of the partition (run s1)
-----------------------------------

Run a10 synthesized the partition with the modules above 3,500 NAND2 equivalents kept and yosys's
generic ABC pass left in (56,497 logic cells) and reached -0.433 ns on 1,103 endpoints after global
routing, limited by the final adds of the array's products, which that pass leaves as ripple
carries. The generic pass is the cause named in Placed timing of the partition (section The
adders), so s1 leaves it out again (``-noabc``) and keeps the modules. The flow adds its
Kogge-Stone carry map only when ``SYNTH_OPERATIONS_ARGS`` is empty, and setting it keeps yosys's
own Brent-Kung map, which has about half the prefix cells of Kogge-Stone and
log-depth carries.

Synthesis of 1e1be0b in the flow at 4 threads, modules above 3,500 kept (unit split by
``scripts/area/unit_cells.py``):

.. code-block:: text

   generic ABC pass, Kogge-Stone (a9)        56,497 logic cells   742,816 um2
   generic ABC pass, Brent-Kung              54,332               729,105
   -noabc, Kogge-Stone (a5)                  64,391
   -noabc, Brent-Kung (s1)                   58,983               767,662

``flow/pimc_branch/config.mk`` sets ``SYNTH_ARGS`` empty and ``SYNTH_OPERATIONS_ARGS = -noabc``.
``BRANCH_CELL_AREA`` is s1's logic area scaled by what a9's floorplan added to its synthesis
(853,702 um2 from 742,816 um2), rounded up to 885,000 um2. The outline is then 1769.28 x 1179.36
um (2,086,618 um2, 308 rows) and the floorplan holds 879,030 um2 of cells and 197,954 um2 of SRAMs,
52.7% of the core.

s1 ran ``make branch-place`` and ``make branch-cts`` at 8 threads in a working tree of the merged
branches (its placement repeated byte for byte when the stage ran again after a change to the
configuration that does not reach it), then the route step up to the end of global routing:

.. code-block:: text

   stage                      WNS (ns)   TNS (ns)   logic    buffers   ties   hold cells
   placement                   -0.03      -0.06     58,946    8,081    4,535        0
   clock tree                  +0.00       0.00     59,310   10,853    4,535    1,141
   global route, before repair -0.468   (1,014 endpoints)
   global route, repaired      -0.137   (103 endpoints in the repair's count)

The placed slack is the flow's ``3_detailed_place.rpt`` (a1, main's flow: -0.11 ns, TNS -0.56 ns),
the tree's the tree step's log (hold +0.08 ns) and the global route's the repair's own table.
Main's partition was at -0.14 ns at global route (b26, b28). The clock tree holds 1,780 ``buf_16``,
1,392 ``buf_4`` of useful skew and 274 ``buf_8``, against 1,392 ``buf_16`` in b26, because each of
the 50 clock gates gets a subtree of its own (as in a10).

The repair after global routing strung 11 rebuffer cells in chains of four or more. A hook after
the step (``flow/pimc_branch/global_route_post.tcl``) bypasses them and repairs the same share of
endpoints again by sizing and pin swaps. In s1 the hook estimated the parasitics inside the
incremental route and the repair then stopped with ``EST-0104`` (inconsistent parasitics state).
The hook was changed to estimate them only after the incremental route is closed, and b29, the
first clean-checkout run, stopped on the same error at the same place, after a global route with
the same figures (-0.137 ns). The hook was then taken out again (375a3e8): the step's own repair
reaches what main's did, and the ECO bypasses rebuffer chains in its own passes. What leaves the
parasitics inconsistent was not found. s1 was not routed.

The top's synthesis (runs u1 to u3)
-----------------------------------

The top was placed against views of s1's placed partition (ideal clocks at the partition's pins),
with its outline derived from s1's (4883.76 x 2441.88 um). u1 is the top of main with the merged
cube stage; u2 the same with ``SYNTH_ARGS = -noabc`` in ``flow/pimc/config.mk``. Slack is the slow
corner with placement parasitics, read from the placed database and its SDC.

.. code-block:: text

   u1  -0.754 ns, TNS -5.48 ns   worst: u_basis.power[5] -> u_basis.cube_q_low[7]
   u2  +0.360 ns, TNS 0          worst: u_basis.cube_i[11] -> u_basis.mix_ic_low[21]

In u1 the 17 failing endpoints were all the multiplier stage ahead of the cube sum (``power`` to
``cube_*_low``, ``cube_*_carry`` and ``cube_q_high``), whose carry the cube stage's carry-select form
moved into it, and one mixer bit. The generic ABC pass maps the top's adders as ripple carries just
as it did the partition's. Without it the same stages end at +0.63 ns or more and the mixer binds
at +0.36 ns. Against b28's views, 4552031 had placed at -0.43 ns with the generic pass.

u3 is u2 placed again against views of s1's clock tree (the partition's insertion delay at its
pins), at 4 threads, and taken through the tree and global routing. The tree step's own repair
prints no slack, and its flow report reads the SDC before the tree is built, so no figure is given
for it. The figures after global routing are the repair's own table and the hook's report at the
slow corner:

.. code-block:: text

   stage                          setup (ns)          hold (ns)
   placement                      +0.276               
   global route, before repair    -0.426 (22 endpoints)
   global route, repaired         +0.001
   after the step's hook          +0.01               -0.09

The ADC's control window at the tree (``scripts/adc_clock_skew.tcl`` on u3's tree database,
placement parasitics): ``ctrl`` setup +0.263 ns at slow and hold +0.212 ns at fast, ``dout`` setup
+1.610 ns and hold +1.181 ns, skew 0.056 ns. u3 was stopped in detailed routing.

Clean-checkout runs before the release (b29, b30 and t30)
---------------------------------------------------------

Each run is ``make -j2 signoff`` at the default of 12 threads in a fresh clone with an empty build
folder.

- b29 (46df45a, 12:41 UTC): the partition's global route gave s1's figures and stopped in the hook
  with ``EST-0104`` (section Synthesis of the partition). 375a3e8 takes the hook out.
- b30 and t30 (375a3e8, 13:08 to 15:55 UTC): both levels routed, through their ECO stages and
  sign-off. The partition's ECO was judged clean after two passes (-0.586 ns on 149 endpoints after
  the first, +0.033 ns after the second). The top's ECO was judged clean after its second pass
  (+0.137 ns), but the partition budget check at the end of every pass missed one line, and all six
  passes ran. Sign-off failed at both levels:

  .. code-block:: text

     pimc_branch  electrical: fanout, clkbuf_0_u_scalar/correlation_clock/X 16 (at most 8), every
                  mode and corner; record: the figures that this pass moves
     pimc         levels: the partition's report says FAIL; record

  Every other group passed at both levels, and of the project's scripts only the budget check
  failed (1 of 96 lines). The partition signed off at +0.037 ns setup and +0.050 ns
  hold, 58,983 logic cells, 62.52 mW at the workload and die 1769.28 x 1179.36 um; the top at
  +0.142 ns and +0.051 ns with 40,254 logic cells in synthesis and 314.61 mW.

The two misses and their fixes:

- Budget. ``u_branch0/scan_in[1]`` missed its outside share by 0.226 ns after the top's first ECO pass
  and by 0.085 to 0.096 ns after the later ones. Chain 1's scan input port drives the pin through a
  ``buf_1`` input buffer at the die's north edge (0.868 ns at slow). The top times that path against
  the partition view's setup check, five periods later under the flow SDC's multicycle, so no repair
  step saw it, and the ECO's budget step held the partitions' outputs only. f27bbeb moves the setup
  check of every partition input that comes within 0.15 ns of the end of its share to that end, at
  the slow corner, with ``scan_en`` and ``test_mode`` held at 0 as the functional mode holds them
  (96 pins constant, left out as the budget check leaves them). On t30's routed top, before its
  ECO, it moved four checks (``scan_in[1]`` rise and fall, ``scan_in[2]`` and ``scan_in[3]`` rise);
  one ECO pass at 4 threads resized two cells, and the budget check on the result passed in 24 of
  24 lines, ``scan_in[1]`` at +0.254 ns.
- Fanout. The tree builder left the root buffer of the gated correlation clock driving 16 leaf
  buffers. The top has split such nets after its tree since run t12. cbfb1e2 moves that step to
  ``flow/scripts/clock_fanout.tcl`` and runs it after the partition's tree too. The partition's tree
  step of b30 run again with it on b30's placement split that net into two groups and ended as b30's
  did (setup 0.00 ns, hold +0.08 ns).

A run of f27bbeb was stopped in synthesis when b30's fanout failure was read.

The release run (b31, t31)
--------------------------

``make -j2 signoff`` of cbfb1e2 at 12 threads in a fresh clone with an empty build folder, from
15:18 to 17:34 UTC, beside the trials above for its first hour. The partition's placement is b30's
byte for byte, its tree gains the fanout split, and from there on every figure moves a little.

.. code-block:: text

   stage                           b31 (partition)           t31 (top)
   placed (flow report)            -0.03 ns, TNS -0.06 ns    +0.21 ns, TNS 0
   global route (flow)             -0.113 ns
   routed, the ECO's own timing    -0.21 ns                  -0.14 ns
   ECO pass 1 (judge)              -0.564 ns, 160 ends       -0.377 ns, 2 ends; budgets 24 of 24
   ECO pass 2 (judge)              +0.030 ns, clean          +0.129 ns, clean; budgets 24 of 24
   sign-off setup (slow)           +0.033 ns                 +0.135 ns
   sign-off hold (fast)            +0.047 ns                 +0.039 ns

The top's first ECO pass moved the setup checks of ``u_branch0/scan_in[2]`` and ``scan_in[3]``
(rise) to the end of their share and held 552 output arrivals.

Both sign-off runs of ``make signoff`` failed only on the record, since this release moves the
recorded figures (cells, areas, wire length and power), and the top's levels check failed with it
because it reads the partition's report. ``signoff run --record`` on the same databases renewed
``runs/signoff.csv`` (partition 16 figures, top 16) with ``SIGNOFF PASS``, and ``signoff run
--release`` then gave ``SIGNOFF PASS`` at both levels (30 and 31 checks).

.. code-block:: text

   figure                          b28 (1.3)      b31 (1.4)     t28 (1.3)     t31 (1.4)
   logic cells                     75,857         58,983        34,706        40,254
   cells in synthesis              80,960         63,430        42,064        80,894
   die (um2)                       2,348,215      2,086,618     13,369,827    11,925,556
   power at the workload (mW)      85.11          62.55         404.22        315.22
   clock network (mW)              33.81          22.98                       19.08

The top's synthesis without the generic ABC pass holds 5,548 more logic cells (40,254 against
34,706) and 40,638 buffers, which the floorplan removes. Its planned 32,000 cells allow 48,000.

The project's scripts on the same databases (``make signoff``'s own checks) all passed:

.. code-block:: text

   floorplan checks          both pass; partition 52.7% at floorplan, top channels 37.80 um
   ADC clock skew            0.039 ns slow, 0.016 ns fast
   ADC interface at 65%      ctrl setup +0.129 ns (slow), hold +0.067 ns (fast); dout +1.624, +1.182 ns
   AVDD drop                 0.121% at each pin
   drop along the straps     0.719% VDD, 0.701% VSS
   scan shift                4 chains of 1,358 flops (partition), 5 chains at the top
   flat timing               func setup +0.029 ns (slow), hold +0.042 ns (fast); shift passes
   start states              RTL and routed netlist equal to the model from 5 starts
   partition budgets         96 of 96 lines; least setup +0.176 ns (u_branch0/scan_in[1], slow),
                             least hold +0.130 ns (u_branch1/cfg_param[4], fast)

The ADC control window is met before the ECO as well, though thinly: on t31's routed database with
its own extraction ``ctrl`` has +0.025 ns of setup at slow and +0.006 ns of hold at fast.

``make handoff-run RUN_NAME='b31, t31'`` on the same build, from the record commit b1d466d (its
``MANIFEST`` names that commit, clean), wrote every view and read it back in 30 of 30 steps. The
stand-alone SDC match the sign-off's own reading to 0.0 ps and the models match the netlists to
14.0 ps at most (top, slow), where 20 ps is allowed. ``make handoff-tests`` rejected all 14 bad
views. An earlier ``make handoff-run`` on the same build, before the record was committed, gave
the same 30 steps with a ``MANIFEST`` marked dirty.

``make own-check-tests`` on the same build missed one case. The scan shift, budget and start-state
tests rejected all their bad inputs, and so did the flat timing test but for one expectation: with
three nets dropped from the partition's SPEF, the check fails as it must ("FAIL unannotated"), but
it counts 34 drivers, the 12 expected (three nets in four copies) and 22 that it lists as partly
annotated, where the test expects exactly 12. The make target stops at that test, so the budget,
start-state and strap-drop tests were run after it by hand with the target's own command lines.
All of them passed (the strap-drop test rejects a removed and a doubled feed). The partly
annotated drivers were not explained, and the test stays as it is, a listed miss.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

At the release bars, counted on the design's own bench alone: partition lines 99.5% and branches
95.5%, top 99.7% and 97.2% (90% each); mutants 90.0% of 30 and 85.0% of 20 in control in the
partition, 86.7% and 95.0% at the top (85% and 70%). The survivors, as sign-off lists them:

.. code-block:: text

   b31  16 (all)      rtl/pimc_branch_array.sv:65: u_array.product_q[68] inverted in
                      'value < -40'sd32768', in the logic of u_array.g_tail[1].replica_reg_q
   b31  18 (all)      rtl/pimc_branch_source.sv:220: bit 31 of 'current + ~32'(current[31:4]) +
                      32'(sample[31:4]) + 32'(sample[3:0] >= current[3:0])' stuck at 0 in
                      'end else if (load_now) begin', in the logic of g_source[1].u_source.power_z
   b31  104 (control) rtl/pimc_branch_ctrl.sv:36: u_ctrl.strobe stuck at 0 in '!strobe', in the
                      logic of g_window[0].u_window.frame_edge
   t31  5 (all)       rtl/pimc_branch_array.sv:65: u_branch1.u_array.product_i[70] stuck at 0 in
                      'value > 40'sd32767', in the logic of u_branch1.u_array.g_tail[1].replica_reg_i
   t31  23 (all)      rtl/pimc_branch_array.sv:65: bit 9 of a constant inverted in
                      'value > 40'sd32767', in the logic of u_branch2.u_array.g_tail[1].replica_reg_i
   t31  29 (all)      rtl/pimc_branch_farrow.sv:197: bit 0 of a constant inverted in
                      '(next >>> 1) < -23'sd32768', in the logic of u_branch3.u_farrow.result
   t31  100 (control) rtl/pimc_branch_bank.sv:57: u_branch2.g_bank[0].u_bank.buffer_full stuck at 0
                      in 'buffer_full <= 1'b0;', in the logic of u_branch2.g_bank[0].u_bank.buffer_full

Three of the seven sit in the saturation of the array's tail results at
``rtl/pimc_branch_array.sv:65``, whose saturating branch the coverage of both levels lists as never
taken, and one in the Farrow generator's result limit. The bench and its cases are locked in this
release, so no test was added, and the survivors stay listed here and in the README.
