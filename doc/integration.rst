Integration notes
=================

These notes are for the chip team that places ``pimc`` in the radio SoC. The block holds four
copies of the hardened partition ``pimc_branch`` (``u_branch0`` to ``u_branch3``), the top's own
logic in a centre column, and the analog team's quad receive ADC ``quad_rx_adc`` (``u_adc``) as a
black box. Every figure below names the run that made it. Unless a paragraph says otherwise, the
figures come from partition run b28 and top run t28, both in their eco variant, the layouts of
release 1.3 (commit b4e8a8f). That commit's own clean-checkout ``make -j2 signoff`` at 12 threads
built and signed off both in 2 hours 34 minutes. b28 is byte for byte b26, and t28 is byte for
byte t27 and t25. The previous release, 1.2, is commit eeb66bf with the layouts b26 and t26, where
t26 differs from t28 only in the ADC's clock leaves of two capture flops and what follows from
them in the routing and the ECO. Release 1.1 is commit 392abfe with the layouts b22 and t22 from
the clean-checkout run of commit 88ddef2, and the release-quality run before that, of commit
0dd30fa, made b21 and t21. Runs b19 and t19 (commit a676892) and b20 and t20 (commit d3f4868) were
stopped and have no figures of record. Figures of earlier runs, among them t26, b21, t21, b22, t22
and the release runs b18 and t18 (commit 16f816e), appear only where a paragraph compares with
them, and are named so. A few hand-off figures come from t27 with b26, the same layouts, and say so.

Five changes separate b22 and t22 from b18 and t18:

* The top's clock tree now clocks the top's registers with the partitions' registers instead of
  with the partitions' ``clk`` pins (section Clocks). The top's insertion delay at slow grows from
  2.107 ns (t18) to 3.337 ns (t28), and the SoC must balance the larger figure.
* The partition's port budgets give the hold side 0.15 ns (section Partition budgets).
* The top's SDC finds the partitions by their cell in the reset bounds, so the top's timing model
  reads it in a chip wrapper (section Hand-off views).
* The ECO repairs slew and capacitance over their limits on the extracted wires in every pass, not
  only on placement estimates in its first.
* The top's ECO times the partitions' outputs at their budget's share at slow (section Partition
  budgets), and may follow its three sizing passes with passes of useful skew. Both are new since
  b21 and t21.

Three more changes separate t28 from t22. The top's ports are sorted by name on each edge (commit
db49eed), the transmit input nets are routed at twice the spacing (commit 1b0a01f), and the ADC's
interface registers and the tree builder's clock nets are taken in name order (commit 5f39b45).

The run of b4e8a8f passed all 12 of its checks, both sign-offs and every project script:

* The partition's sign-off gives ``SIGNOFF PASS`` (b28), with setup +0.030 ns and hold +0.037 ns,
  the figures of b22 and b26.
* The top's sign-off gives ``SIGNOFF PASS`` (t28), with setup +0.122 ns at slow
  (``u_adc/ctrl[1]``, from ``u_reg_file.adc_ctrl[1]``) and hold +0.060 ns at fast
  (``u_reg_front.hold_data[1]``, from the ``reg_wdata[1]`` port). The top's ECO was judged clean
  after two of its three sizing passes (setup -0.242 ns, then +0.117 ns), so no pass of useful
  skew ran. Release 1.2's t26 needed all three.
* ``signoff run --release`` on b28 and t28 gives ``SIGNOFF PASS`` at both levels (30 and 31
  checks), and ``make handoff`` writes their views and reads them back in all 30 steps in
  17 minutes (section Hand-off views).
* The ADC clock check passes, with ``ctrl`` setup +0.117 ns at slow and hold +0.070 ns at fast
  (section ADC interface). Flat timing passes in both modes at both corners, with setup
  +0.054 ns at slow and hold +0.043 ns at fast in ``func`` (section Scan shift and flat timing).
* The partition budget check passes in all 96 lines (section Budget results). The least setup
  margin is +0.274 ns at ``u_branch0/scan_in[0]`` (``func``, slow) and the least hold margin
  +0.182 ns at ``u_branch3/cfg_param[16]`` (fast). The check failed in 1 line on t21 and in 36 on
  t18.

The top's setup slack after placement is -0.95 ns (t28, against -0.47 ns in t22 and -0.37 ns in
t21), beyond the goal of about -0.36 ns. The other weaknesses are listed in section Known misses
and weaknesses.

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
     - t28
   * - ``pimc_branch``
     - 1876.80 x 1251.18
     - 2.348
     - b28

The ADC (1000 x 500 um) abuts the top's south edge at the centre, at x 2085.52 to 3085.52 um, with
a 40 um halo. The centre column (1080 um) holds the top's logic north of the halo. Two partitions
sit on each side of the column with channels of 37.80 um (t28), and every partition's pins face
the column. The top's abstract marks every layer from Metal1 to TopMetal2 as blocked over the whole
outline, so the SoC routes nothing across the block.

The partition holds 75,857 logic cells and is 52.7% utilized at floorplan against the 53% target
(b28). The top holds 34,706 logic cells of its own (t28). Both floorplan checks pass.

