Integration notes
=================

These notes are for the chip team that places ``pimc`` in the radio SoC. The block holds four
copies of the hardened partition ``pimc_branch`` (``u_branch0`` to ``u_branch3``), the top's own
logic in a centre column, and the analog team's quad receive ADC ``quad_rx_adc`` (``u_adc``) as a
black box. Every figure below names the run that made it. Unless a paragraph says otherwise, the
figures come from the release runs of commit 16f816e, partition run b18 and top run t18, both in
their eco variant.

Both levels are signed off. The sign-off of b18 and of t18 gives ``SIGNOFF PASS``, also with
``--release``. The partition budget check still fails (section Partition budgets), because the
top's registers are clocked about 1.3 ns before the partitions'. The whole paths and flat timing
pass, and the miss is listed among the sign-off's pending items. The top's setup slack after
placement is -0.43 ns (run t17), beyond the goal of about -0.36 ns. The other weaknesses are
listed in section Known misses and weaknesses.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (mm2)
     - Run
   * - ``pimc``
     - 5171.04 x 2585.52
     - 13.370
     - t18
   * - ``pimc_branch``
     - 1876.80 x 1251.18
     - 2.348
     - b18

The ADC (1000 x 500 um) abuts the top's south edge at the centre, at x 2085.52 to 3085.52 um, with
a 40 um halo. The centre column (1080 um) holds the top's logic north of the halo. Two partitions
sit on each side of the column with channels of 37.80 um (t18), and every partition's pins face
the column. The top's abstract marks every layer from Metal1 to TopMetal2 as blocked over the whole
outline, so the SoC routes nothing across the block.

The partition holds 75,857 logic cells and is 52.7% utilized at floorplan against the 53% target
(b18). The top holds 34,706 logic cells of its own (t18). Both floorplan checks pass.

Pins
----

The signal pins from the abstracts (``pimc.lef`` of t18, ``pimc_branch.lef`` of b18):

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
     - y 1274.70 to 1303.26
     - ``tx_data[31:0]``, ``tx_path[1:0]``, ``tx_valid``
   * - ``pimc``
     - east
     - Metal3
     - 35
     - y 1274.70 to 1303.26
     - ``res_data[31:0]``, ``res_branch[1:0]``, ``res_valid``
   * - ``pimc``
     - north
     - Metal2
     - 95
     - x 2523.36 to 2974.56
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``, ``test_mode``,
       ``scan_in[4:0]``, ``scan_out[4:0]``
   * - ``pimc_branch``
     - east
     - Metal3
     - 215
     - y 1049.58 to 1241.10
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
     - 32 horizontal shapes, 10 um wide, at y = 45 + 100k um, from x 7.68 to 5163.36 um
   * - ``pimc``
     - ``VSS``
     - TopMetal2
     - 31 horizontal shapes, 10 um wide, at y = 60 + 100k um, from x 7.68 to 5163.36 um
   * - ``pimc``
     - ``AVDD``
     - TopMetal2
     - two 12 x 12 um squares on the south edge, x 2110.52 and 3048.52 um
   * - ``pimc``
     - ``AVSS``
     - TopMetal2
     - two 12 x 12 um squares on the south edge, x 2090.52 and 3068.52 um
   * - ``pimc_branch``
     - ``VDD``, ``VSS``
     - TopMetal1
     - 19 vertical straps each, 2.2 um wide, at x = 36.58 + 100k and 46.58 + 100k um

The five lowest straps of each net (below y = 470 um) are cut around the ADC and its halo (x 2043.52
to 3127.52 um), and the ``VDD`` strap at y = 545 um is cut where the ADC's ``VSS`` stub crosses it,
so each of those pieces is fed from one die edge only. TopMetal2 is the kit's top layer and the
abstract blocks it over the block, so the SoC's grid must meet the straps at their west and east
ends, at the same heights.

