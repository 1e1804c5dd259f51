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

Arithmetic
~~~~~~~~~~

The words of each path are counted from reset, and again from every rise of ``basis_en``. Word k of
path p, with I and Q in Q1.15 (x = I + jQ), is processed as follows. Shifts of signed values round
towards minus infinity, as in the partition.

.. code-block:: text

   m     = (I*I + Q*Q) >> 15                       power, unsigned, 0 to 65536
   c     = sat_16((m * x) >>> 15)                  third-order term |x|^2 x, Q1.15
   theta = phi_p >> 12                             12-bit phase
   C, S  = sine((theta + 1024) mod 4096), sine(theta)
   u[k]  = sat_16((c * (C + jS)) >>> 15)           mixed word
   phi_p = (phi_p + NCO_FCW<p>) mod 2^24           after the word

The phase accumulator phi_p is 24 bits wide and starts at zero, so word 0 is mixed at phase zero. The
mixer shifts the path's spectrum up by NCO_FCW<p> / 2^24 x 23.04 MHz. A shift down by f is written
as 2^24 - round(f / 23.04 MHz x 2^24).

The sine is a parabola on each half turn with one correction term, computed on the magnitude so
that it is odd and has no table:

.. code-block:: text

   sine(theta):
     t = theta - 4096 if theta >= 2048 else theta
     a = |t|                                       0 to 2048
     y = (2048*a - a*a) >> 7                       4a(1 - a), 2^13 = 1.0
     z = (y*y) >> 13
     y = y - ((57*(y - z)) >> 8)                   y + 0.2227 (y^2 - y)
     s = min(4*y, 32767)
     return -s if t < 0 else s

Against an ideal sine of amplitude 1 its largest error is -58.2 dB of full scale, and the largest
spur of the complex oscillator, phase truncation included, is -64.8 dBc. The datapath has unit gain.
The third-order term saturates only outside the unit circle (corner codes such as -32768 - 32768j).
The mixer can also clip by up to 0.2% near full scale, as the magnitude of C + jS reaches 32824, and
the decimator on full-scale words whose signs follow its taps (their magnitudes sum to 1.39).

Decimator
~~~~~~~~~

Words k = 2, 5, 8 and so on complete an output. The output of word k is

.. code-block:: text

   b = sat_16((2^12 + sum_{j=0}^{22} h_j * u[k - j]) >>> 13)      I and Q alike

where u[i] is zero for words before the count started. The output rate is 7.68 MS/s. Input
frequencies from 5.43 to 9.93 MHz, and their negatives, fold into the occupied receive channel of
+-2.25 MHz, so these are the bands that the filter must reject. We require:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Quantized taps
   * - passband ripple, 0 to 2.25 MHz
     - 0.1 dB
     - 0.021 dB
   * - gain at DC
     - 
     - -0.012 dB
   * - alias rejection, 5.43 to 9.93 MHz, relative to DC
     - at least 50 dB
     - 58.8 dB

The transition band is centred on 3.84 MHz, a sixth of the input rate, so a third-band filter fits it
exactly. Every third tap away from the centre is zero and the centre is 1/3. With 23 taps the filter
needs nine products per output (eight symmetric pairs and the centre). The taps were designed by
iteratively reweighted least squares towards equiripple, with the centre held at 1/3, and rounded to
13 fractional bits. ``model/decimator_design.py`` repeats the design, and with ``--check`` it checks
the taps typed into the model against the limits above.

.. list-table::
   :header-rows: 1

   * - j
     - h_j = h_{22-j}
   * - 0
     - -22
   * - 1
     - -33
   * - 2, 5, 8
     - 0
   * - 3
     - 101
   * - 4
     - 137
   * - 6
     - -313
   * - 7
     - -430
   * - 9
     - 1073
   * - 10
     - 2212
   * - 11
     - 2731 (centre)

Structure and latency
~~~~~~~~~~~~~~~~~~~~~

The word pipeline is shared by all paths and takes one word per cycle. A stage holds either one
product of at most 17 x 9 bits (a square of at most 13 bits) or one wide sum, to keep a margin at
the slow corner. Squares are formed from byte halves (x^2 = h^2 2^16 + 2hl 2^8 + l^2), the
cube and mixer products are split on one operand's halves, and their sums are taken in the next
stage. The sine evaluator forms the parabola as (2^20 - d^2) >> 7 from the distance d = a - 1024 to
the quarter turn, which is a 10-bit square, and its second square takes 13 bits, since the parabola
reaches 8192 only at the quarter turn.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - t
     - word on the ``tx_`` pins
   * - t + 1
     - transmit input register, phase and word count of the path read, count advanced
   * - t + 2
     - copy of the word, phase and frequency word of the path, distance d
   * - t + 3
     - byte-half squares, phase written back, parabola y
   * - t + 4
     - m, y*y
   * - t + 5
     - m*I and m*Q partial products, correction
   * - t + 6
     - c, C and S
   * - t + 7
     - mixer partial products
   * - t + 8
     - mixer sums before the limit
   * - t + 9
     - u[k] in the path's sample store
   * - t + 9 to t + 26
     - decimator steps 0 to 17 (read and pre-add)
   * - t + 27 to t + 29
     - pre-add, product halves and product sum of the last step
   * - t + 29, t + 30
     - last I and Q accumulation
   * - t + 31
     - basis bus register, on every partition's ``basis_`` pins

