Convergence at fractions near one half (run c1)
===============================================

The specification put the worst case of its convergence conditions at a fraction near one half and
gave it 2.3 dB of margin to the 25 dB limit. That margin was the one of the mid-fraction case
(27.3 dB at 100.37), and none of the four cases of ``tests/branch/converge.py`` has a fraction near
one half. Run c1 measured such fractions with the model of commit 9fa99e9 (``model/branch.py`` and
``tests/branch/converge.py`` as of e8fff12), which the RTL follows bit for bit.

Each realization calls ``run_case`` of ``tests/branch/converge.py`` in the specification's
conditions: K = 2, the default live fields with ``freeze`` cleared, the channel (1, 0.3j), a PIM of
800 rms, 4 rms of noise, 4000 frames after the load and the figure over the last 2000 residuals.
Seed n sets the basis and the noise of realization n. A separate generator (seed 0) draws the true
delay of every realization, an integer from 16 to 239 plus a fraction from 0.40 to 0.60, and D is
the integer nearest to it.

Commands
--------

The two scripts were kept outside the repository and are given whole. Both run from the top of the
working tree.

.. code-block:: python

   # c1.py
   import sys
   import numpy as np
   from tests.branch.converge import run_case, CHANNELS
   from tests.branch.scenario import live_word

   mode, first, last = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
   draw = np.random.default_rng(0)
   cases = []
   for seed in range(1, 2001):
       whole = int(draw.integers(16, 240))
       fraction = float(draw.uniform(0.40, 0.60))
       cases.append((seed, whole + fraction, int(np.floor(whole + fraction + 0.5))))
   if mode == "half":
       cases = [(seed, whole + 0.5, whole + up) for whole in (100, 215) for up in (0, 1)
                for seed in range(1, 5)]
   for seed, true, loaded in cases:
       if mode == "random" and not first <= seed <= last:
           continue
       gain, delays, _ = run_case(np.full(4300, true), loaded, 4000, seed, 2, live_word(freeze=0),
                                  CHANNELS["reference"])
       print(f"seed {seed:3d} true {true:9.4f} loaded {loaded:3d} cancellation {gain:6.2f} dB "
             f"final delay {delays[-1]:8.3f}", flush=True)

.. code-block:: python

   # point.py
   import sys
   import numpy as np
   from tests.branch.converge import run_case, CHANNELS
   from tests.branch.scenario import live_word

   true, loaded = float(sys.argv[1]), int(sys.argv[2])
   for seed in map(int, sys.argv[3].split(",")):
       gain, delays, _ = run_case(np.full(4300, true), loaded, 4000, seed, 2, live_word(freeze=0),
                                  CHANNELS["reference"])
       print(f"seed {seed:3d} true {true:9.4f} loaded {loaded:3d} cancellation {gain:6.2f} dB "
             f"final delay {delays[-1]:8.3f}", flush=True)

.. code-block:: text

   PYTHONPATH=. taskset -c 13 python3 c1.py random 1 60
   PYTHONPATH=. taskset -c 14 python3 c1.py half 0 0
   PYTHONPATH=. taskset -c 14 python3 c1.py random 61 330
   PYTHONPATH=. taskset -c 13 python3 c1.py random 331 600
   PYTHONPATH=. taskset -c 14 python3 point.py 215.55 216 1,2,3,4,5,6,7,8,9,10
   PYTHONPATH=. taskset -c 13 python3 point.py 215.55 216 $(seq -s, 11 30)
   PYTHONPATH=. taskset -c 14 python3 point.py 215.55 216 $(seq -s, 31 50)
   PYTHONPATH=. taskset -c 13 python3 c1.py random 601 1300
   PYTHONPATH=. taskset -c 14 python3 c1.py random 1301 2000
   PYTHONPATH=. taskset -c 13 python3 -m tests.branch.converge
   PYTHONPATH=. taskset -c 14 python3 -m tests.branch.converge --channel three-tap

The parts up to seed 600 ran with the draw loop ending at 601. The draw is sequential, so seeds 1
to 600 have the same delays in both forms. One realization took 2.7 s when timed alone and 2.4 to
3.3 s on average in the parts, and the whole run took about 50 minutes on two cores.

