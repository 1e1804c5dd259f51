Integration notes
=================

These notes are for the chip team that places ``pimc`` in the radio SoC. The block holds four copies
of the hardened partition ``pimc_branch`` (``u_branch0`` to ``u_branch3``), the top's own logic in a
centre column, and the analog team's quad receive ADC ``quad_rx_adc`` (``u_adc``) as a black box.
Every figure below names the run that made it. Unless a paragraph says otherwise, the figures come
from the layouts of release 1.7 (commit aad1d9f, with the sign-off record of f19a451), top run t37
in its eco variant and partition run e12, which is the metal-only ECO ``at_limit`` on the eco
variant of partition run b37. Run b37 is release 1.5's partition built again, and its ECO and
sign-off figures are those of b36. Both levels were built from an empty build folder at 8 threads,
with ``make -j2 top-spef branch-at-limit`` of 9950fa0 and then ``make top-eco`` of 0bad37d, in
1 hour 37 minutes. Release 1.5 was commit efb9c30 with the layouts b36 and t36, and release 1.6
(commit 17f6a98) added the partition's ``at_limit`` variant of run e11 to them. Figures of t36 and
of earlier runs appear only where a paragraph compares with them or where a figure has not been
taken again on t37, and are named so. Partition figures named b36 have not been taken again on b37
or e12.

Release 1.7 is release 1.6 with the top's residual serializer mended and the top laid out again
around release 1.6's partition. The partition differs from release 1.5's in metal only, by the
readback status bit that ``eco/README.rst`` describes. The outlines, the pins and the supply pins of
both levels are those of release 1.5. The top's ECO stage reads the views and GDS of the
partition's ``at_limit`` variant, and the hand-off carries that variant with the top's eco variant.

``make signoff`` of aad1d9f found every stage of this build unchanged and passed all 18 of its
checks, the three sign-off runs and the project's own 15, with the figures of the ``--release`` runs
below. The checks give the following on e12 and t37:

* The partition's sign-off gives ``SIGNOFF PASS`` with ``--release`` (e12, 31 checks), with setup
  +0.061 ns and hold +0.049 ns. Its record check passes all 18 items against release 1.6's record
  (power 62.671 mW, die area 2.1131e+06 um2), and its frozen check passes all 15 items against the
  eco variant of b37, with no cell added, removed, moved or resized. Release 1.5's partition
  configuration also gives ``SIGNOFF PASS`` on b37 (30 checks).
* The top's sign-off gives ``SIGNOFF PASS`` with ``--release`` (t37, 31 checks), with setup +0.105
  ns at slow (``u_adc/ctrl[4]``, from ``u_reg_file.adc_ctrl[4]``) and hold +0.059 ns at fast
  (``u_reg_file.readback_branch[0]``, from ``u_reg_file.g_fcw[0].value[12]``). Its record was
  written from t37 with ``--record`` and committed in f19a451, and the record check passes all 18
  items against it (power 314.86 mW). The top's ECO was judged clean after the first of its three
  sizing passes (setup +0.108 ns, hold +0.055 ns), so no pass of useful skew ran, as in t36.
* The start-state check passes on the netlists of b37 and e12. The RTL and each netlist match the
  model from all five start states (7,560 cycles, 420 residuals, digest 19fb962d). All 5,432 flops
  of each netlist take the start state, and the 66 spare flops are counted apart (section Spare
  cells).
* ``make handoff-run`` writes the views of e12 and t37 and reads them back in all 30 steps (section
  Hand-off views).
* The ADC clock check passes, with ``ctrl`` setup +0.108 ns at slow and hold +0.114 ns at fast
  (section ADC interface). Flat timing passes in both modes at both corners, with setup +0.054 ns at
  slow and hold +0.045 ns at fast in ``func`` (section Scan shift and flat timing).
* The partition budget check passes in all 96 lines (section Budget results). The least setup margin
  is +0.146 ns at ``u_branch0/rst_n`` (``func``, slow) and the least hold margin +0.145 ns at
  ``u_branch0/cfg_param[6]`` (fast).

After detailed placement the top's setup slack is +0.42 ns (t37), where t36 placed at +0.14 ns.
The weaknesses that remain are listed in section Known misses and weaknesses.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (mm2)
     - Run
   * - ``pimc``
     - 4914.00 x 2457.00
     - 12.074
     - t37
   * - ``pimc_branch``
     - 1780.32 x 1186.92
     - 2.113
     - e12

The ADC (1000 x 500 um) abuts the top's south edge at the centre, at x 1957.00 to 2957.00 um, with a
40 um halo. The centre column (1080 um) holds the top's logic north of the halo. Two partitions sit
on each side of the column with channels of 37.80 um (t37), and every partition's pins face the
column. The top's abstract marks every layer from Metal1 to TopMetal2 as blocked over the whole
outline, so the SoC routes nothing across the block.

The partition holds 58,983 logic cells and is 52.7% utilized at floorplan against the 53% target
(b37). The top holds 40,185 logic cells of its own (t37). Both floorplan checks pass.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only changes. A cluster holds the cells below,
190.5 um2 in all. Every input is tied low through the cluster's own four ``sg13g2_tielo`` cells, at
most eight inputs to a tie, and every output is left open.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
     - 2
   * - ``nand0``, ``nand1``
     - ``sg13g2_nand2_1``
     - 2
   * - ``nor0``, ``nor1``
     - ``sg13g2_nor2_1``
     - 2
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 1
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - 1
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
   * - ``xor``
     - ``sg13g2_xor2_1``
     - 1
   * - ``buf``
     - ``sg13g2_buf_1``
     - 1
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``tie0`` to ``tie3``
     - ``sg13g2_tielo``
     - 4

Cells are named ``spare_<cluster>_<role>`` and tie nets ``spare_<cluster>_tie<k>_lo``. A grid
cluster is ``spare_r<row>c<column>``, a gap cluster ``spare_g<index>``. Every spare cell but the
flop is ``dont_touch``, and so is every tie net. The flop is left free, because the clock tree
builder stops on a ``dont_touch`` flop, and its ``RESET_B`` is tied low, which holds ``Q`` at 0.

