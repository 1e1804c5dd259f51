Release 1.5: spare cells at both levels, and the findings of release 1.4 (runs b32, t32, b33, t33)
====================================================================================================

Release 1.4 (b31, t31) held no spare cell, so no change after the base layers could be made in
metal alone. This pass designs spare clusters into both floorplans, answers the findings of the
review of release 1.4 (surviving mutants, the flat timing test's miss, the ECO's budget step at the
fast corner and the README's length), and makes release 1.5. Run b32/t32 was a trial from a clone
of f00e5d2 (the partition's placement taken from a working tree at 8 threads, every later stage at
10 threads). Run b33/t33 is the clean-checkout ``make -j2 signoff`` of the release, at 10 threads.

Spare clusters
--------------

A cluster holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a buffer
and a resettable scan flop, all of drive 1, and four ``sg13g2_tielo`` cells that tie every input
low, at most eight to a tie. It is 190.5 um2 and 16 cells. ``flow/scripts/spares.tcl`` places the
clusters after global placement on the even points of a grid with steps of at most 140 um, which
puts every point of the area within 140 um (Manhattan) of a node. A node inside a keep-out moves to
the nearest free point of its own diamond, and a cell still farther than 140 um from every node
after that gets a gap cluster. The flow's detailed placement then legalizes the clusters with the
rest, before the clock tree. The keep-outs are the SRAM halos and the partition's pin band, each
widened by 12 um so that a cluster of about 25 x 8 um legalizes outside them, and the ADC register
strip at the top.

The partition's outline counts its 64 grid clusters (12,193 um2) with the cells at the floorplan:
1780.32 x 1186.92 um (2,113,097 um2) against 1769.28 x 1179.36 um in release 1.4, 52.7% at the
floorplan. The top's outline follows the partition's and the ADC's. Both floorplan checks count
the clusters, check every cluster's cells, ties, supplies and ``dont_touch``, and measure the
largest Manhattan distance from a standard cell's centre to a cluster's centre, against 150 um.
``tests/floorplan/run.sh`` damages a copy of each placed database three ways and each is rejected:

.. code-block:: text

   PASS pimc_branch quadrant rejected: FAIL scan_in_buffer_3 is 777.2 um from the nearest spare cluster, limit 150 um
   PASS pimc_branch untied rejected: FAIL 1 of 66 spare clusters broken: {spare_r01c07: nand0 not dont_touch, nand0/A not tied in its cluster}
   PASS pimc_branch unpowered rejected: FAIL 1 of 66 spare clusters broken: {spare_r01c05: xor not dont_touch, xor/VDD off its supply}
   PASS pimc quadrant rejected: FAIL u_basis.g_path\[0\].u_decimator.last_store\[1\]\[117\]$_DFF_P__695 is 648.8 um from the nearest spare cluster, limit 150 um
   PASS pimc untied rejected: FAIL 1 of 73 spare clusters broken: {spare_r02c04: nand0 not dont_touch, nand0/A not tied in its cluster}
   PASS pimc unpowered rejected: FAIL 1 of 73 spare clusters broken: {spare_r06c02: xor not dont_touch, xor/VDD off its supply}

CI now places the top against the partition's placement views and runs its floorplan check and
these bad inputs at both levels.

The trial run b32/t32
---------------------

b32 placed at -0.29 ns (release 1.4: -0.03 ns), with the worst path from ``u_scalar/mix_shift[0]``
to ``u_array/a_q[0]``, which no spare cell lies on. The tree step ended clean, the global route at
-0.32 ns, and the ECO was clean in one pass (setup +0.032 ns, hold +0.039 ns). The partition's
sign-off failed five checks, all on the spares:

.. code-block:: text

   FAIL  structure    fail undriven: 66 undriven nets and pins not listed under [[allow]] what = "undriven": spare_g00_flop.CLK, ...
   FAIL  grid         fail pins: 1980 supply pins are on no net of their kind (global_connect ties cells that were added late)
   ERROR ir           error run: the current of spare_r01c07_aoi, spare_r01c07_oai, spare_r01c07_mux and 987 more cannot be counted
   FAIL  parasitics   fail slow_1p08V_125C: 1 of 77170 loaded nets have no or partial parasitics (unrouted or open?): spare_r03c07_tie0_lo
   FAIL  constrained  fail registers: 66 registers are clocked in no mode: spare_r08c04_flop/CLK, ...

- The flop's clock pin is of LEF use CLOCK, and the first insertion tied only pins of use SIGNAL.
  Every non-supply input is now taken.
- ``global_connect`` skips ``dont_touch`` cells (ODB-0383), and the first insertion set
  ``dont_touch`` before it. It is now set after.
- A register whose clock is tied is clocked in no mode, and sign-off has no waiver for that. The
  spare flops' ``CLK`` is now on the root net of ``clk``, and the tree reaches them as other
  registers. Their ``RESET_B`` stays tied low, so ``Q`` stays 0.
- ``spare_r03c07_tie0_lo`` is whole in the layout (LVS passed), but its first path starts at a
  five-way branch point inside the tree, and every extraction, the flow's and sign-off's, reads the
  path to ``inv1/A`` as a separate piece. Routed again, it came out the same. Written again with
  its paths in reverse order, it extracts whole, and its DEF statements are unchanged. The ECO now
  does that for every net with a partly annotated driver, and its judge counts such drivers as not
  clean.

The floorplan checks passed b32's placement, since they looked at signal pins of use SIGNAL only.
They now check every pin of every spare cell, supplies included, and fail b32.

t32 placed at +0.27 ns, and its floorplan check passed (73 clusters, farthest cell 145.2 um). Its
ECO stopped in the budget step:

.. code-block:: text

   Error: eco.tcl, 57 eco_budget_inputs: u_branch0/rst_n rise is required at 7.480086999999999 ns and
   arrives at 10.681769 ns, not at its budget's 7.48008680952381 ns and its held arrival 7.713773 ns

Before the ECO the reset's outside share was over its budget at three copies (``u_branch1/rst_n``
-1.040 ns, t31: +0.874 ns). The top's reset tree had eight buffer stages from the synchronizer to
``u_branch1/rst_n``, four of them ``buf_1`` with slews up to 1.06 ns, against five in t31. The budget
step measures each input's room with the mode's ports held, and then read the arrival back free,
where the ``rst_n`` port's test-mode path under its own ``set_max_delay`` arrives later. The step
now holds the ports while it sets and reads back the checks, as while it measures, and leaves a
reset input's falling edge, which has no check in the view. On t32's final database it then moves
the checks of three ``rst_n`` pins to the end of their share, and the ECO's setup repair is left
the 1.04 ns.

