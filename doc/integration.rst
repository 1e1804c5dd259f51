Integration notes
=================

These notes are for the chip team that places ``pimc`` in the radio SoC. The block holds four
copies of the hardened partition ``pimc_branch`` (``u_branch0`` to ``u_branch3``), the top's own
logic in a centre column, and the analog team's quad receive ADC ``quad_rx_adc`` (``u_adc``) as a
black box. Every figure below names the run that made it. Unless a paragraph says otherwise, the
figures come from the clean-checkout ``make signoff`` of commit 34b5fcd, partition run b15 and top
run t14, both in their eco variant (run record "Placed timing of the partition", section
Clean-checkout runs).

Neither level is signed off. The partition's sign-off is ``SIGNOFF OPEN`` on its size alone, and
the top's is ``SIGNOFF OPEN`` on the partition's verdict alone (section Known misses and
weaknesses).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (mm2)
     - Run
   * - ``pimc``
     - 5004.72 x 2502.36
     - 12.524
     - t14
   * - ``pimc_branch``
     - 1814.40 x 1209.60
     - 2.195
     - b15

The ADC (1000 x 500 um) abuts the top's south edge at the centre, at x 2002.36 to 3002.36 um, with
a 40 um halo. The centre column (1080 um) holds the top's logic north of the halo. Two partitions
sit on each side of the column with channels of 37.80 um, and every partition's pins face the
column. The top's abstract marks every layer from Metal1 to TopMetal2 as blocked over the whole
outline, so the SoC routes nothing across the block.

The specification's physical plan now gives a partition of 1876.80 x 1251.18 um and a top of
5171.04 x 2585.52 um (commit 14be84c). Only placement has been run with that outline (runs b16 and
t15), so the routed layouts above keep the smaller one. The next routed runs (b17 and t16) will
have the larger outline, and every pin position below will move with it.

Pins
----

The signal pins from the abstracts (``pimc.lef`` of t14, ``pimc_branch.lef`` of b15):

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
     - Ports
   * - ``pimc``
     - west
     - Metal3
     - 35
     - y 1233.12 to 1261.68
     - ``tx_data[31:0]``, ``tx_path[1:0]``, ``tx_valid``
   * - ``pimc``
     - east
     - Metal3
     - 35
     - y 1233.12 to 1261.68
     - ``res_data[31:0]``, ``res_branch[1:0]``, ``res_valid``
   * - ``pimc``
     - north
     - Metal2
     - 95
     - x 2439.84 to 2891.04
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``, ``test_mode``,
       ``scan_in[4:0]``, ``scan_out[4:0]``
   * - ``pimc_branch``
     - east
     - Metal3
     - 215
     - y 1008.00 to 1199.52
     - every port

The top's pin shapes are 0.30 x 1.20 um, and the partition's 0.80 x 0.20 um. The south edge has
no signal pin. The partition's edge is given in its own frame, and each copy is mirrored or rotated
so that its pins face the column.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Layer
     - Shapes
   * - ``pimc``
     - ``VDD``
     - TopMetal2
     - 31 horizontal straps, 10 um wide, at y = 45 + 100k um, from x 7.68 to 4996.80 um
   * - ``pimc``
     - ``VSS``
     - TopMetal2
     - 30 horizontal straps, 10 um wide, at y = 60 + 100k um, from x 7.68 to 4996.80 um
   * - ``pimc``
     - ``AVDD``
     - TopMetal2
     - two 12 x 12 um squares on the south edge, x 2027.36 and 2965.36 um
   * - ``pimc``
     - ``AVSS``
     - TopMetal2
     - two 12 x 12 um squares on the south edge, x 2007.36 and 2985.36 um
   * - ``pimc_branch``
     - ``VDD``, ``VSS``
     - TopMetal1
     - 18 vertical straps each, 2.2 um wide, at x = 36.58 + 100k and 46.58 + 100k um

The five lowest straps of each net (below y = 470 um) are cut around the ADC and its halo (x 1960.36
to 3044.36 um), and the ``VDD`` strap at y = 545 um is cut where the ADC's ``VSS`` stub crosses it,
so each of those pieces is fed from one die edge only. TopMetal2 is the kit's top layer and the
abstract blocks it over the block, so the SoC's grid must meet the straps at their west and east
ends, at the same heights.