Pins
----

The signal pins from the abstracts (``pimc.lef`` of t28, ``pimc_branch.lef`` of b28):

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
pins, into each pin by one square. Nothing else connects to them (the top's floorplan check, t28).
The ADC's pin sheet gives 60 mA from ``AVDD``, which is not in its Liberty.

``scripts/avdd_drop.tcl`` finds the chain of strap boxes from each die pin to each ADC pin, and adds
up the sheet resistance of every box from the die edge to the near edge of the ADC pin. It takes
30 mA at each end of the ADC, half the total, and compares the current per um of strap width with
the tech LEF's ``DCCURRENTDENSITY AVERAGE`` of the layer. It fails above 2% drop, below 10 um of
width and above the DC limit.

.. list-table::
   :header-rows: 1

   * - Pin (t28)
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

The sign-off's static drop, with ideal supplies at every pin shape, is 0.102% on ``VDD`` and 0.117%
on ``VSS`` at the top (t28), and 0.146% and 0.142% in the partition (b28), against 1.5%. Since the
top's pin shapes are the whole straps, this figure leaves out the drop along the straps.
``scripts/strap_drop/run.sh`` (``make check-top-strap-drop``, part of ``make signoff``) solves it
with OpenROAD's ``analyze_power_grid``, with every TopMetal2 strap fed only at its west and east
ends, where the SoC's grid must meet it. Each of the 52 strap ends of a net gets a 10 um feed, and
nothing else supplies the net. The power is the sign-off's at the workload, the top's cells by
instance and each partition copy at its own sign-off figure, and the resistances are the tech LEF's.
The script fails above 1.5% and when its feed list does not cover every strap end at the two edges
exactly once.

.. list-table::
   :header-rows: 1

   * - Net (t28)
     - Feeds
     - Current
     - Worst drop
     - Where
   * - ``VDD``
     - 52
     - 336.85 mA
     - 9.70 mV (0.809%)
     - the ADC's ``VDD`` pin, x 2490.5, y 495.0 um
   * - ``VSS``
     - 52
     - 336.85 mA
     - 9.99 mV (0.833%)
     - the ADC's ``VSS`` pin, x 2680.5, y 495.0 um

The worst standard cells sag by 9.58 mV (``VDD``) and 9.87 mV (``VSS``), and the partition copies by
8.1 to 8.6 mV on ``VDD`` and 8.5 to 9.1 mV on ``VSS`` (t28). The SoC must feed every strap at both
ends, with its own grid's drop to the strap ends on top of these figures. Each partition copy is one
current sink spread over its 19 TopMetal1 pins by the solver, so the drop inside a copy is left to
the partition's own sign-off (0.146%).

Clocks
------

``clk`` (138.24 MHz, 7.2338 ns) and ``reg_clk`` (50 MHz, 20 ns) are asynchronous, and both run at
40 ns in shift mode.

The top's ``clk`` tree is built in two parts, so that the top's registers are clocked together
with the partitions' registers. Before the tree is built, the partitions' four ``clk`` pins keep
the clock port's net, and every other load of it (the top's registers, its clock gates and the
ADC's balanced sub-tree) moves behind one buffer, ``clk_core``. After the tree is built, a chain of
``sg13g2_buf_4`` goes in ahead of ``clk_core``, one stage at a time, until the mean arrival at the
top's registers meets the partitions' reference at slow. That reference is the mean arrival at the
partitions' ``clk`` pins plus the mean latency from the pin to the partition's registers, which the
partition's views give at each corner (``pimc_branch_{corner}.clock``). The split and the chain
are made by ``flow/pimc/clock_align.tcl``.

.. list-table::
   :header-rows: 1

   * - Alignment at the tree step (t28 with b28)
     - Slow (ns)
     - Fast (ns)
   * - partition's reference latency, ``clk`` pin to registers
     - 1.966
     - 0.890
   * - partitions' reference, from the top's ``clk`` port
     - 3.530
     - 1.822
   * - top's registers after 5 stages, from the top's ``clk`` port
     - 3.586
     - 1.794

These are the flow's figures, with placement parasitics. Before the chain the top's registers
arrived at 2.949 ns at slow (t21: 2.984 ns), and each stage added 0.12 to 0.14 ns. The tree step
reads the views of the partition's base variant, whose reference latency is within 0.003 ns of the
eco variant's (1.969 and 0.891 ns, b28). In the routed top, read flat with the flow's extraction,
the top's registers arrive at 3.309 ns at slow and the partitions' registers at 3.263 ns, so the
top is 0.046 ns late. At fast the top comes 0.035 ns ahead (1.370 against 1.405 ns), because the
chain is sized at slow only.

The insertion delays below are the arrival of a rising edge at the registers' clock pins, with the
5% derates of the SDC, the flow's extraction of the eco variant and the functional mode. Early is
the earliest early arrival and late the latest late arrival. The mean is that of the midpoints
between early and late, which is the mean that the port budgets count from. The top is read with
the partition's and the ADC's timing views, as its sign-off reads it, and "flat" reads both levels'
netlists and parasitics in one session.

.. list-table::
   :header-rows: 1

   * - Clock
     - From, to (t28 with b28)
     - Pins
     - Slow: early / mean / late (ns)
     - Fast: early / mean / late (ns)
   * - ``clk``
     - top's port, top's registers
     - 5273
     - 2.814 / 3.337 / 3.693
     - 1.150 / 1.376 / 1.543
   * - ``reg_clk``
     - top's port, top's registers
     - 80
     - 0.828 / 0.939 / 1.035
     - 0.352 / 0.405 / 0.447
   * - ``clk``
     - top's port, the partitions' ``clk`` pins
     - 4
     - 1.103 / 1.180 / 1.271
     - 0.440 / 0.471 / 0.512
   * - ``clk``
     - top's port, the ADC's ``clk`` pin
     - 1
     - 3.149 / 3.315 / 3.481
     - 1.276 / 1.343 / 1.411
   * - ``clk``
     - top's port, the partitions' registers, flat
     - 21924
     - 2.777 / 3.263 / 4.314
     - 1.187 / 1.405 / 1.846
   * - ``clk``
     - partition's ``clk`` pin, its registers, partition alone (b28)
     - 5481
     - 2.114 / 2.545 / 3.520
     - 0.865 / 1.055 / 1.456

The partition's own reading drives ``clk`` from ``sg13g2_buf_2``, the driving cell that its SDC
sets on every input. In the top the pin is driven by the top's tree, and the copies' registers sit
2.08 ns (slow) and 0.93 ns (fast) behind their pin (t28). The sign-off's own extraction gives
means of 3.323 and 1.396 ns for ``clk`` and 0.937 and 0.408 ns for ``reg_clk`` at the top (t28),
and 2.530 and 1.070 ns in the partition (b28). The partitions' registers use useful skew, hence
their spread of 1.127 ns at slow (b28).

Every port of the top is registered in the top's own registers, so the SoC sees only the first two
rows. The top's port budgets count from the mean arrival of each clock at its registers, and the
registers next to the ports lie within 0.156 ns of it at slow (the sign-off's port skew of
``clk``, t28). The SoC must therefore treat ``clk`` and ``reg_clk`` as clock sinks whose insertion
delay is that mean at each corner (3.337 and 1.376 ns for ``clk``, 0.939 and 0.405 ns for
``reg_clk``, t28), and clock its own registers on these interfaces that much after the edge at the
block's pin. Because the top's registers now wait for the partitions' own tree, ``clk`` reaches
them 1.230 ns later at slow than in t18 (2.107 ns), and the SoC's registers on the ``tx_``,
``res_`` and scan ports must move by as much. ``reg_clk`` is not aligned, and its figure is within
0.004 ns of t18's (0.943 ns). An error in that balance comes straight out of the port budgets.
These means include the delay of the specification's driver into the clock pin. From the edge at
the pin, which the chip's tree delivers, the timing models' clock tree paths give the reference
register's early and late arrival at each corner, with midpoints of 2.983 ns (``clk``) and
0.839 ns (``reg_clk``) at slow (t28, section Hand-off views).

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

Clock-gate enables
~~~~~~~~~~~~~~~~~~

The gated clocks of both levels come from ``sg13g2_slgcp`` cells, whose enable (``GATE``) is checked
against the gate's own clock pin, ahead of the sub-tree that it drives. The Liberty limits the slew
at ``GATE`` to 2.507 ns at every corner. The figures are read as the clock sessions above read each
level, with the functional SDC and the flow's extraction of the eco variant:

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Worst setup slack, slow (ns)
     - Worst hold slack, fast (ns)
     - Largest enable slew, slow / fast (ns)
   * - ``pimc`` (t28)
     - 36
     - +0.851 (``u_reg_file.u_rdata_icg``, from an ``o21ai_1``)
     - +0.384 (``u_reg_front.u_hold_icg``, from a ``nor3_1``)
     - 1.670 / 0.575
   * - ``pimc_branch`` (b28)
     - 18
     - +0.082 (``g_window[1].u_window/u_icg_window``, from an ``o21ai_1``)
     - +0.369 (``g_source[0].u_source/u_icg_gain``, from an ``o21ai_1``)
     - 1.973 / 0.670

Every enable of both levels has a path, and none is held constant in the functional mode. The
partition's largest enable slew, 1.973 ns at slow on ``g_window[1].u_window/u_icg_window``, is 79%
of the 2.507 ns limit. The same enable, driven by an ``o21ai_1``, has the partition's least
enable setup slack. The top's largest, 1.670 ns at slow on ``u_reg_file.u_rdata_icg``, is 67%
of it, and that enable also has the top's least enable setup slack. The ECO now buffers every net
with a pin over its slew or capacitance limit on the extracted wires in each of its passes,
because a stopped run of commit d3f4868 left one enable over the limit after its first pass,
where only placement estimates had been repaired.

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
     - Flops (t28 with b28)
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
(chains of 1,370, 1,370, 1,370 and 1,371 flops, b28) loads in 54.84 us. The lengths are those of
the flow's ``scan_chains.rpt`` (``flow/scripts/scan_chain.tcl``), and the scan shift simulation
(section Scan shift and flat timing) shifts every chain with exactly that length, at both levels.
In shift mode the top's sign-off gives setup +17.943 ns at slow and hold +0.060 ns at fast
(t28). No test patterns have been generated.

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
   * - ``pimc_branch`` (b28)
     - ``VDD``
     - standard cells
     - 83.48
   * - 
     - ``VDD``
     - four SRAMs
     - 1.63
   * - 
     - ``VDD``
     - total (internal 57.57, switching 27.52, leakage 0.02, of which the clock network 33.81)
     - 85.11
   * - ``pimc`` (t28)
     - ``VDD``
     - the top's standard cells
     - 58.84
   * - 
     - ``VDD``
     - four partitions, each at the 85.11 mW of b28's own run
     - 340.42
   * - 
     - ``VDD``
     - ADC, digital part, as its Liberty states it
     - 4.96
   * - 
     - ``VDD``
     - total, 337 mA at 1.2 V
     - 404.22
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

   * - Figure (t28 with b28)
     - Limit
     - Slow
     - Fast
   * - ``clk`` at the ADC's pin
     - 
     - 3.481 ns
     - 1.411 ns
   * - interface flip-flops against the ADC's pin
     - 0.5 ns
     - -0.037 to -0.001 ns
     - -0.015 to 0.000 ns
   * - ``dout`` setup, hold
     - 0
     - +1.628, +4.635 ns
     - +5.580, +1.178 ns
   * - ``ctrl`` setup, hold
     - 0
     - +0.117, +1.028 ns
     - +1.531, +0.070 ns

The check passes on t28. Its thinnest sides are both on ``ctrl``, hold at fast with +0.070 ns and
setup at slow with +0.117 ns. On setup t18 had +0.084 ns, t21 missed by 0.025 ns and release 1.2's
t26 had +0.124 ns. The top's sign-off reads the same interface as its worst setup path, +0.122 ns
from ``u_reg_file.adc_ctrl[1]`` to ``u_adc/ctrl[1]`` (t28). Its worst hold path, +0.060 ns at
fast, now runs from the ``reg_wdata[1]`` port to ``u_reg_front.hold_data[1]``, where t26 had
+0.051 ns to ``u_adc/ctrl[4]``. The ADC's sub-tree now hangs behind ``clk_core`` and the alignment
chain, so its pin sits 1.18 ns later at slow than in t18 (2.299 ns), but the sub-tree still holds
the interface flip-flops within 0.037 ns of the pin.

Hand-off views
--------------

``make handoff`` takes the top through its ECO stage, copies every view of both levels and the
ADC's from the eco variant into ``build/handoff/`` (``HANDOFF_DIR``), and then writes the
stand-alone SDC, the timing models and their wrapper SDC from the copied netlists and parasitics
(``scripts/handoff/generate.sh``, about 4 minutes). ``make handoff-run`` does the same for an
existing build.

.. list-table::
   :header-rows: 1

   * - Folder
     - Views
   * - ``pimc/``
     - ``pimc.gds``, ``pimc.lef``, ``pimc.v``, ``pimc_{slow,typ,fast}.spef``, the timing models
       ``pimc_{func,shift}_{slow,typ,fast}.lib``, the SDC
       ``constraints/pimc_{func,shift}_{slow,typ,fast}.sdc`` and the models' wrapper SDC
       ``wrapper/pimc_{func,shift}_{slow,typ,fast}.sdc``
   * - ``pimc_branch/``
     - ``pimc_branch.gds``, ``pimc_branch.lef``, ``pimc_branch.v``,
       ``pimc_branch_{slow,typ,fast}.spef``, the views ``pimc_branch_{slow,typ,fast}.lib`` that the
       top's netlist was signed off with, and timing models, SDC and wrapper SDC named as the top's
   * - ``quad_rx_adc/``
     - ``quad_rx_adc.lef``, ``quad_rx_adc_{slow,typ,fast}.lib``
   * - ``MANIFEST``
     - run name (``RUN_NAME``), commit and whether the checkout was clean, and the size, SHA-256
       and source of every view
   * - ``readback/``
     - the read-back's logs and ``summary.txt``

Each file in ``constraints/`` is the level's mode SDC as its sign-off reads it at that corner,
written out by OpenSTA: clocks, uncertainty, derates, case analysis, the exceptions with their
reasons, driving cells, loads and every port budget. It reads no other file and defines no
procedure. The port budgets count from the register nearest the mean clock arrival at that corner,
which the file names by ``-reference_pin``, as the sign-off's own reading chooses it. That register
is another one at each corner, and no single register stays within 1 ps of the sign-off's reference
at all three (2.5 ps at best in the partition and 8.8 ps at the top, t27 with b26), so every corner
has a file of its own. The chip reads the file of the corner that it times, with the level's netlist
and the clocks propagated.

The timing models are written for each mode and corner from the netlist, the SPEF and the
stand-alone SDC, one corner per session. Three things differ from a plain ``write_timing_model``:

* While a model is written, each driving cell is replaced by the slew that it gives and the output
  loads are left out. ``write_timing_model`` would count a driving cell's delay into every arc and
  add the SDC's load to the load of its tables.
* ``write_timing_model`` writes the setup and hold values at the inputs without the SDC's derates,
  and a chip's derates do not reach a timing check. Each input's setup and hold value is therefore
  set to the required time that the netlist gives at the pin under the wrapper SDC below, with the
  5% derates, the worst over the paths from the pin for each clock and data edge. The delay arcs
  stay at their nominal values, and the chip's own 5% derates give their early and late values.
* The clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path`` with the early and late
  arrival, from the edge at the pin, at the register that the port budgets count from. This is the
  insertion delay that the chip's tree balances its own registers on these interfaces against, to
  its midpoint. ``write_timing_model`` put 0.64 to 0.70 ns there for ``clk`` at slow, which is the
  arrival at no register of the top.

.. list-table::
   :header-rows: 1

   * - Insertion delay, from the pin (t28, b28)
     - Slow: early / late (ns)
     - Typical: early / late (ns)
     - Fast: early / late (ns)
   * - ``pimc``, ``clk``
     - 2.834 / 3.132
     - 1.787 / 1.975
     - 1.207 / 1.334
   * - ``pimc``, ``reg_clk``
     - 0.797 / 0.881
     - 0.508 / 0.561
     - 0.349 / 0.385
   * - ``pimc_branch``, ``clk``
     - 2.041 / 2.256
     - 1.305 / 1.442
     - 0.892 / 0.986

These figures are measured from the edge at the pin, where the chip's tree delivers the clock. The
sign-off's own reading drives ``clk`` from the specification's ``sg13g2_buf_2``, whose delay into
the pin (about 0.35 ns at slow for the top) it counts into the insertion, hence its larger means in
section Clocks.

Each file in ``wrapper/`` states the chip's side for one model: the model as one instance whose
ports carry the level's names, the clock's edge at the pin, the port budgets as the specification
gives them, counted from the chip's registers, which its tree clocks at the insertion delay above
(numbers for the corner, early for minimum and late for maximum delays), the specification's driver
on every data input, the clock pins driven with the slew of that driver, 20 fF on every output, and
the 5% derates. The resets assert asynchronously and are released through synchronizers inside
the level, so the wrapper sets them false at the pins. In that wrapper every port of the top meets
setup and hold at slow and fast in both modes, with a least slack of +0.065 ns (hold at fast, t28).

Every view is then read back by its consumer:

.. list-table::
   :header-rows: 1

   * - Steps
     - Check
   * - ``files``, ``corners``
     - every view is there with the size and checksum of the manifest, and every Liberty file has
       its corner's supply
   * - ``lef-*``, ``gds-*``
     - OpenROAD compares each abstract with its netlist and its Liberty, KLayout each GDS with its
       abstract; the top's GDS leaves the ADC as a black box, for the chip to merge from the analog
       team's GDS
   * - ``timing-LEVEL-CORNER-MODE``
     - OpenSTA reads each level's netlist, SPEF and stand-alone SDC at every corner in ``func`` and
       at typical in ``shift``, with every loaded net annotated
   * - ``sdc-LEVEL-MODE-CORNER``
     - every port's arrival or required time and its setup and hold slack, from the stand-alone
       SDC read in a session where ``source`` fails and the sign-off's helper is not loaded, against
       the level's own mode SDC read with the helper, on the same netlist and SPEF; within 1 ps
   * - ``model-LEVEL-MODE-CORNER``
     - every port's setup and hold slack of the model in a wrapper against the netlist with its
       SPEF, both under the wrapper SDC; within 20 ps, and none negative in the model

The ``sdc`` and ``model`` steps run at slow and fast in both modes. ``make handoff-tests`` feeds the
read-back bad views, among them an SDC that still sources a file, a budget moved by 10 ps and a
model without one arc, and passes only when each is rejected.

.. list-table::
   :header-rows: 1

   * - Read-back (t28 with b28)
     - Ports compared
     - Largest difference
     - Least slack
   * - ``sdc``, ``pimc_branch``
     - 806 a step
     - 0.0 ps
     - +0.021 ns (setup, ``func``, slow)
   * - ``sdc``, ``pimc``
     - 634 a step
     - 0.0 ps
     - +0.060 ns (hold, fast)
   * - ``model``, ``pimc_branch``
     - 378 a step
     - 3.1 ps (``rb_data[24]``, setup, slow)
     - +0.051 ns (hold, fast)
   * - ``model``, ``pimc``
     - 308 a step
     - 16.7 ps (``res_data[9]``, setup, slow)
     - +0.065 ns (hold, fast)

Because each input's setup and hold value is set from the netlist under the same wrapper SDC, the
models agree with the netlists at the inputs by construction at this operating point, and the
comparison there shows only that each check is present and tied to the right clock and edge. The
outputs' arcs are ``write_timing_model``'s own tables and are compared independently. Their
difference, up to 16.7 ps at the top (t28), is the same without the derates (16.6 ps, t27), so it
lies in the tables themselves. We have not traced it further.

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

   scripts/scan_shift/run.sh pimc_branch \
     build/pimc_branch/results/ihp-sg13g2/pimc_branch/eco/6_final.v
   scripts/scan_shift/run.sh pimc build/pimc/results/ihp-sg13g2/pimc/eco/6_final.v \
     build/pimc_branch/results/ihp-sg13g2/pimc_branch/eco/6_final.v

Flat timing reads the top netlist, the partition netlist for ``u_branch0`` to ``u_branch3``, the
ADC's Liberty from ``views/adc/``, the kit's SRAM Liberty and the standard cell Liberty of the
flow's platform, which the flow and sign-off read, of one corner, slow (1.08 V, 125 C) or fast (1.32
V, -40 C, and -55 C for the SRAM). The top's SPEF is read once and the partition's SPEF once for
each copy.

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
check-flat-timing`` runs the script on the eco variant. Each run leaves the five worst setup and
hold paths, the annotation report and ``check_setup`` in a folder of its own, and ``summary.txt``
has one line per run.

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

