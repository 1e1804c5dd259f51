Closure toward sign-off (runs b17 to b23, t16 to t23)
=====================================================

This pass took the short list that kept the design from sign-off after runs b15 and t14 and worked
each item at its cause: the record check's moving count of excepted endpoints, the ECO's number of
passes and its reading against sign-off's, the partition's slack before the ECO, the clock-gate
enables, CI's build folder, and the start states. The RTL is still that of commit e8fff12. The
specification's limits were revised at the same time: the partition is planned at 80,000 cells and
both levels have a goal on their die area, so the pending rows for size and levels were removed.

Excepted endpoints in the record
--------------------------------

The record check compares the count of endpoints that exceptions cover, and that count moved between
runs of the same RTL and SDC: 2760 against 2720 at the partition (b12, b11) and 2922 against 2916 at
the top (t13, t12). Counting the endpoints of every path from ``rst_n`` on the routed databases, in
one OpenSTA session per mode, showed where they come from:

.. code-block:: text

   run   level       mode    register pins   antenna diodes on the reset tree
   t13   pimc        shift   659             3 (ANTENNA_108 to ANTENNA_110)
   b14   pimc_branch shift   1356            21
   b15   pimc_branch shift   1356            0

The bounds on ``rst_n`` and ``reg_rst_n`` were written ``set_max_delay -from`` a port with no
``-to``, and such a path also ends at every input pin without fanout that it reaches, so each antenna
diode that the router's repair placed on the reset tree became an excepted endpoint. In shift mode
the reset tree is reached from the port through the synchronizer's bypass, so the diodes show there
only. Their number follows the routing, and the runs compared had different layouts: t12 was t11
with one more ECO pass against b12's views, while t13 was rebuilt against b14's. Where the layout
was the same, the count was too: the partition of b14, a clean-checkout ``make signoff`` at 8
threads, repeated b13's figures exactly.

The bounds now end at the registers (and, at the top, at the clock gates and the partitions). Each
register, gate and partition pin that the old bound covered is still covered; what left the cover
is the diodes and one multiplexer input per reset in functional mode, where the bypass select is
held by case analysis:

.. code-block:: text

   level        reset      mode    before                 after
   pimc         rst_n      shift   659 + 3 diodes         659
   pimc         rst_n      func    5                      4
   pimc         reg_rst_n  func    3                      2
   pimc_branch  rst_n      shift   1356 + 21 diodes       1356
   pimc_branch  rst_n      func    3                      2

The sign-off timing checks of b15 and t14, run again with the new SDC (``--only timing``), pass with
unchanged slack; ``excepted_endpoints`` reads 2718 (was 2720) and 2912 (was 2916).

The ECO's reading against sign-off's
------------------------------------

The ECO's own timing, with both corners in one session, read setup about 0.02 ns better than
sign-off (run t9: +0.02 ns in the ECO, -0.016 ns at sign-off), and the partition took seven passes
in run b12 (79 minutes). Two causes were found:

- The ECO's extraction scaled resistance and capacitance by 1.11 and 0.89 at the slow and fast
  corner, sign-off by 1.12 and 0.88. Judged on b15's routed partition in one session per corner and
  mode, setup was +0.057 ns with the old scale and +0.030 ns with the new one, against sign-off's
  +0.037 ns; hold +0.057 ns against +0.056 ns.
- Nets that a pass creates have no parasitics in that pass's session. On t14's routed top, a
  two-corner session read the ADC's control pins exactly as one-corner sessions did (setup +0.11 ns
  at ``ctrl[4]``, hold +0.12 ns at ``ctrl[5]``), so the +0.451 ns that t12's window step read at ``ctrl[2]`` came
  from the new buffers' missing wires, not from the corners.

Each pass is now judged after its own extraction by ``flow/scripts/eco_judge.sh``, one OpenROAD
session per corner and mode with the mode SDC, as sign-off times it (37 s for the partition, four
sessions side by side). The passes stop once every setup and hold slack is 0.01 ns or more and no
slew or capacitance is over its limit.

Clock-gate enables
------------------

Both sign-off misses of run b12 were at a clock gate's ``GATE`` pin behind an ``o21ai_1`` with
1.46 ns of slew. The enable is checked against the gate's own clock pin, ahead of the subtree that
it drives, and the flow read it optimistically. The flow SDCs of both levels (and so the ECO) now
give the clock pins of every ``sg13g2_slgcp`` 0.1 ns more setup uncertainty than sign-off does. On
b15's routed partition, ``g_window[1].u_window/u_icg_window`` read +0.07 ns at sign-off and -0.03 ns
with the flow's margin, so the repair steps now work on it.

