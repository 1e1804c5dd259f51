First synthesis of the top level
================================

We synthesized ``pimc`` alone with Yosys 0.69 (``read_slang --keep-hierarchy``, ``synth -top pimc``,
``dfflibmap`` and ``abc -D 7000`` on the slow 1.08 V, 125 C library) to count cells per unit. The
partitions and the ADC were black boxes and the clock gates kit cells. Counts are cells after mapping,
with no scan, buffering or placement. A second run added ``-booth`` to ``synth``, which is closer to
the flow's own operator mapping.

.. code-block:: text

   === design hierarchy ===
       32067  5.2E+05 pimc        (synth)
       29182          pimc        (synth -booth)

The top is 1.8 times the planned 16,000 cells and 0.91 times the locked 32,000.

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, ``-booth``
     - Flip-flops
     - Main content
   * - word pipeline (``u_basis``, own logic)
     - 11,361
     - 594
     - input register, phases, 4 squares, 4 cube and 8 mixer half products, bus register
   * - decimators, four (``g_path[*].u_decimator``)
     - 12,888
     - 4 x 831
     - 21-word stores (672 flip-flops each), read multiplexers, 17 x 13 multiplier, accumulators
   * - sine and cosine (``u_sine``, ``u_cosine``)
     - 3,544
     - 2 x 73
     - 12-bit and 14-bit squarers, correction
   * - register file (``u_reg_file``)
     - 788
     - 412
     - registers, sequencer, read multiplexer
   * - register port front end (``u_reg_front``)
     - 85
     - 79
     - held request, done flag, read data
   * - residual output (``u_residual``)
     - 373
     - 166
     - collection and serializer
   * - ADC capture and glue (``pimc``)
     - 118
     - 113
     - capture flip-flops
   * - clock gates and synchronizers
     - 49
     - 
     - 36 ``sg13g2_slgcp_1``
   * - total
     - 29,182
     - 4,844
     - 

The transmit basis is 95% of the top. Its size follows from the requirement that the datapath takes
one word per cycle: squares, cube and mixer need 16 half multipliers in parallel, whatever the mean
rate. Each decimator is a quarter flip-flops, and most of the rest is the two read multiplexers of its
store (18 and 16 inputs of 16 bits).

What we will try next, in this order:

- Rotate the completing and middle stores during a job so that the multiply reads fixed entries,
  which removes most of the read multiplexers.
- Narrow the second squarer of each sine evaluator to the bits that reach the result.

If the top stays above 16,000 after these, the planned size is corrected from the measured count, as
for the partition, with no function removed.

Unchecked
---------

A quick OpenROAD check of ``pimc_basis`` alone (slow corner, 0.22 ns uncertainty, 5% derate,
``repair_design`` for fanout, no placement) gave a worst slack of -4.6 ns. The netlist used Yosys's
ripple-carry adders, while the flow maps adders to parallel-prefix structures, so the figure does not
stand for the flow's result. The violating endpoints were the decimator's pre-add and product
registers, the phase accumulators and the mixer's half products. Timing must be checked on the flow's
own synthesis before the top's constraints are closed.
