Timing of the branch partition at K = 2
=======================================

The first placement of ``pimc_branch`` (K = 3, slow corner, 0.22 ns uncertainty, 5 % OCV) had a worst
setup slack of -5.1 ns. K is now 2. We reworked the RTL for timing and judged each step on the
flow's synthesis (``ABC_AREA = 1``, hierarchical) timed at the slow corner without wires, aiming at
+0.8 ns there, and placed the result to see what placement adds.
The unit bench matched the model bit for bit after every step, and lint stayed clean.

Causes
------

The worst paths of the placed K = 3 database were, in order:

.. code-block:: text

   -5.11  g_source[].u_source/shift_w[]     normalization power, exponents and shift in one cycle
   -4.71  g_window[].u_window/base[]
   -3.45  u_ctrl/active[]                   loop filter, delay limits, eligibility compare
   -2.25  g_source[].u_source/tap_i[]       source select, 40-bit shift, limit, add, saturation
   -1.43  u_farrow/horner[][]
   -0.93  u_array/g_tap[].u_mul_ii/sum[]    operand select, Booth rows and carry-save tree

The window paths came from an older RTL than the present one and were already gone. At K = 2 the
flow's netlist without wires still missed by 2.43 ns in the loop filter and the eligibility of
source 1, whose delay update lands on the frame edge. Much of every path was buffering of
high-fanout selects (``u_farrow/first_source`` alone drove 2.4 ns of buffer chain), and the
multiplier paths started with an encoded operand select.

Changes
-------

- Loop filter. The integrator candidate and the step are formed in the second stage from three sums
  in parallel, and the third stage only adds the step to mu. Since the step is below one sample and
  the delay lies within its limits, the integer part moves by at most one, and the limits are a carry
  out of 240 or a borrow out of 16. The eligibility for the next frame then picks one of three
  precomputed count compares by that carry. The rounded shifts are split across the first two stages,
  their rounding bit entering the sums as a carry.
- Step normalization. Only exponents are used, and lead(max(a, b)) = max(lead(a), lead(b)), so
  the three 32-bit maxima became maxima of exponents. The gain shift now takes one stage, so the
  gain update holds its shift and old gain with the product. The power averages are one three-input
  sum each (current + sample/16 - current/16, with a carry for the low nibbles).
- Farrow generator. The fraction of the coming source is registered a cycle early (the delays change
  only in slots 16 to 0), and the update operands are an AND-OR of registered one-hot selects.
- Filter array. The operands are selected and registered in the slot before the multiplier. Four
  operands are written in the slot in which they are registered, so they are taken from the values
  being written (y, e, G[0] and g of source 1). The gained taps of source 0 moved from slot 14 to
  slot 15. The tap update registers a gradient shifted by the multiple of eight of its shift, and
  checks the range of the shifted gradient beside the shift, with the rest of the shift held one-hot. Taps 0 and 1 add the pending partial in
  their own carry-save tree, which saves the separate tail adders.
- Eligibility and window. A load sets the refill count, which keeps both sources inactive, so the
  eligibility compare lost its load terms (the loaded D, path and enable). The window offset is held
  one-hot.

Results
-------

Slack is the worst setup slack of register inputs in ``clk``, slow corner, no wires, on the flow's
netlist. Cells are logic cells of that netlist, buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst slack
     - Logic cells
     - Flip-flops
   * - K = 2, RTL as committed
     - -2.43 ns
     - 73,613
     - 5,470
   * - loop filter, exponents, averages
     - -0.45 ns
     - 70,917
     - 5,470
   * - Farrow fraction, tap shift, loop shifts
     - +0.60 ns
     - 71,272
     - 5,504
   * - array operand registers, loop delay taken early
     - +0.63 ns
     - 71,509
     - 5,689
   * - gain shift in one stage, coarse gradient shift
     - +0.78 ns
     - 71,486
     - 5,698
   * - shared tail adders
     - +0.80 ns
     - 70,884
     - 5,698
   * - loop rounding carries, one-hot lane selects
     - +0.63 ns
     - 70,541
     - 5,711
   * - tap range check
     - +0.93 ns
     - 70,245
     - 5,711
   * - eligibility without load terms, one-hot window offset
     - +0.84 ns
     - 70,050
     - 5,713
   * - one-hot fine shift of the tap update
     - +0.65 ns
     - 70,125
     - 5,718

The last step changed only the tap update. The other endpoints moved by up to 0.2 ns between runs of
the same logic, which is the spread of ABC's mapping. The worst endpoints of the last netlist were:

.. code-block:: text

    0.65   72 g_source[].u_source/gained_q[]
    0.66   36 u_array/b_q[]
    0.67   36 u_array/gained_head_q[]
    0.75   32 u_array/output_q[]
    0.78   72 g_source[].u_source/tap_i[]

Placement
---------

We ran the flow's floorplan, global placement and ``repair_design`` in a build folder of our own and
timed the result with placement parasitics, with no timing repair, clock tree or scan stitching. The
placement costs 2 to 3 ns on the worst paths, which is far more than the 0.8 ns assumed. About 1 ns
of that is buffering, and the rest is wire on paths that cross between units.

.. code-block:: text

   netlist                            worst slack   failing endpoints
   K = 3, the flow's placed database     -5.11
   gain shift, coarse gradient shift     -1.40
   eligibility, window offset            -1.63           1,128
   one-hot tap shift (last)              -1.48           1,118

   last netlist, worst endpoints after placement
   -1.48   32 u_array/replica_i[]          second stage: 5-row carry-save tree, 40-bit add, saturation
   -1.40   72 g_source[].u_source/gained_i[]
   -1.35   97 u_farrow/horner[][]          Horner add, saturation
   -1.34   86 u_farrow/held[][]            window select, source select, coefficient sums
   -1.31   36 u_array/a_i[]                gain update into the operand register of source 1
   -0.83   70 u_array/gradient_i[][]

Open items
----------

- Size. The flow's synthesis gives 70,125 logic cells against the 54,000 allowed (1.5 times the
  planned 36,000). The count of 54,780 at K = 2 in the first synthesis record came from a plain
  ``abc`` run, which maps for area. The flow's ABC script maps for delay and gives about 30 % more
  cells on the same RTL. The planned size or the synthesis script must change, since no further RTL
  step found here is worth more than a few thousand cells.
- Timing after placement is not closed, and no timing repair, clock tree or scan stitching was run.
  The second stage of the filter array and of the Farrow generator needs another cut, or about
  1.5 ns less logic. Candidates are a narrower result adder (38 bits are enough at K = 2), a
  coefficient register for the Farrow generator, and moving the gain update of source 1 a cycle
  earlier so that its gained taps need no bypass.
- Only the unit bench was run. The top-level benches and gatesim were not.