A flop with a tied clock would be a register clocked in no mode, which sign-off rejects. The spare
flops of a level are therefore clocked from the root of ``clk`` through one clock gate,
``spare_clock_gate`` (``sg13g2_slgcp_1``), whose ``GATE`` and ``SCE`` are tied low by its own
``dont_touch`` tie, ``spare_clock_tie`` (net ``spare_clock_tie_lo``). The gated net,
``spare_clock``, is built into a tree of its own, and the flops' clock pins stay still, as tied pins
would. The gate is left free of ``dont_touch``, because the tree builder moves its clock pin onto
the main tree. With the flops on the main tree instead, the partition drew 64.40 mW (b33) against
62.67 mW now (b36). The spare flops are not in the scan chains (section Test).

Sign-off counts every spare flop as a clocked register, and its check that no register is clocked in
no mode passes at both levels (e12, t37). The timer, however, holds ``spare_clock`` constant behind
the tied enable, so the spare flops get no clock arrival and are not timed. No timing check is lost
by that, because a spare flop has no data path: ``D``, ``SCD``, ``SCE`` and ``RESET_B`` are tied low
and ``Q`` is left open. The integration script's clock and flat sessions therefore count the spare
flops apart (66 in the partition, 73 at the top of t37), and so does the start-state check, whose
simulator drops the partition's 66 because they drive nothing.

The clusters are placed after global placement (``flow/scripts/spares.tcl``) and legalized with the
rest of the cells before the clock tree. They sit on the even points of a grid whose steps are at
most 140 um, so every point of the area lies within 140 um (Manhattan) of a cluster. A point that
falls into a keep-out moves to the nearest free point: the SRAM halos and the pin band of the
partition, widened by 12 um, and the ADC register strip of the top. A cell that is still farther
than 140 um from every cluster after that gets a gap cluster of its own. The partition's outline
counts its grid clusters and the spare clock gate with the cells at the floorplan. Spares are not
in the synthesized netlist or in the logic cell counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Area
     - Clusters (grid and gap)
     - Spare cells
     - Farthest cell (limit 150 um)
     - Run
   * - ``pimc_branch``
     - whole core, SRAM halos and pin band kept out
     - 64 and 2
     - 1,056 and the clock gate with its tie
     - 149.0 um
     - b37 and e12 (final)
   * - ``pimc``
     - centre column north of the ADC halo, register strip kept out
     - 68 and 5
     - 1,168 and the clock gate with its tie
     - 146.8 um
     - t37 (final)

For a metal-only change the needed inputs are moved from their tie net to the logic and the
outputs joined to their loads. Only the touched nets are rerouted, so the base layers stay as they
are. A spare flop that is used has its ``CLK`` moved from the ``spare_clock`` tree to a nearby
leaf of the main tree, its ``D`` to the logic and its ``RESET_B`` to the reset.

The floorplan checks of both levels audit the clusters (``scripts/spare_check.tcl``). Every input
of a spare must be on a tie of its own cluster, the flop's ``CLK`` excepted, no output may drive a
load, and every cell but the flop must be ``dont_touch`` with its supply pins on their nets. After
a metal-only change the used cells are listed one a line in the file named by ``SPARE_USED``. A
listed cell passes when each of its inputs is driven by a cell or an input port that is not a tie
and its output has at least one load. An input that the change leaves on its tie as a constant is
named ``cell/pin`` in ``SPARE_TIED_INPUTS`` and must stay on its own cluster's tie. Every other
spare must still be tied, a listed name that is not a spare logic cell fails, and the
``dont_touch`` and supply rules apply to the used cells as to the rest. Without ``SPARE_USED`` the
check is that of release 1.5.

Note that a cluster whose used cells pass still counts for the 150 um distance, however few of its
cells are left, and that a used flop is not required to have left the ``spare_clock`` tree.

Pins
----

The signal pins from the abstracts (``pimc.lef`` of t37, ``pimc_branch.lef`` of e12):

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
     - y 1210.44 to 1239.00
     - ``tx_data[31:0]``, ``tx_path[1:0]``, ``tx_valid``
   * - ``pimc``
     - east
     - Metal3
     - 35
     - y 1210.44 to 1239.00
     - ``res_data[31:0]``, ``res_branch[1:0]``, ``res_valid``
   * - ``pimc``
     - north
     - Metal2
     - 95
     - x 2394.72 to 2845.92
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``, ``test_mode``,
       ``scan_in[4:0]``, ``scan_out[4:0]``
   * - ``pimc_branch``
     - east
     - Metal3
     - 215
     - y 985.32 to 1176.84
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
     - 30 horizontal shapes, 10 um wide, at y = 45 + 100k um, from x 7.68 to 4906.08 um
   * - ``pimc``
     - ``VSS``
     - TopMetal2
     - 29 horizontal shapes, 10 um wide, at y = 60 + 100k um, from x 7.68 to 4906.08 um
   * - ``pimc``
     - ``AVDD``
     - TopMetal2
     - two 12 x 12 um squares on the south edge, x 1982.00 and 2920.00 um
   * - ``pimc``
     - ``AVSS``
     - TopMetal2
     - two 12 x 12 um squares on the south edge, x 1962.00 and 2940.00 um
   * - ``pimc_branch``
     - ``VDD``, ``VSS``
     - TopMetal1
     - 18 vertical straps each, 2.2 um wide, at x = 36.58 + 100k and 46.58 + 100k um

The five lowest straps of each net (below y = 470 um) are cut around the ADC and its halo (x 1915.00
to 2999.00 um), and the ``VDD`` strap at y = 545 um is cut where the ADC's ``VSS`` stub crosses it,
so each of those pieces is fed from one die edge only. TopMetal2 is the kit's top layer and the
abstract blocks it over the block, so the SoC's grid must meet the straps at their west and east
ends, at the same heights.