On top run t28 with partition run b28 every chain shifts as the flow reports it, at both levels.
Flat timing annotates every loaded driver in all four runs and passes in all four:

.. code-block:: text

   mode     corner   setup_ns  setup_tns    hold_ns   hold_tns  unannotated  result
   func     slow        0.054      0.000      0.194      0.000            0  PASS
   func     fast        1.531      0.000      0.043      0.000            0  PASS
   shift    slow       17.897      0.000      0.194      0.000            0  PASS
   shift    fast       18.967      0.000      0.043      0.000            0  PASS

   clock        top_ns    flat_ns  reference            (func, slow)
   clk           3.335      3.272  u_basis.stage_path[0][15]$_DFF_P_/CLK
   reg_clk       0.939      0.939  u_reg_front.request$_DFFE_PN0P_/CLK

The worst setup path lies inside every copy, from ``u_scalar/take_slope[0]`` to
``u_farrow/g_lane[4].u_mul/sum[26]`` (+0.054 ns, against +0.059 ns in the partition's own
sign-off), and the worst hold path ends at the SRAM of ``g_bank[2]`` in ``u_branch1`` (+0.043 ns
at fast). On t21 flat timing failed on setup at slow (-0.047 ns), on the same endpoints as the
top's sign-off. With the two levels aligned, the top's mean and the mean over both levels differ
by 0.063 ns at slow, where they differed by 1.19 ns in t18. At fast the means are 1.376 and
1.398 ns for ``clk``, with ``u_basis.g_path[2].u_decimator.middle_store[1][26]`` as the reference.
The sign-off of each level alone gives setup +0.030 ns and hold +0.037 ns in the partition (b28),
and setup +0.122 ns and hold +0.060 ns at the top (t28). Earlier runs of both checks, with their
faults and fixes, are recorded in the run records "First routing and sign-off of the top" and
"Fourth pass".

