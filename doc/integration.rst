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


Partition budgets
-----------------

Every port of ``pimc_branch`` is registered inside the partition. Each input goes straight to an
input register, and ``res_data``, ``res_valid``, ``rb_data`` and the scan outputs leave from
flip-flops. Inside, a port path is therefore one register and its wire to the pin, while outside
it holds a register of the top, its logic and the wire across the channel. We start every port
with 60% of the ``clk`` period outside and 40% inside. The shares count from the mean clock
arrival at the partition's registers, and the SDC takes the register nearest that mean as its
reference pin. The earliest change that the partition accepts at an input, and the latest hold
that it gives at an output, is that arrival itself (``-min 0``). The split is the same in both
modes, because shift mode only stretches the period.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Outside / inside, ``func``
     - Outside / inside, ``shift``
     - Outside and inside paths
   * - basis broadcast
     - ``basis_data[31:0]``, ``basis_valid``, ``basis_path[1:0]``
     - 4.340 / 2.894 ns
     - 24.0 / 16.0 ns
     - The top's basis bus register (cycle t + 31 in the specification, section Structure and
       latency) drives one word to all four copies, so its wire reaches the farthest copy. Inside,
       the word is registered and only then written to the history bank of its path, so the
       sixteen banks that the broadcast reaches sit behind the input registers.
   * - branch sample
     - ``rx_data[31:0]``, ``rx_valid``
     - 4.340 / 2.894 ns
     - 24.0 / 16.0 ns
     - The ADC capture flip-flops (edge t0 + 1 in the specification, section Cycle timing of one
       sample) drive each copy's ``rx_data`` with no logic, and ``capture_valid`` drives
       ``rx_valid`` of all four. They are clocked on the ADC's balanced sub-tree, ahead of the
       partitions. Inside is the input register (t0 + 2).
   * - configuration and readback
     - ``cfg_param[63:0]``, ``cfg_load``, ``rb_sel[4:0]``, ``rb_data[31:0]``
     - 4.340 / 2.894 ns
     - 24.0 / 16.0 ns
     - ``cfg_param`` and ``cfg_load`` come from clock-gated registers of the register file, and
       ``rb_sel`` from one register shared by the four copies. ``rb_data`` leaves the partition's
       readback register and passes the top's four-way select into the read-data register. The
       reserved ``cfg_param`` bits (15:11, 31:27, 63:52) are constant at the top.
   * - residual
     - ``res_data[31:0]``, ``res_valid``
     - 4.340 / 2.894 ns
     - 24.0 / 16.0 ns
     - The partition's residual register (t0 + 3) feeds the top's residual collection (t0 + 4).
       ``res_valid`` enables the collection clock gate of its branch and restarts the serializer.
   * - scan and test
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 4.340 / 2.894 ns
     - 24.0 / 16.0 ns
     - ``scan_en`` and ``test_mode`` are held constant in each mode and are not timed. Chain i
       enters ``u_branch0`` from the ``scan_in[i]`` port, runs from copy to copy and leaves
       ``u_branch3`` into the top's own segment.
   * - reset
     - ``rst_n``
     - 4.340 / 2.894 ns
     - 24.0 / 16.0 ns
     - The top's synchronized main reset drives every copy, and the partition synchronizes it
       again. In shift mode ``test_mode`` bypasses the top's synchronizer, so the path starts at
       the ``rst_n`` port. The partition also bounds it at two periods and has no hold check on
       it.

The partition's sign-off holds the inside share. ``scripts/budgets/run.sh`` measures the outside
share at every copy in the routed top. Each mode and corner takes two sessions. The first reads
the partition's netlist and SPEF from its views and its mode SDC without the driving cell on
``clk``, as the views are written, and writes back every port delay with the reference register
and that register's clock latency from the ``clk`` pin. The second reads the routed top with the
partition's and the ADC's Liberty of the corner and the top's SPEF, and the top's mode SDC as its
sign-off reads it. At each copy the reference lies at the mean arrival at the copy's ``clk`` pin
plus that latency, and each pin gets a margin on each side:

* At an input, the latest arrival is compared with the reference plus the ``-max`` delay, and the
  earliest arrival with the reference plus the ``-min`` delay.
* At an output, the latest required time is compared with the reference plus the period less the
  ``-max`` delay, and the earliest required time with the reference less the ``-min`` delay.

