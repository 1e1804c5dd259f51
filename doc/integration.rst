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
ADC's Liberty from ``views/adc/``, the kit's SRAM Liberty and the standard cell Liberty of the flow's
platform, which the flow and sign-off read, of one corner, slow
(1.08 V, 125 C) or fast (1.32 V, -40 C, and -55 C for the SRAM). The top's SPEF is read once and the
partition's SPEF once for each copy.

The top's port budgets count from the mean clock arrival at the registers. Sign-off reads the top
with the partitions through their timing views, so that mean is over the top's own registers; read
flat, the partitions' registers, which sit later on the tree, would move it and with it every port
budget of the top. Each run therefore first reads the top as sign-off does (the top netlist and
SPEF, the partition's timing view of the corner, the ADC's Liberty), reads the mode SDC after the
SPEF with the tree marked as built, and keeps the register that the SDC's ``at_mean_arrival`` chose
for each clock (``reference.txt``). The flat session sets ``port_reference(clk)`` and
``port_reference(reg_clk)`` to those registers, which ``constraints/pimc_flow.sdc`` then takes as
its reference pins, reads the mode SDC (``constraints/pimc_func.sdc`` or
``constraints/pimc_shift.sdc``) with the tree marked as built and clocks propagated, and then the
SPEF, once: the SDC measures no tree there, and a second ``read_spef`` with no timing update between
added to the first (a partition net's wire capacitance came out doubled). ``reference.rpt`` gives
each clock's mean arrival over the top's registers and over both levels' registers. A run fails on
negative setup or hold slack, on a loaded driver without parasitics, on a missing file, on a
reference that cannot be found and on a crash.

.. code-block:: sh

   scripts/flat_timing/run.sh

===================================  ========================================================
Variable                             Default
===================================  ========================================================
``TOP_NETLIST``, ``TOP_SPEF``        ``6_final.v``, ``6_final.spef`` of ``build/pimc``
``BRANCH_NETLIST``, ``BRANCH_SPEF``  ``6_final.v``, ``6_final.spef`` of ``build/pimc_branch``
``BRANCH_LIB``                       ``build/pimc_branch/views/pimc_branch_{corner}.lib``
``FLAT_TIMING_MODES``                ``func shift``, or ``NAME=FILE`` for another SDC
``FLAT_TIMING_CORNERS``              ``slow fast``
``FLAT_TIMING_OUT``                  ``build/flat_timing``
===================================  ========================================================

A SPEF or Liberty path may contain ``{corner}``, so that each corner takes its own file. Each run leaves
the five worst setup and hold paths, the annotation report and ``check_setup`` in a folder of its
own, and ``summary.txt`` has one line per run.

``tests/scan_shift/run.sh`` and ``tests/flat_timing/run.sh`` feed both scripts bad inputs, which
must be rejected:

* a missing netlist, report or SPEF, and a report line that does not parse
* a partition netlist with chain 1 cut and chain 2 one flop short, and a report with chain 3 one
  flop short (``break_chains.py``)
* a top report with chain 4 one flop short, on a small generated top around the partition
  (``make_top.py``)
* a partition timing view that does not parse, so that the port reference cannot be found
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
recorded in ``runs/route_third.rst``. With the top's ports held to its own sign-off's reference
(design review rows 19 and 20) and the standard cell Liberty of the flow's platform (row 21), the
same databases read as follows; the ports pass, and what fails lies inside the partition copies:

.. code-block:: text

   mode     corner   setup_ns  setup_tns    hold_ns   hold_tns  unannotated  result
   func     slow       -0.078     -0.547      0.207      0.000            0  FAIL setup
   func     fast        1.480      0.000      0.051      0.000            0  PASS
   shift    slow       18.131      0.000      0.207      0.000            0  PASS
   shift    fast       19.019      0.000      0.051      0.000            0  PASS

   clock        top_ns    flat_ns  reference            (func, slow)
   clk           2.027      3.236  u_basis.g_path[2].u_decimator.last_store[1][57]$_DFF_P_/CLK
   reg_clk       0.948      0.947  u_reg_front.u_ack_sync.stage1$_DFF_PN0_/CLK

The setup miss is b8's own: ``u_array/slope_q[11]`` to ``u_farrow/g_lane[5].u_mul/sum[12]``, the
path that b8 misses alone too (its sign-off reads -0.102 ns worst), and which the fourth ECO pass
answered in run b9. Read with the kit's own copy of the standard cell Liberty, as the script did up
to this change, the same databases missed setup by 0.358 ns and hold by 0.009 ns inside the
partition copies.

On the databases of the clean-checkout ``make signoff`` (top run t11 with partition run b12) the
check as committed in f2f1910 failed (setup -0.653 ns, hold -0.433 ns); the check as now committed
passes there in all four runs (setup +0.004 ns at slow, hold +0.051 ns at fast), and also on the
top's third ECO pass, run t12, with b12 and with the partition's seventh pass, run b13. These runs
are recorded in ``runs/route_fourth.rst``. On the clean-checkout runs of commit 34b5fcd (top run
t14 with partition run b15) it passes with setup +0.057 ns at slow and hold +0.057 ns at fast
(``runs/placed_timing.rst``).

