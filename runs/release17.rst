Release 1.7
===========

ADC strobes 4 cycles apart on the residual bus
----------------------------------------------

The residual bus is defined for ADC strobes at least 4 cycles apart. At exactly 4, the second
frame's residuals reach the collection registers at edge t0 + 8, the edge at which branch 3's word
of the first frame leaves. Before 9fa99e9 the serializer sent only while no ``branch_valid`` was
high, so that word was lost and ``res_valid`` was low after t0 + 8. Since 9fa99e9 the word leaves
from the collection registers, which still hold it at that edge. The closest strobes of any case
were 7 cycles apart (``banks``) and 9 (``resync``), so every case passed on either RTL.

We added a tail to ``resync`` (eb27d7c). From cycle 5600 every source is disabled with a load, so
the residual of branch c is channel c of its sample. Each tail sample carries 256 c + n in I and
its negative in Q, where n counts the tail's strobes, so a word names its strobe and branch. Then
come pairs of strobes 4, 5, 6, 7, 8 and 20 cycles apart and four strobes 4 cycles apart, each group
followed by regular frames. The bench checks ``res_valid`` in every cycle and every word against
the model, as in every run. The first 5600 cycles of the image are unchanged (ADC words and residual
records), and the other fifteen images come out of the generators byte-identical. ``resync`` is a
main run at both levels, so the sign-off bench runs the tail. The case grows from 5,600 to 6,606
cycles and from 288 to 352 residual frames, and its run takes 0.2 s.