Taking the figures again
------------------------

The outline, pins, insertion delays, the clock-gate enables, the scan chain lengths and the power
split come from one script. It reads a build folder laid out as ``build/`` (``pimc/``,
``pimc_branch/`` and ``signoff/``), writes nothing there, and prints one line per figure. Each
OpenSTA or OpenROAD session runs one level at one corner and keeps its log in the output folder
(``build/integration`` by default). It fails on a missing file, a session that ends badly or prints
no figure, and a scan report line that does not parse.

.. code-block:: sh

   scripts/integration/run.sh BUILD_DIR [OUT_DIR]

``INTEGRATION_THREADS`` (2) sets the threads of each session and ``INTEGRATION_TIMEOUT`` (1800 s)
its time-out. The figures above are its output on the build folder of b28 and t28.

The AVDD and ADC figures come from ``make signoff``'s own runs of ``scripts/avdd_drop.tcl`` and
``scripts/adc_clock_skew.tcl``, the drop along the straps from ``scripts/strap_drop/run.sh``, the
flat timing figures from ``scripts/flat_timing/run.sh`` and the outside margins from
``scripts/budgets/run.sh``, all in the same run. The hand-off's figures come from the generation
and read-back of ``make handoff``, whose logs stay in ``build/handoff_work/`` and
``build/handoff/readback/``. The inside margins, the
sign-off's clock means, port skew, static drop, shift-mode slack and logic cells are read from the
sign-off reports of b28 and t28. The alignment figures are the flow's, from the log of the top's
tree step, and the ECO's figures come from the logs of its passes. The run record "Hand-off views
that read alone", section The run of b4e8a8f (runs b28, t28), gives the whole run.