The analog supplies are kept apart from the digital grid. ``AVDD`` and ``AVSS`` enter at the die
pins under the ADC's west and east ends and run north on TopMetal2 straps, 12 um wide as the ADC's
pins, into each pin by one square. Nothing else connects to them (the top's floorplan check, t14).
The ADC's pin sheet gives 60 mA from ``AVDD``, which is not in its Liberty.

``scripts/avdd_drop.tcl`` finds the chain of strap boxes from each die pin to each ADC pin, and adds
up the sheet resistance of every box from the die edge to the near edge of the ADC pin. It takes
30 mA at each end of the ADC, half the total, and compares the current per um of strap width with
the tech LEF's ``DCCURRENTDENSITY AVERAGE`` of the layer. It fails above 2% drop, below 10 um of
width and above the DC limit.

.. list-table::
   :header-rows: 1

   * - Pin (t14)
     - Strap
     - Resistance
     - Current
     - Static drop
     - Current density
   * - ``AVDD`` at x 2027.4 and 2965.4 um
     - 40.0 x 12.0 um, TopMetal2 (0.0145 ohm/sq)
     - 0.0483 ohm
     - 30 mA
     - 1.45 mV (0.121%)
     - 2.5 mA/um, 16% of 16 mA/um
   * - ``AVSS`` at x 2007.4 and 2985.4 um
     - 40.0 x 12.0 um, TopMetal2
     - 0.0483 ohm
     - 30 mA
     - 1.45 mV (0.121%)
     - 2.5 mA/um, 16% of 16 mA/um

The sign-off's static drop, with ideal supplies at every pin shape, is 0.119% on ``VDD`` and 0.129%
on ``VSS`` at the top (t14), and 0.193% and 0.153% in the partition (b15), against 1.5%. Since the
top's pin shapes are the whole straps, this figure leaves out the drop along the straps. We
estimate it by hand: a strap of 4989 x 10 um is 7.2 ohm, and with the top's 337 mA (section Power)
spread evenly over 31 straps fed at both ends, the middle sags by about 10 mV (0.8%) on ``VDD`` and
as much on ``VSS``.

Clocks
------

``clk`` (138.24 MHz, 7.2338 ns) and ``reg_clk`` (50 MHz, 20 ns) are asynchronous, and both run at
40 ns in shift mode. The insertion delays below are the arrival of a rising edge at the registers'
clock pins, with the 5% derates of the SDC, the flow's extraction of the eco variant and the
functional mode. Early is the earliest early arrival and late the latest late arrival. The mean is
that of the midpoints between early and late, which is the mean that the port budgets count from.
The top is read with the partition's and the ADC's timing views, as its sign-off reads it, and
"flat" reads both levels' netlists and parasitics in one session.

.. list-table::
   :header-rows: 1

   * - Clock
     - From, to (t14 with b15)
     - Pins
     - Slow: early / mean / late (ns)
     - Fast: early / mean / late (ns)
   * - ``clk``
     - top's port, top's registers
     - 5273
     - 1.631 / 2.029 / 2.227
     - 0.657 / 0.838 / 0.933
   * - ``reg_clk``
     - top's port, top's registers
     - 80
     - 0.805 / 0.884 / 0.938
     - 0.351 / 0.380 / 0.404
   * - ``clk``
     - top's port, the partitions' ``clk`` pins
     - 4
     - 1.346 / 1.449 / 1.535
     - 0.546 / 0.587 / 0.622
   * - ``clk``
     - top's port, the ADC's ``clk`` pin
     - 1
     - 2.016 / 2.122 / 2.228
     - 0.796 / 0.838 / 0.880
   * - ``clk``
     - top's port, the partitions' registers, flat
     - 21924
     - 2.866 / 3.351 / 4.213
     - 1.247 / 1.457 / 1.821
   * - ``clk``
     - partition's ``clk`` pin, its registers, partition alone (b15)
     - 5481
     - 2.019 / 2.418 / 3.215
     - 0.841 / 1.014 / 1.349

The partition's own reading drives ``clk`` from ``sg13g2_buf_2``, the driving cell that its SDC
sets on every input. In the top the pin is driven by the top's tree, and the copies' registers sit
1.90 ns (slow) and 0.87 ns (fast) behind their pin. The sign-off's own extraction gives means of
2.025 and 0.845 ns for ``clk`` and 0.883 and 0.381 ns for ``reg_clk`` at the top (t14), and 2.411 and
1.026 ns in the partition (b15). The partitions' registers use useful skew, hence their spread of
0.94 ns at slow.

Every port of the top is registered in the top's own registers, so the SoC sees only the first
two rows. The top's port budgets count from the mean arrival of each clock at its registers, and
the registers next to the ports lie within 0.103 ns (``clk``) and 0.036 ns (``reg_clk``) of it at
slow (the sign-off's port skew, t14). The SoC must therefore treat ``clk`` and ``reg_clk`` as clock
sinks whose insertion delay is that mean at each corner (2.029 and 0.838 ns for ``clk``, 0.884 and
0.380 ns for ``reg_clk``), and clock its own registers on these interfaces that much after the edge
at the block's pin. An error in that balance comes straight out of the port budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Outside share of the period
   * - ``tx_data``, ``tx_path``, ``tx_valid`` (inputs)
     - ``clk``
     - ``func``
     - 45% (3.255 ns)
   * - ``res_data``, ``res_branch``, ``res_valid`` (outputs)
     - ``clk``
     - ``func``
     - 50% (3.617 ns)
   * - register port
     - ``reg_clk``
     - ``func``
     - 40% (8.0 ns)
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - ``shift``
     - 40% (16.0 ns)
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``reg_clk``
     - ``shift``
     - 40% (16.0 ns)

The minimum delays are zero at the mean arrival, so an input must not change before that arrival
and an output holds until it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Assertion
     - Release
     - Minimum assertion
   * - ``rst_n``
     - asynchronous, low
     - through a two-flop synchronizer on ``clk``, and again in each partition, which leaves reset
       two ``clk`` edges after the top
     - 2 ``clk`` cycles (14.5 ns)
   * - ``reg_rst_n``
     - asynchronous, low
     - through a two-flop synchronizer on ``reg_clk``
     - 10 ``reg_clk`` cycles (200 ns), with ``clk`` running

The specification, section Resets, derives both lengths. ``reg_rst_n`` must outlast the longest
request that the main domain may still be serving (a load, 25 ``clk`` cycles or 181 ns). With both
resets asserted, each must meet its own minimum. The SDC bounds ``rst_n`` at two ``clk`` periods
and ``reg_rst_n`` at one ``reg_clk`` period from the port to every register, clock gate and
partition, without clock latency, and has no hold check on either. ``test_mode`` bypasses the
synchronizers, so in shift mode the resets act straight from their pins.

Test
----

The design has two modes. In ``func`` the SoC holds ``scan_en`` and ``test_mode`` low. In ``shift``
both are high and both clocks run at 40 ns (25 MHz). ``scan_en`` is also the test enable of every
clock gate. No chain mixes the clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
     - Flops (t14 with b15)
   * - 0
     - ``clk``
     - ``scan_in[0]``, chain 0 of ``u_branch0`` to ``u_branch3`` (1,370 each), the top's segment
       (1,318), ``scan_out[0]``
     - 6,798
   * - 1
     - ``clk``
     - as chain 0, with chain 1 of each copy (1,370) and a top segment of 1,318
     - 6,798
   * - 2
     - ``clk``
     - as chain 0, with chain 2 of each copy (1,370) and a top segment of 1,318
     - 6,798
   * - 3
     - ``clk``
     - as chain 0, with chain 3 of each copy (1,371) and a top segment of 1,319
     - 6,803
   * - 4
     - ``reg_clk``
     - the register port's front end alone
     - 80

One load through the longest chain takes 6,803 cycles, 272.12 us at 25 MHz. The partition alone
(chains of 1,370, 1,370, 1,370 and 1,371 flops, b15) loads in 54.84 us. The lengths are those of
the flow's ``scan_chains.rpt`` (``flow/scripts/scan_chain.tcl``), and the scan shift simulation
(section Scan shift and flat timing) shifts every chain with exactly that length, at both levels.
In shift mode the top's sign-off gives setup +18.406 ns at slow and hold +0.060 ns at fast
(t14). No test patterns have been generated.

Power
-----

Power is the sign-off's, at the typical corner (1.20 V, 25 C), on the activity of the bench run
``workload`` (20,110.52 ns), with extracted parasitics. The activity comes from a run without cell
delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply
     - Drawn by
     - Power (mW)
   * - ``pimc_branch`` (b15)
     - ``VDD``
     - standard cells
     - 83.46
   * - 
     - ``VDD``
     - four SRAMs
     - 1.63
   * - 
     - ``VDD``
     - total (internal 57.47, switching 27.60, leakage 0.02, of which the clock network 33.49)
     - 85.08
   * - ``pimc`` (t14)
     - ``VDD``
     - the top's standard cells
     - 59.28
   * - 
     - ``VDD``
     - four partitions, each at the 85.08 mW of b15's own run
     - 340.33
   * - 
     - ``VDD``
     - ADC, digital part, as its Liberty states it
     - 4.96
   * - 
     - ``VDD``
     - total, 337 mA at 1.2 V
     - 404.58
   * - 
     - ``AVDD``
     - ADC, 60 mA from its pin sheet, not in the sign-off figure
     - 72

ADC interface
-------------

The ADC's pin sheet sets its data and control at 65% of the ``clk`` period in both directions.
``dout`` and ``dvalid`` are valid 4.7 ns after ``clk`` rises at the ADC's pin and held at least
1.2 ns. ``ctrl`` needs 4.7 ns of setup and 0.4 ns of hold there. The ADC's ``clk`` pin sits on a
balanced sub-tree with the 113 capture and 8 control flip-flops. ``scripts/adc_clock_skew.tcl``
times each corner in a session of its own, with the functional SDC, the tree as built and the
flow's extraction, and measures the interface flip-flops' clock arrival against the ADC's pin.

.. list-table::
   :header-rows: 1

   * - Figure (t14 with b15)
     - Limit
     - Slow
     - Fast
   * - ``clk`` at the ADC's pin
     - 
     - 2.228 ns
     - 0.880 ns
   * - interface flip-flops against the ADC's pin
     - 0.5 ns
     - -0.032 to -0.001 ns
     - -0.014 to -0.001 ns
   * - ``dout`` setup, hold
     - 0
     - +1.642, +4.628 ns
     - +5.584, +1.176 ns
   * - ``ctrl`` setup, hold
     - 0
     - +0.113, +1.132 ns
     - +1.531, +0.119 ns

Hand-off views
--------------

``make handoff`` takes the top through its ECO stage and then collects every view of both levels
and the ADC's from the eco variant into ``build/handoff/`` (``HANDOFF_DIR``). ``make handoff-run``
collects an existing build alone.

.. list-table::
   :header-rows: 1

   * - Folder
     - Views
   * - ``pimc/``
     - ``pimc.gds``, ``pimc.lef``, ``pimc.v``, ``pimc_{slow,typ,fast}.lib``,
       ``pimc_{slow,typ,fast}.spef``, ``constraints/pimc_flow.sdc``, ``constraints/pimc_func.sdc``,
       ``constraints/pimc_shift.sdc``
   * - ``pimc_branch/``
     - ``pimc_branch.gds``, ``pimc_branch.lef``, ``pimc_branch.v``,
       ``pimc_branch_{slow,typ,fast}.lib``, ``pimc_branch_{slow,typ,fast}.spef``,
       ``constraints/pimc_branch_common.sdc``, ``constraints/pimc_branch_func.sdc``,
       ``constraints/pimc_branch_shift.sdc``
   * - ``quad_rx_adc/``
     - ``quad_rx_adc.lef``, ``quad_rx_adc_{slow,typ,fast}.lib``
   * - ``MANIFEST``
     - run name (``RUN_NAME``), commit and whether the checkout was clean, and the size, SHA-256
       and source of every view
   * - ``readback/``
     - the read-back's logs and ``summary.txt``

Every view is then read back by its consumer. OpenROAD compares each abstract with its netlist,
KLayout each GDS with its abstract, and OpenSTA reads each level's netlist, SPEF and mode SDC at
every corner, and the top's Liberty in a wrapper. The read-back checks that each view reads and
gives numbers, not that the slack is positive. The top's GDS holds the partitions and leaves the
ADC as a black box, for the chip to merge from the analog team's GDS.

Three facts matter when the views are read at chip level:

* Every SDC of the hand-off sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which gives
  each port budget the register nearest the mean clock arrival as its reference pin. The chip's
  timing sessions need that file at that path. With a built tree (``::clock_tree_built`` set and
  clocks propagated) and the level's netlist, the budgets count from the mean arrival, as the
  level's sign-off counts them. Against the top's Liberty there is no register, so the budgets count
  from the clock's edge at the port. Read that way, t14's Liberty misses hold by 0.716 ns at slow
  and 0.396 ns at fast at ``tx_data[22]``, and its worst setup is +0.263 ns at ``scan_out[3]``
  (slow). Counted from the mean arrival, every input's hold and every output's setup gain the
  insertion delay of section Clocks, and every input's setup and output's hold lose it. The top's
  sign-off has all four sides positive.
* The partition's mode files source ``constraints/pimc_branch_common.sdc`` by a path relative to
  the working directory, so they must be read from the ``pimc_branch/`` folder of the hand-off. The
  top's mode files source ``pimc_flow.sdc`` from their own folder.
* The top's Liberty is written from ``constraints/pimc_flow.sdc``, the flow's file, not from the mode
  files. It holds the functional periods, leaves ``scan_en`` free so that the views carry both
  modes' arcs, holds ``test_mode`` low, and has no driving cell and zero source latency. The
  partition's Liberty is written the same way from ``constraints/pimc_branch_views.sdc``.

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
the count in the flow's ``scan_chains.rpt``.

.. code-block:: sh

   scripts/scan_shift/run.sh pimc_branch build/pimc_branch/results/ihp-sg13g2/pimc_branch/eco/6_final.v
   scripts/scan_shift/run.sh pimc build/pimc/results/ihp-sg13g2/pimc/eco/6_final.v \
     build/pimc_branch/results/ihp-sg13g2/pimc_branch/eco/6_final.v

Flat timing reads the top netlist, the partition netlist for ``u_branch0`` to ``u_branch3``, the
ADC's Liberty from ``views/adc/``, the kit's SRAM Liberty and the standard cell Liberty of the flow's
platform, which the flow and sign-off read, of one corner, slow (1.08 V, 125 C) or fast (1.32 V,
-40 C, and -55 C for the SRAM). The top's SPEF is read once and the partition's SPEF once for each
copy.

The top's port budgets count from the mean clock arrival at the registers. Sign-off reads the top
with the partitions through their timing views, so that mean is over the top's own registers. Read
flat, the partitions' registers, which sit later on the tree, would move it and with it every port
budget of the top. Each run therefore first reads the top as sign-off does and keeps the register
that the SDC's ``at_mean_arrival`` chose for each clock (``reference.txt``). The flat session sets
``port_reference(clk)`` and ``port_reference(reg_clk)`` to those registers, which
``constraints/pimc_flow.sdc`` then takes as its reference pins, reads the mode SDC with the tree
marked as built and clocks propagated, and then the SPEF. A second ``read_spef`` with no timing
update between would add to the first. ``reference.rpt`` gives each clock's mean arrival over the
top's registers and over both levels' registers. A run fails on negative setup or hold slack, on a
loaded driver without parasitics, on a missing file, on a reference that cannot be found and on a
crash.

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

A SPEF or Liberty path may contain ``{corner}``, so that each corner takes its own file. ``make
check-flat-timing`` runs the script on the eco variant. Each run leaves the five worst setup and hold paths,
the annotation report and ``check_setup`` in a folder of its own, and ``summary.txt`` has one line
per run.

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

On top run t14 with partition run b15 every chain shifts as the flow reports it, at both levels,
and flat timing passes in all four runs with every loaded driver annotated:

.. code-block:: text

   mode     corner   setup_ns  setup_tns    hold_ns   hold_tns  unannotated  result
   func     slow        0.057      0.000      0.225      0.000            0  PASS
   func     fast        1.531      0.000      0.057      0.000            0  PASS
   shift    slow       18.385      0.000      0.225      0.000            0  PASS
   shift    fast       19.134      0.000      0.057      0.000            0  PASS

   clock        top_ns    flat_ns  reference            (func, slow)
   clk           2.029      3.094  u_basis.g_path[3].u_decimator.middle_store[5][22]$_DFF_P_/CLK
   reg_clk       0.884      0.884  u_reg_front.hold_address[1]$_DFF_P_/CLK

At fast the same means are 0.838 and 1.337 ns for ``clk``. The sign-off of each level alone gives
setup +0.037 ns and hold +0.056 ns in the partition (b15), and setup +0.105 ns and hold +0.060 ns at
the top (t14). Earlier runs of both checks, with their faults and fixes, are recorded in the run
records "First routing and sign-off of the top" and "Fourth pass".

Taking the figures again
------------------------

The outline, pins, insertion delays, the top's Liberty read at chip level, the scan chain lengths
and the power split come from one script. It reads a build folder laid out as ``build/`` (``pimc/``,
``pimc_branch/`` and ``signoff/``), writes nothing there, and prints one line per figure. Each
OpenSTA or OpenROAD session runs one level at one corner and keeps its log in the output folder
(``build/integration`` by default). It fails on a missing file, a session that ends badly or
prints no figure, and a scan report line that does not parse.

.. code-block:: sh

   scripts/integration/run.sh BUILD_DIR [OUT_DIR]

``INTEGRATION_THREADS`` (2) sets the threads of each session and ``INTEGRATION_TIMEOUT`` (1800 s)
its time-out. The figures above are its output on the build folder of b15 and t14.

The AVDD and ADC figures come from ``make signoff``'s own runs of ``scripts/avdd_drop.tcl`` and
``scripts/adc_clock_skew.tcl``, and the flat timing figures from ``scripts/flat_timing/run.sh``.

Known misses and weaknesses
---------------------------

* Neither level is signed off. The partition holds 75,857 logic cells against the 54,000 that its
  sign-off allows (b15), and the top's sign-off waits on the partition's verdict (t14).
* The partition's floorplan check fails on b15 at 56.5% utilization against 53% +- 3. The outline
  of commit 14be84c corrects it and grows the top to 5171.04 x 2585.52 um, but that outline has
  only been placed (b16, t15). Every position in these notes will change with the next routed runs.
* Setup margins are thin: +0.037 ns in the partition, +0.105 ns at the top and +0.057 ns flat, at
  slow.
* The partition budgets fail on t14 with b15's views, although the whole paths pass flat (section
  Partition budgets).
* The sign-off's static drop takes the top's full-length straps as ideal sources. Our hand estimate
  of the drop along them (about 0.8% per rail, fed at both ends) has not been run.
* The AVDD check assumes that the ADC draws its 60 mA half at each end. Its limit is the tech LEF's
  single DC current density, which we did not derate for temperature. The sign-off's own ``AVDD``
  drop (0.050%) does not see the 60 mA.
* Power counts each partition copy at the activity of the partition's own workload, not at the
  top's, leaves out glitches and the ADC's ``AVDD`` current, and is given at typical only.
* The ADC's timing views are written from its pin sheet, not characterized, and the ADC is a black
  box in the GDS.
* The top's Liberty, read at chip level without its tree, counts the port budgets from the clock's
  edge at the port, so its ports read with a hold miss of 0.716 ns at slow (section Hand-off
  views). A chip-level session must count them from the mean arrival.
* The SDC files depend on ``/opt/signoff/sdc.tcl``, which is not part of the hand-off, and the
  partition's mode files on the working directory.
* The partition's own sign-off drives its ``clk`` pin from ``sg13g2_buf_2`` and so reads the
  partition's insertion about 0.5 ns later at slow than the top's tree gives it.
* Only chain shift is verified. No test patterns exist, so no fault coverage is known.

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