The model gives both frames whole at a spacing of 4, because it places four words at t0 + 5 for
each partition residual and has no rule that drops one. The generator now stops unless every strobe
of the tail gets its four channels in order. A copy of ``model/top.py`` that clears branch 3's word
of a frame when the next one starts 4 cycles later (the old serializer's rule) stops it (r3).

Runs:

- **r1**: ``eco/bench.sh top`` on eb27d7c, all 16 top cases.
- **r2**: the same on a copy of eb27d7c with ``rtl/pimc_residual.sv`` of 9fa99e9^.
- **r3**: ``python3 model/cases.py resync`` on a copy of eb27d7c whose ``model/top.py`` drops the
  word.
- **r4**: ``make eco-src`` and ``eco/bench.sh top build/eco/src`` on 239aed7, 17 cases, and the
  patched generator's ``resync``.

r2 fails ``resync`` at the four cycles in which a strobe follows another 4 cycles later:

.. code-block:: text

   top resync: FAIL, 1404 residual words checked, 4 errors
   cycle 5600: phase 1
   ERROR cycle 6092: res_valid 0, expected 1
   ERROR cycle 6524: res_valid 0, expected 1
   ERROR cycle 6528: res_valid 0, expected 1
   ERROR cycle 6532: res_valid 0, expected 1

At cycle 6092 the model expects ``031dfce3``, branch 3 of tail strobe 29 (t0 = 6084), and at 6524,
6528 and 6532 branch 3 of strobes 57 to 59 of the run of four (``0339fcc7``, ``033afcc6``,
``033bfcc5``). The second frame of each pair follows whole. The pairs 5 to 8 and 20 cycles apart
pass on both RTL versions. r3 ends with:

.. code-block:: text

   AssertionError: resync: the model gives no whole residual for the strobes at [6084, 6516, 6520, 6524]

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``resync``
     - Other cases
   * - r2
     - 9fa99e9^ (``res_valid`` gated by ``branch_valid``)
     - fail, 1,404 words checked, 4 errors
     - 15 of 15 pass
   * - r1
     - eb27d7c (the mend of 9fa99e9)
     - pass, 1,408 words checked, 0 errors
     - 15 of 15 pass
   * - r4
     - 239aed7 with ``eco/patches``
     - pass, 1,408 words checked, 0 errors
     - 16 of 16 pass, ``limits`` included

In r4 every patch applied with no fuzz and no offset. The tail adds two lines to the verification
note, so patch 0005 was written again from the new base with the same patched text. The patched
generator writes the same ``resync`` image, so the case needs no patch.

Not run or not checked:

- The partition half of ``make eco-bench``, which reads none of the files changed here.
- The sign-off command's bench, which runs the ``resync`` case of r1 on the same bench.
- Spacings below 4 cycles, where the bus is not defined.
- A bench error names only the cycle and ``res_valid``, so the expected words above were read from
  the case image.
- Gate-level runs, coverage and mutants were not repeated on the longer ``resync``.

The build of release 1.7 (runs b37, e12, t37)
---------------------------------------------

Release 1.7 lays the top out again around release 1.6's partition. The build ran in an empty build
folder of a new checkout, at 8 threads: ``make -j2 top-spef branch-at-limit`` of 9950fa0, then
``make top-eco`` of 0bad37d, whose flow inputs are the same by content. The partition's inputs equal
those of b36 (775523e) by content, because the partition's RTL is elaborated from ``pimc_branch``
down and ``rtl/pimc_residual.sv`` lies outside it.

b37 repeats b36. Global route ended at -0.342 ns without overflow and detailed route with no
violation, and the ECO judge gave the same figures in both passes:

.. code-block:: text

   level  pass  slow/func setup   fast hold
   b36    1     -0.581 (21)       +0.045
   b37    1     -0.5806 (21)      +0.0450
   b36    2     +0.054            +0.049
   b37    2     +0.0544           +0.0487

The flow's detailed-placement report of b37 reads -0.30 ns, where b36's record gives -0.21 ns.
Every later figure equals b36's, so the two figures were probably read at different points, but
this was not checked. The metal-only ECO ``at_limit`` on b37 (e12) then ran as in e11: the first
route attempt put ``_04218_`` too close to the wire of ``delay[40]`` left out at its anchor, the
second was clean, notches were filled at the same three places (``delay[18]``, ``delay[47]``,
``net29001``), and ``final.py`` wrote the wiring of 55 nets.

t37 is the top from the mended RTL. Its synthesis has 49,377 cells against t36's 80,894, nearly all
of the difference in the buffers that ABC inserts and the floorplan removes, and 40,185 logic cells
(t36: 40,254). The same synthesis of the RTL before 9fa99e9 gives back 80,894 cells, so the residual
serializer's few gates changed how ABC buffered the whole top. The top placed at +0.42 ns (flow
report), reached +0.06 ns at global route without overflow and routed with no violation. Its ECO
stage, now on the partition's ``at_limit`` views, was clean in its first pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - t36 (release 1.5 and 1.6)
     - t37 (release 1.7)
   * - synthesis cells, logic cells
     - 80,894, 40,254
     - 49,377, 40,185
   * - placed slack (flow report)
     - +0.14 ns
     - +0.42 ns
   * - ECO passes, judge's setup / hold
     - 1, +0.056 / +0.064 ns
     - 1, +0.108 / +0.055 ns
   * - sign-off setup / hold
     - +0.064 / +0.063 ns
     - +0.105 / +0.059 ns
   * - cell area, wire length (sign-off)
     - 831,587 um2, 2.568 m
     - 818,654 um2, 2.540 m
   * - power at the workload, typical
     - 315.80 mW (with the ``at_limit`` partition)
     - 314.86 mW
   * - spare clusters, farthest cell
     - 72, 143.8 um
     - 73, 146.8 um

Sign-off
--------

``signoff run --release`` on the partition's ``at_limit`` variant of b37 passed with the figures of
release 1.6's record, which it compares. ``signoff run --record`` on the top renewed its sixteen
figures (f19a451), and ``--release`` then passed. Release 1.5's partition configuration
(``signoff/pimc_branch.toml -D variant=eco``) passed again on b37:

.. code-block:: text

   pimc_branch_at_limit, --release (0bad37d)
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=62.671 period_ns=7.2338 setup_slack_ns=0.061381 hold_slack_ns=0.048824
   SIGNOFF PASS pimc_branch_at_limit: 31 passed; not applicable: rebuilt, levels, faults

   pimc_at_limit, --record (0bad37d), then --release (f19a451)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=314.86 period_ns=7.2338 setup_slack_ns=0.10547 hold_slack_ns=0.059353
   SIGNOFF PASS pimc_at_limit: 31 passed; not applicable: frozen, rebuilt, faults

   pimc_branch -D variant=eco (f19a451)
   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks of ``make signoff`` on the same databases, run by ``scripts/run_checks.sh`` in
the lanes of ``make signoff`` beside the sign-off runs, passed 15 of 15:

.. code-block:: text

   floorplans          partition eco and at_limit variants pass; top 73 clusters, farthest cell 146.8 um
   ADC clock           skew 0.037 ns slow; ctrl setup +0.108 ns slow, hold +0.114 ns fast
   AVDD drop           0.121% at each pin
   strap drop          VDD 0.684%, VSS 0.693%
   flat timing         func +0.054 / +0.045 ns, shift +18.124 / +0.045 ns, nothing unannotated
   budgets             96 lines
   scan shift          partition 4 chains of 1358 flops (both variants), top 5 chains
   start state         5 of 5 start states on both partition netlists, digest 19fb962d
   gate-level benches  patched partition bench on e12's netlist; patched top bench, 17 cases, on
                       t37 around e12, resync 1,408 words and limits 9,056 words with 0 errors

``make handoff-run handoff-tests`` read every view of the partition's ``at_limit`` variant and the
top's eco variant back in 30 of 30 steps, and rejected 14 of 14 bad views, on f19a451 and again on
c3e1c8e. Both times a document was uncommitted, so the manifest says ``dirty``. ``make
own-check-tests`` rejected every bad input (0 misses).

``make signoff`` of c3e1c8e on the same build found every stage unchanged by content and passed
the partition's lanes, but the top's sign-off failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3421 s
           fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' at (4762.08, 2337.80) in pimc ...
   ERROR lvs          10 of 11 items passed, 1195 s
           error inside/pimc_branch: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
           fail pimc_branch: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 64.174, recorded as 314.86 (within 6.3)
   SIGNOFF FAIL pimc_at_limit (not signed off): 27 passed; failed: drc, lvs, levels, record

The top's DRC, LVS, levels and power read the report of the partition's own run, and in the
``--release`` run they had named it (``black boxes, not checked inside: pimc_branch (passed in
build/signoff/pimc_branch_at_limit/report.json)``). The lanes of 9950fa0 put the top's sign-off in
a lane of its own beside the partition's ``at_limit`` sign-off, and a run empties its folder
first. The top's run therefore found no partition report: it checked inside the partition's GDS,
judged the levels without the partition's run and counted the top's own 64.17 mW. Release 1.6 had
both runs in one lane. Since aad1d9f the two sign-off runs and the strap drop, which reads both,
run one after the other in one lane, and the other checks in a third.

``make signoff`` of aad1d9f on the same build then found every stage unchanged by content again
and passed all 18 checks of its three lanes in 1,699 s: the three sign-off runs (``pimc_branch``
30 checks, ``pimc_branch_at_limit`` 31, ``pimc_at_limit`` 31, the top's DRC and LVS again with
the partition as a black box passed in its own run) and the 15 own checks, with the figures above.

The test command of CI (``.ci/run``) on fresh clones with an empty home passed 12 of 12 checks on
f5c05d1 in 1,645 s and on c3e1c8e in 1,143 s, the first beside the partition's flow run.

Not run or not checked:

- ``make signoff`` from a fresh checkout in one command. The stages came from the two make calls
  above in an empty build folder, and the passing ``make signoff`` of aad1d9f reused them.
- The gate-level top bench on t36's netlist, which would show the lost word at gate level too.
- A spacing of 4 cycles in the partition's own bench, which has no residual serializer.