Known misses and weaknesses
---------------------------

* The top's layout changed from run to run, because the floorplan sorted each edge's ports by
  their handles, which hold addresses. A rebuild of 392abfe (t23) drew another pin order, met
  timing (setup +0.132 ns, hold +0.027 ns) and failed the record on its wire length (2.5429e+06
  against 2.4813e+06 um). Commit db49eed sorts the ports by name. The clock tree of eeb66bf still
  took the ADC's interface registers and the tree builder's clock nets in handle order, so
  release 1.2's t26 hung two capture flops on other leaves of the ADC's clock than t25 (commit
  1b0a01f) did from the same placement. Commit 5f39b45 sorts them by name, and t27 and the
  clean-checkout t28 repeat the tree, routing and ECO of t25 byte for byte.
* The top's ECO holds the outside share on the partitions' outputs, at slow only. The inputs, and
  the fast corner, are only checked, by the budget check in the ECO's judge (``func``, slow) and
  in ``make signoff`` (both modes and corners).
* The alignment chain is sized at slow only. At fast the top's registers come 0.035 ns ahead of
  the partitions', read flat (t28). The partition's views also give a reference latency about
  0.11 ns short of what the copies get in the top at slow (1.969 ns in b28 against 2.08 ns in
  t28). We take this to come from the slower edge that the top's tree gives their ``clk`` pins,
  which has not been checked.
