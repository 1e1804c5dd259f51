Albula-PIMC specification
=========================

Albula-PIMC removes passive intermodulation (PIM) from the four receive branches of a 4T4R FDD
small-cell radio. The top level forms a third-order basis from each of the four transmit paths, and
four hardened branch partitions subtract an adaptive estimate of the PIM from their branch's ADC
samples. The quad receive ADC sits inside the top as a black box. The process is IHP SG13G2 and the
main clock is 138.24 MHz (7.2338 ns).

The ports, registers and the outcome of requests that meet are in the interface note. This document
gives the function, the number formats, the timing of each unit, resets and modes, and the physical
plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - top
     - ``pimc``
     - 1
     - none of its own
   * - partition
     - ``pimc_branch``
     - ``u_branch0`` to ``u_branch3``
     - 4 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - black box
     - ``quad_rx_adc``
     - ``u_adc``
     - none

Clocks and frame
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - main
     - ``clk``
     - 7.2338 ns
     - 40 ns
     - everything but the register-port front end, and the ADC's ``clk`` pin
   * - register port
     - ``reg_clk``
     - 20 ns
     - 40 ns
     - register-port front end

The two clocks are asynchronous. The receive rate, 7.68 MS/s, is exactly 18 cycles of ``clk``, and we
call these 18 cycles a frame. The ADC's ``dvalid`` strobe defines the frame for all four partitions, so
they compute their residuals in the same cycle. The transmit rate is 23.04 MS/s per path, three words
per path in each frame.

Cycle timing of one sample
~~~~~~~~~~~~~~~~~~~~~~~~~~

We count cycles from the rising edge t0 at which the ADC launches ``dvalid`` and ``dout``. Each partition
keeps a slot counter that runs from 0 to 17. The cycle in which the partition's ``rx_valid`` input
register is high is slot 10.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Slot
   * - t0
     - ADC output (inside the macro)
     - 8
   * - t0 + 1
     - ADC capture in the top, driving ``rx_data`` and ``rx_valid`` of every partition (latency edge 0)
     - 9
   * - t0 + 2
     - partition input register (latency edge 1)
     - 10
   * - t0 + 3
     - partition residual register, driving ``res_data`` (latency edge 2)
     - 11
   * - t0 + 4
     - residual collection in the top (latency edge 3)
     - 12
   * - t0 + 5 to t0 + 8
     - top output register, branches 0 to 3 (latency edges 4 to 7)
     - 13 to 16

A register in this table loads at the named edge and holds its value in the following cycle, so slot
k is the cycle after edge k. Slot 0 of the frame is the cycle after edge t0 - 8. The latency from the
ADC capture edge to branch 3's word on the east edge is 7 edges against a limit of 8.

Transmit basis
--------------

The basis generator is one pipelined datapath shared by path index. It accepts one transmit word per
cycle and forms the third-order term, mixes it to the receive channel with a per-path NCO, and
decimates it by three. Its arithmetic, the decimator's coefficients and the basis latency are given
below.

.. the basis generator sections follow

Partition
---------

A partition is one receive branch with two adaptive sources. Both sources share one datapath and run
one slot apart.

History
~~~~~~~

Each partition keeps one history bank per transmit path, a 256 x 32 SRAM. The bank of path p takes
every basis word of path p from the broadcast bus, in order, at addresses 0, 1, 2 and so on modulo
256, and counts its writes since reset, saturating at 256.

A basis word that is on the partition's basis pins in cycle t is visible to every frame whose slot 0
is at cycle t + 2 or later. At each frame, age 0 of a bank is the newest visible word, age 1 the one
before it, and so on. An age that is not below the bank's count of visible writes reads as zero in
place of the SRAM word, so power-up content never reaches the datapath.

Frame algorithm
~~~~~~~~~~~~~~~

The partition's result is defined frame by frame. The reference model follows this text, and the RTL
must give the same bits at its ports. Within a frame, every computation of a source uses the state as
it was at slot 0, and every update of the frame is in place before slot 0 of the next frame.

Number formats
^^^^^^^^^^^^^^

All values are two's complement unless called unsigned. ``sat_n(x)`` limits x to the n-bit signed
range, ``x >>> n`` is an arithmetic shift right (rounding towards minus infinity), and ``lead(x)`` is
the position of the highest set bit of an unsigned x, with ``lead(0) = 0``. A complex value has its
I and Q parts in the same format, and complex operations act on both.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - basis sample u, replica y, difference d, delay-line entries
     - 16 + 16
     - basis units (full scale 2^15)
   * - ``rx``, replica output r, residual e, ungained output z, difference output q
     - 16 + 16
     - ADC units (the 14-bit sample sign-extended)
   * - delay q_s (per source): D in bits 23:16, mu in bits 15:0
     - 24, unsigned
     - 2^-16 sample
   * - taps w_k and gained taps v_k
     - 18 + 18
     - 2^-17
   * - gain g
     - 18 + 18
     - 2^-14 (1 + 0j is 16384)
   * - power estimate P
     - 32, unsigned
     - basis units squared
   * - loop integrator
     - 24
     - 2^-16 sample per frame

Replicas
^^^^^^^^

For each source and each offset o of -32768, 0 and +32768 (early, prompt and late, half a sample
apart), let qo = q + o, b = qo >> 16 and T = (qo >> 4) mod 4096. With the four history samples x[j] at
ages b + j for j = -1, 0, 1, 2, the cubic Farrow generator (Catmull-Rom coefficients) computes, for I and
Q alike:

.. code-block:: text

   a0 = 2*x[0]
   a1 = x[1] - x[-1]
   a2 = 2*x[-1] - 5*x[0] + 4*x[1] - x[2]
   a3 = -x[-1] + 3*x[0] - 3*x[1] + x[2]
   h  = a3
   h  = a2 + ((h * T) >>> 12)
   h  = a1 + ((h * T) >>> 12)
   h  = a0 + ((h * T) >>> 12)
   y  = sat_16(h >>> 1)

The prompt replica is y at o = 0, and the difference is d = sat_16(y_late - y_early). Every
intermediate h fits in 21 bits, so no other limit is needed. The oldest age read is
floor(240.99998 + 0.5) + 2 = 243 and the newest is 15.

Filter and residual
^^^^^^^^^^^^^^^^^^^

An active source shifts the prompt replica into its prompt line P[0..K-1] and the difference into its
difference line L[0..K-1], newest at index 0, at the start of the frame. Then, with sums taken at full
precision:

.. code-block:: text

   r = sat_16((sum_k v_k * P[k]) >>> 17)     replica output
   q = sat_16((sum_k v_k * L[k]) >>> 17)     gained difference output
   z = sat_16((sum_k w_k * P[k]) >>> 17)     ungained replica output
   e = sat_16(rx - r_0 - r_1)                residual, r of an inactive source is zero

Updates
^^^^^^^

An active source of an unfrozen branch updates its state from the frame's e and its own values of
the forward pass. All right-hand sides below use the values from slot 0, except the gained taps,
which use the new g and w.

.. code-block:: text

   N     = max(P, 2^pmin_log2, sum_k |P[k]|^2)           normalization power
   G2    = g.I^2 + g.Q^2
   eg    = (e * conj(g)) >>> 14
   sw    = max(0, lead(N) + lead(G2) + step_w - 44)
   w_k   = sat_18(w_k + ((eg * conj(P[k])) >>> sw))      tap update through the gain

   Nz    = max(|z|^2, 2^pmin_log2)
   sg    = max(0, lead(Nz) + step_g - 13)
   g     = sat_18(g + ((e * conj(z)) >>> sg))            gain update

   P     = P + ((|y_prompt|^2 - P) >>> 4)                power estimate

   c     = e.I * q.I + e.Q * q.Q                          discriminator
   Nq    = max(|q|^2, 2^pmin_log2)
   cn    = sat_24((c << 16) >>> lead(Nq))                 delay error, 2^-16 sample
   inc   = cn >>> loop_ki
   icand = sat_24(integ + inc)
   step  = clamp((cn >>> loop_kp) + icand, -65535, 65535)
   qcand = q + step

   v_k   = sat_18((g * w_k) >>> 14)                       gained taps, new g and w

The delay saturates as one number on [16 * 2^16, 240 * 2^16 + 65535]. When qcand lies above the
range, q takes the upper limit and the integrator takes icand only if inc is not positive. When qcand
lies below, q takes the lower limit and the integrator takes icand only if inc is not negative.
Otherwise q = qcand and integ = icand. The integrator therefore holds against the limit but unwinds
as soon as the error points back into the range. Because the step stays below one sample, each
source's window needs at most two new history samples per frame.

A clear (reset or load) sets the taps and gained taps to zero, the gain to 1 + 0j, P to P_min, the
integrator to zero, both delay lines to zero, and the delay to the loaded D with mu = 0. A zero gain
would stop every loop, and P_min keeps the first steps small.

Slot table
^^^^^^^^^^

.. the slot table follows

Frame kinds and refill
~~~~~~~~~~~~~~~~~~~~~~

The slot counter advances by one in every cycle and wraps from 17 to 0. In a cycle in which the
registered ``rx_valid`` is high, the counter is loaded with 11 for the next cycle, whatever its value.

.. list-table::
   :header-rows: 1

   * - Frame kind
     - Condition
     - Residual
     - Adaptive state
   * - normal
     - the registered ``rx_valid`` is high at slot 10
     - ``rx`` minus both prompt replicas
     - updated by active sources
   * - resynchronization with a strobe
     - the registered ``rx_valid`` is high at any other slot
     - ``rx`` with zero replicas, one cycle after the strobe
     - not updated
   * - resynchronization without a strobe
     - the registered ``rx_valid`` is low at slot 10
     - none
     - not updated

Each partition has a refill count R. A load sets R to 4 at its slot 0. At the end of a
resynchronization frame R is set to 4, and at the end of a normal frame it is decreased by one unless
it is zero. After reset R is 4.

A source is active in a frame when it is enabled, R is zero, the frame is normal, and its bank's count
at slot 0 is at least D + 4, where D is the source's integer delay at slot 0. An inactive source drives
a zero replica, selected and not multiplied, and writes none of its adaptive registers or delay
lines. A frozen branch computes its replicas and shifts its delay lines as usual but writes no
adaptive register.

Configuration
~~~~~~~~~~~~~

The partition registers ``cfg_param`` and ``cfg_load`` at its pins. A ``cfg_load`` pulse sets a pending
flag, and the load is performed at the next slot 0, at least two cycles after the pulse was on the pin.
The live fields are taken at every slot 0 from the input register. A load or binding change therefore
never splits a frame.

Resets
------

.. the reset sections follow

Modes
-----

.. the mode sections follow

Physical plan
-------------

.. the floorplan, clocking and power sections follow