On the release runs the enables read as follows (``scripts/integration/clock_gates.tcl``, each
level as its sign-off reads it, run on b18 and t18's eco variant):

.. code-block:: text

   level        gates  worst setup at slow                        worst hold at fast   largest slew (slow)
   pimc_branch  18     +0.261 ns, g_window[1].u_window/u_icg_window  +0.393 ns            2.051 ns (limit 2.507)
                       behind an o21ai_1                                                  at g_source[0] u_icg_power
   pimc         36     +1.489 ns, u_reg_file.g_branch[1] load gate     +0.365 ns            1.581 ns

The partition's largest enable slew uses 82% of its limit; in b20 the same enable of the other
source went over it (2.88 ns), which the ECO now repairs (section Repeat of the release flow and two
faults of the ECO).

Slack before the ECO
--------------------

b15's routed partition read -0.203 ns before its first ECO pass (TNS -0.86 ns, 19 endpoints), where
the flow's repair after global routing had ended at -0.089 ns with the global router's parasitics.
The ten worst endpoints:

.. code-block:: text

   -0.203  u_ctrl/active[1] -> u_array/a_i[8]
   -0.134  u_ctrl/active[1] -> u_array/a_i[7]
   -0.121  u_ctrl/active[1] -> u_array/a_i[26]
   -0.085  u_ctrl/active[0] -> res_data[3]
   -0.063  u_array/g_tap[1].u_mul_iq/carry[31] -> g_source[1].u_source/gained_q[4]
   -0.049  -> u_array/gained_head_q[16]
   -0.029  -> u_array/b_q[29]
   -0.026  -> u_array/a_i[25]
   -0.025  -> u_array/gained_head_q[26]
   -0.021  -> u_array/gained_head_q[34]

The paths from ``u_ctrl/active`` fan out to the array's operand selects through repeaters of drive
1 (``sg13g2_buf_1``, 6 to 8 loads, 0.32 to 0.52 ns each), an ``o21ai_1`` driving five loads at
0.74 ns of slew and a ``nand2_1`` into 0.105 pF at 0.98 ns. The routed partition held 8,709
``sg13g2_buf_1`` repeaters from placement.

The first attempt left ``sg13g2_buf_1`` out of the partition's repair steps (run b17). The timing-
driven global placement then strung ``sg13g2_buf_2`` repeaters over 0.2 to 0.4 pF each, and the
partition placed at -1.39 ns (955 failing endpoints) against -0.02 ns in b16, with its resizing
taking 10 minutes instead of 4. The run was stopped after placement and the change taken back.

Partition budgets at the top
----------------------------

The partition's port budgets give 60% of the period outside the partition and 40% inside, both
counted from the mean clock arrival at the partition's registers. ``scripts/budgets/run.sh`` reads
the routed top with the partition's timing views and holds every arrival at a partition input pin,
and every required time at a partition output pin, to the outside share, in both modes and at both
corners. On t14 with b15's views it fails: 39 of its 96 lines are over, by up to 0.875 ns
(``u_branch1/res_valid``, setup at slow) and 0.461 ns (``u_branch3/rx_data[2]``, hold at slow).

The cause is the top's clock tree. It balances the partitions' ``clk`` pins with the top's own
registers, while the partitions' registers sit 1.84 ns (slow) inside those pins. At slow the top's
registers are clocked at 2.03 ns on average and the partitions' at 3.35 ns, so the top launches into
the partitions 1.3 ns early (hold side of the inputs) and captures from them 1.3 ns early (setup side
of the outputs). Every whole path still meets timing, because the inside uses far less than its 40%
share, and flat timing across both levels passes.

One attempt to align the clocks was made on t15's placement with b15's views: after the tree was
built, a chain of buffers ahead of the top's register tree and the ADC's sub-tree, one stage at a
time, until their mean arrival reached the partitions' reference. 24 stages of ``sg13g2_buf_4``
moved the top's registers by 1.18 ns, but the top's repair after the tree then ended at -1.42 ns
on ``res_data[27]`` (a path that had used the 1.3 ns), and legalizing the stacked buffers moved cells
by up to 1,577 um. It was not taken into the flow. Which side changes, the top's tree or the
budgets' split, stays open, and the check is listed in ``signoff/pending``.

The release run
---------------

``make -j2 signoff NUM_CORES=8 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"`` ran in
a fresh clone with an empty build folder, first at commit 3db55fe. It was resumed twice in the
same build after fixes to the ECO stage, each time with ``git pull`` and the same command, so that
only the stages whose inputs had changed ran again:

.. code-block:: text

   commit   stages run                                              wall time   ended
   3db55fe  partition synthesis to ECO and views, top synthesis    5,227 s     top ECO pass 1: GRT-0116
            to routing (t16)
   eb8629a  partition ECO again, top synthesis to ECO (t17, the    3,055 s     stopped during the checks:
            views' wildcard read at start gave the top new input                t17 judged -0.027 ns
            stamps), the checks                                                 after three passes
   16f816e  partition ECO again, top ECO (t18), every check         5,117 s     9 of 11 checks
                                                                        passed

The partition's stages (b18) ran once from synthesis; its ECO ran three times and wrote the same
DEF and netlist each time (sha256 d7b9e46b and 59764f1b). The top was rebuilt from synthesis in the
second part because its views' file list was read by a wildcard when make started, before a fresh
build had written the views (the Makefile now names them). Stage times of the partition: synthesis
1.0 min, floorplan 0.7, global placement 4.9, resizing 1.9, detailed placement 1.5, clock tree 5.8,
global route 6.9, detailed route 26.2, ECO 15; of the top: 0.5, 0.3, 2.7, 0.7, 1.0, 2.1, 4.4, 11.7,
and about 6 minutes for its ECO pass.

GRT-0116 stopped the top's first ECO pass after it had moved 34 cells: the incremental global
route ended with overflow that the flow's own global route of the same layout did not have. The
ECO now lets it end with overflow, writes a congestion report, and holds the detailed route to zero
violations (eb8629a). After three passes t17 read -0.027 ns at ``u_basis.mix_qc_high[8]``, behind 23
rebuffer cells in series (2.6 ns) that the repair after global routing had strung; the top held 52
such cells in three chains. The top's ECO now bypasses chains of four or more before its first pass
(16f816e), and that pass was judged clean:

.. code-block:: text

   level  pass  setup slow   hold fast   slew  cap   judge
   b18    1     +0.0239      +0.0421     0     0     clean
   t17    1     -0.0353      +0.0601     0     0     not clean
   t17    2     -0.0158      +0.0540     0     0     not clean
   t17    3     -0.0269      +0.0855     0     0     not clean
   t18    1     +0.0421      +0.0522     0     0     clean

Sign-off, from the run's own checks and then with ``--record`` and ``--release``:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make)
   SIGNOFF FAIL pimc (not signed off): 30 passed; failed: record                         (make)
           fail die_area_um2: 1.337e+07, recorded as 1.2524e+07
           fail excepted_endpoints: 2912, recorded as 2916
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, rebuilt, faults, record          (--record)
   SIGNOFF PASS pimc_branch (--release)
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults       (--release)

The partition's record had been written by ``--record`` from the first ECO's databases, which the
later ECO runs reproduced byte for byte, and was copied into the clone before the checks of the
last part. The top's record moved with the outline (die and core area, wire length) and with the
reset bounds (excepted endpoints), and was written by ``--record`` after the run.

The project's own checks on the same databases:

.. code-block:: text

   PASS  branch-final-floorplan   utilization at floorplan 52.7%, outline 1876.80 x 1251.18 um
   PASS  top-final-floorplan      channels 37.80 um
   PASS  top-final-adc-clock      skew 0.041 ns slow, 0.015 ns fast; ctrl setup +0.084 ns (slow),
                                  hold +0.052 ns (fast); dout setup +1.623 ns, hold +1.176 ns
   PASS  top-final-avdd-drop      1.45 mV (0.121%) at each pin, 16% of the DC limit
   PASS  branch-scan-shift        4 chains, 5481 flops
   PASS  top-scan-shift           5 chains
   PASS  flat-timing              func slow setup +0.024 ns, func fast hold +0.042 ns, 4 runs
   PASS  start-state              RTL and netlist match the model from 5 start states
   FAIL  budgets                  36 of 96 lines over the outside share: setup -1.428 ns
                                  (u_branch3/rb_data[21]), hold -0.347 ns (u_branch0/scan_in[3]),
                                  both at slow

The budget check's failure is the clocking described above, now 1.4 ns at worst on t18's
layout. ``make handoff-run RUN_NAME=b18-t18`` collected the 28 views of both levels and the ADC from
this build and read them back: 14 of 18 steps passed. The four that failed read the top's timing
model in a generated chip wrapper with the top's SDC, where the reset bounds' list of partitions
(``get_cells u_branch*``) matches nothing and OpenSTA warns (STA-0349). Every view itself loaded:
files and checksums, corners, both abstracts against their netlists, both GDS, and each level's
netlist, SPEF and mode SDC at every corner (partition setup +0.024 ns, hold +0.042 ns; top setup
+0.042 ns, hold +0.052 ns). The SDC line is not changed in this release; ``-quiet`` on that
``get_cells`` would end the warning and has not been run.

Aligning the top's clock with the partitions (trial t19a)
---------------------------------------------------------

The attempt above delayed the register tree and the ADC's sub-tree but not the 34 clock gates,
which the tree builder hangs on the same tree as the partitions' ``clk`` pins: the gated
registers stayed 1.2 ns ahead of the others, hence the 7,418 hold buffers and the setup misses of
that attempt. The second attempt (commit d3f4868, ``flow/pimc/clock_align.tcl``) splits the clock
before the tree is built. The partitions' four ``clk`` pins keep the clock port's net, and every
other load, the ADC's branch point and the clock gates included, moves behind one buffer
(``clk_core``). After the tree, buffers go in one at a time ahead of ``clk_core`` until the top's
mean register arrival meets the partitions' reference at slow: the mean arrival at their ``clk``
pins plus the mean latency inside, which the partition's views now write at each corner
(``pimc_branch_CORNER.clock``: 1.983 ns slow, 0.899 ns fast, 1.292 ns typical from b18's
database, whose views came out byte for byte as b18's).

Trial t19a ran the top's tree, routing and ECO on t18's placement with b18's views:

.. code-block:: text

   stages  top registers (slow)  partitions' reference (slow)
   0       3.017 ns              3.566 ns
   4       3.533 ns              3.564 ns      fast: 1.783 ns against 1.845 ns

   step                         t18 (not aligned)           t19a (aligned)
   tree step, setup after repair  -0.121 ns, 839 hold buffers  -0.107 ns, 401 hold buffers
   global route, setup            -0.559 ns                    -0.515 ns
   routed, before the ECO         budget check 36 of 96 lines  2 of 96 lines (hold at fast,
                                                                -0.031 ns, u_branch2/cfg_param[20])
   ECO                            1 pass                       2 passes: slow setup -0.193 ns
                                                               (u_adc/ctrl[0]), then +0.052 ns;
                                                               fast hold +0.048 ns

With the top aligned, the setup side has room (the worst outside margin is +0.279 ns, at
``u_branch3/rb_data[21]`` at slow, after the ECO), and the hold side is what is left: the
registers of the top at these ports lie within about 0.1 ns of its mean, on either side, and with
a budget of zero on the hold side the copies' ``cfg_param`` inputs changed up to 0.031 ns before
their reference. The partition's SDC therefore now gives the hold side 0.15 ns (``-min -0.15`` on
its inputs and outputs, the reset aside). On b18's routed partition that budget costs at most
0.02 ns of hold slack (``live_reg[19]``, fast corner). With it, the budget check on t19a after its
ECO passes in all 96 lines, the least hold margin being +0.121 ns (``u_branch2/cfg_param[20]``,
fast). A clean-checkout ``make signoff`` of d3f4868 rebuilds both levels with both changes.

Repeat of the release flow and two faults of the ECO (runs b19, t19, b20, t19x)
--------------------------------------------------------------------------------

``make -j2 signoff NUM_CORES=8`` ran uninterrupted in a fresh clone of a676892 (the release flow,
with the top's SDC finding the partitions by cell). The partition (b19) came out byte for byte as
b18: the routed netlist and DEF (sha256 852e8df7 and 338745eb) and the ECO's DEF (d7b9e46b, the
fourth time). The top (t19) routed at +0.12 ns in the flow's report, but its first ECO pass stopped
in the antenna repair: ``repair_antennas`` routes the diodes' nets globally again, that route ended
with overflow, and the detailed router refused the guides that it had marked congested
(``DRT-0352``). The first detailed route of the same pass, after the ECO's own incremental global
route with overflow allowed, had ended with no violations.

A clean clone of d3f4868 (run b20, 8 threads) then stopped in the partition's ECO. Its first pass
left two slew misses, both on one net: an ``o21ai_1`` drove the enable of
``g_source[1].u_source/u_icg_power`` 790 um away at 2.88 ns, against 2.51 ns. The pass's
``repair_design`` reads placement estimates and did not see it, and the later passes run no slew
repair, so the judge stayed unclean (second pass: setup +0.021 ns, hold +0.052 ns, slew 2). The
run was stopped in its third pass, with the top's flow beside it.

Commit 0dd30fa changes the ECO for both:

- ``limit_repair`` (``flow/scripts/cap_limit.tcl``) reads the slew and capacitance violators on the
  extracted parasitics in every pass and buffers each net at its driver (clock nets are reported
  and left to the tree). On b20's second pass it buffered that one net.
- Before each detailed route the ECO keeps guides marked congested as plain guides; the detailed
  route must still end with no violations. On t19's routed database one pass of the new ECO (run
  t19x) kept three nets' guides so after the antenna repair and routed on to zero violations; it
  also buffered a capacitance miss and two slew misses (``u_reg_file.adc_ctrl[5]`` at 3.05 ns)
  that the extracted wires showed. One pass left setup at -0.125 ns (slow); the top takes up to
  three.