* The SoC must balance about 1.2 ns more insertion delay on ``clk`` than before the alignment
  (3.337 ns at slow, t28), and the top's registers next to its ports lie within 0.156 ns of
  their mean (t28, against 0.165 ns in t18).
* The top's setup slack after placement is -0.95 ns (t28), beyond the goal of about -0.36 ns.
  t21, t22 and t23 placed at -0.37 ns, -0.47 ns and -0.74 ns with other pin orders (first
  item).
* Setup margins are thin at slow, with +0.030 ns in the partition (b28), +0.082 ns at the
  partition's clock gate enable ``g_window[1].u_window/u_icg_window`` (b28) and +0.122 ns at the
  top, on the ADC's ``ctrl`` (t28). The top's least hold margin is +0.060 ns at fast, at the
  register port's ``reg_wdata[1]`` input (t28), and ``ctrl`` holds by +0.070 ns at fast.
* The drop along the top's straps (0.833% at most, t28) takes the strap ends as ideal sources and
  each partition copy as one current sink over its pins. The feed list covers strap ends within
  10 um of the die's west and east edges, so an end moved further in would drop out of the check.
* The AVDD check assumes that the ADC draws its 60 mA half at each end. Its limit is the tech LEF's
  single DC current density, which we did not derate for temperature. The sign-off's own ``AVDD``
  and ``AVSS`` drop (0.050%, t28) does not see the 60 mA.
