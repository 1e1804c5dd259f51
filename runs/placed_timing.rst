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