The analog supplies are kept apart from the digital grid. ``AVDD`` and ``AVSS`` enter at the die
pins under the ADC's west and east ends and run north on TopMetal2 straps, 12 um wide as the ADC's
pins, into each pin by one square. Nothing else connects to them (the top's floorplan check, t18).
The ADC's pin sheet gives 60 mA from ``AVDD``, which is not in its Liberty.

``scripts/avdd_drop.tcl`` finds the chain of strap boxes from each die pin to each ADC pin, and adds
up the sheet resistance of every box from the die edge to the near edge of the ADC pin. It takes
30 mA at each end of the ADC, half the total, and compares the current per um of strap width with
the tech LEF's ``DCCURRENTDENSITY AVERAGE`` of the layer. It fails above 2% drop, below 10 um of
width and above the DC limit.

.. list-table::
   :header-rows: 1

   * - Pin (t18)
     - Strap
     - Resistance
     - Current
     - Static drop
     - Current density
   * - ``AVDD`` at x 2110.5 and 3048.5 um
     - 40.0 x 12.0 um, TopMetal2 (0.0145 ohm/sq)
     - 0.0483 ohm
     - 30 mA
     - 1.45 mV (0.121%)
     - 2.5 mA/um, 16% of 16 mA/um
   * - ``AVSS`` at x 2090.5 and 3068.5 um
     - 40.0 x 12.0 um, TopMetal2
     - 0.0483 ohm
     - 30 mA
     - 1.45 mV (0.121%)
     - 2.5 mA/um, 16% of 16 mA/um

The sign-off's static drop, with ideal supplies at every pin shape, is 0.103% on ``VDD`` and 0.117%
on ``VSS`` at the top (t18), and 0.131% and 0.143% in the partition (b18), against 1.5%. Since the
top's pin shapes are the whole straps, this figure leaves out the drop along the straps. We
estimate it by hand. A strap of 5156 x 10 um is 7.5 ohm, and with the top's 338 mA (section Power,
t18) spread evenly over the 26 rows of each net, fed at both ends, the middle sags by about 12 mV
(1.0%) on ``VDD`` and as much on ``VSS``.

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
     - From, to (t18 with b18)
     - Pins
     - Slow: early / mean / late (ns)
     - Fast: early / mean / late (ns)
   * - ``clk``
     - top's port, top's registers
     - 5273
     - 1.676 / 2.107 / 2.354
     - 0.679 / 0.876 / 0.980
   * - ``reg_clk``
     - top's port, top's registers
     - 80
     - 0.840 / 0.943 / 1.046
     - 0.357 / 0.405 / 0.450
   * - ``clk``
     - top's port, the partitions' ``clk`` pins
     - 4
     - 1.445 / 1.539 / 1.636
     - 0.577 / 0.617 / 0.659
   * - ``clk``
     - top's port, the ADC's ``clk`` pin
     - 1
     - 2.080 / 2.190 / 2.299
     - 0.836 / 0.880 / 0.924
   * - ``clk``
     - top's port, the partitions' registers, flat
     - 21924
     - 3.083 / 3.583 / 4.769
     - 1.313 / 1.538 / 2.034
   * - ``clk``
     - partition's ``clk`` pin, its registers, partition alone (b18)
     - 5481
     - 2.132 / 2.563 / 3.674
     - 0.874 / 1.064 / 1.522

The partition's own reading drives ``clk`` from ``sg13g2_buf_2``, the driving cell that its SDC
sets on every input. In the top the pin is driven by the top's tree, and the copies' registers sit
2.04 ns (slow) and 0.92 ns (fast) behind their pin. The sign-off's own extraction gives means of
2.095 and 0.888 ns for ``clk`` and 0.942 and 0.407 ns for ``reg_clk`` at the top (t18), and 2.547 and
1.080 ns in the partition (b18). The partitions' registers use useful skew, hence their spread of
1.26 ns at slow (b18).