The candidate run b33/t33
-------------------------

b33/t33 started as a clean-checkout ``make -j2 signoff`` of a82485a at 10 threads (20:50 UTC). Its
partition ECO stopped in the first pass on the first version of the wire rewrite, which could not
carry the patch rectangles of ``spare_g00_tie1_lo``. The ECO was taken up again with c8e39a2 and
then ccdb2a0 pulled into the same checkout (passes 1 to 3 with c8e39a2, which routes such a wire
again, and 4 to 6 with ccdb2a0), so b33 is no clean-checkout run of one commit. Its top was taken
to routing and extraction, and not through its ECO.

b33 placed at -0.29 ns as b32. The ECO's judge, at a margin of 0.01 ns:

.. code-block:: text

   pass  slow/func setup   fast hold   partly annotated   note
   1     -0.649 (11)       +0.049      1                  spare_r03c07_tie0_lo written again
   2     -0.054 (3)        +0.051      1                  spare_g00_tie1_lo routed again, as before
   3     +0.0085           +0.051      1
   4     +0.0086           +0.051      0                  spare_g00_tie1_lo written again
   5     +0.0085           +0.051      0
   6     +0.054            +0.051      0                  setup margin 0.05 in the repair

Sign-off of b33's eco variant passed every check but the record, which the release moves (29
passed):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  mutants      2 of 2 items passed
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: control: 100.0% by the design's own bench alone, which is what binds at a release
   FAIL  record       17 of 18 items passed
         fail power_mw: 64.402, recorded as 62.545 (within 1.25)
   figures: ... die_area_um2=2.1131e+06 ... power_mw=64.402 ... setup_slack_ns=0.055919 hold_slack_ns=0.051815

.. list-table::
   :header-rows: 1

   * - Item
     - b31 (release 1.4)
     - b32
     - b33
   * - die
     - 1769.28 x 1179.36 um
     - 1780.32 x 1186.92 um
     - 1780.32 x 1186.92 um
   * - logic cells (sign-off)
     - 58,983
     - 58,983
     - 58,983
   * - placed slack
     - -0.03 ns
     - -0.29 ns
     - -0.29 ns
   * - ECO passes
     - 2
     - 1
     - 6
   * - setup, hold after the ECO
     - +0.033, +0.047 ns
     - +0.032, +0.039 ns (judge)
     - +0.056, +0.052 ns
   * - power at the workload, clock network
     - 62.55 mW, 22.98 mW
     - 62.81 mW
     - 64.40 mW, 23.77 mW

The partition's power is 0.40 mW over the 64 mW target of this release. b32 differs from b33 mainly
in the spare flops' clocks, which were tied in b32, so their 66 branches of the tree account for
most of the 1.6 mW. Clocking them through one of the design's clock gates, which is held off most
of the time, would bring that back, and is not tried here.

The partition's ECO needs six passes where the target is two. Its first pass starts from -0.65 ns
(b31: -0.56 ns), and passes 3 to 5 end between +0.0085 and +0.0086 ns, under the judge's margin of
0.01 ns, until the sixth pass repairs with a margin of 0.05 ns. An earlier margin in the pass
schedule would cut the passes. It is not changed in this release's run.

Findings of release 1.4
-----------------------

- Mutants: the record Mutant survivors of release 1.4 gives each of the eleven survivors of the
  release draws (seven listed in release 1.4 and four more) with the test that now catches it, or
  the proof that it is equivalent. b33's sign-off counts 93.3% and 100% in control on the main runs
  alone. The two partition survivors (16 and 18) are among the four proved equivalent.
- ``make own-check-tests``: the record of the flat timing test's dropped-nets case gives the cause
  (the base netlists without antenna diodes against SPEFs that route through them) and the fix.
  Its flat timing line passes in full on b31/t31. The other lines were not run again on b33/t33.
- The ECO's budget step at the fast corner: the record of the ECO's partition budgets gives the
  step and its trials on t31. It did not run in b33/t33, whose top ECO was not run.
- The README is cut to about 7,600 characters, and the history is in the release notes.

Not run
-------

- The top's ECO and sign-off on the candidate, the scan shift, start-state, budget and flat timing
  checks, and the hand-off on b33/t33.

CI
--

``.ci/run`` in a fresh clone of f5e2ccc with an empty home passed 12 of 12 checks in 1,590 s
(26.5 minutes), beside the release run at 8 threads. The top's function check took 1,086 s of it,
with the longer ``banks`` case, and the top's placement and floorplan check 396 s.
