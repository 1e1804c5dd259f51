Integration notes
=================

These notes are for the chip team that places ``pimc`` in the radio SoC. The block is not signed off
yet. Both levels are routed to GDS, but the partition misses setup at the slow corner, so timing
below will move.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - State
   * - RTL (``rtl/``, top ``pimc``)
     - hand-written
     - bench passes on both levels
   * - ADC LEF, Liberty and stub (``views/adc/``, ``rtl/quad_rx_adc.sv``)
     - written from the ADC pin sheet
     - checked against each other by ``tests/adc_views/check_views.py``
   * - partition abstract LEF, netlist, Liberty and SPEF per corner, SDC
     - ``make branch-views``
     - from the routed partition, one corner per session, SDC without a driving cell
   * - top GDS and netlist
     - ``make top-final``
     - routed, not signed off
   * - top SPEF per corner
     - ``make top-spef``
     - extracted from the routed top
   * - top abstract LEF and Liberty
     - 
     - not built yet

Placement in the SoC
--------------------

The top is a 2:1 rectangle of 4944.24 x 2472.12 um. The ADC abuts its south edge at the centre, so
the SoC floorplan must leave the ADC's south edge at the die boundary of the block, where AVDD and
AVSS enter on TopMetal2 pins under the ADC's east and west ends. AVDD and AVSS stay separate from the
digital grid and carry 60 mA together. The transmit bus enters on the west edge, the residual bus
leaves on the east edge, and the register port, clocks, resets and scan ports are on the north edge
of the centre column.

The block's digital supply pins are on TopMetal2. Its signals use Metal1 to TopMetal1.

Clocks and resets
-----------------

``clk`` (138.24 MHz) and ``reg_clk`` (50 MHz) are asynchronous. Both resets assert asynchronously and
are released inside the block. ``rst_n`` must be held for at least 2 ``clk`` cycles and ``reg_rst_n``
for at least 10 ``reg_clk`` cycles. The specification, section Resets, gives what each reset does
alone.

Test
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[4:0]`` and ``scan_out[4:0]``. Chains 0 to 3 run
on ``clk`` and chain 4 on ``reg_clk``. Chain i (0 to 3) runs through ``u_branch0`` to ``u_branch3``
and then through a quarter of the top's ``clk`` flops. Chain 4 holds the top's ``reg_clk`` flops
alone. Shift runs at 25 MHz on both clocks.

Scan shift and flat timing
--------------------------

Two scripts check the layout netlists ahead of sign-off. The scan shift simulation flushes every
chain through the gates, and flat timing times the top with its four partition copies in one
OpenSTA session per mode and corner.

The scan shift bench is built by Verilator from the netlists, cell models that Yosys writes from
the typical Liberty, the clock gate model of the unit benches and the kit's SRAM model. It holds
``scan_en``, ``test_mode``, ``rst_n`` and ``reg_rst_n`` high, runs ``clk`` and ``reg_clk`` in phase
at 40 ns and toggles the functional inputs at random. Every ``scan_in`` gets its own pseudo-random
sequence for twice the longest chain plus 128 cycles. A chain passes when its ``scan_out`` repeats
``scan_in`` delayed by exactly its length on every cycle after the fill, and that length equals
the count in the flow's ``scan_chains.rpt``. At the top, chains 0 to 3 hold four partition chains
and the top's own segment, and chain 4 holds the ``reg_clk`` flops alone.

.. code-block:: sh

   scripts/scan_shift/run.sh pimc_branch build/pimc_branch/results/ihp-sg13g2/pimc_branch/base/6_final.v
   scripts/scan_shift/run.sh pimc build/pimc/results/ihp-sg13g2/pimc/base/6_final.v \
     build/pimc_branch/results/ihp-sg13g2/pimc_branch/base/6_final.v

Flat timing reads the top netlist, the partition netlist for ``u_branch0`` to ``u_branch3``, the
ADC's Liberty from ``views/adc/`` and the kit's SRAM and standard cell Liberty of one corner, slow
(1.08 V, 125 C) or fast (1.32 V, -40 C, and -55 C for the SRAM). The top's SPEF is read once and the
partition's SPEF once for each copy. The mode SDCs ``constraints/pimc_func.sdc`` and
``constraints/pimc_shift.sdc`` are read after the SPEF, with the tree marked as built and clocks
propagated. The SPEF is then read again, because OpenSTA times a port load set after the SPEF
wrongly until then. A run fails on negative setup or hold slack, on a loaded driver without
parasitics, on a missing file and on a crash.

.. code-block:: sh

   scripts/flat_timing/run.sh

===================================  ========================================================
Variable                             Default
===================================  ========================================================
``TOP_NETLIST``, ``TOP_SPEF``        ``6_final.v``, ``6_final.spef`` of ``build/pimc``
``BRANCH_NETLIST``, ``BRANCH_SPEF``  ``6_final.v``, ``6_final.spef`` of ``build/pimc_branch``
``FLAT_TIMING_MODES``                ``func shift``, or ``NAME=FILE`` for another SDC
``FLAT_TIMING_CORNERS``              ``slow fast``
``FLAT_TIMING_OUT``                  ``build/flat_timing``
===================================  ========================================================

A SPEF path may contain ``{corner}``, so that each corner takes its own extraction. Each run leaves
the five worst setup and hold paths, the annotation report and ``check_setup`` in a folder of its
own, and ``summary.txt`` has one line per run.

``tests/scan_shift/run.sh`` and ``tests/flat_timing/run.sh`` feed both scripts bad inputs, which
must be rejected:

* a missing netlist, report or SPEF, and a report line that does not parse
* a partition netlist with chain 1 cut and chain 2 one flop short, and a report with chain 3 one
  flop short (``break_chains.py``)
* a top report with chain 4 one flop short, on a small generated top around the partition
  (``make_top.py``)
* a partition SPEF without three loaded nets (``drop_nets.py``), which leaves twelve drivers
  unannotated
* the functional mode at half the ``clk`` period

Results
~~~~~~~

On the routed databases (partition run b3, top run t6) every chain shifts as the flow reports:
four chains of 1,366 flops in the partition, and 6,782, 6,782, 6,782, 6,783 and 80 flops at the
top. Flat timing fails there: setup -1.355 ns at the slow corner inside the partition copies, which
the partition's own sign-off also shows, and hold -0.32 ns at slow and -0.24 ns at fast at the top's
output ports. Flat, the mean clock arrival that the port budgets count from includes the
partitions' registers, which are clocked about 1.3 ns after the top's, so the budgets of the top's
outputs move against its flops. 36 loaded drivers are partly annotated by the project's extraction.
Both runs are recorded in ``runs/route_top_first.rst``.

On the runs of record of the third pass the chains shift as reported again (partition runs b9 to
b11 alone, top run t10 with the partition of run b8). Flat timing of t10 with b8 fails as before at
the ports: setup -0.389 ns at slow at the top's transmit inputs (``u_basis.input_data``) and, inside
the partition copies, at the head of scan chain 2 (b8's own miss), and hold -0.391 ns at slow and
-0.258 ns at fast at the top's outputs; every loaded driver is now annotated. These runs are
recorded in ``runs/route_third.rst``.