Every port of the top is registered in the top's own registers, so the SoC sees only the first
two rows. The top's port budgets count from the mean arrival of each clock at its registers, and
the registers next to the ports lie within 0.165 ns of it at slow (the sign-off's port skew of
``clk``, t18). The SoC must therefore treat ``clk`` and ``reg_clk`` as clock sinks whose insertion
delay is that mean at each corner (2.107 and 0.876 ns for ``clk``, 0.943 and 0.405 ns for
``reg_clk``, t18), and clock its own registers on these interfaces that much after the edge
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
     - Flops (t18 with b18)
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
(chains of 1,370, 1,370, 1,370 and 1,371 flops, b18) loads in 54.84 us. The lengths are those of
the flow's ``scan_chains.rpt`` (``flow/scripts/scan_chain.tcl``), and the scan shift simulation
(section Scan shift and flat timing) shifts every chain with exactly that length, at both levels.
In shift mode the top's sign-off gives setup +18.168 ns at slow and hold +0.055 ns at fast
(t18). No test patterns have been generated.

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
   * - ``pimc_branch`` (b18)
     - ``VDD``
     - standard cells
     - 83.59
   * - 
     - ``VDD``
     - four SRAMs
     - 1.63
   * - 
     - ``VDD``
     - total (internal 57.66, switching 27.54, leakage 0.02, of which the clock network 34.04)
     - 85.22
   * - ``pimc`` (t18)
     - ``VDD``
     - the top's standard cells
     - 59.56
   * - 
     - ``VDD``
     - four partitions, each at the 85.22 mW of b18's own run
     - 340.87
   * - 
     - ``VDD``
     - ADC, digital part, as its Liberty states it
     - 4.96
   * - 
     - ``VDD``
     - total, 338 mA at 1.2 V
     - 405.39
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

   * - Figure (t18 with b18)
     - Limit
     - Slow
     - Fast
   * - ``clk`` at the ADC's pin
     - 
     - 2.299 ns
     - 0.924 ns
   * - interface flip-flops against the ADC's pin
     - 0.5 ns
     - -0.041 to -0.001 ns
     - -0.015 to -0.001 ns
   * - ``dout`` setup, hold
     - 0
     - +1.623, +4.630 ns
     - +5.580, +1.176 ns
   * - ``ctrl`` setup, hold
     - 0
     - +0.084, +0.970 ns
     - +1.515, +0.052 ns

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
  from the clock's edge at the port. Read that way, t18's Liberty misses hold by 0.783 ns at slow
  and 0.426 ns at fast at ``tx_data[7]``, and setup by 0.012 ns at ``res_valid`` (slow). Counted from the mean arrival, every input's hold and every output's setup gain the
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

On top run t18 with partition run b18 every chain shifts as the flow reports it, at both levels,
and flat timing passes in all four runs with every loaded driver annotated:

.. code-block:: text

   mode     corner   setup_ns  setup_tns    hold_ns   hold_tns  unannotated  result
   func     slow        0.024      0.000      0.219      0.000            0  PASS
   func     fast        1.515      0.000      0.042      0.000            0  PASS
   shift    slow       18.124      0.000      0.219      0.000            0  PASS
   shift    fast       19.023      0.000      0.042      0.000            0  PASS

   clock        top_ns    flat_ns  reference            (func, slow)
   clk           2.107      3.297  u_basis.count[5]$_DFFE_PN0P_/CLK
   reg_clk       0.943      0.943  u_reg_front.u_front_reset.stage2$_DFF_PN0_/CLK

At fast the same means are 0.876 and 1.410 ns for ``clk``. The sign-off of each level alone gives
setup +0.032 ns and hold +0.041 ns in the partition (b18), and setup +0.049 ns and hold +0.055 ns at
the top (t18). Earlier runs of both checks, with their faults and fixes, are recorded in the run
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
its time-out. The figures above are its output on the build folder of b18 and t18.

The AVDD and ADC figures come from ``make signoff``'s own runs of ``scripts/avdd_drop.tcl`` and
``scripts/adc_clock_skew.tcl``, and the flat timing figures from ``scripts/flat_timing/run.sh``.

Known misses and weaknesses
---------------------------

* The partition budgets fail on t18 with b18's views, although the whole paths pass flat (section
  Partition budgets). The top's registers are clocked about 1.3 ns before the partitions'. The miss
  is listed among the sign-off's pending items.
* The top's setup slack after placement is -0.43 ns (run t17), beyond the goal of about -0.36 ns.
* Setup margins are thin at slow, with +0.032 ns in the partition (b18), +0.049 ns at the top (t18)
  and +0.024 ns flat (t18 with b18).