* Power counts each partition copy at the activity of the partition's own workload, not at the
  top's, leaves out glitches and the ADC's ``AVDD`` current, and is given at typical only.
* The ADC's timing views are written from its pin sheet, not characterized, and the ADC is a black
  box in the GDS.
* The timing models take their input checks from the netlist at the wrapper's operating point, as
  scalars. An input driven with another slew than the specification's driver gives would read
  differently, and the models' outputs differ from the netlists by up to 16.7 ps (t28, section
  Hand-off views).
* In the models' wrappers the resets carry no timing. Their bounds inside each level are held by
  the level's own sign-off and the stand-alone SDC.
* The stand-alone SDC names its reference registers by instance, so each file is exact at its own
  corner only, and a chip that re-extracts the block moves the budgets with the tree, as the
  level's sign-off intends.
* The partition's own sign-off drives its ``clk`` pin from ``sg13g2_buf_2`` and so reads the
  partition's insertion 0.46 ns later at slow than the top's tree gives it (2.545 ns alone in
  b28, 2.08 ns in t28).
* The record check passed at both levels in the run's own sign-off of b28 and t28 (18 of 18
  items each), and ``--release`` on them passed at both levels.
* Only chain shift is verified. No test patterns exist, so no fault coverage is known.

Partition budgets
-----------------

Every port of ``pimc_branch`` is registered inside the partition. Each input goes straight to an
input register, and ``res_data``, ``res_valid``, ``rb_data`` and the scan outputs leave from
flip-flops. Inside, a port path is therefore one register and its wire to the pin, while outside
it holds a register of the top, its logic and the wire across the channel. We start every port
with 60% of the ``clk`` period outside and 40% inside. The shares count from the mean clock
arrival at the partition's registers, and the SDC takes the register nearest that mean as its
reference pin. The split is the same in both modes, because shift mode only stretches the
period.

On the hold side the partition gives the outside 0.15 ns. An input may change as early as 0.15 ns
before the mean arrival, and an output holds until 0.15 ns after it (``-min -0.15`` on every input
and output but ``rst_n``, which keeps ``-min 0`` and has no hold check). The top's tree clocks its
registers at these ports near the partitions' mean arrival (section Clocks), but each of them
within about 0.1 ns of it on either side, and with no hold share the top missed by up to 0.031 ns
in trial t19a, before its ECO. On b18's routed partition the share cost at most 0.02 ns of hold
slack (also from trial t19a, before b21 was built). The run record "Closure toward sign-off",
section Aligning the top's clock with the partitions, gives that trial.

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

