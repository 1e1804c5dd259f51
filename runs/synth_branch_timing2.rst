Placed timing of the branch partition
=====================================

The first placement of ``pimc_branch`` at K = 2 (run b2) reported a worst setup slack of -1.17 ns.
We cut the long paths in the RTL and judged each version by the flow's own placement step, run in
a build folder of our own with ``NUM_CORES=6`` (``do-yosys-canonicalize do-yosys do-1_synth
do-floorplan do-place``). Timing is at the slow corner with scan flops, 0.22 ns uncertainty, 5 %
OCV and placement parasitics, before any timing repair. The flow figure is ``report_worst_slack``
of ``3_detailed_place.rpt``. For the split by endpoint we read ``3_place.odb`` with ``3_place.sdc``
into OpenROAD, which reproduces the flow's -1.17 ns and -1441.35 ns on the b2 netlist.

Causes
------

The failing endpoints of the b2 netlist fall into two groups of about equal weight:

.. code-block:: text

   endpoint pin        failing   worst    TNS
   D  (function)           831   -0.98   -346.97
   SCE (scan enable)      1812   -1.17  -1089.60
   RESET_B                  71   -0.14     -4.75

The flow's worst slack is a scan-enable path. ``scan_en`` arrives 4.34 ns into the cycle (the 60 %
port budget of the flow SDC) and fans out to 5,464 scan flops through the buffer tree that
placement builds:

.. code-block:: text

   4.34    4.34 ^ input external delay
   0.79    5.93 ^ fanout40504/X (sg13g2_buf_1)
   ...
   0.47    7.80 ^ u_scalar/place39643/X (sg13g2_buf_1)
          -1.24   slack (VIOLATED)

The RTL does not reach these paths. The functional paths had three causes:

- The second stage of the filter array held a 5-row carry-save tree, a 40-bit adder and the
  limit, and three operands were taken from values being written (the residual, G[0] and the gain
  of source 1).
- The Farrow coefficients and the cubic pre-add followed the window offset select and the source
  select, each a flip-flop driving 160 loads, and the Horner add had a third row.
- Synthesis keeps the hierarchy and lets each module's adders slow down to that module's worst
  path, so the array's 40-bit adder came out as a chain of about 30 gates (3.6 ns). Placement then
  drove the selects through chains of up to nine ``buf_1`` cells.

Changes
-------

- Filter array. Each component of a complex product is one sum of two products, and the pending
  partial is added in the same first-stage tree (``pimc_branch_dot``). The second stage is one
  38-bit adder and the limit, in a module of its own (``pimc_branch_add``). The gradients start in
  phases 1 and 2 and the gained taps in phases 5 and 6, so no operand is taken from a value being
  written. The gained taps of source 1 are therefore written at the end of slot 0 of the next frame.
  Nothing reads them before slot 3, because the partials of z now come first. The operand selects
  are decoded a cycle early, and a strobe only cancels the operation.
- Farrow generator. Each coefficient is formed a slot ahead and added in the first-stage tree. The
  coefficients and the cubic are carry-save trees with one adder, and the coefficient select acts
  after them. Each window gates its own samples by a read select, held once per sample word, so the
  generator merges the two sources by an OR. The Horner adder and limit are a module of their own
  (``pimc_branch_horner``).
- Gain update. The range of the shifted product is checked on the product beside the shift, and
  the lane operand selects are held once per lane.
- Eligibility. The registered bank count is compared with D + 2 to D + 5, so the bank write and the
  delay update of the same edge only select a result.

``doc/plan.rst`` has the new slot table. The model is defined frame by frame and did not change, and
no vectors were regenerated.

Results
-------

Cells are logic cells of the flow's netlist, buffers and ties aside. Slack and TNS are in ns.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flow WNS
     - Flow TNS
     - Worst D
     - Failing D
     - Worst SCE
     - Logic cells
     - Flip-flops
   * - b2 (63fa476)
     - -1.17
     - -1441.35
     - -0.98
     - 831
     - -1.17
     - 70,121
     - 5,718
   * - array tree and slots, Farrow addend
     - -2.01
     - -3601.08
     - -0.63
     -
     - -2.01
     - 72,404
     - 5,453
   * - early selects, late coefficient select, read selects
     - -0.68
     - -61.26
     - -0.68
     - 173
     - -0.34
     - 70,845
     - 5,467
   * - Horner adder module, eligibility
     - -0.74
     - -160.68
     - -0.74
     - 327
     - -0.71
     - 73,444
     - 5,467
   * - adder modules, select copies, gain range check (committed)
     - -1.22
     - -1165.42
     - -1.04
     - 241
     - -1.22
     - 72,634
     - 5,509

The failing-D count of the second netlist is not known, because its listing was cut at 3,000
endpoints. The flow's lines for the committed RTL:

.. code-block:: text

   detailed place report_tns
   tns max -1165.42
   detailed place report_wns
   wns max -1.22
   clk period_min = 8.46 fmax = 118.26
   Design area 1236446 um^2 59% utilization.

Its split by endpoint pin:

.. code-block:: text

   endpoint pin        failing   worst    TNS
   D  (function)           241   -1.04    -36.84
   SCE (scan enable)      3838   -1.22  -1063.46
   RESET_B                 437   -1.08    -95.48

Without wires, the worst register input of the committed netlist has +1.43 ns (the SRAM read
data), against +0.65 ns for b2, and the array's second stage has +2.24 ns against +0.65 ns.

Open items
----------

- The goal of -0.36 ns is not met. The flow's figure is set by the scan-enable tree in three of
  the five runs (b2, the second and the last), with the reset tree close behind in the last. The
  scan-enable slack ranges from -0.34 to -2.01 ns and the reset slack from -0.14 to -1.08 ns
  between netlists of the same size. Their budget is a matter of the flow SDC (the shift period for
  ``scan_en``) or of timing repair, not of the RTL.
- The functional worst slack also moves by up to 0.4 ns between netlists (-0.63 to -1.04 ns). In
  the last run the worst five D endpoints belong to one first-stage tree of the array, reached
  through long wires, and all 241 failing D endpoints sum to -36.84 ns against -346.97 ns for b2.
  No version was placed twice.
- Synthesis alone varies by about 10 % in the cell count of an unchanged module (the Farrow
  multiplier has 2,592 cells in one netlist and 2,883 in the next), so the cell figures carry that
  spread. The partition is still over its planned size.
- The unit bench, lint, the top-level benches, the four-state check and the sign-off bench of both
  levels passed on the committed RTL. Gate-level simulation, equivalence, mutants, clock tree,
  routing and hold were not run.

Outcome in the full flow
------------------------

The committed netlist was placed again in the project's build (run b4) with the flow SDC that now
gives the shift-only ports five functional periods. Placement then spread the normalization of
source 0 over the whole height of the partition: the path from ``u_scalar/prompt_power[44]`` to
``g_source[0].u_source/lead_w[0]`` zigzags between y = 117 um and y = 1070 um, with slews of up to
1.5 ns, and the placed slack was -6.95 ns. After the first setup repair of the clock-tree step
it was -2.46 ns over 967 endpoints, against -0.76 ns over 1,116 endpoints for the b2 netlist
(run b3). The change is therefore kept on its own branch (``rtl-timing``) and is not part of the
RTL that the full pass routes. The spread of the placements (-0.68 to -2.01 ns in the runs above,
-6.95 ns in b4) has to be understood before the next RTL cut is judged.
