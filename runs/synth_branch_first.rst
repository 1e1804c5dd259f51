First synthesis of the branch partition
=======================================

We synthesized ``pimc_branch`` with Yosys 0.69 (``read_slang --keep-hierarchy``, ``synth -top
pimc_branch``, ``dfflibmap`` and ``abc -D 7000`` on the slow 1.08 V, 125 C library) to count cells
per unit and to choose K. The four SRAMs were read from their Liberty view as black boxes and the
clock gates as kit cells. Counts are cells after mapping, with no scan, buffering or placement, and
the area is standard-cell area only.

The first run used a multiplier that registered two half products, each a full generic multiplier,
and came to 81,319 cells. The RTL was then changed as follows, each step checked bit for bit against
the model with the unit bench at K = 2, 3 and 5:

- The multiplier was rewritten as radix-4 Booth rows reduced to a carry-save pair, which is
  registered and added in the next cycle. An 18 x 18 product fell from 1,971 to 1,374 cells.
- The squared magnitudes and the gain and discriminator products moved from six multipliers of
  their own onto the six Farrow multipliers, which are free after slot 6 (widened to 21 x 18 bits).
  The Farrow coefficients are formed once per sample set instead of once per lane.
- For timing, the second stage of the filter array adds all rows of a result in one carry-save tree,
  the operand selects of the filter array, the Farrow lanes and the update products are decoded a
  cycle ahead into flip-flops, and the window anchor, the eligibility compare and the step
  normalization no longer follow the delay update in the same cycle. This added about 3,200 cells.

.. code-block:: text

   === design hierarchy ===
       81319 1.08E+06 pimc_branch        (first run, K = 3)
       65922 9.45E+05 pimc_branch        (present RTL, K = 3)
       54780 7.96E+05 pimc_branch        (present RTL, K = 2)

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, K = 3
     - Of which multipliers
     - Flip-flops, K = 3
     - Cells, K = 2
   * - filter array (``u_array``)
     - 30,349
     - 15,852 (12 x 18 x 18)
     - 1,988
     - 20,337
   * - Farrow generator (``u_farrow``)
     - 16,059
     - 9,054 (6 x 21 x 18)
     - 896
     - 16,029
   * - source state, two (``g_source``)
     - 8,538
     -
     - 1,670
     - 7,510
   * - gain, discriminator and squares (``u_scalar``)
     - 3,860
     -
     - 409
     - 3,860
   * - history windows, two (``g_window``)
     - 2,835
     -
     - 536
     - 2,829
   * - port registers, residual and readback
     - 1,727
     -
     - 213
     - 1,661
   * - delay loop filter (``u_loop``)
     - 1,328
     -
     - 72
     - 1,328
   * - history banks, four (``g_bank``)
     - 1,112
     -
     - 528
     - 1,112
   * - slot control and reset synchronizer
     - 114
     -
     - 43
     - 114
   * - total
     - 65,922
     - 24,906 (18 multipliers)
     - 6,355
     - 54,780

Each tap costs about 11,100 cells (four 18 x 18 multipliers, their carry-save trees, operand
selection, the tap update and three delay-line entries per source), so K = 4 and K = 5 would give
about 77,100 and 88,200 cells. The 18 clock gates are included in the units above.

Choice of K
-----------

No K brings the partition near 18,000 cells. K = 2 is the nearest, at 54,780 cells, which is 780
cells above 1.5 times the locked planned size of 36,000. K = 3 is 65,922. The standard-cell area at
K = 3 is 945,000 um^2, against 335,000 um^2 assumed for the first outline, so the outline must be
derived again from the count whichever K is taken.

K = 2 has a cost in function. On the convergence cases of the specification (a three-tap channel)
the model cancels 30 to 46 dB at K = 3, but 25 to 27 dB at K = 2 and 11.5 dB at the upper range
limit, so the required 29 dB is met only at K = 3. ``TAPS`` stays 3 in ``pimc_pkg`` until the
planned size or K is decided.

Further area that the design can give without losing function, each to be checked with the unit
bench:

- complex products with three real multipliers instead of four (about 900 cells per tap), at the
  price of a pre-add in front of the Booth rows;
- one normalization unit for both sources instead of one each (about 1,500 cells);
- narrower data operands (18 x 16) in the filter array, if the gained taps are formed in two
  passes (about 1,000 cells at K = 3).

Timing
------

Timing was not closed. A rough check placed the flattened netlist (Kogge-Stone carry chains,
OpenROAD ``global_placement`` at 30 % utilization, ``repair_design``, no timing repair, ideal clock)
and timed it at the slow corner with 0.22 ns uncertainty:

.. code-block:: text

   wns max -8.60
   tns max -18024.70

The worst paths are the first multiplier stage of the filter array (operand select, Booth rows and
a five-level carry-save tree), the loop filter's last stage into the delay register, and the Farrow
second stage. Much of each path is chains of ``sg13g2_buf_1`` that ``repair_design`` inserted on
high-fanout selects, so the figure is pessimistic, but the logic depth alone exceeds the period in
the first multiplier stage. Scan insertion, buffering and hold repair will add cells to these counts.