* The sign-off's static drop takes the top's full-length straps as ideal sources. Our hand estimate
  of the drop along them (about 1.0% per rail, fed at both ends) has not been run.
* The AVDD check assumes that the ADC draws its 60 mA half at each end. Its limit is the tech LEF's
  single DC current density, which we did not derate for temperature. The sign-off's own ``AVDD``
  and ``AVSS`` drop (0.050%, t18) does not see the 60 mA.
* Power counts each partition copy at the activity of the partition's own workload, not at the
  top's, leaves out glitches and the ADC's ``AVDD`` current, and is given at typical only.
* The ADC's timing views are written from its pin sheet, not characterized, and the ADC is a black
  box in the GDS.
* The top's Liberty, read at chip level without its tree, counts the port budgets from the clock's
  edge at the port, so its ports read with a hold miss of 0.783 ns at slow (t18, section
  Hand-off views). A chip-level session must count them from the mean arrival.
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

The outside figures are from top run t18 with the views of partition run b18 (the release runs
of commit 16f816e), the worst of the four copies. The inside figures are the worst slack of the
paths from or to the group's ports in b18's own sign-off, as its timing reports list them
(the worst path to each endpoint). Both are in ns, and a negative figure is a miss.

Setup side (late arrival at an input, early required time at an output):

============================  =========  ===========  ===========  ============  ============
Group                         Mode       Inside slow  Inside fast  Outside slow  Outside fast
============================  =========  ===========  ===========  ============  ============
basis broadcast               ``func``   0.651        1.921        1.634         3.440
\                             ``shift``  13.757       15.028       21.294        23.099
branch sample                 ``func``   1.132        2.061        3.193         4.073
\                             ``shift``  14.238       15.167       22.853        23.732
configuration and readback    ``func``   0.585        1.885        -1.428        2.218
\                             ``shift``  13.691       14.991       18.231        21.878
residual                      ``func``   1.833        2.356        -1.403        2.106
\                             ``shift``  14.940       15.463       18.256        21.766
scan and test                 ``func``   0.773        1.912        0.564         1.162
\                             ``shift``  13.880       15.018       7.117         7.715
reset                         ``func``   6.955        8.804        2.667         3.796
\                             ``shift``  49.357       53.373       6.180         7.436
============================  =========  ===========  ===========  ============  ============

Hold side (early arrival at an input, late required time at an output), the same in both modes
but for the reset, which has no hold check in ``shift``:

============================  ===========  ===========  ============  ============
Group                         Inside slow  Inside fast  Outside slow  Outside fast
============================  ===========  ===========  ============  ============
basis broadcast               0.575        0.166        0.246         0.058
branch sample                 0.652        0.236        -0.299        -0.202
configuration and readback    0.440        0.124        -0.212        -0.149
residual                      0.445        0.153        1.683         0.766
scan and test                 0.606        0.169        -0.347        -0.221
reset, ``func``               none         none         0.426         0.061
============================  ===========  ===========  ============  ============

The check fails on these runs, in 36 of its 96 lines. At slow the top's tree reaches a copy's
``clk`` pin at about 1.5 ns, and the reference register is 1.99 ns further inside (0.90 ns at
fast), so the top's own registers are clocked about 1.3 ns ahead of it. The top's capture of the
outputs therefore comes early, and ``res_valid`` (-1.403 ns at ``u_branch0``) and ``rb_data``
(-1.428 ns at ``u_branch3/rb_data[21]``) need more than their 4.340 ns outside in ``func`` at
slow. The residual path runs through the serializer's restart logic to the enables of its output
flip-flops, and the readback path through the four-way select. On the hold side,
the ADC capture flip-flops, the register file's configuration and readback select registers and
the ``scan_in`` port change the copies' inputs before the reference register is clocked, by up to
0.299 ns at ``u_branch2/rx_data[4]``, 0.212 ns at ``u_branch2/cfg_param[9]`` and 0.347 ns at
``u_branch0/scan_in[3]``. The whole paths are met, since the inside uses much less than its share
(flat timing of the same runs passes, section Scan shift and flat timing), but either the split of these groups
or the top's clocking of their registers must change before the budgets hold on both sides.