The run of 0dd30fa (runs b21, t21)
----------------------------------

``make -j2 signoff NUM_CORES=12 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"`` ran
uninterrupted in a fresh clone of 0dd30fa with an empty build folder, started at 13:37 UTC and
ended at 16:00 (2 hours 23 minutes); ``make`` ended with four checks failed, listed below. Stage times of the partition: synthesis 1.1 min, floorplan 0.7, global
placement 4.5, resizing 2.2, detailed placement 1.7, clock tree 5.5, global route 5.7, detailed
route 18.0, final report 3.1, ECO 17 (one pass, GDS and views); of the top: 0.6, 0.3, 3.4, 0.7,
0.9, 2.2, 4.3, 11.3, 3.9, and 24 minutes for its three ECO passes.

The partition (b21) placed at -0.11 ns, as b18, and routed at -0.116 ns at global route. Its one
ECO pass buffered the enable of ``g_source[1].u_source/u_icg_power`` (2.88 ns of slew, the net of
b20) and was judged clean: setup +0.0213 ns, hold +0.0389 ns, no slew or capacitance miss.

The top (t21) placed at -0.37 ns. Its tree put 1,982 loads behind ``clk_core`` and took four
buffers ahead of it:

.. code-block:: text

   stages  top registers (slow)  partitions' reference (slow)
   0       2.984 ns              3.532 ns
   4       3.497 ns              3.530 ns      fast: 1.751 ns against 1.823 ns

