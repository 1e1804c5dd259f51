The top's cube stage at placement (branch basis-timing)
=======================================================

The top places at -0.95 ns (t24 to t28) against a goal of about -0.36 ns. In t28 all ten worst
paths run from ``u_basis.cube_q_low[9]`` to bits of ``u_basis.cube_q``, the 34-bit sum
``(high << 8) + low`` and its saturation after ``>>> 15``. The worst one has 25 logic cells and 6
placement buffers, 5.68 ns of logic and 1.33 ns of buffers. It wanders about 1.1 mm across the
centre column between the multipliers that feed it and the mixers that it feeds. The same stage on
the I side has +1.00 ns, so most of the Q side's loss comes from its placement. Synthesis maps for
area, and without wires the stage took only about 4.0 ns, so the add was left as long chains.

Branch ``basis-timing`` (commit 4552031, from 9b3b1cf) changes only ``rtl/pimc_basis.sv``:

- The bits below 2^15 of ``(high << 8) + low`` pass at most one carry upward. That carry is formed
  in the multiplier stage from the products' low bits, and only ``high[25:7]``, ``low[24:15]`` and
  the carry are registered.
- In the cube stage the lowest five bits are added alone, the next five for both carries in, and
  the top ten bits are the high part plus or minus one, each with its own saturation decision.

The latency and the register stages are those of main, and a yosys SAT miter proves the new stage
equal to the old one for every word and power. The miter catches a stage with one bit changed.
``make check-top-unit``, ``make check-xcheck`` and ``make check-top-function`` pass on the branch
(coverage 99.7% of lines and 97.5% of branches).

.. list-table::
   :header-rows: 1

   * - Top placement against the views of b28
     - WNS (ns)
     - TNS (ns)
     - Cube stage, Q / I (ns)
     - Worst path
   * - main (byte for byte t28)
     - -0.95
     - -13.67
     - -0.95 / +1.00
     - ``cube_q_low`` to ``cube_q``
   * - carry formed a stage earlier only
     - -0.71
     - -7.48
     - +0.85 / +0.70
     - ``cube_q[5]`` to ``mix_qc_high[22]``
   * - 4552031
     - -0.43
     - -1.73
     - +0.15 / +1.21
     - ``u_cosine.sine[4]`` to ``mix_ic_low[22]``

The worst paths left are other multiplier stages of the basis generator: the mixer (-0.43 ns), the
stage ahead of the cube (``word_q4[0]`` to ``cube_q_high[15]``, -0.31 ns) and the squares
(``word_q2[1]`` to ``square_q_cross[14]``, -0.23 ns, where one flop drives 168 fF and a
``buf_1`` 187 fF). Their slack moved by about 0.3 ns between placements of the same netlist, so one
placement is a weak measure. Not run: the clock tree, routing, the ECO and sign-off.
