Third pass: setup uncertainty at the blocks' clock pins, the ADC control window, antenna repair in the ECO (runs b9 to b11, t9, t10)
====================================================================================================================================

This pass kept the RTL of commit e8fff12 and the routed databases of the clean-checkout build
(runs b5 and t7 and the ECO passes b6 to b8 of ``route_second.rst``). Its questions were why the
top's ECO met the ADC's control pins in its own timing (run t8) while sign-off found them 0.083 ns
short, why hold and setup at those pins fail on different pins, and what holds the partition's last
three endpoints.

Setup uncertainty at the partitions' and the ADC's clock pins
-------------------------------------------------------------

The top's flow SDC gives hold at the partitions' and the ADC's clock pins 0.2 ns more uncertainty
than the mode files, by ``set_clock_uncertainty -hold`` on those pins, and the ECO's own SDC sets it
back to 0.05 ns the same way. A pin's uncertainty replaces the clock's on both sides, so every
setup check into those pins was timed with no uncertainty in the flow and in the ECO. Timed in the
ECO's session on the database and parasitics of run t7:

.. code-block:: text

   u_adc/ctrl[6] setup, ECO SDC as committed in ac87a17     +0.300 ns   (no uncertainty line)
   the same, setup uncertainty 0.22 ns given on the pins     +0.080 ns
   sign-off of t7 with its own extraction (func, slow)       +0.074 ns

Both SDC files now give the setup side again. The mode files, which sign-off reads, never had the
fault, so no sign-off figure of an earlier run changes. The top's placement, clock tree and routing
were not run again with the fixed flow SDC in this pass; the next full run of the top will differ
from run t7 at the partitions' inputs and the ADC's control pins.

The ADC's control window
------------------------

The control pins take the sheet's 4.7 ns setup at the slow corner and its 0.4 ns hold at the fast
corner. With the launching flops and the ADC's clock pin on one balanced sub-tree, the path from a
flop to its pin may take at most 7.2338 - 4.7 - 0.22 = 2.31 ns at slow and must take at least
0.4 + 0.05 ns plus the clock difference at fast. In run t8, hold repair had put a
``dlygate4sd3_1`` (1.0 ns at slow) in front of a buffer that drives ``u_adc/ctrl[6]`` and two other
loads, so that pin missed setup, while ``u_adc/ctrl[1]`` had no delay cell and missed hold by
0.006 ns; the resizer's hold repair could not add one (``RSZ-0064``).

``flow/scripts/window.tcl`` (``ECO_WINDOW_PINS``) takes each control pin in turn and tries, for every
buffer or delay cell on its path back to the launching flop, each cell of the family ``buf_4``,
``buf_2``, ``buf_1``, ``dlygate4sd1_1`` to ``dlygate4sd3_1``. It keeps the size that raises the lesser of
the pin's setup and hold slack, provided the other endpoints behind the cell get no worse than
before or stay at zero or above; where nothing on the path helps, it tries a buffer of the pin's
own and removes it again if it does not help. In run t9 it changed sizes only:

.. code-block:: text

   pin            before: setup  hold      after: setup  hold     (ECO timing, ns)
   u_adc/ctrl[6]          0.080  0.290            0.221  0.244
   u_adc/ctrl[3]          0.071  0.271            0.133  0.242
   u_adc/ctrl[4]          0.694  0.000            0.252  0.166
   u_adc/ctrl[1]          0.715 -0.006            0.321  0.149
   u_adc/ctrl[0]          0.570  0.029            0.232  0.149

Antenna repair in the ECO
-------------------------

The ECO now repairs antennas after its detailed route as the flow's routing step does: diodes on
the nets over the ratio and the route again, up to five times. In run t9 it found three nets,
inserted three diodes and routed again with none left.

The partition's last endpoints
------------------------------

In run b8 the worst path ran from ``u_array/slope_q[11]``, which had taken six skew buffers, to a
Farrow multiplier's carry-save register: the register's input had +0.60 ns and its own paths
-0.08 ns. Useful skew only adds buffers, so a register that took more than it needed keeps them.
The ECO now first lets every register whose own paths have less than 0.05 ns while its input has
0.3 ns more give back one skew buffer (one register in run b9), then adds skew as before.

Runs
----

Each run is an ECO pass as ``make branch-eco`` and ``make top-eco`` now hold it, run outside make on
the clean-checkout build with 7 or 8 threads, streamed to GDS by the flow's own step and judged by
a whole ``signoff run`` with its own output folder. Runs b9 to b11 started from run b8, each from the one
before, and t9 from run t7 with the partition views of run b8; t10 started from t9.