It routed at +0.22 ns in the flow's report. Its ECO passes, each judged as sign-off times it:

.. code-block:: text

   pass  setup slow          hold fast           slew  cap   worst setup endpoint
   1     -0.3682 (5 ends)    -0.0158 (1 end)     0     0     u_adc/ctrl[2] behind a dlygate4sd2_1
   2     -0.0610 (4 ends)    +0.0198             0     0     u_adc/ctrl[4]
   3     -0.0466 (3 ends)    +0.0630             0     0     u_basis.mix_qc_high[22]

The first pass buffered six nets over their capacitance limit and two ADC control nets over their
slew limit (2.79 and 2.67 ns). The window tuning of the ADC's control pins moves between the two
sides from pass to pass, and ``u_basis.mix_qc_high[22]`` lies behind a chain of about twenty
``xnor2_1`` and ``nand3_1`` cells that sizing alone does not shorten (-0.036, -0.045, -0.047 ns).

Sign-off, from the run's own checks:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
           setup +0.030013 ns, hold +0.036758 ns; record 18 of 18
   SIGNOFF FAIL pimc (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults
           fail setup/func/slow_1p08V_125C: -0.041063 ns, u_basis.cube_q[0]$_SDFF_PN1_/Q to
           u_basis.mix_qc_high[22]$_DFF_P_/D; 3 of 11231 endpoints miss, by 0.07455 ns in all
           hold +0.065502 ns; record 18 of 18

The project's own checks on the same databases:

.. code-block:: text

   PASS  branch-signoff           (above)
   FAIL  top-signoff              slack (above)
   PASS  branch-final-floorplan   utilization at floorplan 52.7%, outline 1876.80 x 1251.18 um
   PASS  top-final-floorplan
   FAIL  top-final-adc-clock      skew 0.036 ns slow, 0.015 ns fast; ctrl setup -0.025 ns (slow),
                                  hold +0.063 ns (fast); dout setup +1.630 ns, hold +1.178 ns
   PASS  top-final-avdd-drop      1.45 mV (0.121%) at each pin, 16% of the DC limit
   PASS  branch-scan-shift
   PASS  top-scan-shift           5 chains shift as reported
   FAIL  flat-timing              func slow setup -0.047 ns (the top's own path); func fast hold
                                  +0.043 ns; shift passes at both corners
   PASS  start-state
   FAIL  budgets                  1 of 96 lines: setup -0.060 ns at u_branch3/rb_data[31] (func,
                                  slow); least hold margin +0.114 ns (u_branch0/cfg_param[19], fast)

``runs/img/pimc_routed_t21.png`` shows the routed top of t21 (``flow/scripts/layout_image.tcl``).
``make handoff-run RUN_NAME=b21-t21`` on this build read back all 18 steps, the top's timing model
in a chip wrapper included. That model reads setup -1.750 ns and hold -2.132 ns at slow, because it
counts the port budgets from the clock's edge at the port and the aligned tree's insertion is now
about 3.3 ns (the sign-off's clock latency of t21, 3.332 ns).

Trial t21x took t21's third ECO pass and ran two more with useful skew (``TOP_ECO_SKEW_ROUNDS=2``,
no skew on port registers): the first delayed the clocks of ``mix_qc_high[20]`` and ``[22]`` by one
buffer each and left ``u_adc/ctrl[6]`` at -0.108 ns; the second was judged clean (setup +0.0800 ns,
hold +0.0712 ns). It was not signed off, and the flow's run does not take it yet.

The budget check's one miss is the readback path of the copy farthest from the register file:
``rb_data`` leaves ``u_branch3``, crosses the channel and passes the top's four-way select into the
read-data register, and needs 0.060 ns more than its 4.340 ns outside at slow (t19a: +0.279 ns at
``u_branch3/rb_data[21]``). Every hold line passes with the 0.15 ns hold share, the least margin
being +0.114 ns at fast.

Still open after this run: the top's setup after the ECO (the three misses above, in sign-off, the
ADC interface check and flat timing), the one budget line, the partition's margin before its ECO,
the top's placed slack (-0.37 ns), and the top's timing model read without its tree.

The top's ECO at its budgets (commit 88ddef2)
---------------------------------------------

Two changes to the top's ECO stage, both in ``make top-eco``:

- The passes are a list of skew rounds, ``TOP_ECO_PASSES = 0 0 0 2 2 0``: three passes by sizing
  as before, two with two rounds of useful skew (port registers aside), as trial t21x ran them, and
  one more by sizing; the passes stop at the first that the judge finds clean.
- Each pass times the partitions' outputs at their budget (``flow/scripts/eco_budgets.tcl``). The
  top times a partition output from the arrival that the partition's view gives, and the readback
  outputs leave the partition well inside their 40% share, so the top's select and wire could take
  more than the 60% outside share while sign-off met (t21: ``u_branch3/rb_data[31]``, -0.060 ns in
  the budget check). At the slow corner each output's late arrival is set, by
  ``set_assigned_delay`` on the view's arc, to the latest time its budget allows: the reference
  register's time (the late clock arrival at the copy's ``clk`` plus the partition's reference
  latency) plus the period less the output's ``-max`` delay, less the setup uncertainty of
  0.22 ns, which sign-off charges and the budget check does not. An arrival that the view gives
  later than that is kept, so the ECO never reads a path faster than sign-off does. The late
  clock arrival stands for the check's mean of early and late, since a session with both corners
  gives the fast corner's early arrival, so the ECO's share ends earlier than the check's by half
  that spread. The budgets come from ``scripts/budgets/partition.tcl`` on the partition's
  functional SDC, run once before the passes; after each pass the judge also runs the budget check
  in the functional mode at the slow corner, beside its own sessions, and the passes stop only
  when both are clean.

