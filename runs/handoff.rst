Hand-off views that read alone (runs b28, t28)
==============================================

Release 1.2 (b26, t26) was signed off at both levels, but three of its views could not be used as
delivered. Every SDC sourced the sign-off command's helper by an absolute path outside the hand-off,
and the partition's mode files sourced their common file by a path from the working directory. The
top's Liberty carried ``write_timing_model``'s clock tree paths, 0.64 to 0.70 ns for ``clk`` at
slow, which are the arrival at no register, and read in a chip wrapper it missed hold by 2.250 ns at
``tx_data[5]`` (t26). The drop along the top's straps was a hand estimate. This pass changes no RTL
and no flow stage. The layouts of b28 and t28 are those of b26 and t27.

Stand-alone SDC
---------------

``scripts/handoff/sdc_session.tcl`` reads each level, mode and corner as its sign-off reads it (the
project's mode SDC with the helper, the tree built, clocks propagated) on the hand-off's netlist and
SPEF, and writes the constraints as read with ``write_sdc``. ``sdc.py`` adds a reason above each
exception and fails on one it has no reason for, or on a file that still reads another. The port
budgets keep ``-reference_pin`` on the register that the helper chose. That register differs by
corner:

.. code-block:: text

   pimc_branch clk  slow u_array/pending_i[0][18]$_SDFF_PN0_/CLK
                    typ  u_array/partial_q[2][21]$_DFFE_PP_/CLK
                    fast u_array/partial_q[1][19]$_DFFE_PP_/CLK
   pimc        clk  slow u_basis.stage_path[0][15]$_DFF_P_/CLK
                    typ  u_reg_file.main_ack$_DFFE_PN0P_/CLK
                    fast u_basis.g_path[2].u_decimator.middle_store[1][26]$_DFF_P_/CLK

The register nearest the sign-off's reference at every corner at once is 2.5 ps off in the
partition and 8.8 ps off at the top (early or late arrival, worst corner), beyond the 1 ps that the
read-back allows, so each corner has a file of its own.

Timing models
-------------

The first models, written from the stand-alone SDC without driving cells, missed the netlist by up
to 0.25 ns at the inputs and 0.11 ns at the outputs (partition, slow). Three causes, found one at a
time on the partition at slow:

.. list-table::
   :header-rows: 1

   * - Cause
     - Seen as
     - Fix
   * - the clock pin had an ideal edge while the model was written, and the wrapper's driving cell
       gave it 0.67 ns of slew, which slows the first clock buffer by 0.09 ns
     - every clock-to-output 0.07 ns long
     - driving cells replaced by the slew that each gives
   * - the SDC's 20 fF output load was in force while the model was written, and the wrapper's load
       came on top of it
     - clock-to-output at 20 fF equal to the netlist's at 40 fF
     - no output load while writing
   * - ``write_timing_model`` writes setup and hold without the derates (the same values with and
       without them), and the wrapper's derates do not reach a check
     - inputs 0.25 ns optimistic on setup and 0.11 ns on hold
     - each input's setup and hold value set to the netlist's required time at the pin, with the
       derates, per clock and edge

With the data inputs driven by the specification's driver in the wrapper, as in sign-off, and only
the clock pins by their slew, the models agree with the netlists within 3.1 ps in the partition and
16.7 ps at the top. The top's outputs differ by 16.6 ps without the derates too, so that
difference lies in the model's tables.

Drop along the top's straps
---------------------------

``scripts/strap_drop/run.sh`` replaces the top's supply pins with 10 um feeds at the 52 strap ends
on the west and east edges of each net and solves it with ``analyze_power_grid``, with the top's
instance power from its sign-off at the workload and 85.11 mW for each partition copy. The
database's layer resistances are the flow's wire estimates (Metal1 1.367 ohm a square against the
tech LEF's 0.135), so the script takes the tech LEF's. With the whole straps as pins the same setup
gives the sign-off's 0.102% and 0.117%.

Both feed models were also run on the database's own resistances (0.954% on ``VDD``, 0.931% on
``VSS``). ``tests/strap_drop/run.sh`` removes one feed, then doubles one, and passes only when the
script rejects both, naming the strap (``east end has 0 feeds``, ``east end has 2 feeds``).

The run of b4e8a8f (runs b28, t28)
----------------------------------

One ``make -j2 signoff ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"`` at the default
of 12 threads in a fresh clone of b4e8a8f with an empty build folder ran from 07:47 to 10:21 UTC
(12 checks passed, 0 failed), beside placement trials of another branch at 4 threads. ``make handoff-run RUN_NAME=b28-t28`` ran on the
same build once both ECO stages had ended, beside the sign-off checks.

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 (first 8)
     - Same as
   * - partition eco netlist
     - 2bed812a
     - b26
   * - top ``cts.odb``
     - 40ea4d1a
     - t25, t27
   * - top ``routed.odb``
     - 1ed974cd
     - t25, t27
   * - top eco netlist
     - 41706aac
     - t27

The partition's ECO was judged clean after one pass (+0.021 ns), the top's after two (-0.242 ns,
then +0.117 ns). Sign-off, from the run's own checks:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

with setup +0.030 ns and hold +0.037 ns in the partition, and setup +0.122 ns and hold +0.060 ns at
the top. The record check passed at both levels against the existing ``runs/signoff.csv``, so it
was not renewed.

.. list-table::
   :header-rows: 1

   * - Project script
     - Result (t28 with b28)
   * - floorplan, both levels
     - pass
   * - ADC clock and interface at 65%
     - skew 0.037 ns (slow); ``ctrl`` setup +0.117 ns (slow), hold +0.070 ns (fast)
   * - AVDD drop
     - 1.45 mV (0.121%) at each pin, 16% of the DC limit
   * - drop along the top's straps
     - 0.809% ``VDD``, 0.833% ``VSS``
   * - scan shift
     - 4 chains (partition), 5 chains (top), as reported
   * - flat timing
     - setup +0.054 ns (``func``, slow), hold +0.043 ns (fast); ``shift`` passes
   * - start states
     - RTL and routed netlist equal to the model from five starts (digest 19fb962d)
   * - partition budgets
     - 96 of 96 lines; setup at least +0.274 ns (``u_branch0/scan_in[0]``, slow), hold at least
       +0.182 ns (``u_branch3/cfg_param[16]``, fast)

The hand-off's read-back passed all 30 steps (``make handoff-run``, 548 s of steps, beside the
sign-off checks).