.. list-table::
   :header-rows: 1

   * - Run
     - Pass
     - Setup at slow (sign-off)
     - Hold at fast (sign-off)
     - Verdict
   * - b9
     - b8 with its extraction; one register gave a skew buffer back (``u_array/slope_q[11]``), the
       head of scan chain 2 was taken off its skew buffer and given one again, 2 skew buffers
       added, sizing, hold; 749 nets routed again
     - -0.067 ns, ``g_tap[0].u_mul_qi/sum[3]`` to ``u_array/slope_q[22]`` (the head of scan chain
       2), 2 of 11,118 endpoints
     - +0.050 ns
     - OPEN: 27 passed; open size and slack
   * - b10
     - b9 with its extraction, port registers may take two skew buffers; 2 skew buffers added,
       745 nets routed again
     - -0.010 ns, ``u_ctrl/slot[3]`` to ``u_array/b_q[26]``, 1 endpoint; the ECO's own timing and
       the project's extraction had no failing endpoint; port skew 0.353 ns against 0.5 ns
     - +0.050 ns
     - FAIL: 26 passed; slack failed (no pending row, which had been taken out for the run), open
       size
   * - b11
     - b10 with its extraction, setup margin 0.05 ns in the sizing (3 cells resized), 2 skew
       buffers added, 751 nets routed again
     - +0.027 ns, ``u_ctrl/slot[3]`` to ``u_array/b_i[25]``; port skew 0.353 ns against 0.5 ns
     - +0.050 ns
     - OPEN: 27 passed; open size alone
   * - t9
     - t7 with its extraction, against b8's views; setup sizing (1 cell), hold, the control window
       (sizes only: 6 cells), capacitance repair (4 buffers), 884 nets routed again, 3 diodes
     - -0.016 ns, ``u_reg_file.readback_branch[0]`` to ``u_reg_file.main_rdata[21]``, 1 endpoint;
       the ECO's own timing had +0.021 ns there
     - +0.053 ns
     - FAIL on the pending row ``pimc:antenna`` left from t8, which no longer fails: 28 passed,
       open slack and levels
   * - t10
     - t9 with its extraction, setup margin 0.05 ns (1 cell resized, 1 pin swap), 869 nets routed
       again, no antenna left
     - +0.120 ns, ``u_reg_file.adc_ctrl[6]`` to ``u_adc/ctrl[6]``
     - +0.054 ns
     - OPEN: 29 passed; open ``levels`` alone (the partition's run that it reads is OPEN)

Runs t10 and b11 were judged with ``--record``, so ``runs/signoff.csv`` holds their figures.

The own scripts on the runs of record:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ADC clock skew and interface (t10)
     - pass: clock-pin skew 0.040 ns at slow and 0.017 ns at fast; control setup +0.126 ns at slow
       and hold +0.117 ns at fast; data setup +1.640 ns, hold +1.171 ns (t9: control +0.129 and
       +0.117 ns)
   * - AVDD drop (t10)
     - pass: 1.45 mV (0.121%) at each AVDD and AVSS pin, current density 16% of the DC limit
   * - floorplan checks (b9, b10, b11, t10)
     - pass
   * - scan shift (b9, b10, b11 alone; t9 and t10 with b8)
     - pass: every chain shifts as reported (a first attempt on b9 stopped in the C++ compiler with
       a segmentation fault while the machine was fully loaded, and passed when run again)
   * - flat timing (t10 with b8)
     - fail: setup -0.389 ns at slow (TNS -192.0 ns) at the top's transmit inputs
       (``u_basis.input_data``) and at the head of scan chain 2 in the partition copies (b8's own
       miss); hold -0.391 ns at slow and -0.258 ns at fast at the top's output ports, whose budgets
       count from a flat mean clock arrival; every loaded driver annotated (t9 with b8: the same
       figures)

The layout pictures ``runs/img/pimc_branch_routed.png`` and ``runs/img/pimc_routed.png`` show runs
b11 and t10 (``flow/scripts/layout_image.tcl``); ``pimc_routed_adc.png`` is still that of run t6.

Open items
----------

- The partition's size (70,113 logic cells against 54,000) keeps both levels from ``SIGNOFF
  PASS``: the top's ``levels`` check reads the partition's verdict.
- ``make signoff`` as committed has not been run whole. The runs of record come from ECO passes
  run one by one; the committed stage runs every pass from the partition's routed database, with
  the skew given back in every pass, and the top from synthesis with the fixed flow SDC.
- The top of record (t10) was built against the partition views of run b8, not b11; the boundary
  timing of b11 differs from b8's by the skew buffers and sizes of three passes.
- Flat timing fails at the top's ports, whose budgets the flat run counts from a mean clock
  arrival that includes the partitions' later clocks; the sign-off runs of each level, which time
  the ports against their own budgets, pass.
- With the route of the ECO written as a Tcl procedure, runs b9 and t9 stopped with a Tcl error
  (``invalid command name``) after writing their results, and a first attempt of t9 stopped in
  the second route after antenna repair. The cause was not found. The route is back at the
  script's top level as in runs b6 to b8, and runs b10 and t10 ran without the error; b9's and t9's
  outputs were complete.