The run of 88ddef2 (runs b22, t22)
----------------------------------

``make -j2 signoff NUM_CORES=12 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"`` ran
uninterrupted in a fresh clone of 88ddef2 with an empty build folder on a newly installed machine
of the same kind, from 16:45 to 18:42 UTC (7,061 s, 1 hour 58 minutes). Stage times of the
partition: synthesis 0.9 min, floorplan 0.6, global placement 4.2, resizing 1.7, detailed
placement 1.4, clock tree 4.4, global route 5.6, detailed route 19.8, final report 2.6, ECO 15
(one pass, GDS and views); of the top: 0.5, 0.3, 2.8, 0.7, 0.8, 2.0, 4.4, 6.7, 3.2, and 21 minutes
for its ECO (budgets before the passes, three passes with their judges, GDS and views).

The partition (b22) repeated b21: the same sign-off figures to the femtosecond (setup
+0.030013 ns, hold +0.036758 ns, 2718 excepted endpoints) and the same ECO judge (setup
+0.0213 ns, hold +0.0389 ns). Its routed netlist, routed DEF and ECO DEF have sha256 b432f84a,
948b8631 and 47935f16; b21 kept no checksums, so the repeat is shown by its figures only.

The top (t22) did not repeat t21 before its ECO: its tree's alignment read 3.005 ns against
3.542 ns with no stage (t21: 2.984 ns against 3.532 ns), it placed at -0.47 ns (t21: -0.37 ns), was at -0.21 ns
at global route and routed at +0.42 ns in the flow's report (t21: +0.22 ns). The cause was not found; t21's
build is gone, so no stage can be compared. Its tree took four alignment stages:

.. code-block:: text

   stages  top registers (slow)  partitions' reference (slow)
   0       3.005 ns              3.542 ns
   4       3.520 ns              3.540 ns      fast: 1.769 ns against 1.830 ns

The budget check before the ECO (functional, slow, ``build/pimc/eco_budgets``) passed all 24 lines,
the least margin +0.286 ns at ``u_branch0/scan_in[3]``; 552 output arrivals were moved to their
share, by at most 1.814 ns, and none was kept. The ECO passes, each judged as sign-off times it:

.. code-block:: text

   pass  setup slow          hold fast   slew  cap (slow)  budgets (func, slow)
   1     +0.0658             +0.0405     0     2           24 of 24 pass
   2     -0.1019 (1 end)     +0.0637     0     2           24 of 24 pass
   3     +0.1268             +0.0637     0     0           24 of 24 pass, judged clean

The passes with useful skew were not reached. Sign-off, from the run's own checks:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
           setup +0.030013 ns, hold +0.036758 ns
   SIGNOFF FAIL pimc (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults
           fail pending/*: nothing fails under the pending row pimc:slack: remove the row
           setup +0.13165 ns, hold +0.058564 ns; record 18 of 18

The top's one failure is the pending list: its row for the top's slack was stale, since the slack
met. The project's own checks on the same databases all passed:

.. code-block:: text

   PASS  branch-final-floorplan   outline 1876.80 x 1251.18 um, 4 chains hold all 5481 scan flops
   PASS  top-final-floorplan      5 top scan segments hold all 5353 scan flops
   PASS  top-final-adc-clock      skew 0.035 ns slow, 0.015 ns fast (limit 0.5); ctrl setup
                                  +0.127 ns, hold +1.026 ns (slow), hold +0.067 ns (fast); dout
                                  setup +1.639 ns (slow), hold +1.179 ns (fast)
   PASS  top-final-avdd-drop      1.45 mV (0.121%) at each pin, 16% of the DC limit
   PASS  branch-scan-shift        4 chains, 1370 to 1371 flops
   PASS  top-scan-shift           5 chains shift as reported
   PASS  flat-timing              func slow setup +0.054 ns, func fast hold +0.043 ns; shift
                                  +18.139 ns and +0.043 ns
   PASS  start-state              RTL and netlist from 5 start states, digest 19fb962d
   PASS  budgets                  96 of 96 lines; least setup margin +0.284 ns
                                  (u_branch0/scan_in[3], func slow), least hold margin +0.146 ns
                                  (u_branch2/cfg_param[4], fast)

Commit 392abfe empties ``signoff/pending``, with no other change.

The run of 392abfe (runs b23, t23)
----------------------------------

The same ``make -j2 signoff`` at 12 threads ran uninterrupted in a fresh clone of 392abfe with an
empty build folder, from 18:44 to 21:14 UTC (8,996 s, 2 hours 30 minutes), beside the sign-off runs of b22 and
t22 with ``--release``, a CI dry run and the integration figures, which lengthened its stages
(partition detailed route 30.1 min against 19.8 in b22). The partition (b23) repeated b22 byte for
byte, ECO included (ECO DEF sha256 47935f16), and gave ``SIGNOFF PASS`` with the same figures. The
top (t23) placed at -0.74 ns and was at -0.50 ns at global route; its tree took four stages
(3.528 ns against 3.521 ns at slow, 1.783 ns against 1.815 ns at fast). The budget check before
its ECO passed all 24 functional lines at slow, the least margin +0.095 ns at
``u_branch3/rst_n``, and the ECO was judged clean after two passes:

.. code-block:: text

   pass  setup slow   hold fast   slew  cap (slow)  budgets (func, slow)
   1     +0.1149      +0.0257     0     1           24 of 24 pass
   2     +0.1264      +0.0255     0     0           24 of 24 pass, judged clean

Sign-off of the top failed on its record alone:

.. code-block:: text

   FAIL  record       17 of 18 items passed
           fail wire_length_um: 2.5429e+06, recorded as 2.4813e+06 (within 4.96e+04)
   SIGNOFF FAIL pimc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
           setup +0.13183 ns, hold +0.027357 ns

The project's own checks on the same databases all passed: both floorplan checks, the ADC clock
(skew 0.066 ns slow and 0.024 ns fast; ctrl setup +0.126 ns at slow, hold +0.132 ns at fast), the
AVDD drop, scan shift at both levels, flat timing (func slow setup +0.054 ns, func fast hold
+0.026 ns), the start states and the budgets (96 of 96 lines, least setup margin +0.087 ns at
``u_branch3/rst_n``, least hold margin +0.092 ns at ``u_branch0/cfg_param[1]``).

The top's pin order from run to run
-----------------------------------

Run t23 (commit 392abfe, whose flow is that of 88ddef2) repeated b22 exactly at the partition, its
routed netlist and DEF having the same sha256 (b432f84a, 948b8631), and the top's synthesis too
(cbdbc41b), but the top's databases differed from the floorplan on: the floorplan log placed the
west edge's ports in another order (t22: ``tx_path[1]``, ``tx_path[0]``, ``tx_data[10]``, ...; t23:
``tx_path[0]``, ``tx_path[1]``, ``tx_data[0]``, ...). ``flow/pimc/floorplan.tcl`` sorted each edge
group with ``lsort -dictionary`` on the handles that ``get_ports`` returns, and those hold
addresses, whose order changes between sessions. The top therefore placed, routed and closed
differently in t21, t22 and t23 although its inputs were the same, and the placed slack moved with
it (-0.37, -0.47 and -0.74 ns).

Commit db49eed sorts the names instead, so each group runs in dictionary order (``tx_valid``,
``tx_path[0]``, ``tx_path[1]``, ``tx_data[0]``, ...). Two floorplan runs of t22's synthesis with the
fix wrote the same database (sha256 dc637c6a) and placed the ports in that order. A whole
clean-checkout ``make signoff`` of db49eed has not been run, so release 1.1's layout keeps the pin
order that t23 drew, which its abstract LEF and DEF give.

The run of db49eed (runs b24, t24)
----------------------------------

The clean-checkout ``make -j2 signoff NUM_CORES=12`` of db49eed started in a fresh clone with an
empty build folder; the session stop ended it in the top's detailed routing. The same command in
the same clone and build folder then went on from the last stamped stage (the top's clock tree), so
every stage of b24 and t24 ran once from that checkout. The partition repeated b22 byte for byte.
The top with its ports in name order placed at -0.95 ns, reached -0.26 ns at global route and
+0.52 ns after routing (flow), and its ECO ran all six passes without being judged clean:

.. code-block:: text

   pass 1  setup +0.1547  hold +0.0525  cap 4 (slow)
   pass 2  setup +0.1551  hold +0.0525  cap 2
   pass 3  setup +0.1538  hold +0.0532  cap 2
   pass 4  setup +0.0127  hold +0.0532  cap 2
   pass 5  setup +0.1539  hold +0.0532  cap 2
   pass 6  setup -0.0404  hold +0.0532  cap 1

Sign-off then failed the top on two items, and the record passed in 18 of 18 (wire length
2.457e6 um against 2.481e6):

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst tx_data[23] 614.6 fF (at most 600)
   fail setup/func/slow_1p08V_125C: -0.035223 ns (at least 0), u_reg_file.adc_ctrl[2]$_DFFE_PN0P_/Q to u_adc/ctrl[2]; 1 of 11231 endpoints miss, by 0.03522 ns in all

The ADC clock check and flat timing failed on the same ``ctrl[2]`` path (-0.040 ns); every other
project script passed. A second top run from the same clock-tree database, in a copy of the build
folder at the same thread count, wrote the same DEF after the second, third and fourth ECO passes
(the first was not compared) and was then stopped.

Transmit inputs at twice the spacing (run t25)
----------------------------------------------

The capacitance misses are the transmit inputs. Each runs about 2.05 mm on Metal3 from its pin on
the west edge through the channel between the partitions to the column, where the first rows are.
Its driver is the specification's ``sg13g2_buf_2``, at most 600 fF, and the channel has no rows, so
no buffer can stand on the way: the ECO's buffer at the port is legalised into the column, next to
the old one. With the same length and layer, the 35 nets' extracted loads in t24 after the third
ECO pass ran from 259 fF (``tx_data[31]``) to 607 fF (``tx_data[27]``). The spread is the coupling
to neighbours at minimum spacing. Each ECO pass added a buffer on the over-limit nets and rerouted
them, and the passes that followed drifted (pass 4 and pass 6 lost 0.14 and 0.19 ns of setup)
without ever clearing them.

Commit 1b0a01f routes the transmit inputs under a non-default rule of twice the minimum spacing
(``flow/pimc/global_route_pre.tcl``, before the top's global routing). Run t25 built the top of that
commit on the partition of b24 (a copy of t24's build folder, in which only the top's stages ran
again, from synthesis). Floorplan and placement repeated t24's databases (sha256 1e1a84d9 and
d3a30abf). Global routing had no overflow and -0.25 ns; the loads of the transmit inputs fell to
172 to 290 fF at the slow corner; the ECO was judged clean after its second pass (setup +0.117 ns,
hold +0.060 ns, no slew or capacitance miss, budgets passing). Sign-off:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
         fail pending/*: nothing fails under the pending row pimc:record: remove the row
   SIGNOFF FAIL pimc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

with setup +0.122 ns, hold +0.060 ns and wire length 2.458e6 um, and the partition passed as in
b22. Commit eeb66bf removes the pending row.

The run of eeb66bf (runs b26, t26)
----------------------------------

One ``make -j2 signoff NUM_CORES=12 ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"``
ran in a fresh clone of eeb66bf with an empty build folder, from 00:19 to 03:18 UTC (2 hours 59
minutes) beside other runs, uninterrupted. It rebuilt both levels from synthesis to GDS with their ECO stages and gave
``SIGNOFF PASS`` at both levels, and every project script passed:

.. code-block:: text

   PASS  branch-signoff  623 s
   PASS  top-signoff  830 s
   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults
   11 passed, 0 failed, 2842 s

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - Partition b26
     - Top t26
   * - synthesis
     - 00:20
     - 01:18
   * - floorplan
     - 00:21
     - 01:19
   * - placement
     - 00:33
     - 01:30
   * - clock tree
     - 00:39
     - 01:34
   * - routing
     - 01:12
     - 01:59
   * - final
     - 01:16
     - 02:04
   * - ECO and views
     - 01:40 (one pass)
     - 02:31 (three passes)

The partition is byte for byte that of b22 and b24 (ECO DEF sha256 47935f16), with setup
+0.030 ns and hold +0.037 ns. The top placed at -0.95 ns and reached -0.25 ns at global route and
+0.42 ns after routing, as in t25. Its ECO passes were judged at -0.242, -0.125 and +0.124 ns of
setup (pass 2 missed at ``u_adc/ctrl[4]``, whose register drove a hold delay cell with 1.16 ns of
slew; the first pass's path was not read), and sign-off gives setup +0.129 ns and hold +0.051 ns. The transmit inputs' loads are
175 to 309 fF at the slow corner. Among the project scripts, the ADC interface at 65% reads
control setup +0.124 ns (slow) and hold +0.048 ns (fast), flat timing +0.054 ns of setup (func,
slow) and +0.043 ns of hold (fast), and the budget check passes in 96 of 96 lines (least setup
margin +0.269 ns at ``u_branch0/scan_in[0]``, least hold margin +0.187 ns at
``u_branch3/cfg_param[16]``).

The top is not byte for byte t25. The floorplan and placement repeated t25's databases, but the
clock tree did not: two capture flops at the same x (``capture_data[88]`` and ``[89]``) hung on
other leaves of the ADC's clock. ``flow/pimc/adc_registers.tcl`` returned the interface registers
through ``lsort -unique`` on dbInst handles, which hold addresses, and ``flow/pimc/adc_clock.tcl``
sorted the sinks by x alone, so equal x kept the address order. The tree builder's list of clock
nets was sorted the same way. Commit 5f39b45 sorts both by name. Its top run t27, from the
partition of b26 in a copy of t25's build folder, wrote t26's placement and then t25's clock-tree
and routed databases byte for byte (sha256 40ea4d1a and 1ed974cd), so the tree no longer depends
on the session. Its two ECO passes then wrote t25's DEFs byte for byte, so t27's layout is that of
t25, which passed every check but the pending row that eeb66bf removed. In t27's own
``make signoff`` both sign-off runs passed with 5f39b45's configuration (``SIGNOFF PASS pimc: 31
passed``, setup +0.122 ns, hold +0.060 ns; the partition as b26) and so did the floorplan checks;
the ADC clock, AVDD and scan shift scripts passed as well. Flat timing, the start states and the
budget check were stopped unfinished when this pass closed.

Release 1.1
-----------

Release 1.1 is commit 392abfe with the layouts of runs b22 and t22. Its flow is that of 88ddef2,
whose clean-checkout ``make signoff`` built them; 392abfe only empties the pending list. On those
databases ``signoff run --release`` with 392abfe's configuration gives:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

and every project script passed on them in the run of 88ddef2. ``make handoff-run
RUN_NAME=b22-t22`` collected the views of b22 and t22 and read all 18 steps back in 202 s. A
rebuild of 392abfe does not give t22 again, because of the pin order above (t23 fails the record
on its wire length).

``runs/img/pimc_routed.png`` and ``runs/img/pimc_branch_routed.png`` showed the routed top of t22
and partition of b22 after their ECO at that release (``flow/scripts/layout_image.tcl``, reduced to 64 colours).

Release 1.2
-----------

Release 1.2 is commit eeb66bf with the layouts of runs b26 and t26, which its own clean-checkout
``make signoff`` built and signed off (above). ``signoff run --release`` on them gives:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff-run RUN_NAME=b26-t26`` collected the views of b26 and t26 and read all 18 steps back
in 203 s. ``runs/img/pimc_routed.png`` shows the routed
top of t26 after its ECO; ``runs/img/pimc_branch_routed.png`` shows b22, which b26 repeats byte
for byte. Later commits (5de9226, the default of 12 threads; 5f39b45, the name order of the ADC's
interface registers) have not had a clean-checkout run of their own.

Open after this pass
--------------------

- The top's placed slack, -0.95 ns (t24 to t26, one placement) against about -0.36 ns. The worst
  path is the basis generator's cube stage (``u_basis.cube_q_low`` to ``u_basis.cube_q``), whose
  logic alone fills most of the period; the placements of t21 to t23 with other pin orders gave
  -0.37 to -0.74 ns on the same netlist, so the pin order moves the placer's start and not the
  cause. The RTL is frozen, and the ECO closes the path.
- The ADC control window: ``u_adc/ctrl`` has +0.124 ns of setup and +0.048 ns of hold at 65%
  (t26), and a hold delay cell on a register that also feeds the read-back logic left it at
  -0.125 ns until the third ECO pass (t26); in t24 it ended at -0.035 ns after six passes.
- The margin before the ECO: the partition is at -0.14 ns at global route and its ECO closes it in
  one pass; the top's ECO took two (t25) or three (t26) passes.
- The ECO's budget step holds the partitions' outputs at the slow corner; the inputs and the fast
  corner are held by the budget check alone.
- The repair after the top's global routing strings rebuffer chains; the ECO takes them out.
- The top's timing model, read without its tree, counts from the clock's edge at the port.
