Hold side of the partition budgets in the top's ECO (trials t31a, t31b)
======================================================================

The top's ECO holds the partitions' outside share on the setup side at slow (runs t21, t30), and
until now left the hold side at fast to the budget check alone. The partition's timing view
checks hold at an input against its own registers and gives an output its own earliest change.
Both usually leave the top more room than the budget's ``-min`` delays of -0.15 ns, so the ECO's
hold repair can leave a path that the budget check misses. With a budget of zero on this side the
top missed by up to 0.031 ns before its ECO (run t19a, ``cfg_param`` at fast). We now set the hold side at fast in the ECO as well, after the
setup repair and ahead of the hold repair (``eco_budget_hold`` in ``flow/scripts/eco_budgets.tcl``).

* Each output's earliest change is moved, by an assigned ``-min`` delay on the view's arc from
  ``clk`` at the fast scene, to the reference register's time less its ``-min`` delay plus the
  hold uncertainty of 0.05 ns that the ECO charges and the check does not. A view that gives an
  earlier change keeps it.
* Each input within 0.15 ns of the start of its share gets that start as its hold requirement, by
  an assigned hold check, where the view's own check is looser.
* The reference register's time at fast is the mean of the early clock arrival at the copy's
  ``clk`` pin and that arrival scaled by 1.05 over 0.95, plus the latency of the fast
  ``partition.txt``. The pre-ECO budget run and the judge's budget run now cover both corners.

The budget file is read by one proc (``eco_budget_read``), which the output, input and hold steps
share, together with the copies and the case analysis of the functional mode.

Fast-corner hold budgets on t31
-------------------------------

``scripts/budgets/run.sh`` at fast in both modes on t31's routed top before the ECO, on each of
its two ECO passes, and the release's own check on the GDS database with its extraction. Least
hold margin of each group over the four copies, in ns. The shift mode gives the same figures, and
``rst_n`` has no hold check in it.

.. code-block:: text

   group     before ECO                  pass 1                      pass 2                      release
   basis     +0.362 u_branch3/basis_data[12] +0.356 u_branch3/basis_data[12] +0.366 u_branch3/basis_data[17] +0.366
   sample    +0.269 u_branch3/rx_data[28]    +0.271 u_branch3/rx_data[28]    +0.273 u_branch3/rx_data[28]    +0.273
   residual  +0.274 u_branch2/res_data[31]   +0.275 u_branch2/res_data[31]   +0.274 u_branch2/res_data[31]   +0.274
   config    +0.124 u_branch1/cfg_param[4]   +0.125 u_branch1/cfg_param[4]   +0.130 u_branch1/cfg_param[4]   +0.130
   test      +0.325 u_branch0/scan_in[0]     +0.285 u_branch0/scan_in[2]     +0.288 u_branch0/scan_in[2]     +0.288
   reset     +0.956 u_branch1/rst_n          +0.960 u_branch1/rst_n          +0.960 u_branch1/rst_n          +0.960

The ECO's hold repair changed no cell in either pass of t31 (``Resized 0``, ``Buffers 0``). It
found 7 endpoints under its 0.05 ns margin in pass 1, the worst ``u_adc/ctrl[3]`` at +0.006 ns, and
2 in pass 2, the worst a scan input of ``u_basis`` at +0.043 ns; none of them is a partition pin.
What moved the hold lines was the rest of the ECO. Pass 1's setup repair, under the setup check
that the input step moved to the end of the share at ``u_branch0/scan_in[2]`` and ``[3]``, took
0.103 ns and 0.092 ns off their hold margins (0.388 to 0.285 ns, 0.391 to 0.299 ns). Pass 2's
routing moved the ``rx_data`` lines by up to 0.046 ns either way. Of 760 pins, 123 kept their
margin within 1 ps through pass 1.

A session with the ECO's own setup on t31's routed top and the hold step gave the same reference
times as the check (1.332, 1.350, 1.333 and 1.344 ns for ``u_branch0`` to ``u_branch3``), and its
hold slack at the partitions' pins matched the check's margins within 1 ps at the least ones
(``u_branch1/cfg_param[4]`` +0.1235 ns against +0.124 ns). Where the view's check or arrival is
the tighter, the ECO reads less than the check (``u_branch0/res_valid`` +0.571 ns against
+0.687 ns), never more. Without the step, as t31 ran, the least hold slack that the ECO read at a
partition pin was +0.360 ns (``u_branch0/cfg_param[21]``), and +0.373 ns at
``u_branch1/cfg_param[4]``. The view leaves the top 0.25 ns more than the budget there, so the hold
repair, with its 0.05 ns margin, would have left a budget miss of up to about 0.2 ns at that pin.

Trial t31a: one pass with the release budgets
---------------------------------------------

One ECO pass with the settings of the top's first pass, from t31's routed top and extraction, with
the partition's views and slow budgets of t31 and the fast budgets of the check above. The step
moved all 552 output changes (both edges of the 69 outputs of each copy, at most 0.393 ns earlier)
and the hold check of 25 edges of 13 inputs, all of them ``cfg_param`` pins at 0.124 to 0.149 ns
from the start of their share. The log up to the
setup repair is t31's, the hold repair found the same 7 endpoints and changed nothing, and the
pass wrote a netlist and a DEF identical byte for byte to those of t31's pass 1. Its judge read
what t31's pass 1 read, and its budget check passed in 96 of 96 lines with the fast lines equal to
t31's pass 1, line for line:

.. code-block:: text

   JUDGE fast/func setup 1.3597 0 hold 0.0431 0 slew 0 cap 0
   JUDGE slow/func setup -0.3767 2 hold 0.3175 0 slew 0 cap 0
   func   fast  config   u_branch1    80   22    3.176 rb_data[29]        0.125 cfg_param[4]    PASS
   func   fast  test     u_branch0     8    2    1.042 scan_in[1]         0.285 scan_in[2]      PASS
   PASS partition budgets: 96 lines

On t31's pass-1 database, the input of its pass 2, the ECO's least hold slack at the partitions'
pins with the step is +0.125 ns (``u_branch1/cfg_param[4]``, 27 input edges moved) and its worst
hold slack stays at t31's +0.04 ns, so the second pass has nothing more to repair than t31's had.

Trial t31b: tightened hold budgets
----------------------------------

To see the step act, the hold side of an edited copy of the partition's SDC was tightened to an
input ``-min`` of 0.0 ns and an output ``-min`` of +0.13 ns (release -0.15 ns both), read by the
budget check through ``BRANCH_SDC_ROOT`` and by the ECO through its fast ``partition.txt``. On
t31's routed top the check then missed 6 of 48 fast lines:

.. code-block:: text

   func   fast  residual u_branch2    33    0    3.325 res_valid         -0.006 res_data[31]    FAIL hold
   func   fast  config   u_branch0    80   22    3.262 rb_data[29]       -0.011 cfg_param[23]   FAIL hold
   func   fast  config   u_branch1    80   22    3.176 rb_data[29]       -0.026 cfg_param[4]    FAIL hold
   shift  fast  residual u_branch2    33    0   22.985 res_valid         -0.006 res_data[31]    FAIL hold
   shift  fast  config   u_branch0    80   22   22.921 rb_data[29]       -0.010 cfg_param[23]   FAIL hold
   shift  fast  config   u_branch1    80   22   22.835 rb_data[29]       -0.026 cfg_param[4]    FAIL hold

One pass as in t31a with these budgets moved the hold check of 334 edges of 174 inputs (151
``cfg_param`` and ``cfg_load``, 12 ``scan_in``, 11 ``rx_data``), found 210 endpoints
under the hold margin (the worst ``u_branch1/scan_in[2]`` at -0.092 ns) and inserted 28 hold
buffers, up to +0.006 ns at ``u_adc/ctrl[3]`` as before. The setup repair ahead of it was t31's.
The budget check on its extraction, with the same edited SDC, passed in 96 of 96 lines. Least
fast hold margin of each group in the functional mode (shift the same), in ns:

.. code-block:: text

   group     t31, tightened budgets      t31b
   basis     +0.212 u_branch3/basis_data[12] +0.207 u_branch3/basis_data[28]
   sample    +0.119 u_branch3/rx_data[28]    +0.118 u_branch3/rx_data[28]
   residual  -0.006 u_branch2/res_data[31]   +0.047 u_branch1/res_data[27]
   config    -0.026 u_branch1/cfg_param[4]   +0.038 u_branch3/cfg_param[6]
   test      +0.134 u_branch3/scan_out[0]    +0.127 u_branch3/scan_out[0]

The margins end under the repair's 0.05 ns at a few pins once the new buffers are routed and
extracted, which a second pass would take up. The buffers cost some setup: the judge read -0.383 ns
at slow against t31a's -0.377 ns (the same 2 endpoints, which t31's pass 2 repairs), and the least
setup budget line fell from +0.176 to +0.144 ns (``u_branch0/scan_in[1]``, slow).

Where one partition's output drives another's input (the scan links from ``u_branch0/scan_out``
to ``u_branch1/scan_in``), the ECO holds the sum of both shares, which the budget check does not
ask for: ``u_branch1/scan_in[2]`` read -0.092 ns in t31b's ECO, where the check had +0.288 ns. With
the release's -0.15 ns on both sides such a link has about 0.34 ns over its share in the ECO, out
of reach of the 0.15 ns that selects an input.

Cost and what was not run
-------------------------

* The pre-ECO budget run and each pass's budget run now time the fast corner too. On t31 one corner
  of that run took about 40 s with 12 threads, and the pass's run (4 threads, beside the judge's 17 s)
  takes about that much longer. Neither adds a pass.
* The two-pass ``make top-eco`` and ``make signoff`` were not run, and the Makefile's recipe was
  read with ``make -n`` only. t31a and t31b ran the first pass from a script with the recipe's
  settings. Since t31a's database is t31's, the second pass starts where t31's did.
* t31a and t31b ran with 4 threads beside each other on a shared machine, 2,887 s and 3,779 s for
  the ECO step, against about 450 s for t31's pass 1 with 12 threads.
* The ECO holds the hold side of the functional mode only. The shift mode's budgets are the same
  on this side, and its figures above equal the functional ones.
* The reader rejects a budget line it does not know (``port b inout``) and a file without a
  latency; no other bad input of the step was tried.
