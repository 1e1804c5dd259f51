Placed timing of the partition: synthesis and repair at placement (runs p2 to p5, n1, n2)
========================================================================================

The partition's slack at placement was -0.93 ns on 858 endpoints (run b5), against the goal of
about -0.36 ns (5% of the period). This pass read its failing paths, tried two flow settings on b5's
netlist, found the cause of the slow adders in synthesis, and closed the placed slack without a
change to the RTL (still that of commit e8fff12). Timing is at the slow corner with scan flops,
0.22 ns uncertainty, 5% OCV, ideal clocks and placement parasitics, read from the flow's
``3_detailed_place.rpt`` or from the placed database with ``3_place.sdc`` in OpenROAD (the same
worst slack as the flow's report). Each experiment ran in a build folder of its own, on 3 or 4
threads.

Failing paths of run b5
-----------------------

The 858 failing endpoints, grouped by start and end register (worst slack, count, total in ns):

.. code-block:: text

   -0.934   43   -25.13  g_window[*].u_window/offset_select[*] -> u_farrow/held[*][*]
   -0.924   59   -35.53  g_window[*].u_window/offset_select[*] -> u_farrow/horner[*][*]
   -0.878   34   -24.17  u_array/g_tap[*].u_mul_iq/sum[*]      -> g_source[*].u_source/gained_q[*]
   -0.833   34   -24.00  u_array/g_tap[*].u_mul_iq/sum[*]      -> u_array/gained_head_q[*]
   -0.675   36   -13.18  u_scalar/mix_shift[*]                 -> u_array/a_q[*]
   -0.579   26    -8.48  u_farrow/g_lane[*].u_mul/sum[*]       -> u_array/b_i[*]

Two causes stand out in the paths:

- The window's offset select drives 160 gates through twelve buffers (3.15 ns). The placer's
  timing-driven mode ran ``repair_design`` at an overflow of 0.63 and kept what it inserted
  (``GPL-0107``: +11.8% area), so the tree was built before the cells had their final places.
- The second stage of the filter array, the gain update behind ``mix_shift`` and the Farrow lanes
  each hold an adder that the netlist carries as a chain of about 30 two-input NAND gates (2.8 ns in
  the array's 40-bit adder alone).

Flow settings tried on b5's netlist
-----------------------------------

.. code-block:: text

   run  change                                              WNS      TNS       after legalization
   p2   placer keeps no resizer change (GPL_KEEP_OVERFLOW 0) -6.39   -6480.6   (flow's placement)
   p3   repair_timing -setup on b5's placed database         -0.60   -70.6     -1.74
   p4   the same from b5's resized database, margin 0.05,    -0.48             -0.65
        rebuffer chains taken out, a pass without buffering

- p2: without the placer's buffers, ``repair_design`` after placement buffered 1,304 nets with
  6,311 buffers (295 in 161 nets in b5), and the control nets with the widest fanout (the Farrow
  lanes' ``aux_active``, the slot counter, ``second_source``, ``rx_valid``) ended 4 to 6 ns late.
  The setting was dropped.
- p3: the worst path after legalization runs through 50 ``rebuffer`` cells of drive 1 in a row
  (``u_array/rebuffer38594`` to ``38655``) on a side path of ``gradient_q[0][38]``. Setup repair had
  stacked them on one spot; legalization spread them and added their wires (+1.1 ns).
- p4: taking such chains out (``flow/scripts/rebuffer_chains.tcl``, as in the clock-tree step) cost
  nothing, and legalization then lost 0.17 ns. The worst path is the array's adder chain.

The adders
----------

A module of the array's second stage alone (a carry-save row, the 40-bit adder, the shift and the
saturation) shows where the chain comes from. Mapped with the flow's ABC area script and timed
without wires at the slow corner:

.. code-block:: text

   yosys synth as the flow runs it, then the area script     3.37 ns
   the same with the flow's ABC speed script                 3.46 ns
   yosys synth -noabc, then the area script                  2.53 ns

Yosys's ``synth`` maps the logic to generic gates with its own ``abc -fast`` before the flow maps
it to the Liberty. That pass rebuilds the prefix adders that the flow's Kogge-Stone map gives as
chains, and the Liberty mapping keeps them. ``SYNTH_ARGS = -noabc`` leaves that pass out.

.. code-block:: text

   run  netlist and flow                               cells    area (um2)   placed WNS  TNS     failing
   b5   flow as before                                 74,967   1,113,114    -0.93       -290.1  858
   n1   synthesis with -noabc                          80,964   1,174,781    -0.88       -30.7   114
   p5   n1, setup repair after the placement's         -        -            -0.03       -0.16   -
        repair_design (one-corner session)
   n2   n1, the repair as the flow's hook              -        -            +0.02       0       0

Cells and area are those of ``synth_stat.txt`` (SRAMs included, ABC buffers not yet removed). In
n1 the array, the window selects and the gain update no longer fail; all 114 endpoints lie behind
the Farrow lanes' operand selects (``u_scalar/take_output`` into the lanes' multipliers, -0.88 ns),
whose cells are of drive 1 on wires across the partition. The setup repair of p4, run on n1's
resized database, met them (-0.80 to +0.05 ns before legalization, no rebuffer chain). n2 is that
repair as committed (``flow/scripts/place_repair.tcl``, sourced as ``POST_RESIZE_TCL``), inside the
flow's placement step with both corners loaded.

Changes
-------

- ``flow/pimc_branch/config.mk``: ``SYNTH_ARGS = -noabc``, and the planned cell area measured again
  at the end of the floorplan step (935,808 um2 in n1, set to 940,000 um2), so that the outline
  stays at 53% (die 1814.40 x 1209.60 um, from 1791.84 x 1194.48 um).
- ``flow/scripts/place_repair.tcl`` after the placement's ``repair_design``: setup repair with a
  margin of 0.05 ns, rebuffer chains of four or more taken out, a second pass without buffering.
- The top's synthesis is unchanged; its placed slack is within the goal (-0.18 ns, TNS -1.02 ns,
  run t13).

The RTL did not change, so the bench, coverage and mutant figures stand. The netlist did change,
which the gate-level checks of the full flow (scan shift, flat timing, sign-off) judge.

Clean-checkout runs
-------------------

``make -j2 signoff NUM_CORES=8`` ran in a fresh clone of commit 34b5fcd with an empty ``build/``
(runs b15 and t14), with the flow's own make calls held to one job
(``ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"``), so that the top's flow and the
partition's ECO passes ran side by side. It took 12,187 s (23:56 to 03:19 UTC) from the
partition's synthesis through every check, on a machine that also ran the last ``make signoff``
of the earlier flow (runs b14 and t13, commit 82371b7) and the experiments above. Stage times,
from the files' times:

.. code-block:: text

   partition  synthesis to placement (with the repair)     11 min
              clock tree with useful skew                   7 min
              routing, final report, GDS, views            42 min
   top        synthesis to GDS and SPEF, beside the         53 min   (to 01:49)
              partition's ECO
   partition  ECO, seven passes                            79 min   (12, 14, 14, 11, 10, 9, 9 min)
              GDS and views                                 3 min
   top        ECO, three passes, GDS, SPEF, views          20 min   (8, 5, 5 min)
   checks                                                  41 min   (partition sign-off 648 s, top
                                                                     772 s, flat timing 551 s)

Slack along the partition's flow, against run b12 (the earlier flow's clean checkout):

.. code-block:: text

                                        b15        b12
   placed (flow report)                 0.00       -0.93 (b5)
   clock tree, before useful skew       -0.82      -1.24
   after the tree step's repair         0.00       -0.03
   extracted, before the first ECO pass -0.20      (not kept)
   sign-off, setup / hold               +0.037 / +0.056   +0.034 / +0.046 (b13)

The sign-off command (``make signoff``'s own runs, then again with ``--record``):

- partition b15: ``SIGNOFF OPEN`` on size alone (75,857 logic cells against 54,000; 70,113 before),
  setup +0.037 ns, hold +0.056 ns; the record check failed before ``--record``, since the die
  (2.195 mm2 against 2.140), the cells and the power (85.1 mW against 93.4 mW) had moved.
- top t14: ``SIGNOFF OPEN`` on ``levels`` alone, setup +0.105 ns, hold +0.060 ns; its placed
  slack (flow report, on b15's routed views) was -0.35 ns, TNS -1.48 ns.

The project's own checks on that run: ADC clock skew 0.032 ns (slow) and 0.014 ns (fast), control
pins setup +0.113 ns and hold +0.119 ns, AVDD drop 0.121%, the top's floorplan, scan shift at both
levels and flat timing (setup +0.057 ns at slow, hold +0.057 ns at fast, both modes) passed. The
partition's floorplan check failed: utilization at floorplan 56.5% against 53% +- 3. Its outline
came from the planned cell area, which had been set from the area before the scan swap (935,808
um2 in n1); the floorplan database holds 1,015,365 um2 with scan flops. The earlier figure of
910,000 um2 had the same fault but stayed within the band (55.2% in run b14).

Commit 14be84c sets the planned area to 1,020,000 um2. A clean checkout of it was taken through
placement of both levels (``make top-place BRANCH_ABSTRACT_SOURCE=place NUM_CORES=4``):

.. code-block:: text

   run  level        outline                 placed WNS  TNS     floorplan check
   b16  partition    1876.80 x 1251.18 um    -0.02       -0.02   PASS (52.7%)
   t15  top          5171.04 x 2585.52 um    -0.22       -0.37   PASS (channels 37.80 um)

Both are within the goal of about -0.36 ns. The whole ``make signoff`` of that outline has not
been run, so the routed layouts of record keep 34b5fcd's outline.

Open items
----------

- The whole flow with the outline of 14be84c (routing, ECO and sign-off of b16 and t15).
- The partition's size, now 75,857 logic cells.
- The top's record check failed on the count of excepted endpoints in run t13 (2922 against
  2916 recorded at t12), with the same RTL and SDC. Between t12 and t13 the top was synthesized
  again, and the sign-off's audit of the slow corner differs only in the registers that it takes
  as nearest to the ports; which endpoints the count gained was not read.
