Release 1.5: spare cells at both levels, and the findings of release 1.4 (runs b32 to b36)
===========================================================================================

Release 1.4 (b31, t31) held no spare cell, so no change after the base layers could be made in
metal alone. This pass designs spare clusters into both floorplans, answers the findings of the
review of release 1.4 (surviving mutants, the flat timing test's miss, the ECO's budget step at the
fast corner and the README's length), and makes release 1.5. Run b32/t32 was a trial from a clone
of f00e5d2 (the partition's placement taken from a working tree at 8 threads, every later stage at
10 threads). Run b33/t33 was a candidate whose checkout took two ECO fixes during the run, and
b34/t34 the clean-checkout ``make -j2 signoff`` of ccdb2a0 at 8 threads. The spare flops then moved
behind a clock gate of their own and the partition's ECO took its setup margin in every pass, and
b36/t36, the clean-checkout ``make -j2 signoff`` of 775523e at 8 threads, is release 1.5.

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

The partition's power was 0.40 mW over the 64 mW target of this release. b32 differs from b33
mainly in the spare flops' clocks, which were tied in b32, and the 66 flops' own clock pins drew
0.38 mW in b33's power table.

The partition's ECO needed six passes where the target is two. Its first pass starts from -0.65 ns
(b31: -0.56 ns), and passes 3 to 5 end between +0.0085 and +0.0086 ns, under the judge's margin of
0.01 ns, because those passes size to a margin of 0 and see their own timing as met. Only the sixth
pass repairs with a margin of 0.05 ns.

The release run b34/t34 of ccdb2a0
----------------------------------

b34/t34 is a clean-checkout ``make -j2 signoff`` of ccdb2a0 at 8 threads (22:21 UTC). A stop ended
it in the partition's ECO, and the same command in the same checkout took it up again. The ECO
stage, which has no stamp of its own between passes, ran again from its first pass, and every
earlier stage was kept by its stamp. The partition repeated b33's six passes to the figure. The
top's ECO took four passes, each with one endpoint, ``u_adc/ctrl[6]``:

.. code-block:: text

   pass  slow/func setup   fast hold
   1     -0.408 (1)        +0.046
   2     -0.006 (1)        +0.046
   3     -0.162 (1)        +0.046
   4     +0.138            +0.046

In pass 3 the path runs from ``u_reg_file.adc_ctrl[6]`` through one ``dlygate4sd3_1``, which drives
0.159 pF with a slew of 1.01 ns and takes 1.53 ns at slow, against the ADC pin's setup of 4.70 ns.
The window step sizes that cell with estimated parasitics on the new wire, and each pass's routing
moves the figure by up to 0.4 ns. Sign-off of the eco variants:

.. code-block:: text

   pimc_branch  FAIL  record  fail power_mw: 64.402, recorded as 62.545 (within 1.25)
   pimc         FAIL  lvs     fail shorts: 1 shorts: _047555_ [_111332_/Y (2408.16, 2167.83)]
                              with _047558_ [_111335_/Y (2410.08, 2164.05)]
                FAIL  levels  fail pimc_branch: build/signoff/pimc_branch/report.json says FAIL
                FAIL  record  fail power_mw: 323.47, recorded as 315.23 (within 6.3)

The two shorted nets are inputs B and C of ``_111337_`` (``sg13g2_nor3_1``). Their wires have the
same segment count and bounding box in the base route and after every ECO pass, and ``signoff run
--only lvs`` on t34's base variant finds the same short, so the detailed route made it, not the
ECO. The router ended with 0 violations, and sign-off's routing and DRC checks pass. The two nets
land on B and C through ``Via1_YY`` cuts 0.41 um apart, and their Metal2 wires keep 0.21 um in the
DEF. In the base GDS, Metal1 to Metal3 with their vias hold the two nets as separate polygons in
a box of 16 x 17 um around the three cells. Which shape joins them was not found, and t36 passes
LVS. The floorplan, ADC clock,
AVDD, strap drop and scan shift checks of b34/t34 passed, and the run was stopped before flat
timing, start states and budgets, once b36/t36 had passed sign-off.

Spare flops behind a clock gate, and the ECO's setup margin
-----------------------------------------------------------

Commit 187c52b clocks a level's spare flops from the root of ``clk`` through one clock gate,
``spare_clock_gate`` (``sg13g2_slgcp_1``), whose ``GATE`` and ``SCE`` are tied low by a
``dont_touch`` tie of their own. The gate goes two rows above the grid node nearest the middle of
the grid, and the outline counts it with the clusters. Sign-off finds every register clocked in a
mode, and the spare flops' clock pins stay still in the workload. The floorplan checks audit the
gate (tied, clocked from ``clk`` through the tree) and that every spare flop hangs under it, and
``tests/floorplan/run.sh`` adds two bad inputs, both rejected on the global placement of b34 with
the gate added:

.. code-block:: text

   FAIL 1 of 66 spare clusters broken: {spare_g00: flop/CLK not under the spare clock gate}
   FAIL spare clock gate broken: spare_clock_tie or its net not dont_touch, gate/GATE not tied low by spare_clock_tie

The same commit gives every pass of the partition's ECO the setup margin of 0.05 ns, which the
sixth pass alone had. Run b35, the first clean checkout of 187c52b, stopped at the tree step,
because the tree builder moves the gate's clock pin onto the tree and the gate was ``dont_touch``
(ODB-0370). Commit 775523e leaves the gate free, as the flops are, and keeps its tie and tie net
``dont_touch``.

The timer holds ``spare_clock`` at the gate's constant, so the spare flops have no clock arrival
and no timing check. They have no data path either (``D``, ``SI`` and ``SE`` tied low, ``Q`` open,
``RESET_B`` tied low), so no check is lost. The start-state check and the integration script counted
them with the other flops, and both stopped on them in b36/t36 (66 of 5,498 flops without a start
state, since Verilator drops flops that drive nothing, and clock arrivals that are not numbers).
Commit 41df31d counts them apart in both.

The release run b36/t36 of 775523e
----------------------------------

b36/t36 is a clean-checkout ``make -j2 signoff`` of 775523e at 8 threads, started at 00:58 UTC
beside b34/t34 and ended at 03:33 UTC. The partition placed at -0.21 ns (b34: -0.29 ns), the
global route ended at -0.342 ns without overflow, and the ECO was clean in two passes. The top's ECO
was clean in its first pass.

.. code-block:: text

   level  pass  slow/func setup   fast hold   partly annotated
   b36    1     -0.581 (21)       +0.045      1 before the pass (spare_r03c13_tie0_lo, written again)
   b36    2     +0.054            +0.049      0
   t36    1     +0.056            +0.064      0

Both sign-offs passed (30 and 31 checks), their record checks too, within the tolerances of release
1.4's figures:

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: ... die_area_um2=2.1131e+06 ... power_mw=62.667 period_ns=7.2338 setup_slack_ns=0.06138 hold_slack_ns=0.048824
   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... die_area_um2=1.2074e+07 ... power_mw=315.79 period_ns=7.2338 setup_slack_ns=0.064265 hold_slack_ns=0.062993
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks in the same run passed 11 of 12: both sign-offs, both floorplans (partition
66 clusters, farthest cell 149.0 um; top 72 clusters, 143.8 um), the ADC clock, AVDD, strap drop,
both scan shifts, flat timing and the budgets (96 lines). The start-state check failed on the spare
flops as above, and with 41df31d it passes b36's netlist from five start states (digest 19fb962d).
The floorplan checks on the final databases, whose clusters the pictures
``runs/img/pimc_branch_spares.png`` and ``runs/img/pimc_spares.png`` mark (``make spare-images``):

.. code-block:: text

   pimc_branch  PASS utilization at floorplan 52.7% with 64 spare clusters (12231 um2), target 53%
                PASS spare clock gate tied off and clocked from clk
                PASS 66 spare clusters, each whole, tied and dont_touch
                PASS 64 grid and 2 gap spare clusters, planned 64 and at most 7
                PASS each of 77188 standard cells within 149.0 um of a spare cluster (limit 150, farthest g_bank\[3\].u_bank.u_sram/u_macro_1386)
                PASS every flop (5432) is a scan flop, and 66 spare flops lie outside the chains
   pimc         ok   spare clock gate tied off and clocked from clk
                ok   72 spare clusters, each whole, tied and dont_touch
                ok   68 grid and 4 gap spare clusters, planned 68 and at most 7
                ok   each of 51074 standard cells within 143.8 um of a spare cluster (limit 150, farthest input4794)
                ok   every top flop (5341) is a scan flop, and 72 spare flops lie outside the chains

.. list-table::
   :header-rows: 1

   * - Item
     - b31 (release 1.4)
     - b34
     - b36 (release 1.5)
   * - spare flops' clock
     - 
     - root of ``clk``
     - ``spare_clock_gate``, enable tied low
   * - placed slack
     - -0.03 ns
     - -0.29 ns
     - -0.21 ns
   * - ECO passes, partition and top
     - 2 and 2
     - 6 and 4
     - 2 and 1
   * - partition setup, hold (sign-off)
     - +0.033, +0.047 ns
     - +0.056, +0.052 ns
     - +0.061, +0.049 ns
   * - top setup, hold (sign-off)
     - +0.135, +0.039 ns
     - +0.144, +0.043 ns
     - +0.064, +0.063 ns
   * - partition power, clock network
     - 62.55 mW, 22.98 mW
     - 64.40 mW, 23.77 mW
     - 62.67 mW, 22.45 mW
   * - top power
     - 315.22 mW
     - 323.47 mW
     - 315.79 mW

Against b34 the partition's clock network draws 1.33 mW less and its total 1.74 mW less, so it
meets the 64 mW target. The top's setup slack is half of t31's. Its worst path is
``u_adc/ctrl[6]`` at +0.064 ns, the same ADC control window that took four passes in t34.


Findings of release 1.4
-----------------------

- Mutants: the record Mutant survivors of release 1.4 gives each of the eleven survivors of the
  release draws (seven listed in release 1.4 and four more) with the test that now catches it, or
  the proof that it is equivalent. b36's and t36's sign-offs count 93.3% and 100% in control on
  the main runs alone at both levels. Their survivors (partition 16 and 18, top 5 and 29) are the
  four proved equivalent.
- ``make own-check-tests``: the record of the flat timing test's dropped-nets case gives the cause
  (the base netlists without antenna diodes against SPEFs that route through them) and the fix.
  On b36/t36 the target passes in full: 29 expectations in six scripts (scan shift, flat timing with its
  dropped-nets case, budgets, start states, strap drop and the floorplans' spare rules), none missed.
- The ECO's budget step at the fast corner: the record of the ECO's partition budgets gives the
  step and its trials on t31. It ran in t34 and t36, and t36's budget check passes in all 96 lines.
- The README is cut to about 7,600 characters, and the history is in the release notes.

Release
-------

The record was renewed from b36 and t36 by ``signoff run --record`` on their eco variants and
committed as efb9c30, the release commit. On the same databases, from a checkout of efb9c30:

.. code-block:: text

   signoff run signoff/pimc_branch.toml -D variant=eco --release
     SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/pimc.toml -D variant=eco -D branch_variant=eco ... --release
     SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults
   make handoff-run RUN_NAME='b36, t36'
     PASS read-back: 30 steps
   make handoff-tests
     14 rejected, 0 not

Weaknesses
----------

- The top's setup margin is +0.064 ns at ``u_adc/ctrl[6]``, half of t31's, and the same ADC control
  window swung by up to 0.4 ns between t34's ECO passes.
- t34's LVS short between ``_047555_`` and ``_047558_``, which its base route already held, is not
  explained. Sign-off's LVS is the only check that saw it.
- The spare flops have no clock arrival and no timing check (section Spare flops behind a clock
  gate). A spare flop put to use is timed once its clock is on the main tree.
- The start-state check and the integration script tell the spare flops by their instance names
  (``spare_*``), so a register of the design named so would be left out of their counts, seen only
  in the count that each prints.
- The partition's farthest standard cell lies 149.0 um from a cluster (b36), against the rule's
  150 um.

CI
--

``.ci/run`` in a fresh clone of efb9c30 with an empty home passed 12 of 12 checks in 1,465 s
(24.4 minutes), beside the release sign-off runs and the project's own checks. The floorplan bad
inputs now hold ten damaged copies and took 66 s.
