Mutant survivors of release 1.4
===============================

At a release the sign-off command counts the mutants that the design's own bench catches, and the
extra runs do not count. The release sign-offs of b31 and t31 (RTL of 6298a94) passed the bars
with survivors left at both levels. The record of release 1.4 (section Coverage and mutants) lists
seven of them, taken from the record runs, which include the extra runs. Read from the release runs themselves,
the own bench left eleven: 27 of 30 and 17 of 20 in control in the partition, 26 of 30 and 19 of
20 at the top. The four that release 1.4 leaves out (partition 7, 94 and 100, top 27) were caught
there by the extra runs ``jitter`` and ``live`` alone.

This pass answers all eleven without touching the RTL or the model. The bench and its cases were
unlocked for it. The mutant numbers are those of the draw (default seed), which follows the RTL
text and so is the same in b31, t31 and the runs below.

Bench changes
-------------

``banks`` keeps its first 5200 cycles bit for bit and gains a tail of 5800 cycles, written by
``tests/bench/cases.py``. Its ADC words, access records and expected residual frames up to cycle
5150 equal those of the old image, and only the run-length record of the strobes is split. The
tail holds:

- a pause of 50 frames in the transmit words with ``loop_kp`` 0, while the true delay of every
  source rises by 10 samples, so the windows move down in frames without a word
- words every 8 cycles again, path 0 moved to another free cycle of the 8-cycle grid for each of
  six runs, so that its basis writes land in every slot of the frame and meet pending reads
- a reload of branch 2 with sources on paths 0 and 1 at delays of 20 and 22, in a frame that also
  takes a second strobe in slot 17, with the load still pending
- a power floor of 24 (``pmin_log2``) written for two frames from eight slots, a branch in turn
- branch 2 frozen, then path 1 raised from 0x3000 to 0x7FFF, so the replica of its source 1 (a PIM
  of 20 times the usual level) runs past the 16-bit limit

The partition now runs ``banks`` and ``jitter`` among its main runs (twelve, the most a bench may
have), and its ``[[extra_bench]]`` keeps ``restart``, ``window``, ``small`` and ``live``. The top's
twelve main runs are as before, with the longer ``banks``.

The survivors
-------------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Answer
   * - partition 7
     - ``offset_select[0]`` stuck at 0 in one bit (17) of a Farrow sample of window 0
     - caught by ``jitter``, now a main run
   * - partition 16
     - bit 11 of the tail result inverted in its lower saturation compare (replica Q of source 1)
     - proved equivalent (below)
   * - partition 18
     - bit 31 of the average Pz stuck at 0 in its update
     - proved equivalent (below)
   * - partition 94 (control)
     - ``pmin_log2`` taken in every cycle in place of the frame edge
     - caught by ``banks`` (power-floor probes)
   * - partition 100 (control)
     - ``window[0] <= entry`` lost in the downward shift of window 1
     - caught by ``banks`` (pause with rising delays) and ``jitter``
   * - partition 104 (control)
     - ``frame_edge`` true at a strobe in slot 17
     - caught by ``banks`` (second strobe in slot 17 with a load pending)
   * - top 5
     - bit 13 of the tail result stuck at 0 in its upper saturation compare (u_branch1)
     - proved equivalent (below)
   * - top 23
     - the upper saturation limit of replica I of source 1 in u_branch2 compared with 32255
     - caught by ``banks`` (frozen branch 2, path 1 at 0x7FFF)
   * - top 27
     - the window's bottom kind left out of ``base_next`` (u_branch3, window 0)
     - caught by ``banks`` (pause with rising delays)
   * - top 29
     - the Farrow result's lower limit compared with -32767 in u_branch3
     - proved equivalent (below)
   * - top 100 (control)
     - ``buffer_full`` of bank 0 of u_branch2 cleared in place of held while a read is pending
     - caught by ``banks`` (path 0 writes meeting reads, then the reload of branch 2)

Partition 104 needs the load. A second strobe in slot 17 marks the frame as a resynchronization,
and the mutant's extra frame edge forgets that mark, but the frame without a normal strobe that
follows refills the sources either way. With a load pending, though, the mutant performs it at the
extra edge and clears ``loaded`` again at the real one, so the window base is not anchored to the
new delay.

Top 100 needs a basis write in the cycle before a read of the same bank. With a word every 6
cycles each path writes in one fixed slot, which in every case so far stayed clear of branch 2's
reads of bank 0. The lost word shows once it is read, so branch 2 is reloaded with a delay of 20
words and reads it about 20 words later.

Top 23 needs a replica between 32256 and 32767, the 512 codes below the limit. The ADC takes 14
bits, so a converged replica never comes near. The frozen taps keep the gain learnt at 0x3000,
and at 0x7FFF the basis grows about 19 times (the cube of the scale). The model puts the raw
replica I of u_branch2's source 1 in that band in two frames.

Equivalent mutants
------------------

``tests/mutants/prove.sh`` proves each of the four with Yosys's SAT solver over every value of the
inputs named, and refutes mutant 23's compare with the counterexample 32256, which is the check
seen failing on a bad input:

.. code-block:: text

   PASS  tail_low_bit11: proved
   PASS  tail_high_bit13: proved
   PASS  farrow_limit_constant: proved
   PASS  power_average_bit31: proved
   PASS  tail_high_constant: refuted
         \value                32256      7e00    00000111111000000000

- Partition 16 and top 5. The compares of ``sat16`` see the 37-bit tail result shifted by 17, a
  signed 20-bit value v. Both v > 32767 and v < -32768 depend on bits 19 to 15 of v alone, because
  2^15 divides both limits, so no change to bit 11 or bit 13 can move either result.
- Top 29. The compares differ only for ``next >>> 1`` equal to -32768, and there the mutated limit
  gives -32768 and the original passes -32768 through.
- Partition 18. Pz is reset and loaded to 0, and the output power is |z|^2 of a 16-bit z, at most
  2^31 (lanes 0 and 1 of the scalar block hold z I and z Q on both operands in the output slots,
  and no other select drives them there). The miter shows that from any Pz below 2^31 and any such
  square the average stays below 2^31, so bit 31 of the update is never 1 and sticking it at 0
  changes nothing.

The sign-off command still lists these four as survivors, since its own prover does not decide
them within its time.

Figures
-------

The function checks of both levels were run from the project root on the branch head, with their
own output folders:

.. code-block:: text

   taskset -c 8-11 signoff run signoff/pimc_branch.toml --only lock,design,bench,coverage,mutants \
       --out build/signoff_ci/branch_function_b
   taskset -c 8-11 signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants \
       --out build/signoff_ci/top_function_b

Both passed lock, design, bench, coverage and mutants (``SIGNOFF PARTIAL``, the other checks
not run). The table gives the checks' own figures for the main runs alone, which is what binds at
a release. The columns headed before are the release sign-offs of b31 and t31.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - lines, main runs
     - 99.5%
     - 99.5%
     - 99.7%
     - 99.7%
   * - branches, main runs
     - 95.5%
     - 97.1%
     - 97.2%
     - 98.3%
   * - mutants, all modules, main runs
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - mutants, control, main runs
     - 17 of 20 (85.0%)
     - 20 of 20 (100%)
     - 19 of 20 (95.0%)
     - 20 of 20 (100%)
   * - survivors
     - 7, 16, 18, 94, 100, 104
     - 16, 18
     - 5, 23, 27, 29, 100
     - 5, 29
   * - simulation of the main runs
     - 4.18 s (ten runs)
     - 4.17 s (twelve runs)
     - 4.91 s
     - 4.05 s

With the extra runs as well, lines are at 100% on both levels and branches at 98.1% (partition)
and 98.7% (top). The saturating arms of the tail results (``rtl/pimc_branch_array.sv:65``) are now
taken. Six arms on four lines are left at both levels: the Farrow limits at line 222, the limits
of the scalar block at lines 358 and 360, and the test-mode arm of the reset synchronizer.

.. code-block:: text

   branch_function_b  PASS  bench     15 of 15 items passed, 182 s
                      PASS  coverage  3 of 3 items passed, 189 s
                      PASS  mutants   93.333 % (at least 85), 28 of 30 caught (1 set aside)
                                      100 % (at least 70), 20 of 20 caught (1 set aside)
   top_function_b     PASS  bench     16 of 16 items passed, 141 s
                      PASS  coverage  3 of 3 items passed, 189 s
                      PASS  mutants   93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
                                      100 % (at least 70), 20 of 20 caught (3 set aside)

The surviving four are the equivalent ones above. Before the last step of ``banks`` (the frozen
branch 2) the same checks were run as ``branch_function_a`` and ``top_function_a``: the partition
gave the same mutant figures (branches 95.8% on the main runs), and the top 27 of 30 with mutant
23 alive. The catch of top 23 rests on two
frames of the model's random stream, so a change to the tail of ``banks`` must be checked against
that mutant again. Partition 7 was caught by ``banks`` in its first form and is now caught by
``jitter`` alone.

What was not run
----------------

- A release run. The sign-off command refuses ``--only`` with ``--release``, so the release bars
  were read from the mutants and coverage checks' own notes on the main runs, as before.
- The rest of sign-off. Only the gate simulation was repeated, since the partition's now runs
  ``banks`` and ``jitter`` too and ``banks`` is about twice as long at both levels. It was run on
  copies of the synthesized netlists and routed ECO databases of b31 and t31 (and the partition's
  ECO views for the top), with ``--only gatesim -D variant=eco`` into
  ``build/signoff_ci/branch_gatesim_b`` and ``build/signoff_ci/top_gatesim_b``. Both passed, 24 of
  24 items each (twelve runs on both netlists, from three random starts and all ones), in 207 s and
  164 s.
- ``make test`` and ``make own-check-tests`` were not run. The other cases of
  ``tests/bench/cases.py`` were regenerated and are equal to the committed images.
- The mutated benches of the release runs were used, unchanged, to try each new stimulus on single
  mutants before the function checks were run.