The basis latency is therefore L_b = 31: a word that completes a decimator output and is on the
``tx_`` pins in cycle t is on the partitions' ``basis_`` pins in cycle t + 31.

Each path has its own sample store in flip-flops and its own multiply-accumulate unit (a 17 x 13-bit
multiplier in two halves, a product sum and a pair of accumulators, newest and previous, since I and
Q alternate). The store is split by word phase: 8 completing words, 9 words of the middle phase and 4
of the first phase, which are only needed for the centre tap. A job starts in the cycle in which the
completing word is first in the store and runs 18 steps, one per cycle: the centre's I and Q, then
the eight pairs' I and Q, each pair pre-added before the multiply. The next completing word of the
path is at least 18 cycles later, so the unit is always free when a job starts and the latency never
varies.

The pairs are taken from the oldest completing word to the newest. The completing store is a ring
during a job. It turns once after the centre steps and after every pair but the last, so the pre-add
always reads its entry 0, and it is back in place before the next completing word can arrive. The
next word of the middle phase can arrive while a job reads that store, so the store holds one spare
word and the read index moves by one after the write. The middle word is read one cycle ahead of its
pre-add. A write in between shifts the store and the index together, so the early read gets the same
word. Entries older than the word count read as zero, so the store has no reset.

Each output leaves at a fixed offset from its completing word, and completing words reach the pipeline
at most one per cycle, so two outputs never meet on the basis bus.

``CTRL.basis_en``
~~~~~~~~~~~~~~~~~

A word on the ``tx_`` pins in cycle t is accepted when ``tx_valid`` is high in t and ``basis_en`` is
1 in cycle t + 1. In every cycle in which ``basis_en`` is 0 the phases, the word counts and the
decimator histories of all paths return to zero. A word accepted before ``basis_en`` falls finishes
as usual, and an output that it completes still leaves L_b cycles after it.

Register port
-------------

The front end on ``reg_clk`` and the register file on ``clk`` exchange one request and one acknowledge,
each through a two-flop synchronizer. Address, write data and the write flag cross as held values.
They are loaded when a request starts and stay unchanged until the next start, so the main domain
reads them only while its synchronized request is high.

Front end
~~~~~~~~~

The front end keeps an internal request ``req_hold`` and a done flag, which is also ``reg_ack``. It
samples ``reg_req`` directly, since the requester is synchronous to ``reg_clk``.

* A request starts at a ``reg_clk`` edge at which ``reg_req`` is high, the done flag is low and the
  synchronized acknowledge is low. The held address, data and write flag are loaded, and
  ``req_hold`` rises.
* The done flag rises at an edge at which ``req_hold`` and the synchronized acknowledge are high and
  the main domain is out of reset, as seen through the front end's synchronizer of ``rst_n``. At the
  same edge ``req_hold`` falls and ``reg_rdata`` takes the main domain's read data.
* The done flag falls at the first edge at which ``reg_req`` is low.

Because the done flag withdraws the internal request, the main domain never serves a completed
request again, even after its own reset. The synchronized acknowledge must be low before the next
start, so a new request cannot meet the tail of the last one in the main domain.

Main domain
~~~~~~~~~~~

The access happens in the first cycle in which the synchronized request is high and the register
file is idle. A write changes its register at the end of that cycle. A read loads the read-data
register at the end of that cycle, except for readback words. The main domain's acknowledge rises
after a wait that depends on the access and falls in the cycle after the synchronized request is
seen low.

