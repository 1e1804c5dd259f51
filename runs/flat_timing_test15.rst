Flat timing test: the dropped-nets case on runs b31 and t31
===========================================================

The flat timing test drops three loaded inner nets from the partition's SPEF and expects the check
to count exactly 12 drivers without parasitics (three nets in each of the four copies). On the
release 1.4 build (partition b31, top t31) the check rejected the SPEF but counted 34, the 12
dropped drivers and 22 partly annotated ones, so ``make own-check-tests`` listed a miss.

Cause
-----

The 22 drivers come from the test's inputs, not from the dropped nets or from the way the check
reads the annotation report. The test ran the check on the base variant of both levels (the flow's
own ``6_final.v`` and ``6_final.spef``), while ``make check-flat-timing`` reads the eco variant.
The flow's final step writes ``6_final.v`` with every physical-only master removed, and the antenna
diode ``sg13g2_antennanp`` (class ``CORE ANTENNACELL``) is one of them. ``6_final.spef`` is extracted
from the database, which still holds the diodes, so the diode pins stay nodes of the RC networks.
The eco step writes its netlist with the diodes kept:

.. list-table::
   :header-rows: 1

   * - Variant and level
     - Diodes in the netlist
     - Diodes in the SPEF
   * - base, partition (b31)
     - 0
     - 59
   * - base, top (t31)
     - 0
     - 75
   * - eco, partition (b31)
     - 60
     - 60
   * - eco, top (t31)
     - 83
     - 83

Reading the base SPEF, STA drops every diode pin (``Warning 1648 ... instance ANTENNA_4:A not
found``, 1,850 warnings in the session). A load that is reached only through a diode node is then
cut off from its driver and reads as partly annotated. The partition's net ``_04325_`` is one of
them, where the routed wire passes the diode before it reaches the load:

.. code-block:: text

   *I *86149:A2 I *D sg13g2_a21oi_1          (_18707_)
   *I *146311:A I *D sg13g2_antennanp        (ANTENNA_4)
   *I *86148:Y O *D sg13g2_o21ai_1           (_18706_)
   ...
   6 *4326:22 *146311:A 20
   7 *146311:A *86149:A2 41.7072

   Found 22 partially unannotated drivers.
    u_branch0/_18706_/Y
     u_branch0/_18707_/A2

A walk over the RES sections of both base SPEFs with the diode nodes taken out (a short script, not
kept) disconnects loads on 4 of the 37 partition nets that carry a diode and on 6 of the 38 top
nets. These are 16 drivers in the four copies and 6 at the top (``test_mode``, two placement
buffers, ``u_basis.sine[1]`` and two outputs of ``u_branch1`` whose diodes are on the top's side),
the same 22 drivers and the same loads as the annotation report. The count does not depend on the
dropped nets: the test's tight-period case reads the unchanged base SPEF and already listed the same
22 drivers. It passed only because it looks for the setup failure.

Fix
---

The test now reads the eco variant, the inputs that ``make check-flat-timing`` judges. Both targets
take them from one Makefile variable (``FLAT_TIMING_INPUTS``), and the test defaults to the same
paths when run alone. The net to drop is taken from the slow-corner SPEF, the corner the case runs
at. The expectation of exactly 12 drivers and the check itself are unchanged. Commit 9e32b14.

Runs on the b31 and t31 databases and SPEFs, flat timing at 2 threads:

.. list-table::
   :header-rows: 1

   * - Case (func, slow)
     - Base variant, before
     - Eco variant, 9e32b14
   * - dropped nets: drivers without parasitics
     - 34 (12, and 22 partly)
     - 12 (0 partly)
   * - dropped nets: setup, hold
     - +0.139 ns, +0.120 ns
     - +0.029 ns, +0.198 ns
   * - dropped nets: test
     - miss
     - pass
   * - tight period: drivers without parasitics
     - 22
     - 0
   * - STA warnings on SPEF names
     - 1,850
     - 0

With the fix the test rejects all four bad inputs (0 misses), both through the target's command
line and with the test's own defaults. ``make check-flat-timing`` on the same eco inputs gives a
summary identical to the release's:

.. code-block:: text

   mode     corner   setup_ns  setup_tns    hold_ns   hold_tns  unannotated  result
   func     slow        0.029      0.000      0.198      0.000            0  PASS
   func     fast        1.515      0.000      0.042      0.000            0  PASS
   shift    slow       18.076      0.000      0.198      0.000            0  PASS
   shift    fast       19.015      0.000      0.042      0.000            0  PASS

Not run and open
----------------

- Only the flat timing line of ``make own-check-tests`` was run. The scan shift, budget,
  start-state and strap-drop tests were not run again here, and no flow step was run.
- The check's own defaults and their table in the integration notes (Flat timing) still name the
  base variant, which shows these partly annotated drivers whenever the router has placed diodes.
- The check does not fail on SPEF names that the netlist lacks. A diode at the end of a branch
  drops out without cutting a load off, and only its node's wire capacitance is lost.
- The partly annotated drivers of earlier passes (36 in run t6, First routing and sign-off of the
  top, section Run t6, and 47 in run t7 with b5, Second full pass) were put down to the project's
  own extraction at the time. They are likely the same effect, which was not checked.

Names that the netlist lacks
----------------------------

The check now fails when ``read_spef`` reports a SPEF name that the netlist lacks. The flat
session keeps every ``read_spef`` message in ``read_spef.log``, and each must parse as a missing
instance, pin, net or port, or the run fails. The names go to ``spef_names.rpt``, and a run with any
of them fails as ``spef_names`` with a line giving the count and the first names. The script's own
defaults are now the eco variant, the same files that ``make check-flat-timing`` reads. The test
gained a case that hangs an antenna diode that the netlist lacks off the driver of three inner nets
of the partition's SPEF (``add_diodes.py``). No load is cut off there, so the check of 9e32b14
passed that SPEF. Commits 89ac074 and e8fb2d7.

Runs on the eco files of b31 and t31 and on the base pair of the same runs, flat timing at 2 threads:

.. list-table::
   :header-rows: 1

   * - Input (func, slow, unless noted)
     - Check of 9e32b14
     - Check now
   * - base pair
     - FAIL unannotated (22)
     - FAIL spef_names unannotated (134 names, 1,850 times)
   * - eco, three added diodes
     - PASS
     - FAIL spef_names (3 names, 36 times)
   * - eco, as make reads it (four runs)
     - PASS
     - PASS, summary identical to the release's

.. code-block:: text

   func     slow        0.139      0.000      0.120      0.000           22  FAIL spef_names unannotated
   FAIL func slow: the SPEFs name 134 instances or nets that the netlist lacks, 1850 times (ANTENNA_10 ANTENNA_8 ANTENNA_43 ...), list in .../func_slow/spef_names.rpt

The 134 names are the 75 diodes of the top's SPEF and the 59 of the partition's, as in the table
under Cause. The test rejects all five bad inputs (0 misses) through the target's command line. A
log line that does not parse and a missing ``spef_names.rpt`` were each seen to fail once, on
copies of the scripts altered for that run only. The test's list of bad inputs in the integration
notes (Scan shift and flat timing) does not yet name the new case.
