Second full pass: useful skew in the partition, flow margins, clean-checkout run (runs b5 and t7)
================================================================================================

This pass kept the RTL of commit e8fff12 and changed the flow. Its questions were why the
partition's setup stays about 1 ns short after routing (run b3, -1.057 ns at sign-off), how to
close the electrical and hold misses that sign-off found at both levels (runs b3 and t6), and
whether ``make signoff`` builds everything from a clean checkout.

Cause of the partition's setup miss
-----------------------------------

Of the 733 endpoints that missed setup in run b3, 704 are register inputs, and most of them are fed
by the second stage of the filter array: from the multipliers' carry-save registers
(``u_array/g_tap[k].u_mul_*/sum``, ``carry``) through a carry-save row reduction, the 40-bit adder
and the saturation, into the gained taps (``g_source[s].u_source/gained_*``,
``u_array/gained_head_*``), the operand registers ``b_*``, the outputs, slopes, replicas and
gradients. The worst path (-1.057 ns) spends 4.5 ns in the adder, which the netlist holds as a
chain of about 25 two- and three-input NAND gates, and about 1.5 ns in placement and repair
buffers.

Synthesis was looked at first, each variant synthesized in a build folder of its own and timed
without wires (ideal clock, slow corner, the flow SDC):

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst register path
     - Cells
     - Area (um2)
   * - flow as committed (ABC area script)
     - gained_head_q[32]: 5.80 ns arrival, +1.00 ns
     - 74,963
     - 915,238
   * - ABC_CLOCK_PERIOD_IN_PS 5000 or 4200
     - identical netlist
     - 74,963
     - 915,238
   * - area script with ``map -D 4500`` or ``-D 3500`` (own script for the run)
     - identical arrival (5.80 ns)
     - 74,915
     - 915,013
   * - ABC speed script (``ABC_AREA = 0``)
     - ``u_farrow/horner[3][18]``: -0.99 ns
     - 80,107
     - 1,064,133

The flow's ABC scripts have no delay target, so the clock period does not reach the mapper, and a
target given to ``map`` did not change the result: the mapper's own delay model takes the chain
for as fast as a prefix adder. The speed script made the Farrow generator slower and cost 16% of
area. A third pipeline stage in the array would end the chain, but it moves every result of the
array in the slot table, as the cuts of ``synth_branch_timing2.rst`` did.

In run b3, however, most registers at the end of the failing paths start paths with time to spare:
of the 704 register inputs that missed setup, 698 belong to registers whose own paths have more
slack than their input lacks, by at least 0.1 ns (the project's extraction of b3, slow corner, the
``func`` SDC, worst slack -1.05 ns as at sign-off). The fix is therefore useful skew.

Useful skew
-----------

``flow/scripts/useful_skew.tcl`` runs in the partition's clock-tree hook, after the tree and before
timing repair. In each round it reads the setup slack of every register's input and of the paths
that the register starts, and puts one ``sg13g2_buf_4`` between the leaf clock net and the clock
pins of the registers on that net that still miss, so that they are clocked later. A register
takes no more buffers once its input has 0.3 ns, or once its own paths have less than 0.3 ns more
slack than its input (about two buffers), and at most twelve. Registers on a path from an input
port or to an output port are left alone, because the port budgets count from the mean clock
arrival and sign-off holds those registers within 0.5 ns of it. Hold on the paths into the delayed
registers is repaired by the hook's hold repair. The new buffers and nets are renamed
``skew_buf_N`` and ``skew_net_N``: ``insert_buffer`` named the nets after their module with a
stray bracket, and the final report's SPEF reader stopped there (first clean-checkout attempt,
below).

Two rules were compared on the placement of run b3, each through the clock-tree step and global
routing with the flow's own figures (placement parasitics after the tree, global-route parasitics
after global routing):

.. list-table::
   :header-rows: 1

   * - Rule
     - Skew buffers
     - After the tree's repair (WNS / TNS / hold)
     - After global routing (WNS / TNS)
   * - none (run b3)
     - 0
     - -0.86 / -196.1 / +0.08
     - -1.64 / -828.5
   * - input below 0.1 ns, output slack above 0.3 ns, up to 8 buffers
     - 1,675
     - -0.08 / -0.45 / +0.07
     - -0.79 / -335.3
   * - input below 0.3 ns, output slack 0.3 ns above the input's, up to 12 buffers
     - 2,907
     - -0.04 / -0.07 / +0.06
     - -0.61 / -123.9