The analog supplies are kept apart from the digital grid. ``AVDD`` and ``AVSS`` enter at the die
pins under the ADC's west and east ends and run north on TopMetal2 straps, 12 um wide as the ADC's
pins, into each pin by one square. Nothing else connects to them (the top's floorplan check, t37).
The ADC's pin sheet gives 60 mA from ``AVDD``, which is not in its Liberty.

``scripts/avdd_drop.tcl`` finds the chain of strap boxes from each die pin to each ADC pin, and adds
up the sheet resistance of every box from the die edge to the near edge of the ADC pin. It takes
30 mA at each end of the ADC, half the total, and compares the current per um of strap width with
the tech LEF's ``DCCURRENTDENSITY AVERAGE`` of the layer. It fails above 2% drop, below 10 um of
width and above the DC limit.

.. list-table::
   :header-rows: 1

   * - Pin (t37)
     - Strap
     - Resistance
     - Current
     - Static drop
     - Current density
   * - ``AVDD`` at x 1982.0 and 2920.0 um
     - 40.0 x 12.0 um, TopMetal2 (0.0145 ohm/sq)
     - 0.0483 ohm
     - 30 mA
     - 1.45 mV (0.121%)
     - 2.5 mA/um, 16% of 16 mA/um
   * - ``AVSS`` at x 1962.0 and 2940.0 um
     - 40.0 x 12.0 um, TopMetal2
     - 0.0483 ohm
     - 30 mA
     - 1.45 mV (0.121%)
     - 2.5 mA/um, 16% of 16 mA/um

The sign-off's static drop, with ideal supplies at every pin shape, is 0.094% on ``VDD`` and 0.097%
on ``VSS`` at the top (t37), and 0.141% and 0.146% in the partition (e12), against 1.5%. Since the
top's pin shapes are the whole straps, this figure leaves out the drop along the straps.
``scripts/strap_drop/run.sh`` (``make check-top-strap-drop``, part of ``make signoff``) solves it
with OpenROAD's ``analyze_power_grid``, with every TopMetal2 strap fed only at its west and east
ends, where the SoC's grid must meet it. Each of the 48 strap ends of a net gets a 10 um feed, and
nothing else supplies the net. The power is the sign-off's at the workload, the top's cells by
instance and each partition copy at its own sign-off figure, and the resistances are the tech LEF's.
The script fails above 1.5% and when its feed list does not cover every strap end at the two edges
exactly once.

.. list-table::
   :header-rows: 1

   * - Net (t37)
     - Feeds
     - Current
     - Worst drop
     - Where
   * - ``VDD``
     - 48
     - 262.38 mA
     - 8.21 mV (0.684%)
     - the ADC's ``VDD`` pin, x 2362.0, y 495.0 um
   * - ``VSS``
     - 48
     - 262.38 mA
     - 8.32 mV (0.693%)
     - the ADC's ``VSS`` pin, x 2552.0, y 495.0 um

The worst standard cells sag by 8.29 mV (``VDD``) and 8.30 mV (``VSS``), and the partition copies by
6.4 to 6.6 mV on ``VDD`` and 6.5 to 6.8 mV on ``VSS`` (t36). The SoC must feed every strap at both
ends, with its own grid's drop to the strap ends on top of these figures. Each partition copy is one
current sink spread over its 18 TopMetal1 pins by the solver, so the drop inside a copy is left to
the partition's own sign-off (0.146%, e12).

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

   * - Alignment at the tree step (t37 with b37)
     - Slow (ns)
     - Fast (ns)
   * - partition's reference latency, ``clk`` pin to registers
     - 1.949
     - 0.880
   * - partitions' reference, from the top's ``clk`` port
     - 3.442
     - 1.759
   * - top's registers after 5 stages, from the top's ``clk`` port
     - 3.497
     - 1.729

These are the flow's figures, with placement parasitics. Before the chain the top's registers
arrived at 2.862 ns at slow (t36: 2.831 ns), and each stage added 0.12 to 0.14 ns. The tree step
reads the views of the partition's base variant. The views of its eco and ``at_limit`` variants give
a reference latency of 1.956 and 0.884 ns (b37 and e12 alike). In the routed top of t36, read flat
with the flow's extraction, the top's registers arrive at 3.182 ns at slow and the partitions'
registers at 3.114 ns, so the top is 0.068 ns late (t31: 0.020 ns). At fast the top comes 0.027 ns
ahead (1.323 against 1.350 ns, t31: 0.039 ns), because the chain is sized at slow only.

The insertion delays below are the arrival of a rising edge at the registers' clock pins, with the
5% derates of the SDC, the flow's extraction of the eco variant and the functional mode. Early is
the earliest early arrival and late the latest late arrival. The mean is that of the midpoints
between early and late, which is the mean that the port budgets count from. The top is read with
the partition's and the ADC's timing views, as its sign-off reads it, and "flat" reads both levels'
netlists and parasitics in one session. The spare flops have no arrival and are left out (section
Spare cells).

.. list-table::
   :header-rows: 1

   * - Clock
     - From, to (t36 with b36)
     - Pins
     - Slow: early / mean / late (ns)
     - Fast: early / mean / late (ns)
   * - ``clk``
     - top's port, top's registers
     - 5261
     - 2.726 / 3.214 / 3.536
     - 1.109 / 1.330 / 1.485
   * - ``reg_clk``
     - top's port, top's registers
     - 80
     - 0.835 / 1.028 / 1.232
     - 0.357 / 0.443 / 0.531
   * - ``clk``
     - top's port, the partitions' ``clk`` pins
     - 4
     - 0.970 / 1.047 / 1.131
     - 0.393 / 0.424 / 0.460
   * - ``clk``
     - top's port, the ADC's ``clk`` pin
     - 1
     - 3.021 / 3.180 / 3.339
     - 1.216 / 1.280 / 1.344
   * - ``clk``
     - top's port, the partitions' registers, flat
     - 21728
     - 2.718 / 3.114 / 4.402
     - 1.178 / 1.350 / 1.890
   * - ``clk``
     - partition's ``clk`` pin, its registers, partition alone (b36)
     - 5432
     - 2.185 / 2.528 / 3.757
     - 0.903 / 1.046 / 1.552

The partition's own reading drives ``clk`` from ``sg13g2_buf_2``, the driving cell that its SDC sets
on every input. In the top the pin is driven by the top's tree, and the copies' registers sit
2.07 ns (slow) and 0.93 ns (fast) behind their pin (t36, against 2.10 and 0.93 ns in t31). The
sign-off's own extraction gives means of 3.295 and 1.381 ns for ``clk`` and 1.041 and 0.452 ns for
``reg_clk`` at the top (t37), and 2.516 and 1.065 ns in the partition (e12). The partitions'
registers use useful skew, hence their spread of 1.278 ns at slow (b36, against 1.056 ns in b31).

Every port of the top is registered in the top's own registers, so the SoC sees only the first two
rows. The top's port budgets count from the mean arrival of each clock at its registers, and the
registers next to the ports lie within 0.157 ns of it at slow (the sign-off's port skew, 0.157 ns
for ``clk`` and 0.110 ns for ``reg_clk``, t37). The SoC must therefore treat ``clk`` and ``reg_clk``
as clock sinks whose insertion delay is that mean at each corner (3.214 and 1.330 ns for ``clk``,
1.028 and 0.443 ns for ``reg_clk``, t36), and clock its own registers on these interfaces that much
after the edge at the block's pin. At slow these means are 0.070 ns earlier for ``clk`` and
0.005 ns later for ``reg_clk`` than those of t31 (3.284 and 1.023 ns), and the SoC's registers on
these interfaces must move with them. An error in that balance comes straight out of the port
budgets. These means include the delay of the specification's driver into the clock pin. From the
edge at the pin, which the chip's tree delivers, the timing models' clock tree paths give the
reference register's early and late arrival at each corner. Their midpoints at slow are 2.919 ns
(``clk``) and 0.933 ns (``reg_clk``) in t36, against 2.954 and 0.935 ns in t31 (section Hand-off
views).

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
   * - ``pimc`` (t36)
     - 36 and the spare clock gate
     - +0.814 (``u_reg_file.g_branch[3].u_load_icg``, from a ``nor2_1``)
     - +0.426 (``u_reg_front.u_hold_icg``, from a ``nor4_1``)
     - 1.723 / 0.577
   * - ``pimc_branch`` (b36)
     - 50 and the spare clock gate
     - +0.244 (``g_window[0].u_window.u_icg_window``, from an ``o21ai_1``)
     - +0.277 (``g_bank[2].u_bank.u_icg_read``, from a ``sdfrbpq_1``)
     - 1.722 / 0.590

Every enable of the design's own gates has a path, and none is held constant in the functional mode.
The enable of ``spare_clock_gate`` is tied low at both levels (section Spare cells), so it is
constant and not timed. The partition's largest enable slew, 1.722 ns at slow on
``g_source[1].u_source.u_icg_lines``, is 69% of the 2.507 ns limit. The least enable setup slack is
at ``g_window[0].u_window.u_icg_window`` (+0.244 ns), driven by an ``o21ai_1``. The top's largest,
1.723 ns at slow on ``u_basis.g_path[2].u_decimator.u_middle_icg``, is 69% of it. The top's least
enable setup slack is at ``u_reg_file.g_branch[3].u_load_icg`` (+0.814 ns). The top's sign-off, with
its own extraction, reads the largest slew of any pin of t37 at the enable of
``u_reg_file.u_rdata_icg``, 2.251 ns at slow against the same limit. The ECO now buffers every net
with a pin over its slew or capacitance limit on the extracted wires in each of its passes, because
a stopped run of commit d3f4868 left one enable over the limit after its first pass, where only
placement estimates had been repaired.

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
     - Flops (t37 with e12)
   * - 0
     - ``clk``
     - ``scan_in[0]``, chain 0 of ``u_branch0`` to ``u_branch3`` (1,358 each), the top's segment
       (1,315), ``scan_out[0]``
     - 6,747
   * - 1
     - ``clk``
     - as chain 0, with chain 1 of each copy (1,358) and a top segment of 1,315
     - 6,747
   * - 2
     - ``clk``
     - as chain 0, with chain 2 of each copy (1,358) and a top segment of 1,315
     - 6,747
   * - 3
     - ``clk``
     - as chain 0, with chain 3 of each copy (1,358) and a top segment of 1,316
     - 6,748
   * - 4
     - ``reg_clk``
     - the register port's front end alone
     - 80

One load through the longest chain takes 6,748 cycles, 269.92 us at 25 MHz. The partition alone
(four chains of 1,358 flops, e12) loads in 54.32 us. The lengths are those of the flow's
``scan_chains.rpt`` (``flow/scripts/scan_chain.tcl``), and the scan shift simulation (section Scan
shift and flat timing) shifts every chain with exactly that length, at both levels. The spare flops
(section Spare cells) are not in any chain: 66 in each partition copy and 73 at the top (e12,
t37), which the floorplan checks list. Their clock gate holds them still in shift as well, since its
``SCE`` is tied low. In shift mode the top's sign-off gives setup +18.164 ns at slow and hold
+0.059 ns at fast (t37). No test patterns have been generated.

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
   * - ``pimc_branch`` (b36)
     - ``VDD``
     - standard cells
     - 62.40
   * - 
     - ``VDD``
     - four SRAMs
     - 0.27
   * - 
     - ``VDD``
     - total (internal 41.21, switching 21.44, leakage 0.02, of which the clock network 22.45)
     - 62.67
   * - ``pimc`` (t36)
     - ``VDD``
     - the top's standard cells
     - 60.16
   * - 
     - ``VDD``
     - four partitions, each at the 62.67 mW of b36's own run
     - 250.67
   * - 
     - ``VDD``
     - ADC, digital part, as its Liberty states it
     - 4.96
   * - 
     - ``VDD``
     - total, 263 mA at 1.2 V
     - 315.79
   * - ``pimc`` (t37)
     - ``VDD``
     - total, 262 mA at 1.2 V, with each partition at the 62.67 mW of e12's own run and the ADC's
       digital part at 4.96 mW
     - 314.86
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
times each corner in a session of its own, with the functional SDC, the tree as built and the flow's
extraction, and measures the interface flip-flops' clock arrival against the ADC's pin.

.. list-table::
   :header-rows: 1

   * - Figure (t37 with e12)
     - Limit
     - Slow
     - Fast
   * - ``clk`` at the ADC's pin
     - 
     - 3.471 ns
     - 1.414 ns
   * - interface flip-flops against the ADC's pin
     - 0.5 ns
     - -0.037 to 0.000 ns
     - -0.015 to 0.000 ns
   * - ``dout`` setup, hold
     - 0
     - +1.625, +4.639 ns
     - +5.579, +1.179 ns
   * - ``ctrl`` setup, hold
     - 0
     - +0.108, +1.151 ns
     - +1.513, +0.114 ns

The check passes on t37. Its thinnest sides are both on ``ctrl``, setup at slow with +0.108 ns and
hold at fast with +0.114 ns, where t36 had +0.056 and +0.110 ns. On setup t21 missed by 0.025 ns.
The top's sign-off reads the same interface as its worst setup path, +0.105 ns from
``u_reg_file.adc_ctrl[4]`` to ``u_adc/ctrl[4]`` (t37). Its worst hold path, +0.059 ns at fast, runs
from ``u_reg_file.g_fcw[0].value[12]`` to the scan data input of
``u_reg_file.readback_branch[0]``, where t36 had +0.063 ns from ``u_reg_file.main_rdata[27]`` to
``u_basis.g_path[0].u_decimator.add_sum[3]``. The ADC's sub-tree hangs behind ``clk_core`` and the
alignment chain. Its pin sits at 3.471 ns at slow (t36: 3.339 ns), and the sub-tree holds the
interface flip-flops within 0.037 ns of it.

Hand-off views
--------------

``make handoff`` takes the top through its ECO stage, copies every view of the partition's
``at_limit`` variant, of the top's eco variant and of the ADC into ``build/handoff/``
(``HANDOFF_DIR``), and then writes the stand-alone SDC, the timing models and their wrapper SDC from
the copied netlists and parasitics (``scripts/handoff/generate.sh``, about 5 minutes on e12 and t37
by the files' times). ``make handoff-run`` does the same for an existing build. The figures of this
section come from ``make handoff-run`` on the build of e12 and t37 at commit c3e1c8e, which differs
from f19a451 only in documents and comments. Its manifest marks the checkout as dirty, because an
edit of the README was not committed.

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
     - run name (``RUN_NAME``), commit and whether the checkout was clean, the change that the
       views carry (``HANDOFF_CHANGE``), and the size, SHA-256 and source of every view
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
  its midpoint. ``write_timing_model`` put 0.64 to 0.70 ns there for ``clk`` at slow (t26), which
  is the arrival at no register of the top.

.. list-table::
   :header-rows: 1

   * - Insertion delay, from the pin (t37, e12)
     - Slow: early / late (ns)
     - Typical: early / late (ns)
     - Fast: early / late (ns)
   * - ``pimc``, ``clk``
     - 2.820 / 3.117
     - 1.773 / 1.959
     - 1.190 / 1.315
   * - ``pimc``, ``reg_clk``
     - 0.885 / 0.979
     - 0.565 / 0.624
     - 0.389 / 0.429
   * - ``pimc_branch``, ``clk``
     - 2.023 / 2.235
     - 1.300 / 1.437
     - 0.888 / 0.981

These figures are measured from the edge at the pin, where the chip's tree delivers the clock. The
sign-off's own reading drives ``clk`` from the specification's ``sg13g2_buf_2``, whose delay into
the pin (about 0.29 ns at slow for the top, t36, against 0.33 ns in t31) it counts into the
insertion, hence its larger means in section Clocks.

Each file in ``wrapper/`` states the chip's side for one model: the model as one instance whose
ports carry the level's names, the clock's edge at the pin, the port budgets as the specification
gives them, counted from the chip's registers, which its tree clocks at the insertion delay above
(numbers for the corner, early for minimum and late for maximum delays), the specification's driver
on every data input, the clock pins driven with the slew of that driver, 20 fF on every output, and
the 5% derates. The resets assert asynchronously and are released through synchronizers inside the
level, so the wrapper sets them false at the pins. In that wrapper every port of the top meets setup
and hold at slow and fast in both modes, with a least slack of +0.121 ns (hold at fast, t37).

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
model without one arc, and passes only when each is rejected. On the views of e12 and t37 it
rejects all 14.

.. list-table::
   :header-rows: 1

   * - Read-back (t37 with e12)
     - Ports compared
     - Largest difference
     - Least slack
   * - ``sdc``, ``pimc_branch``
     - 806 a step
     - 0.0 ps
     - +0.089 ns (hold, fast)
   * - ``sdc``, ``pimc``
     - 634 a step
     - 0.0 ps
     - +0.117 ns (hold, fast)
   * - ``model``, ``pimc_branch``
     - 378 a step
     - 3.1 ps (``res_data[19]``, setup, slow)
     - +0.080 ns (hold, fast)
   * - ``model``, ``pimc``
     - 308 a step
     - 12.4 ps (``res_data[4]``, setup, slow)
     - +0.121 ns (hold, fast)

Because each input's setup and hold value is set from the netlist under the same wrapper SDC, the
models agree with the netlists at the inputs by construction at this operating point, and the
comparison there shows only that each check is present and tied to the right clock and edge. The
outputs' arcs are ``write_timing_model``'s own tables and are compared independently. Their
difference is up to 12.4 ps at the top (t37), against 14.4 ps in t36. In t27 it was 16.7 ps with
the derates and 16.6 ps without, so it lies in the tables themselves. We have not traced it further.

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
loaded driver without parasitics, on a SPEF name that the netlist lacks (``read_spef`` only warns
and leaves that node out), on a missing file, on a reference that cannot be found and on a crash.

.. code-block:: sh

   scripts/flat_timing/run.sh

=======================  ==================================================================
Variable                 Default
=======================  ==================================================================
``TOP_NETLIST``          ``build/pimc/results/ihp-sg13g2/pimc/eco/6_final.v``
``TOP_SPEF``             ``build/pimc/spef_eco/pimc_{corner}.spef``
``BRANCH_NETLIST``       ``build/pimc_branch/results/ihp-sg13g2/pimc_branch/eco/6_final.v``
``BRANCH_SPEF``          ``build/pimc_branch/views_eco/pimc_branch_{corner}.spef``
``BRANCH_LIB``           ``build/pimc_branch/views_eco/pimc_branch_{corner}.lib``
``FLAT_TIMING_MODES``    ``func shift``, or ``NAME=FILE`` for another SDC
``FLAT_TIMING_CORNERS``  ``slow fast``
``FLAT_TIMING_OUT``      ``build/flat_timing``
=======================  ==================================================================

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

On top run t37 with partition run e12 every chain shifts as the flow reports it, at both levels.
Flat timing annotates every loaded driver in all four runs and passes in all four:

.. code-block:: text

   mode     corner   setup_ns  setup_tns    hold_ns   hold_tns  unannotated  result
   func     slow        0.054      0.000      0.190      0.000            0  PASS
   func     fast        1.513      0.000      0.045      0.000            0  PASS
   shift    slow       18.124      0.000      0.190      0.000            0  PASS
   shift    fast       19.030      0.000      0.045      0.000            0  PASS

   clock        top_ns    flat_ns  reference            (func, slow)
   clk           3.307      3.216  u_basis.cube_q[1]$_SDFF_PP1_/CLK
   reg_clk       1.044      1.044  u_reg_front.u_ack_sync.stage1$_DFF_PN0_/CLK

The worst setup path lies inside a copy, from ``u_farrow/fraction_now[14]`` to
``u_farrow/g_lane[5].u_mul.sum[31]`` in ``u_branch0`` (+0.054 ns, against +0.061 ns on the same path
in the partition's own sign-off). The worst hold path lies inside a copy too, from
``g_source[1].u_source.tap_q[24]`` to ``u_array/a_q[6]`` in ``u_branch1`` (+0.045 ns at fast). On
t21 flat timing failed on setup at slow (-0.047 ns), on the same endpoints as the top's sign-off.
With the two levels aligned, the top's mean and the mean over both levels are 3.307 and 3.216 ns at
slow (t36: 3.212 and 3.127 ns), where they differed by 1.19 ns in t18. At fast the means are 1.362
and 1.375 ns for ``clk``, with ``u_basis.g_path[3].u_decimator.middle_store[0][18]`` as the
reference. The sign-off of each level alone gives setup +0.061 ns and hold +0.049 ns in the
partition (e12), and setup +0.105 ns and hold +0.059 ns at the top (t37). Earlier runs of both
checks, with their faults and fixes, are recorded in the run records "First routing and sign-off of
the top" and "Fourth pass".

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
its time-out. The clock and flat sessions leave out the spare flops, which have no clock arrival
(section Spare cells), and name their count in a ``NOTE`` line: 72 at the top, 66 in the partition
and 336 in the flat reading of b36 and t36. On that build folder the script passed in every step.
It has not been run on the build of e12 and t37, so the insertion delays, the flat means of section
Clocks, the clock-gate enables and the power split above are still its output on b36 and t36, and
are named so. The outline, pins and supply pins of e12 and t37 are read from their abstracts, and
the scan chain lengths from the flow's ``scan_chains.rpt`` and the scan shift check.

The AVDD and ADC figures come from ``scripts/avdd_drop.tcl`` and ``scripts/adc_clock_skew.tcl``, the
drop along the straps from ``scripts/strap_drop/run.sh``, the flat timing figures from
``scripts/flat_timing/run.sh`` and the outside margins from ``scripts/budgets/run.sh``, each run by
``make signoff`` of aad1d9f on the databases of e12 and t37. The hand-off's figures come from the
generation and read-back of ``make handoff-run`` on the same build at c3e1c8e, whose logs stay in
``build/handoff_work/`` and ``build/handoff/readback/``. The release verdicts are those of ``signoff
run --release`` on the same databases, the partition's against release 1.6's record and the top's
after its record was written from t37. The top's sign-off clock means, port skew, static drop,
shift-mode slack and logic cells are read from the report of that run, and the partition's clock
means and static drop from the report of e12's sign-off in ``make signoff`` of aad1d9f. The
partition's logic cells are those of b37's sign-off in the same run, and the inside margins are read
from the sign-off reports of b36. The start-state results are those of ``tests/start_state/run.sh``
on b37's netlist and of its patched copy on e12's, both in ``make signoff`` of aad1d9f. The
alignment figures are the flow's, from the log of the top's tree step, and the ECO's figures come
from the log of its pass. The run record "Release 1.7", sections The build of release 1.7 (runs b37,
e12, t37) and Sign-off, gives the runs.

Antenna protection
------------------

The layouts on main after release 1.7 (runs b38, e13 and t38, ``runs/antenna.rst``) add antenna
diodes to release 1.7's; every other figure of these notes is release 1.7's unless named so.

The SRAMs' LEF and the abstracts of ``pimc_branch`` and ``quad_rx_adc`` hold no gate or wire figures,
so neither the router's ``check_antennas`` nor the sign-off command's antenna check sees a net whose
gates lie inside such a block, or whose driver does. Release 1.7's GDS broke the rule on one net at
an SRAM's address pin (233 on Metal3 against 200) and on 69 top nets at the partitions' inputs
(up to 1780 on Metal4). Both levels now put an ``sg13g2_antennanp`` beside each signal input of
these blocks and beside each standard-cell input that they drive (``flow/scripts/pin_diodes.tcl``):
744 in each partition (e13), at its four SRAMs, and 973 in the top (t38), at the partitions and the
ADC. The diodes at the ADC's inputs protect the analog team's gates, which the merged GDS leaves out
because the ADC's cell is empty there.

``scripts/antenna/run.sh`` checks a GDS layer by layer with the gates and wires inside the macros,
counting diffusion only from the metal that joins it. It finds no marker on e13, on the eco
variant of b38 or on t38, where it fails on the base variant of b38, whose flow inputs are release
1.7's.

``pimc``'s own abstract holds no antenna figures either. Each of its input ports drives gates inside
it, and each output is driven from inside, with no diode at the ports. In the SoC, put a diode
beside each ``pimc`` input and beside each gate that a ``pimc`` output drives, or check the merged
GDS in the same way.

Known misses and weaknesses
---------------------------

* The top's layout changed from run to run, because the floorplan sorted each edge's ports by their
  handles, which hold addresses. A rebuild of 392abfe (t23) drew another pin order, met timing
  (setup +0.132 ns, hold +0.027 ns) and failed the record on its wire length (2.5429e+06 against
  2.4813e+06 um). Commit db49eed sorts the ports by name. The clock tree of eeb66bf still took the
  ADC's interface registers and the tree builder's clock nets in handle order, so release 1.2's t26
  hung two capture flops on other leaves of the ADC's clock than t25 (commit 1b0a01f) did from the
  same placement. Commit 5f39b45 sorts them by name, and t27 and the clean-checkout t28 repeat the
  tree, routing and ECO of t25 byte for byte.
* The top's ECO holds the outside share of the partitions' outputs, and of the inputs that come
  within 0.15 ns of either end of it, on the setup side at slow and on the hold side at fast. The
  other inputs are only checked, by the budget check in the ECO's judge (``func``, both corners)
  and in ``make signoff`` (both modes and corners).
* The alignment chain is sized at slow only. At fast the top's registers come 0.027 ns ahead of the
  partitions', read flat (t36). The partition's views also give a reference latency about 0.11 ns
  short of what the copies get in the top at slow (1.956 ns in b36 against 2.07 ns in t36). We take
  this to come from the slower edge that the top's tree gives their ``clk`` pins, which has not been
  checked.
* The SoC must balance about 1.1 ns more insertion delay on ``clk`` than before the alignment
  (3.214 ns at slow in t36, against 2.107 ns in t18), and the top's registers next to its ports lie
  within 0.157 ns (``clk``) and 0.110 ns (``reg_clk``) of their mean (t37, against 0.165 ns in t18).
* Setup margins are thin at slow, with +0.061 ns in the partition (e12), +0.244 ns at the
  partition's clock gate enable ``g_window[0].u_window.u_icg_window`` (b36) and +0.105 ns at the
  top, on the ADC's ``ctrl`` (t37, against +0.064 ns in t36), which the ADC clock check reads at
  +0.108 ns. The top's least hold margin is +0.059 ns at fast, at
  ``u_reg_file.readback_branch[0]`` (t37), and ``ctrl`` holds by +0.114 ns at fast.
* The least outside setup margin of the partition budgets is +0.146 ns at ``u_branch0/rst_n``
  (t37), within the 0.15 ns in which the ECO moves an input's check to the end of its share. The
  budget check before the ECO gave +0.469 ns there, and the ECO's pass moved no input's check.
* The drop along the top's straps (0.693% at most, t37) takes the strap ends as ideal sources and
  each partition copy as one current sink over its pins. The feed list covers strap ends within
  10 um of the die's west and east edges, so an end moved further in would drop out of the check.
* The AVDD check assumes that the ADC draws its 60 mA half at each end. Its limit is the tech LEF's
  single DC current density, which we did not derate for temperature. The sign-off's own ``AVDD``
  and ``AVSS`` drop (0.050%, t37) does not see the 60 mA.
* Power counts each partition copy at the activity of the partition's own workload, not at the
  top's, leaves out glitches and the ADC's ``AVDD`` current, and is given at typical only.
* The ADC's timing views are written from its pin sheet, not characterized, and the ADC is a black
  box in the GDS.
* The timing models take their input checks from the netlist at the wrapper's operating point, as
  scalars. An input driven with another slew than the specification's driver gives would read
  differently, and the models' outputs differ from the netlists by up to 12.4 ps (t37, section
  Hand-off views).
* In the models' wrappers the resets carry no timing. Their bounds inside each level are held by the
  level's own sign-off and the stand-alone SDC.
* The stand-alone SDC names its reference registers by instance, so each file is exact at its own
  corner only, and a chip that re-extracts the block moves the budgets with the tree, as the level's
  sign-off intends.
* The partition's own sign-off drives its ``clk`` pin from ``sg13g2_buf_2`` and so reads the
  partition's insertion 0.46 ns later at slow than the top's tree gives it (2.528 ns alone in b36,
  2.07 ns in t36).
* The partition's record is release 1.6's, which e12 repeats. The top's record was written from t37
  with ``--record`` (committed in f19a451) before the ``--release`` run, so the top's record check
  compares t37 with its own figures.
* ``make signoff`` has not been run from a fresh checkout in one command. The stages came from the
  two make calls named at the top of these notes, and ``make signoff`` of aad1d9f reused them.
* The integration script has not been run on t37 (section Taking the figures again). The insertion
  delays, the flat means of section Clocks, the clock-gate enables and the power split are those of
  t36 and b36.
* The spare flops are not timed, because the tied enable of ``spare_clock_gate`` holds
  ``spare_clock`` constant and gives them no clock arrival. They have no data path, so no check is
  lost, but a spare flop that is put to use is timed only once its ``CLK`` is on the main tree
  (section Spare cells).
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
       ``res_valid`` enables the collection clock gate of its branch and restarts the serializer,
       which sends the four words of a frame on consecutive cycles (t0 + 5 to t0 + 8). With ADC
       strobes exactly 4 cycles apart, the eight words of the two frames leave on consecutive
       cycles.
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
the ECO's judge also runs the budget check in ``func`` at slow and fast. The passes stop at the
first that both find clean.

The inputs can miss in the same way, because the view's setup check at an input ends late wherever
the input's first register sits near the pin, and for the scan inputs five periods later under the
flow SDC's multicycle (t30: ``u_branch0/scan_in[1]``, -0.096 ns after three passes, behind a
``buf_1`` input buffer). The ECO therefore also moves the setup check of every input that comes
within 0.15 ns of the end of its outside share at slow (``TOP_ECO_BUDGET_INPUT_MARGIN``) to that
end, so that its setup repair holds the share. Inputs with more room keep the view's check. The
share is counted as the budget check counts it, from the mean of the early and late arrival at the
copy's ``clk`` pin, with the early arrival at slow taken as the late one scaled by the flow SDC's
derates (0.95 over 1.05). While the room is measured, ``scan_en`` and ``test_mode`` are held at 0
as in the functional mode (``TOP_ECO_BUDGET_HOLD``).

On t37 the ECO's one pass moved all 552 output arrivals (both edges of the 69 outputs of each copy),
by at most 1.571 ns, and kept none. It moved no input's setup check to the end of its share, with
96 pins held constant.

The hold side is held at fast in the same way, after the setup repair and ahead of the hold
repair, so that the setup repair is as before. Each output's earliest change is moved, by an
assigned ``-min`` delay on the view's arc, to the reference register's time less the output's
``-min`` delay, plus the top's hold uncertainty of 0.05 ns (``TOP_ECO_BUDGET_HOLD_UNCERTAINTY``).
Each input that comes within 0.15 ns of the start of its share gets that start as its hold
requirement, where the view's check is looser. The reference register's time at fast is the mean
of the early arrival and the early arrival scaled by 1.05 over 0.95, plus the latency of the
partition's fast ``partition.txt``. On t37 the pass moved all 552 output changes, by at most
0.547 ns, and kept none, and gave the start of the share as hold requirement to both edges of
``u_branch0/cfg_param[0]``, ``[6]`` and ``[26]``. On t31 the ECO's hold slack at the partitions'
pins matched the budget check's fast margins within 1 ps at the least ones
(``u_branch1/cfg_param[4]``, +0.124 ns before the ECO), and the hold repair had nothing to do there
(run record "Hold side of the partition budgets in the top's ECO"). Where one partition's output
drives another's input (the scan links), the ECO holds the link to both shares, which the budget
check does not ask for. With the release's -0.15 ns on both sides such a link had about 0.34 ns over
its share in the ECO on t31, so the input stays out of the 0.15 ns that selects it.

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

The outside figures are from top run t37 with the views of partition run e12, the worst of the four
copies, as the budget check wrote them on these databases. The inside figures are the worst slack of
the paths from or to the group's ports in b36's own sign-off, as its timing reports list them (the
worst path to each endpoint), so the inside hold figures already carry the 0.15 ns hold share. Both
are in ns, and a negative figure is a miss.

Setup side (late arrival at an input, early required time at an output):

============================  =========  ===========  ===========  ============  ============
Group                         Mode       Inside slow  Inside fast  Outside slow  Outside fast
============================  =========  ===========  ===========  ============  ============
basis broadcast               ``func``   0.166        1.718        1.613         3.404
\                             ``shift``  13.273       14.825       21.273        23.064
branch sample                 ``func``   1.102        2.052        2.244         3.659
\                             ``shift``  14.209       15.159       21.904        23.318
configuration and readback    ``func``   0.567        1.877        0.766         3.029
\                             ``shift``  13.674       14.983       20.426        22.689
residual                      ``func``   0.568        1.820        2.852         3.738
\                             ``shift``  13.674       14.927       22.512        23.398
scan and test                 ``func``   0.744        1.923        0.316         1.072
\                             ``shift``  13.851       15.029       6.869         7.625
reset                         ``func``   7.027        8.835        0.146         2.825
\                             ``shift``  48.188       52.973       3.930         6.566
============================  =========  ===========  ===========  ============  ============

Hold side (early arrival at an input, late required time at an output), the same in both modes to
within 0.001 ns but for the reset, which has no hold check in ``shift``:

============================  ===========  ===========  ============  ============
Group                         Inside slow  Inside fast  Outside slow  Outside fast
============================  ===========  ===========  ============  ============
basis broadcast               0.852        0.184        0.830         0.364
branch sample                 0.512        0.094        0.793         0.309
configuration and readback    0.502        0.094        0.321         0.145
residual                      0.948        0.271        0.207         0.232
scan and test                 0.572        0.091        0.695         0.335
reset, ``func``               none         none         2.292         0.806
============================  ===========  ===========  ============  ============

The check passes on these runs in all 96 lines, against 1 failing line on t21 with b21's views and
36 on t18 with b18's. The least setup margin is +0.146 ns at ``u_branch0/rst_n``, in ``func`` at
slow (t36: +0.138 ns at ``u_branch0/scan_in[3]``), and the least hold margin +0.145 ns at
``u_branch0/cfg_param[6]`` (fast). The readback path runs from the partition's readback register
through the top's four-way select into the read-data register. It missed its 4.340 ns outside share
by 1.428 ns on t18 (``u_branch3/rb_data[21]``) and by 0.060 ns on t21 (``u_branch3/rb_data[31]``).
It now has a margin of +0.766 ns (``u_branch3/rb_data[10]``), because the top's ECO holds the
outside share of the partitions' outputs (section Partition budgets). The residual outputs, which
missed by 1.403 ns on t18 and had +0.538 ns on t21 and +0.782 ns on t36, now have +2.852 ns
(``u_branch1/res_valid``). ``u_branch0/scan_in[1]``, which missed by 0.096 ns in t30 before the ECO
held the inputs, has +0.316 ns. The reset input ``u_branch0/rst_n`` has the least margin of the
check, and the ECO kept the view's setup check there (section Known misses and weaknesses).

The margins are thinner on two other sides. The basis broadcast ports leave the inside only
+0.166 ns at slow (``basis_data[14]``), against the partition's worst setup slack of +0.061 ns at
its sign-off (b36). The scan output, the readback select and the sample ports hold by only +0.091
to +0.094 ns inside at fast (``scan_out[2]``, ``rb_sel[3]`` and ``rx_valid``), since the 0.15 ns
hold share falls inside.