The partition's sign-off holds the inside share. The top's sign-off times a partition output from
the arrival that the partition's timing view gives, so an output that leaves the partition well
inside its share lets the top's logic and wire take more than the outside share while sign-off
still meets (t21: ``u_branch3/rb_data[31]`` through the top's readback select, -0.060 ns in the
budget check). The top's ECO therefore holds the outside share of the outputs at slow
(``flow/scripts/eco_budgets.tcl``). Ahead of its repair in every pass, it moves each output's late
arrival, by an assigned delay on the view's arc from ``clk``, to the latest time that the budget
allows. That time is the reference register's time plus the period less the output's ``-max``
delay, less the top's setup uncertainty of 0.22 ns (``TOP_ECO_BUDGET_UNCERTAINTY``), which the
ECO charges and the budget check does not. The ECO takes the reference register's time from the
late clock arrival at the copy's ``clk`` pin instead of the mean of early and late, so its share
ends slightly earlier than the check's. An arrival that the view gives later than the budget is
kept, so the ECO never reads a path as faster than sign-off does. ``scripts/budgets/partition.tcl``
reads the budgets from the partition's functional SDC once before the passes, and after each pass
the ECO's judge also runs the budget check in ``func`` at slow. The passes stop at the first that
both find clean. On t28 each of the two passes moved all 552 output arrivals (both edges of the
69 outputs of each copy), by at most 1.816 ns, and kept none.

``scripts/budgets/run.sh`` measures the outside share at every copy in the routed top. Each mode
and corner takes two sessions. The first reads the partition's netlist and SPEF from its views and
its mode SDC without the driving cell on ``clk``, as the views are written, and writes back every
port delay with the reference register and that register's clock latency from the ``clk`` pin.
The second reads the routed top with the partition's and the ADC's Liberty of the corner and the
top's SPEF, and the top's mode SDC as its sign-off reads it. At each copy the reference lies at
the mean arrival at the copy's ``clk`` pin plus that latency, and each pin gets a margin on each
side:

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

The outside figures are from top run t28 with the views of partition run b28, the worst of the
four copies, as the run's own budget check wrote them. The inside figures are the worst slack of
the paths from or to the group's ports in b28's own sign-off, as its timing reports list them (the
worst path to each endpoint), so the inside hold figures already carry the 0.15 ns hold share.
They are the same as b21's. Both are in ns, and a negative figure is a miss.

Setup side (late arrival at an input, early required time at an output):

============================  =========  ===========  ===========  ============  ============
Group                         Mode       Inside slow  Inside fast  Outside slow  Outside fast
============================  =========  ===========  ===========  ============  ============
basis broadcast               ``func``   0.030        1.671        2.120         3.578
\                             ``shift``  13.136       14.778       21.779        23.238
branch sample                 ``func``   0.436        1.781        2.385         3.723
\                             ``shift``  13.543       14.887       22.045        23.383
configuration and readback    ``func``   0.161        1.706        0.458         3.003
\                             ``shift``  13.268       14.813       20.117        22.663
residual                      ``func``   1.186        2.084        1.495         3.231
\                             ``shift``  14.292       15.190       21.155        22.890
scan and test                 ``func``   0.643        1.883        0.274         1.059
\                             ``shift``  13.750       14.990       6.827         7.613
reset                         ``func``   6.960        8.812        0.709         2.970
\                             ``shift``  49.415       53.396       4.386         6.672
============================  =========  ===========  ===========  ============  ============

Hold side (early arrival at an input, late required time at an output), the same in both modes to
within 0.001 ns but for the reset, which has no hold check in ``shift``:

============================  ===========  ===========  ============  ============
Group                         Inside slow  Inside fast  Outside slow  Outside fast
============================  ===========  ===========  ============  ============
basis broadcast               0.632        0.123        0.853         0.379
branch sample                 0.627        0.121        0.769         0.296
configuration and readback    0.460        0.052        0.433         0.182
residual                      0.861        0.245        0.250         0.260
scan and test                 0.630        0.130        0.659         0.325
reset, ``func``               none         none         2.263         0.840
============================  ===========  ===========  ============  ============

The check passes on these runs in all 96 lines, against 1 failing line on t21 with b21's views and
36 on t18 with b18's. The least setup margin is +0.274 ns at ``u_branch0/scan_in[0]``, in ``func``
at slow, and the least hold margin +0.182 ns at ``u_branch3/cfg_param[16]`` (fast). The readback
path runs from the partition's readback register through the top's four-way select into the
read-data register. It missed its 4.340 ns outside share by 1.428 ns on t18
(``u_branch3/rb_data[21]``) and by 0.060 ns on t21 (``u_branch3/rb_data[31]``). It now has a
margin of +0.458 ns (``u_branch3/rb_data[31]``), because the top's ECO holds the outside share of
the partitions' outputs (section Partition budgets). The residual outputs, which missed by 1.403 ns
on t18 and had +0.538 ns on t21, now have +1.495 ns (``u_branch0/res_valid``).

The margins are thinner on two other sides. The basis broadcast inputs leave the inside only
+0.030 ns at slow (``basis_data[10]``), which is also the partition's worst setup slack at its
sign-off (b28). The readback outputs hold by only +0.052 ns inside at fast (``rb_data[25]``),
since the 0.15 ns hold share now falls inside.

