Antenna diodes at the hardened blocks
=====================================

The faults
----------

The SRAMs' LEF and the abstracts of the partition and the ADC hold no gate or wire figures that the
router's ``check_antennas`` can use, and the sign-off command's antenna check reads the same views
and passed. Measured on the GDS, with the gates and wires inside the macros, release 1.7 broke the
antenna rule on one net of the partition (``A_ADDR[1]`` of ``g_bank[1]``'s SRAM, net30420, 233 on
Metal3 against 200, in both the eco and the ``at_limit`` variant) and on 69 nets of the top, all at
a partition's input (the worst ``u_branch0/rx_data[16]``, net ``capture_data[14]``, 1780 on Metal4).
At an input of such a block the gates lie inside it, and at its outputs the driver that would
protect the net does; the kit's own antenna deck counts a diode or a driver that only a higher metal
joins, and passes most of these nets.

The check
---------

``scripts/antenna/run.sh`` makes a copy of the kit's antenna deck at run time in which diffusion of
more than 0.16 um2 protects a piece of net only from the layer that joins it, so that at each metal
and via layer the ratio of the metal joined to a gate so far over the gate's area counts, and the
sum must stay under Ant.b (200) and Ant.d (20). It fails on any marker of any of the deck's 31
rules, on a kit deck that no longer has the four lines that the copy changes, on a KLayout failure,
error line or time-out, and on a report that lacks a rule or a ratio. ``report.py`` names each gate
by its lowest layer over the limit and the instance above it.

``tests/antenna/run.sh`` (``make check-antenna-tests``, in ``make test`` and ``make
own-check-tests``) runs it on five layouts drawn by ``tests/cases/antenna/draw.py`` and on bad
inputs, 12 runs in all, each as expected on 56622ae: a gate with a 10 um Metal3 wire passes; with
a 300 um wire it fails at 302 on Metal3; a 1 um2 diode joined on Metal1 passes; a 0.12 um2 diode
fails at 315; a 1 um2 diode that only Metal4 joins fails at 302 (the kit's own deck passes this
layout); a relative output folder passes; a missing GDS, a wrong top cell, a changed kit deck, and
reports with a rule or a ratio removed or cut in half fail.

On the base variant of this build's partition, whose flow inputs equal those of b37 by content
(global route -0.342 ns again), the check fails with 4 gates over the limit in 720 s at 2 threads:
two gates of ``g_bank[1]``'s SRAM at 232 on Metal3 (the fault above) and two others of the same SRAM
at 212. A run of the first version of the check inside ``make signoff`` failed on all three layouts,
because KLayout wrote its report beside the GDS, could not, and exited with 0; the check now makes
its folder absolute and fails on KLayout's error lines.

The diodes
----------

``flow/scripts/pin_diodes.tcl`` puts one ``sg13g2_antennanp`` beside each signal input of every
instance of the given block masters and beside each standard-cell input that their outputs drive,
joined to that pin's net, on every net that holds none of them.

- Top: before the first global route (``flow/pimc/global_route_pre.tcl``), 972 diodes at the four
  partitions and the ADC, legalised with every other cell locked, 5.5 um from where they were put
  on average and at most 52.4 um (at ``u_adc/ctrl[4]``); after the step's repairs
  (``global_route_post.tcl``) one more, on ``u_branch2/rst_n``, whose net a repair had split from
  its diode. Every ECO pass of the top adds them where a repair split a net; t38's two passes
  added none.
- Partition: every ECO pass (``flow/scripts/eco.tcl``, ``ECO_DIODE_MASTERS``); the first pass of
  b38 put 744 at the four SRAMs (152 inputs each and 136 gates driven by their outputs), 26.6 um
  from where they were put on average and at most 70.3 um (``g_bank[2]``'s ``A_BM[27]``), and
  routed their nets again; the second pass added none.

The pictures show the diodes (red) of the partition's ``at_limit`` variant and of the top, whole and
at the pins of ``g_bank[1]``'s SRAM and of ``u_branch0`` (``make diode-images``):

.. image:: img/pimc_branch_diodes.png
.. image:: img/pimc_branch_diodes_detail.png
.. image:: img/pimc_diodes.png
.. image:: img/pimc_diodes_detail.png

Runs b38, e13 and t38
---------------------

One build from an empty build folder of a new checkout at 8 threads: ``make -j2 top-spef
branch-at-limit`` of 57fe467 to the partition's final stage, stopped there, then of fdfdc59 (40 min),
then ``make signoff`` of fdfdc59 (68 min). The stages up to the partition's final stage and the
top's clock tree have the inputs of b37 and t37 by content.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.7 (b37, e12, t37)
     - b38, e13, t38
   * - partition ECO passes, judge's setup / hold
     - -0.5806 (21), +0.0544 / +0.0487 ns
     - -0.5743 (20), +0.0110 / +0.0482 ns
   * - partition sign-off setup / hold (eco and ``at_limit``)
     - +0.061 / +0.049 ns
     - +0.018 / +0.048 ns (``u_farrow/fraction_now[14]`` to ``g_lane[5].u_mul.sum[31]``)
   * - partition power at the workload (``at_limit``)
     - 62.671 mW
     - 62.691 mW
   * - ``at_limit`` ECO
     - route clean at the second attempt, 55 nets
     - the same; ``[frozen]`` 15 of 15 against e13's eco variant, 55 nets rerouted
   * - top global route setup / hold, overflow
     - +0.06 ns, 0
     - +0.077 / -0.091 ns, 0; detailed route 0 violations
   * - top ECO passes, judge's setup / hold
     - 1, +0.108 / +0.055 ns
     - 2: -0.0735 (1) / +0.0608, then +0.2064 / +0.0614 ns
   * - top sign-off setup / hold, power
     - +0.105 / +0.059 ns, 314.86 mW
     - +0.211 / +0.061 ns, 314.93 mW; record 18 of 18
   * - antenna check on the GDS (``scripts/antenna/run.sh``)
     - partition 4 gates over (base variant); top 69 nets (measured outside the project)
     - no marker on the partition's eco and ``at_limit`` variants or on the top

``signoff run`` gave ``SIGNOFF PASS`` on ``signoff/pimc_branch.toml -D variant=eco`` (30 checks),
``signoff/pimc_branch_at_limit.toml`` (31) and ``signoff/pimc_at_limit.toml`` (31). ``make signoff``
of fdfdc59 passed 18 of its 21 checks; the three antenna checks failed on the report path above. On
the same build the three checks of 56622ae then ran by hand (``make check-branch-antenna
check-at-limit-branch-antenna check-top-antenna``):

.. code-block:: text

   pimc_branch eco       antenna: KLayout ran in 632 s   PASS: no marker of any of the 31 rules
   pimc_branch at_limit  antenna: KLayout ran in 629 s   PASS: no marker of any of the 31 rules
   pimc eco              antenna: KLayout ran in 1333 s  PASS: no marker of any of the 31 rules

The top's run reads the ``at_limit`` partition's GDS in each of the four copies, so it checks
every net across the partitions' edges with the gates inside them.

Not run or not checked: ``make signoff`` of the final commit as one command (its stages are
unchanged by content, and only the antenna checks changed after fdfdc59); ``--release`` runs, since
no release was cut; the gate-level benches were run only as ``make signoff`` runs them; the diodes
at ``pimc``'s own input ports for the SoC, which the integration notes leave to the chip team.