The second rule is the committed one. Run b5 was made with it as in commit 12e9161, which looked
for port paths at a register's D input only; the head of scan chain 2, fed from ``scan_in[2]``,
therefore took three skew buffers and broke sign-off's port skew (0.727 ns against 0.5 ns). The step
now also looks at the scan input, so the next full run of the flow will differ from b5 there.

Flow margins
------------

- Partition: slew and capacitance are repaired with margins of 10% and 30% (``SLEW_MARGIN``,
  ``CAP_MARGIN``), since routing added up to 28% to the load of the SRAMs' data outputs in run b3
  (``A_DOUT[8]`` 81.7 fF against the macro's 64 fF) and ``A_ADDR[6]`` had a slew of 0.626 ns
  against 0.595 ns.
- Top: the flow SDC gives hold at the partitions' and the ADC's clock pins 0.2 ns more uncertainty
  than the mode files. In run t6 the path from ``capture_data[111]`` to ``u_branch3/rx_data[29]``
  had +0.089 ns of hold with placement parasitics and -0.090 ns with the extracted ones at the fast
  corner: the estimate gave the net 0.138 pF against 0.079 pF extracted, and put the launching
  flop's clock 0.34 ns later. The same block in the mode files keeps 0.05 ns.
- Top: ``flow/pimc/global_route_post.tcl`` repairs slew and capacitance once more after the
  global-route step's hold repair, whose buffers drove up to 349 fF against 300 fF in run t6, with
  a capacitance margin of 20%.

ECO script
----------

``flow/scripts/eco.tcl`` (``make branch-eco``, ``make top-eco``) repairs setup by sizing and pin
swaps, hold, slew and capacitance on a routed database with its extracted parasitics, routes the
touched nets again and fills. Removing buffers is left out, since it needs global routes that a
routed database does not have (``RSZ-0074``), and so is antenna repair, whose diodes left pins in
the top's ADC register strip without access in run t6. On the routed partition of run b3 it resized
157 cells, routed 1,176 nets again without violations or antenna faults, removed the capacitance
misses, and moved setup from -1.05 to -1.00 ns (own extraction, slow corner); the slew of
``A_ADDR[6]`` stayed at 0.62 ns. Sizing alone does not close a path that is 1 ns long, which is
why the skew above comes first. Neither target is part of ``make signoff``.

Clean-checkout run
------------------

``make signoff NUM_CORES=8`` ran on a fresh clone of the repository with an empty ``build/`` (a link
to a folder outside the clone), on a machine shared with the experiments above and a CI dry run:

- commit 20b59dc: synthesis, floorplan, placement, clock tree and routing of the partition, then a
  stop after 3,567 s in the final report, whose SPEF reader rejected the skew nets' names;
- commit 12e9161 (names fixed, the second skew rule): the partition from its clock tree on (the
  earlier stages were unchanged by content and not run again), its views, the top from synthesis to
  GDS, its SPEF and views, and every check of ``make signoff``, in 9,338 s. The make ended with
  status 2, since three checks failed (below).

From the files' times: the partition took 11 minutes from synthesis to placement, 14 for its clock
tree with useful skew, 16 for global routing and 35 for detailed routing with antenna repair, the
final report and GDS (run b5), and 3 for its views; the top took 38 minutes from synthesis to GDS
(run t7: 8 to placement, 2 for the tree, 22 for routing, 5 for the GDS) and 1 for its SPEF and
views; the checks took 55 minutes, of them 11.5 for the partition's sign-off run, 17.7 for the
top's and 13.6 for flat timing.

Results of the clean-checkout run (runs b5 and t7), with the pending list as updated during the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - partition sign-off (b5)
     - OPEN: 26 passed; open size, setup -0.469 ns (164 endpoints, TNS -24.9 ns), clocks (port skew
       0.727 ns at slow against 0.5 ns, the head of scan chain 2); electrical passes
   * - top sign-off (t7)
     - FAIL on pending rows of run t6 that no longer fail (electrical) and on the record; open setup
       -0.267 ns at slow and hold -0.007 ns at fast, both at the ADC's control pins, and levels;
       electrical, DRC, LVS and antennas pass; the rx_data hold misses of t6 are gone
   * - floorplan checks, both levels
     - pass
   * - ADC clock skew and interface (t7)
     - fail: control setup -0.258 ns at slow, control hold -0.006 ns at fast; clock-pin skew 0.040 ns
       at slow and 0.017 ns at fast, data setup +1.640 ns and hold +1.172 ns pass
   * - AVDD drop (t7)
     - pass
   * - scan shift, both levels
     - pass
   * - flat timing (t7 with b5)
     - fail: setup -0.670 ns at slow, hold -0.383 ns at slow and -0.253 ns at fast at the top's output
       ports (flat mean clock arrival), 47 drivers partly annotated

ECO passes (runs b6 to b8, t8)
------------------------------

The ECO stage then ran outside make on the clean-checkout build, with the commands that ``make
branch-eco`` and ``make top-eco`` now hold (the targets themselves would have rebuilt the partition
from its clock tree, since the skew script changed after run b5):

.. list-table::
   :header-rows: 1

   * - Run
     - Pass
     - Setup at slow (sign-off)
     - Failing endpoints, TNS
     - Hold at fast
     - Other
   * - b6
     - b5, port registers taken off skew (3), 4 rounds of skew (270 buffers), sizing, hold,
       capacitance repair with 20% margin; 1,906 nets routed again
     - -0.848 ns, ``g_tap[1].u_mul_iq/sum[2]`` to ``partial_q[4][30]``
     - 22, -8.6 ns
     - +0.037 ns
     - clocks pass; the worst path runs through a ``buf_1`` that the capacitance repair added,
       which drove 206 fF after routing
   * - b7
     - b6 with its extraction, 2 rounds of skew, sizing, hold, no capacitance repair; 809 nets
     - -0.166 ns, into ``slope_q[22]`` (the chain head taken off its skew)
     - 4, -0.32 ns
     - +0.050 ns
     -
   * - b8
     - b7, 2 rounds of skew with one buffer allowed on port registers; 748 nets
     - -0.102 ns, ``slope_q[11]`` to ``g_lane[5].u_mul/sum[12]``
     - 3, -0.18 ns
     - +0.050 ns
     - sign-off OPEN on size and slack only; DRC, LVS, antennas, electrical and clocks pass
   * - t8
     - t7 with b8's views, sizing for setup, hold with the mode files' uncertainty; 879 nets
     - -0.083 ns, ``adc_ctrl[6]`` to ``u_adc/ctrl[6]``
     - 2, -0.10 ns
     - -0.006 ns, ``u_adc/ctrl[1]``
     - 2 nets over the antenna ratio (``rb_data[59]`` 334.6, ``rb_data[57]`` 214.9, against 200),
       since the ECO runs no antenna repair

The worst remaining partition path starts at a register that the clock-tree step delayed more than
routing left room for; the ECO adds skew but takes none away. At the top, the ADC's control pins
have a window of setup at 65% of the period and the sheet's hold, and the two pins that miss each
side are different ones (``ctrl[6]`` and ``ctrl[3]`` for setup, ``ctrl[1]`` for hold), so a path-by-path
repair with antenna repair, or launching the control register on the ADC's own clock branch with a
known offset, is the next step.

Verdicts of record
------------------

- Partition, run b8 (``signoff run signoff/pimc_branch.toml -D variant=eco``, whole run): ``SIGNOFF
  OPEN``, 27 checks passed, open size and slack. DRC, LVS, antennas, electrical, clocks, IR drop
  (0.166%), coverage and mutants pass.
- Top, run t8 (``signoff run signoff/pimc.toml -D variant=eco -D branch_variant=eco -D
  branch_views=build/pimc_branch/views_eco --record``, whole run): ``SIGNOFF FAIL`` on antenna and
  electrical, because the pending list that the run read at its start still held run t7's electrical
  row and no antenna row; 26 checks passed, DRC and LVS among them. The checks electrical, antenna,
  slack and levels were then run again with the updated list (``--only``): electrical passes, and
  antenna, slack and levels are open as listed. The whole top run was not repeated with that list.
- The project's own scripts (floorplan, ADC clock and interface, AVDD drop, scan shift, flat
  timing) ran on runs b5 and t7 in ``make signoff``, and not on b8 and t8.
- Power at typical with the bench's workload: partition 94.5 mW (b8), of it 44.4 mW in the clock
  network, against 79.7 mW and 29.5 mW in run b3 without skew buffers; top 443.1 mW (t8).

The layout pictures of runs b8 and t8 were replaced by those of runs b11 and t10 in the third pass
(``route_third.rst``); ``pimc_routed_adc.png`` is still that of run t6.