Required times are taken without clock uncertainty, which the partition's sign-off charges on its
port paths. A pin held constant by case analysis is listed but not timed. A run fails on a
negative margin, on a pin with neither an arrival nor a required time, on a port without a budget,
on a missing file and on a crash. ``summary.txt`` has one line for each mode, corner, group and
copy, with the worst margin of each side and its port, and ``pins.txt`` in each run's folder has
every pin.

.. code-block:: sh

   scripts/budgets/run.sh

===========================  ===========================================================
Variable                     Default
===========================  ===========================================================
``TOP_ODB``                  ``6_final.odb`` of the top's eco variant
``TOP_SPEF``                 ``build/pimc/spef_eco/pimc_{corner}.spef``
``BRANCH_VIEWS``             ``build/pimc_branch/views_eco`` (Liberty, netlist and SPEF)
``ADC_VIEWS``                ``views/adc``
``BRANCH_SDC_ROOT``          the checkout, whose ``constraints/`` holds the partition's SDC
``BUDGET_MODES``             ``func shift``
``BUDGET_CORNERS``           ``slow fast``
``BUDGET_OUT``               ``build/budgets``
===========================  ===========================================================

``tests/budgets/run.sh`` gives the check a missing SPEF and a copy of the partition's SDC that
leaves the outside 25% of the period, which must fail the basis broadcast of ``u_branch0`` and
``u_branch3``.

Budget results
~~~~~~~~~~~~~~

The outside figures are from top run t14 with the views of partition run b15 (the clean-checkout
runs of commit 34b5fcd), the worst of the four copies. The inside figures are the worst slack of
the paths from or to the group's ports in b15's own sign-off, as its timing reports list them
(the worst path to each endpoint). Both are in ns, and a negative figure is a miss.

Setup side (late arrival at an input, early required time at an output):

============================  =========  ===========  ===========  ============  ============
Group                         Mode       Inside slow  Inside fast  Outside slow  Outside fast
============================  =========  ===========  ===========  ============  ============
basis broadcast               ``func``   0.709        1.976        1.551         3.343
\                             ``shift``  13.816       15.082       21.211        23.003
branch sample                 ``func``   0.780        1.945        2.872         3.893
\                             ``shift``  13.887       15.052       22.531        23.552
configuration and readback    ``func``   0.446        1.838        -0.683        2.470
\                             ``shift``  13.553       14.945       18.977        22.130
residual                      ``func``   1.347        2.192        -0.875        2.266
\                             ``shift``  14.454       15.298       18.784        21.926
scan and test                 ``func``   0.742        1.914        0.533         1.166
\                             ``shift``  13.849       15.020       7.087         7.720
reset                         ``func``   6.898        8.803        2.032         3.594
\                             ``shift``  48.959       53.280       5.665         7.274
============================  =========  ===========  ===========  ============  ============

Hold side (early arrival at an input, late required time at an output), the same in both modes
but for the reset, which has no hold check in ``shift``:

============================  ===========  ===========  ============  ============
Group                         Inside slow  Inside fast  Outside slow  Outside fast
============================  ===========  ===========  ============  ============
basis broadcast               0.559        0.161        0.313         0.070
branch sample                 0.410        0.098        -0.461        -0.343
configuration and readback    0.433        0.097        -0.246        -0.209
residual                      0.523        0.180        1.561         0.726
scan and test                 0.318        0.077        -0.226        -0.181
reset, ``func``               none         none         0.860         0.207
============================  ===========  ===========  ============  ============

The check fails on these runs, in 39 of its 96 lines. At slow the top's tree reaches a copy's
``clk`` pin at about 1.4 ns, and the reference register is 1.84 ns further inside (0.85 ns at
fast), so the top's own registers are clocked about 1.3 ns ahead of it. The top's capture of the
outputs therefore comes early, and ``res_valid`` (-0.875 ns at ``u_branch1``) and ``rb_data``
(-0.683 ns at ``u_branch3/rb_data[31]``) need more than their 4.340 ns outside in ``func`` at
slow. The residual path runs through the serializer's restart logic to the enables of its output
flip-flops, and the readback path through the four-way select. On the hold side,
the ADC capture flip-flops, the register file's configuration registers and the ``scan_in`` port
change the copies' inputs before the reference register is clocked, by up to 0.461 ns at
``u_branch3/rx_data[2]``, 0.246 ns at ``u_branch3/cfg_param[18]`` and 0.226 ns at
``u_branch0/scan_in[0]``. The whole paths are met, since the inside uses much less than its share
(flat timing of the same runs passes, section Scan shift and flat timing), but either the split of these groups
or the top's clocking of their registers must change before the budgets hold on both sides.
