First placements of both levels
===============================

Both levels were placed at full size on commit e8fff12 (K = 2). Timing is at the slow corner
(slow_1p08V_125C) with 0.22 ns setup uncertainty, 5% OCV and placement parasitics.

Partition (run b2)
------------------

``make branch-place NUM_CORES=8``. The outline comes from the K = 2 cell area of 910,000 um2 at 53%:

.. code-block:: text

   Outline: core area (910000 + 197954) / 0.53 = 2090479 um2
   Outline: die 1791.84 x 1194.48 um (1.5001), core 1776.48 x 1179.36 um, 312 rows
   Design area 1264803 um^2 60% utilization.
   wns max -1.17
   tns max -1441.35

The floorplan check passes: 55.2% at floorplan, four SRAMs in place, pins on the east edge, 5,464
scan flops in four chains of 1,366. The early sign-off run on this database passes lock, sdc,
constrained and exceptions. The worst paths are the filter array's second stage (carry-save tree,
40-bit add and saturation), the gained taps, the Horner add and the gain bypass of source 1, with
slacks of -1.48 to -1.31 ns before repair. The placer added about 14% of area in buffers.

A clock tree without repair (``PIMC_TREE_ONLY=1``, for the abstract only) gave a setup slack of
-2.73 ns and a hold slack of -0.77 ns, with a clock insertion delay of 2.38 to 2.79 ns at the slow
corner.

Top (runs t1 to t3)
-------------------

The first top placement (t3 before the fix) read an abstract written from the placed partition.
It had no clock tree, so the partition's Liberty carried a clock path of 24.4 ns, and every input of
the partitions seemed to need its data 24 ns early:

.. code-block:: text

   7.01 ^ u_branch0/clk (pimc_branch)
 -24.42  -17.41   macro clock tree delay
  -1.45  -18.86   library setup time
         -20.50   slack (VIOLATED)

The abstract is now written from the partition's clock tree (``BRANCH_ABSTRACT_SOURCE=4_cts``), one
corner per session. With it the top placed with these figures, on a die of 4944.24 x 2472.12 um
derived from the partition and ADC outlines:

.. list-table::
   :header-rows: 1

   * - Timing
     - Worst setup slack
     - Worst endpoints
   * - flow SDC (``scan_en`` free)
     - -1.86 ns, TNS -7.42 ns
     - ``u_branch*/scan_en``, the shift enable timed at the functional period
   * - functional SDC (``scan_en`` held at 0)
     - +0.03 ns
     - ``u_basis.mix_*_high``, the mixer's second stage

The top's floorplan check passes. The shift enable into the partitions is timed at 40 ns in the
``shift`` mode, where it has margin, but the flow repairs against its own SDC, so the four
``scan_en`` pins must either be buffered in the partition or given the shift period in the flow's
SDC. This is the next fix.

Not run
-------

Timing repair after the clock tree, routing, hold at the fast corner and extracted timing were not
run on either level.