.. code-block:: text

   PASS sdc-pimc_branch-func-slow compared=806 worst_ps=0.0 at=- least_slack_ns=0.021
   PASS sdc-pimc-func-fast compared=634 worst_ps=0.0 at=- least_slack_ns=0.060
   PASS model-pimc_branch-func-slow compared=378 worst_ps=3.1 at=rb_data[24]:setup least_slack_ns=0.061
   PASS model-pimc-func-slow compared=308 worst_ps=16.7 at=res_data[9]:setup least_slack_ns=0.246
   PASS model-pimc-func-fast compared=308 worst_ps=15.0 at=res_data[5]:setup least_slack_ns=0.065

Release 1.3
-----------

Release 1.3 is commit b4e8a8f with the layouts of runs b28 and t28, which its own clean-checkout
``make signoff`` built and signed off (above). ``signoff run --release`` on them gives:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff RUN_NAME=b28-t28`` on the same build wrote the stand-alone SDC, the timing models
and their wrapper SDC and read back all 30 steps (17 minutes, 523 s of them in the read-back
steps). ``make handoff-tests`` on that hand-off rejected all 14 bad views, among them an SDC that
sources the helper (``the SDC reads another file``), a budget of ``tx_data[3]`` moved by 10 ps
(``tx_data[3] setup: 2.339828 against 2.329828 ns``) and a model without the setup arc of
``tx_data[5]`` (``tx_data[5] setup: 2.435562 against -``). ``runs/img/pimc_routed.png`` shows the
routed top of t28 after its ECO; ``runs/img/pimc_branch_routed.png`` shows b22, which b28 repeats
byte for byte in its netlist.

Open after this pass
--------------------

- The top's placed slack, -0.95 ns (t28) against about -0.36 ns, with the basis generator's cube
  stage binding, and the top's ECO in two passes.
- The ADC control window: ``ctrl`` setup +0.117 ns and hold +0.070 ns (t28).
- The ECO's budget step holds the partitions' outputs at slow only; the repair after the top's
  global routing strings rebuffer chains.
- The models' input checks are scalars fitted at the wrapper's operating point, and their outputs
  differ from the netlists by up to 16.7 ps. The resets carry no timing in the wrappers.
- The strap drop takes the strap ends as ideal sources and each partition copy as one current sink.