Results
-------

.. list-table::
   :header-rows: 1

   * - Realizations
     - Count
     - Cancellation
     - Median
     - Below 25 dB
   * - seeds 1 to 60
     - 60
     - 25.58 to 28.39 dB
     - 26.40 dB
     - 0
   * - seeds 1 to 2000
     - 2000
     - 25.27 to 28.39 dB
     - 26.50 dB
     - 0
   * - of these, fraction 0.40 to 0.45
     - 488
     - 25.66 to 28.39 dB
     - 26.92 dB
     - 0
   * - fraction 0.45 to 0.50
     - 520
     - 25.37 to 27.75 dB
     - 26.48 dB
     - 0
   * - fraction 0.50 to 0.55
     - 495
     - 25.27 to 27.39 dB
     - 26.33 dB
     - 0
   * - fraction 0.55 to 0.60
     - 497
     - 25.31 to 27.46 dB
     - 26.34 dB
     - 0
   * - exactly one half, 100.5 and 215.5, D on either side, seeds 1 to 4
     - 16
     - 25.54 to 26.54 dB
     - 26.31 dB
     - 0
   * - 215.55 with D = 216, seeds 1 to 50
     - 50
     - 25.44 to 27.33 dB
     - 26.18 dB
     - 0

The five lowest of the 2000:

.. code-block:: text

   seed 370 true   84.5302 loaded  85 cancellation  25.27 dB final delay   84.553
   seed 1651 true  118.5329 loaded 119 cancellation  25.30 dB final delay  118.545
   seed 1848 true  225.5558 loaded 226 cancellation  25.31 dB final delay  225.582
   seed 442 true  233.5563 loaded 234 cancellation  25.32 dB final delay  233.588
   seed 1905 true   91.5563 loaded  92 cancellation  25.34 dB final delay   91.574

A figure of 24.88 dB for true delay 215.55 with D = 216, below the limit, did not come back in
seeds 1 to 50 (the last row). Run c2 (Convergence and the basis's spectrum) found figures below
25 dB with a basis flat up to +-0.293, which these realizations do not use. With this basis, run c3
(Convergence: the limit's margin, the last half sample and echoes below the range) ran 6000 seeds at
each of 100.55 and 215.55, the lowest at 25.00 dB, and found 24.95 dB at 84.54 with seed 4792, so
the lowest of these 2000 does not bound further draws. The table below gives the specification as
this run left it; run c3's record gives its later changes. Fifteen
realizations fall below 25.5 dB, and fourteen of them have a fraction above one half with D
rounded up. The median falls by 0.6 dB from fractions near 0.4 to fractions just above one half. It
does not depend on the delay, at 26.47 to 26.53 dB in the bands 16 to 60, 60 to 120, 120 to 180 and
180 to 240. The delay readback at the end lies 0.016 below to 0.084 above the true delay.

``tests/branch/converge.py`` gave the four cases of the specification's table to the digit,
``16 passed, 0 failed``. With ``--channel three-tap`` it gave the figures that the specification
lists for information, and ``10 passed, 6 failed`` against 25 dB, which that channel is not required
to meet.

.. list-table::
   :header-rows: 1

   * - Specification, Convergence
     - Before
     - After
   * - worst case
     - a fraction near one half, 2.3 dB of margin (the mid fraction's 27.3 dB)
     - 25.27 dB, the lowest of 2000 realizations at fractions of 0.40 to 0.60, 0.27 dB of margin
   * - true delays of the conditions
     - not bounded
     - 16 to 241 samples
   * - four cases and three-tap figures
     - no run named
     - run c1

Not run
-------

- The RTL, on any of these realizations. It follows the model bit for bit on the unit bench's
  locked vectors.
- True delays from 239.6 to 241, where D sits at the range limit rather than at the nearest
  integer, and fractions outside 0.40 to 0.60 apart from the four cases.
- The three-tap channel at fractions near one half.
- ``tests/branch/converge.py`` still checks only its four cases, none of them near one half, so it
  does not check the worst case.