.. list-table::
   :header-rows: 1

   * - Access
     - Main acknowledge high from
   * - register read or write
     - access cycle + 1
   * - read of ``RB<b>_<s>``
     - access cycle + 4 (``rb_sel`` register, the partition's two registers, read-data register)
   * - write of ``LOAD<b>``
     - access cycle + 21, 20 cycles after the ``cfg_load`` pulse

The read-data register is not reset by ``rst_n``. ``rb_sel`` is one register shared by the four
partitions, and the read picks branch b's ``rb_data``.

Timing at the pins
~~~~~~~~~~~~~~~~~~

For a register read or write, from the ``reg_clk`` edge that sees ``reg_req`` high:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - request start to the access
     - 2 to 3 ``clk`` edges through the request synchronizer, then the access cycle
   * - main acknowledge to ``reg_ack`` high
     - 3 to 4 ``reg_clk`` edges (synchronizer, then the done flag)
   * - ``reg_req`` low to ``reg_ack`` low
     - the first ``reg_clk`` edge that sees ``reg_req`` low
   * - ``reg_ack`` low to the next possible start
     - until the synchronized acknowledge is low, 2 to 3 ``clk`` edges and 2 to 3 ``reg_clk`` edges
       after the done flag rose

A plain access therefore takes about five ``reg_clk`` cycles from request to acknowledge, a readback
three ``clk`` cycles more, and a load 20 more.

Partition
---------

A partition is one receive branch with two adaptive sources. Both sources share one datapath and run
one slot apart. The partition holds the history banks, two history windows, the Farrow generator with
six real multipliers, the filter array of K complex multipliers and the delay loop filter. K is
``TAPS`` in ``pimc_pkg`` and is 2.

History
~~~~~~~

Each partition keeps one history bank per transmit path, a 256 x 32 SRAM. The bank of path p takes
every basis word of path p from the broadcast bus, in order, at addresses 0, 1, 2 and so on modulo
256, and counts its writes since reset, saturating at 256.

A basis word that is on the partition's basis pins in cycle t is visible to every frame whose slot 0
is at cycle t + 2 or later. At each frame, age 0 of a bank is the newest visible word, age 1 the one
before it, and so on. An age that is not below the bank's count of visible writes reads as zero in
place of the SRAM word, so power-up content never reaches the datapath.

The write count and the write address advance in the cycle after the word is on the pins. The word
waits in a one-word buffer at the bank and is written through the macro's input registers in the
first cycle without a read request, at most five cycles later. Read data is captured in flip-flops at
the macro pins with no logic in front.

Each source keeps a window of seven consecutive words of its bank in flip-flops, with a base address
w. The Farrow generator of a frame needs five of them, the addresses lo to lo + 4, where
lo = C - 4 - E, C is the count of visible writes at slot 0 (modulo 256) and E = (q - 32768) >> 16 is
the early base. A source has three read requests per frame:

- two in fixed slots, which move the window towards w = lo - 1 by one word each (a read of w + 7 when
  w is below, of w - 1 when w is above);
- one late, in the update phases, which does the same if the window is still off, and otherwise
  reads w + 7 ahead and shifts it in only if the frame's delay update lowered E.

Basis words of one path must be at least 18 cycles apart, as the top sends them. A frame then brings
at most one new word of a path, and a delay step is below one sample, so one read per frame keeps the
window in place and the late read covers a delay that falls across an integer while a word arrives.
A load sets w = lo - 8, and the three reads of each of the four refill frames replace all seven
words. Both sources may be bound to one bank, which then serves six reads and one write in a frame.

Frame algorithm
~~~~~~~~~~~~~~~

The partition's result is defined frame by frame. The reference model (``model/branch.py``) follows
this text, and the RTL must give the same bits at its ports. Within a frame, every computation of a
source uses the state as it was at slot 0, and every update of the frame is in place before slot 0 of
the next frame.

Number formats
^^^^^^^^^^^^^^

All values are two's complement unless called unsigned. ``sat_n(x)`` limits x to the n-bit signed
range, ``clamp(x, a, b)`` limits x to [a, b], ``x >>> n`` is an arithmetic shift right (rounding
towards minus infinity), ``rnd(x, n)`` is ``(x + 2^(n-1)) >>> n`` for n > 0 and x for n = 0, and
``lead(x)`` is the position of the highest set bit of an unsigned x, with ``lead(0) = 0``. A complex
value has its I and Q parts in the same format, and complex operations act on both.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - basis sample u, replica y, difference d, prompt and difference lines
     - 16 + 16
     - basis units (full scale 2^15)
   * - gained prompt line G
     - 18 + 18
     - basis units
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
   * - power estimates P, Pz, Pq
     - 32, unsigned
     - P in basis units squared, Pz and Pq in ADC units squared
   * - loop integrator
     - 17, limited to +-65535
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
intermediate h fits in 21 bits, so no other limit is needed. Early and late share T, and the prompt
uses the early or the late sample set as mu is at least or below one half. The oldest age read is
floor(240.99998 + 0.5) + 2 = 243 and the newest is floor(16 - 0.5) - 1 = 14.

Filter and residual
^^^^^^^^^^^^^^^^^^^

An active source shifts the prompt replica into its prompt line P[0..K-1], the difference into its
difference line L[0..K-1] and the gained replica sat_18((g * y) >>> 14) into its gained line
G[0..K-1], newest at index 0, at the start of the frame. Then, with sums taken at full precision:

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

   N     = max(P, 2^pmin_log2, sum_k |P[k]|^2)            normalization power
   G2    = g.I^2 + g.Q^2
   sw    = max(0, lead(N) + lead(G2) + step_w - 44)
   w_k   = sat_18(w_k + ((e * conj(G[k])) >>> sw))       tap update through the gain

   Nz    = max(|z|^2, Pz, 2^pmin_log2)
   sg    = max(0, lead(Nz) + step_g - 13)
   g     = sat_18(g + ((e * conj(z)) >>> sg))            gain update

   P     = P + ((|y_prompt|^2 - P) >>> 4)                 power estimates
   Pz    = Pz + ((|z|^2 - Pz) >>> 4)
   Pq    = Pq + ((|q|^2 - Pq) >>> 4)

   c     = e.I * q.I + e.Q * q.Q                          discriminator
   Nq    = max(|q|^2, Pq, 2^pmin_log2)
   cn    = clamp((c << 16) >>> lead(Nq), -65535, 65535)   delay error, 2^-16 sample
   inc   = rnd(cn, loop_ki)
   icand = clamp(integ + inc, -65535, 65535)
   step  = clamp(rnd(cn, loop_kp) + icand, -65535, 65535)
   qcand = q + step

   v_k   = sat_18((g * w_k) >>> 14)                       gained taps, new g and w

The delay saturates as one number on [16 * 2^16, 240 * 2^16 + 65535]. When qcand lies above the
range, q takes the upper limit and the integrator takes icand only if inc is not positive. When qcand
lies below, q takes the lower limit and the integrator takes icand only if inc is not negative.
Otherwise q = qcand and integ = icand. The integrator therefore holds against the limit but unwinds
as soon as the error points back into the range.

Four choices in these equations are not the obvious ones.

- The loop filter rounds its shifts to nearest. A floor shift leaves a half-LSB bias that the
  integrator accumulates, and the delay then walks off by samples while the taps follow it.
- The gain and discriminator steps are normalized by the larger of the instantaneous and the running
  power (Pz, Pq). With the instantaneous power alone, a sample near zero gives a step of several
  samples or a large gain jump.
- The delay error and the integrator are limited to one sample, so that, for an echo within the
  range, the integrator cannot wind up during acquisition and drive the delay to a range limit.
- The gain enters the tap update through the gained line G, so that only one multiply follows the
  residual in the update slots. G[k] holds the gain of the frame in which its sample entered, which
  the gain loop changes only slowly.

A clear (reset or load) sets the taps and gained taps to zero, the gain to 1 + 0j, P to P_min, Pz,
Pq and the integrator to zero, all three delay lines to zero, and the delay to the loaded D with
mu = 0. A zero gain would stop every loop, and P_min keeps the first steps small. After reset the
delay is 16, P is 256, both sources are disabled and bound to path 0.

Slot table
^^^^^^^^^^

Every multiply takes two cycles: the partial products are reduced to a carry-save pair and
registered, then added with whatever follows in the same cycle. The filter array also registers its
operands in the slot before, so its multipliers start from flip-flops. Slot k is the cycle after edge
k (see Cycle timing of one sample). Slots 11 to 17 are also counted as update phases 0 to 6. The
phases start at a normal slot 10 and run on even if a stray strobe sends the counter back to 11, so an
update is never repeated or cut. The six Farrow multipliers (21 x 18 bits) also carry the squared
magnitudes and the gain and discriminator products once the replicas are done, and the filter array
(K complex multipliers, 18 x 18 bits) carries the forward pass, the tap gradient and the gained taps.
The table names the slot of the first multiplier stage.

.. list-table::
   :header-rows: 1

   * - Slot
     - Farrow multipliers
     - Filter array
     - Read request
     - Written at the end of the slot
   * - 0
     - pre-add s0 (no multiply)
     - partial r s0
     -
     -
   * - 1
     - step 1 s0, pre-add s1
     - partial r s1
     -
     -
   * - 2
     - step 1 s1
     - partial q s0
     -
     -
   * - 3
     - step 2 s0
     - partial q s1
     - s0
     -
   * - 4
     - step 2 s1
     - partial z s0
     - s1
     -
   * - 5
     - step 3 s0
     - partial z s1
     - s0
     -
   * - 6
     - step 3 s1
     - spare
     - s1
     - y s0
   * - 7
     - abs(y)^2 s0
     - v_0 P[0], w_0 P[0] s0
     -
     - y s1, d s0
   * - 8
     - abs(y)^2 s1
     - v_0 P[0], w_0 P[0] s1
     -
     - d s1, r s0, z s0
   * - 9
     - abs(z)^2, abs(g)^2 s0
     - v_0 L[0], g P[0] s0
     -
     - r s1, z s1, ``rx`` input register
   * - 10
     - abs(z)^2, abs(g)^2 s1
     - v_0 L[0], g P[0] s1
     -
     - q s0, G[0] s0, residual register
   * - 11 (phase 0)
     - e conj(z) s0, abs(q)^2 s0
     - gradient s0
     -
     - q s1, G[0] s1
   * - 12 (phase 1)
     - c s0 and s1, abs(q)^2 s1
     - gradient s1
     -
     -
   * - 13 (phase 2)
     - e conj(z) s1
     - spare
     -
     - w s0, g s0
   * - 14 (phase 3)
     - spare
     - spare
     - late s0
     - w s1, delay lines
   * - 15 (phase 4)
     - spare
     - gained taps s0
     - late s1
     - g s1
   * - 16 (phase 5)
     - spare
     - gained taps s1
     -
     - v s0, q and integ s0, P, Pz, Pq
   * - 17 (phase 6)
     - spare
     - spare
     -
     - v s1, q and integ s1, late word s0

Four operands of the filter array are written in the slot in which they are registered, so the
operand registers take them from the values being written: y for the slots 7 and 8, e and G[0] for
the gradient of s0, G[0] for the gradient of s1, and g of s1 for its gained taps. The gained taps of
s0 wait for slot 15, after their w and g have been registered. The filter array and the Farrow
multipliers each have four spare slots.

The loop filter runs in three stages in phases 3 to 5 for source 0 and 4 to 6 for source 1:

- the normalized delay error, shifted by loop_kp - 1 and loop_ki - 1 (doubled for a gain of 0);
- the last shift by one, whose rounding bit enters the sums as a carry, the integrator candidate and
  the step, the step taken from three sums formed in parallel (the proportional term plus the
  integrator candidate, and the proportional term plus and minus the integrator limit);
- the carry of mu + step into D, and the limits.

Because the step is below one sample and the delay lies within its limits, D moves by at most one,
and only a carry out of D = 240 or a borrow out of D = 16 reaches a limit. The late word of source 1
enters its window at the end of the next slot 0, before its pre-add in slot 1. A read request loads
the macro's address register at the end of its slot, and the word enters the window three cycles
later. The window is read for the Farrow generator up to slot 6 and changes from slot 7 on.

Partials are the sums over taps 1 to K-1 with the old lines, so only the products with the new
samples follow the Farrow generator. The energy in N is kept as abs(P[k])^2 of the older line
entries plus abs(y)^2 of the new one. The normalizations use only the exponents, and
lead(max(a, b)) = max(lead(a), lead(b)), so the maxima in N, Nz and Nq are taken on exponents. Every
state register of a source is written only in the slot named above, and only if the source is active
and the branch is not frozen (delay lines: active only).

Frame kinds and refill
~~~~~~~~~~~~~~~~~~~~~~

The slot counter advances by one in every cycle and wraps from 17 to 0. In a cycle in which the
registered ``rx_valid`` is high, the counter is loaded with 11 for the next cycle, whatever its value.
The slot counter is 0 after reset. A frame runs from one slot 0 to the next.

.. list-table::
   :header-rows: 1

   * - Frame kind
     - Condition
     - Residual
     - Adaptive state
   * - normal
     - the registered ``rx_valid`` is high at slot 10, and at no other slot of the frame
     - ``rx`` minus both prompt replicas
     - updated by active sources
   * - resynchronization with a strobe
     - the registered ``rx_valid`` is high at any other slot
     - ``rx`` with zero replicas, one cycle after the strobe
     - not updated, except by the update phases of a normal slot 10 earlier in the frame
   * - resynchronization without a strobe
     - the registered ``rx_valid`` is low at slot 10
     - none
     - not updated

``res_data`` holds its value between residuals. Each partition has a refill count R. A load sets R to
4 at its slot 0. At the end of a resynchronization frame R is set to 4, and at the end of a normal
frame it is decreased by one unless it is zero. After reset R is 4.

A source is active in a frame when it is enabled, R is zero, the frame has its strobe at slot 10, and its bank's count
at slot 0 is at least D + 4, where D is the source's integer delay at slot 0. An inactive source drives
a zero replica, selected and not multiplied, and writes none of its adaptive registers or delay
lines. A frozen branch computes its replicas and shifts its delay lines as usual but writes no
adaptive register.

Configuration
~~~~~~~~~~~~~

The partition registers ``cfg_param`` and ``cfg_load`` at its pins. A ``cfg_load`` pulse sets a pending
flag, and the load is performed at the next slot 0, at least two cycles after the pulse was on the pin.
The live fields and the load fields are taken at every slot 0 from the input register as it stood in
the cycle before, so both are the pin values two cycles before slot 0. A load or binding change
therefore never splits a frame. Readback word 0 shows a source as active for the frames in which it is
active as far as slot 0 can tell (enabled, R zero and the bank count reached).

Convergence
~~~~~~~~~~~

The canceller must reach at least 24.5 dB of cancellation, the ratio of the PIM power in ``rx`` to
the PIM power left in e, averaged over frames 2000 to 4000 after a load, in any noise realization of
these conditions:

- K = 2, the default live fields with ``freeze`` cleared;
- a basis of complex white Gaussian noise through a 129-tap Kaiser-windowed sinc low-pass (beta 8)
  that is 6 dB down at +-0.293 of the sample rate (the 4.5 MHz receive channel at 7.68 MS/s),
  scaled to 4096 rms;
- a PIM of 800 rms made from that basis through a true fractional delay and the channel (1, 0.3j),
  a main path and one echo a sample later, with the complex gain 0.6 - 0.45j;
- white noise of 4 rms in ``rx`` (46 dB below the PIM), quantized to 14 bits;
- true delays from 16 to 240.5 samples, with D loaded at the integer nearest to the true delay (240
  at 240.5).

A noise realization is one draw of the basis's white noise and of the noise in ``rx``, at one true
delay of that range.

A two-tap filter can represent this channel, so the figure measures the delay loop and the
interpolator rather than a missing tap.

True delays from 240.5 to 241, the last half sample of the delay range, lie outside these
conditions. D cannot be loaded above 240, so the true delay there is more than half a sample above
D, and the acquisition slip (Known weaknesses below) leaves a few realizations in a thousand below
the limit. In run c3, 2000 realizations at 240.97 gave a median of 42.23 dB, with five below
24.5 dB (18.49 to 22.85 dB), and 2000 realizations at true delays drawn from 240.5 to 241.0 gave a
median of 28.45 dB, with two below 24.5 dB (18.65 dB at 240.937 and 20.45 dB at 240.964).

At the top level the basis comes from the transmit words, so the limit holds only for transmit
data whose basis has the spectrum of these conditions. With white transmit data the basis
fills the decimator's transition band, which no delay or tap setting can cancel, and the model
reached only 10.7 to 35.0 dB. The top-level bench therefore narrows its transmit data by two
one-pole low-pass stages, so that 99.8% of the basis power lies within +-0.293 of the sample rate.

``tests/branch/converge.py`` runs the model on four cases with four noise seeds each and fails below
25 dB. Three of the cases lie in these conditions, and the upper limit case lies in the last half
sample outside them. In run c1 the model reaches:

.. list-table::
   :header-rows: 1

   * - Case
     - True delay
     - Loaded D
     - Cancellation, four noise seeds
     - Delay readback at the end
   * - mid fraction
     - 100.37
     - 100
     - 27.3 to 27.8 dB
     - 100.42 to 100.44
   * - lower limit
     - 16.02
     - 16
     - 43.4 to 45.2 dB
     - 16.03 to 16.04
   * - upper limit, outside the conditions
     - 240.97
     - 240
     - 41.3 to 42.8 dB
     - 240.95 to 240.96
   * - integer crossing
     - 57.8 rising to 58.3
     - 58
     - 31.8 to 32.3 dB
     - 58.37 to 58.39

The worst case is a fraction near one half, where the error of the Catmull-Rom interpolator is
largest and the two taps can absorb only part of it. None of the four cases has such a fraction, so
run c1 swept it with the model, each noise realization at its own true delay and with D at the
nearest integer, and run c3 ran 6000 noise realizations at each of two true delays with a fraction
just above one half and D rounded up:

.. list-table::
   :header-rows: 1

   * - True delay
     - Noise realizations
     - Cancellation
     - Median
   * - an integer from 16 to 239 plus a fraction from 0.40 to 0.60, drawn at random (run c1)
     - 2000
     - 25.27 to 28.39 dB
     - 26.50 dB
   * - 100.5 and 215.5, D on either side (run c1)
     - 16
     - 25.54 to 26.54 dB
     - 26.31 dB
   * - 100.55, D = 101 (run c3)
     - 6000
     - 25.00 to 27.68 dB
     - 26.30 dB
   * - 215.55, D = 216 (run c3)
     - 6000
     - 25.08 to 27.79 dB
     - 26.30 dB

At one true delay the figure of a realization spreads with a standard deviation of 0.40 dB about a
mean of 26.32 dB (run c3, at 100.55 and at 215.55). It depends mostly on the draw of the basis: seed
1002 is among the three lowest at both delays, and seed 4792, the lowest at 100.55 with 25.00 dB,
gives 24.95 dB at 84.54 with D = 85, the lowest figure of any realization measured in these
conditions. The 24.5 dB limit lies 0.45 dB below that figure and more than four standard
deviations below the mean at the worst fraction. A minimum over a finite number of draws does not
bound the next draw, so the limit rests on the 14,017 realizations of runs c1 and c3 in these
conditions and on that spread. Run c1's lowest realization (true delay 84.53, D = 85, 25.27 dB)
meets the limit by 0.77 dB. Fourteen of the fifteen realizations of run c1 below 25.5 dB have a
fraction above one half, with D rounded up.
``tests/branch/converge.py`` has no case near one half, so it does not check this worst case.

The figure depends on how much of the basis power lies near +-0.293 of the sample rate, where the
interpolator's error is largest, so the limit is stated for the spectrum of these conditions only.
A basis flat up to +-0.293 and zero outside has more power there: in run c2, 420 realizations of it
at fractions of 0.40 to 0.60 gave 24.74 to 27.60 dB (median 26.10 dB), the lowest 0.24 dB above the
limit.

For information, in run c1 on the three-tap channel (1, 0.3j, -0.12) of the same conditions K = 2
reaches 26.9 to 28.0 dB at the mid fraction, 24.7 to 25.2 dB at the lower limit, 26.1 to 26.6 dB at
the integer crossing and 11.5 to 22.7 dB at the upper limit. The last tap of that channel stays
outside the filter, and the delay settles 0.15 to 0.2 sample late to cover part of it.

Known weaknesses:

- Acquisition slip near the upper limit. When the true delay is more than half a sample above the
  loaded D, the taps can grow on w_1 before the delay loop has moved, and the source settles with
  its taps and gain off the channel. The delay range allows this only from 240.5 to 241, where D
  cannot be loaded nearer than 240, and these true delays lie outside the conditions. On the
  reference channel the slip gives the realizations below the limit there that run c3 found, 0.25%
  of those at 240.97 and 0.1% of those drawn from 240.5 to 241.0. In the lowest of them (seed 1444
  at 240.97, 18.49 dB), the delay stays 0.6 to 0.9 sample early from about frame 300 to frame 2600
  and then moves to 240.95, while the gain falls to 0.18 and one tap reaches its limit. On the three-tap channel at 240.97 (run c1), two of four seeds settle near
  240.0 with 11.5 dB, and the other two run to the upper limit with 22.6 to 22.7 dB.
- An echo below the lower limit. A source loaded at D = 16 for an echo below 16 cannot lock. For an
  echo at 15.6, alone, it stays at 16 and cancels about 10 dB (9.7 to 10.5 dB over 16 seeds in run
  c3). An echo more than half a sample below the lower limit drives the delay to the upper limit.
  Over 16 seeds in run c3, at 15.2 nine sources left 16 and five of them reached the upper limit
  within 4,300 frames; at 14.8 and at 14.0 all 16 reached it, with 0.1 to 0.3 dB. In seed 1 at 14.8
  the gain has fallen from 1 to 0.14 by frame 70 after the load and a tap reaches its limit by
  frame 80; the discriminator then moves the delay upward by up to 0.48 sample a frame, and the
  delay reaches the upper limit at frame 1,067. The delay then stays within a sample of the upper
  limit, with D = 240, and only a load brings it back, also when the echo moves back into the
  range: of 214 echoes that rose from 15.2 to 16.5 to 16.8 over 1,200 to 1,800 frames, four ended
  with D = 240 and 0.14 to 0.18 dB. Readback word 0 shows D = 240 in bits 23:16, and from release
  1.6 its bit 30 (``at_limit``) is set. An echo that falls from 241.7, above the range, to 240.2 to
  240.5 over 1,200 to 1,800 frames is followed into the range in all 214 realizations of run c3
  (25.51 to 32.24 dB). With a second echo of the same
  path further out (the unit bench has one at 240.3), the delay leaves 16 as soon as the source
  adapts and reaches the upper limit about 1,400 frames later.

Resets
------

Each reset asserts asynchronously and is released through a two-flop synchronizer on its own clock.
``test_mode`` bypasses the synchronizers. Each partition's ``rst_n`` pin is driven by the top's
synchronized main reset, and the partition synchronizes it again, so the partitions leave reset two
``clk`` edges after the top. With ``test_mode`` low, a partition takes its pins from the cycle after
the second ``clk`` edge that follows the rise of its ``rst_n`` pin.

Main reset
~~~~~~~~~~

``rst_n`` alone returns every main-domain register to its reset value: the register file
(``CTRL.basis_en`` 0, ``ADC_CTRL`` 0, so the ADC is disabled), ``cfg_param`` and ``cfg_load``, the basis
generator's counts, phases, jobs and bus, the ADC capture's valid flag, the residual serializer and the
main side of the register port. Words in the basis pipeline and outputs in flight are dropped. The
basis sample stores, the pipeline data and the read-data register are not reset. The stores read as
zero until written, and the pipeline data are qualified by valid flags.

The register port front end keeps its state:

* A request whose acknowledge has not reached the done flag is served again after the reset, on the
  reset register values.
* A transfer whose ``reg_ack`` is already high completes with its read data, and is not served again.
* ``reg_ack`` does not rise from the assertion of ``rst_n`` until two ``reg_clk`` edges after its
  release.

Every main-domain flip-flop with a reset is cleared by the asynchronous assertion, and the front end's
view of ``rst_n`` is asserted asynchronously as well, so no clock edge is needed to clear anything.
The minimum length of ``rst_n`` is 2 ``clk`` cycles, which covers the recovery of the synchronizers
on both clocks.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` alone clears the front end: the internal request, the done flag (``reg_ack``),
``reg_rdata`` and the acknowledge synchronizer. The held address, data and write flag are not reset.
The main domain is not affected. A transfer whose request has already reached the main domain
completes there with its own address and data, and a later one does not happen. ``reg_ack`` is low
after the reset and the requester starts again.

The internal request falls as soon as ``reg_rst_n`` asserts. Before the front end leaves reset, the
main domain must have seen the request fall and lowered its acknowledge. Otherwise the front end
would start the next request on a stale acknowledge, load the held values while the main domain still
uses them, or take a late acknowledge for the new request. The worst case is a load: up to 3 ``clk``
edges until the synchronized request falls, an access in the last of them, 20 cycles to the
acknowledge and one more until it falls, 25 ``clk`` cycles or 181 ns. The front end samples the
acknowledge again two ``reg_clk`` edges after ``reg_rst_n`` rises. The minimum length of ``reg_rst_n``
is therefore 10 ``reg_clk`` cycles (200 ns), with ``clk`` running.

Both resets together
~~~~~~~~~~~~~~~~~~~~

With both asserted the front end and the main domain start from reset, and each reset must meet its
own minimum.

Modes
-----

The design has two modes, ``func`` and ``shift``. In ``func``, ``scan_en`` and ``test_mode`` are low.
In ``shift`` both clocks run at 40 ns, ``scan_en`` is high and ``test_mode`` is high.

``scan_en`` is the test enable of every clock gate, so every gated register shifts. ``test_mode``
bypasses the reset synchronizers so that both resets come straight from their pins.

The top has five chains. Chain i (0 to 3) runs from ``scan_in[i]`` through ``u_branch0`` to
``u_branch3`` in turn, then through the top's own ``clk`` flip-flops of chain i, which the flow
stitches between ``u_branch3``'s ``scan_out[i]`` and the ``scan_out[i]`` port. In the RTL, branch 3's
chain output is wired straight to ``scan_out[i]``. Chain 4 holds the ``reg_clk`` flip-flops of the
register port front end and is stitched by the flow between ``scan_in[4]`` and ``scan_out[4]``, which
are wired together in the RTL. No chain mixes the clocks.

Clock gates (``pimc_icg``) drive the registers that change only on a register write: ``NCO_FCW<p>``,
``SRC_CFG<b>``, ``LIVE<b>``, the load fields of ``cfg_param``, ``rb_sel``, the read-data registers on
both clocks and the held request values. The basis sample stores are gated by path and phase, and the
residual collection registers once per frame. ``CTRL`` is a single flip-flop with an enable. The
``ADC_CTRL`` flip-flops also hold through an enable, because they sit on the ADC's balanced clock
sub-tree with the capture flip-flops.

Physical plan
-------------

Sizes
~~~~~

The sizes were first estimated and are now taken from the synthesized and routed partition. With
K = 2 the partition routes to 75,857 logic cells (run b15, buffers and ties aside), mostly in its 18
Booth multipliers of about 1,400 cells each, so its planned size is 80,000 cells, and sign-off allows
1.5 times that. The top is planned at 32,000 cells (34,706 in run t14). Area recovery must not cost
function.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Standard-cell area
     - Memories
     - Die
   * - partition
     - 80,000
     - 1,020,000 um2 after the scan swap (1,015,365 um2 measured in run b15)
     - 4 x 416.64 x 118.78 um (197,954 um2)
     - 1,876.80 x 1,251.18 um, at most 2,350,000 um2
   * - top
     - 32,000
     - about 790,000 um2 (run t14)
     - the four partitions and the ADC (1,000 x 500 um)
     - 5,171.04 x 2,585.52 um, at most 13,400,000 um2

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a 3:2 rectangle at 53% utilization, counting the SRAMs and the standard cells over
the core. The core is (1,020,000 + 197,954) / 0.53 = 2,298,026 um2, and with margins of 7.56 um it
gives a die of 1,876.80 x 1,251.18 um (327 rows). The flow derives the die from the planned area
(``BRANCH_CELL_AREA``), so the outline moves only when that figure is changed on purpose. Two SRAMs
lie along the north edge and two along the south edge, all in the western 880 um, and the ports are
grouped on the east edge within the northern 300 um.

Top outline
~~~~~~~~~~~

The top is a 2:1 rectangle. The ADC abuts the south edge at the centre with a 40 um halo, and a
centre column as wide as the ADC and its halo (1,080 um) holds the top logic. The partitions sit two
on each side of the column with 40 um channels, so the die needs at least 2 x (20 + 1,876.80) +
1,080 = 4,873.60 um across and 2 x (20 + 1,251.18) + 40 = 2,582.36 um up. At 2:1 this gives 5,171.04
x 2,585.52 um. Every partition's pins face the centre of the die. The transmit inputs enter on the
west edge and the residual outputs leave on the east edge, both at the height of the channel
between the partition stacks, and each runs about 2.05 mm through that channel, which has no rows,
to the column. A transmit input's driver is the specification's ``sg13g2_buf_2`` (at most 600 fF),
so these nets are routed at twice the minimum spacing (``flow/pimc/global_route_pre.tcl``), which
kept their load at 290 fF or less at the slow corner in run t25.

Clock distribution and partition budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' port budgets count from the mean clock arrival at the partition's registers, which
lie about 2 ns (slow) inside its ``clk`` pin. The top's tree therefore gives the partitions' ``clk``
pins the clock port's net to themselves and sets everything else of the top, its registers, clock
gates and the ADC's sub-tree, behind one buffer, ahead of which a chain of buffers delays the top
until its mean register arrival meets the partitions' reference at the slow corner
(``flow/pimc/clock_align.tcl``; the partition's views give that latency at each corner). Each port
gives 60% of the ``clk`` period outside the partition and 40% inside on the setup side. On the hold
side the partition takes 0.15 ns: an input may change that long before the reference, and an output
stays that long after it, since the top's registers at these ports lie within about 0.1 ns of its
mean on either side (trial t19a). ``scripts/budgets/run.sh`` holds the top to the outside share at
every copy. The top's own timing reads a partition output at the arrival that the partition's view
gives, which for most outputs is well inside the 40% share, so the top's ECO moves each output's
late arrival at the slow corner to the end of its share before it repairs setup
(``flow/scripts/eco_budgets.tcl``), and the ECO's passes stop only when the budget check passes as
well.
