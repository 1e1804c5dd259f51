Convergence: the limit's margin, the last half sample and echoes below the range (run c3)
=========================================================================================

The specification's convergence conditions named their basis and complex gain and stated the
25 dB limit for any noise realization of them, for true delays from 16 to 241 samples. Three of its
statements could then be checked against realizations of the conditions: the limit's margin at
fractions near one half, the upper limit of the range, where the true delay can be more than half a
sample above D, and the known weakness of an echo below the lower limit. Run c3 measured them with
the model of commit c4bd96d (``model/branch.py`` and ``tests/branch/converge.py`` unchanged since
run c1), which the RTL follows bit for bit on the unit bench's locked vectors.

Each realization calls ``run_case(true, D, 4000, seed, 2, live_word(freeze=0),
CHANNELS["reference"])`` of ``tests/branch/converge.py`` with the conditions' basis (``band_limited``
of ``tests/branch/scenario.py``) and complex gain (0.6 - 0.45j): K = 2, the channel (1, 0.3j), a
PIM of 800 rms, 4 rms of noise, a load in frame 0 of 4,300 frames and the figure over the last
2000 residuals. Seed n sets the basis and the noise of realization n. ``true`` is an array of one
true delay per frame: constant, or a ramp from a start to an end over a number of frames from the
load, constant after it.

Commands
--------

The scripts were kept outside the repository and are given whole. They run from the top of the
working tree. ``c3.py`` runs the fixed delays and the ramps, ``c3b.py`` the true delays drawn from
240.5 to 241.0, ``trace.py`` one realization with the delay, gain, taps and integrator of source 0
at the start of every frame, and ``summary.py`` reads the outputs of the first two and gives the
figures below.

.. code-block:: python

   # c3.py
   import sys
   import numpy as np
   import tests.branch.converge as converge
   from tests.branch.converge import run_case, CHANNELS
   from tests.branch.scenario import live_word

   FRAMES = 4000
   LENGTH = FRAMES + 300


   def jobs():
       out = []
       for seed in range(6000):
           out.append(("fixed", 100.55, 101, seed))
           out.append(("fixed", 215.55, 216, seed))
       for seed in range(2000):
           out.append(("fixed", 240.97, 240, seed))
       out.append(("fixed", 84.54, 85, 4792))
       for true in (15.6, 15.2, 14.8, 14.0):
           for seed in range(1, 17):
               out.append(("fixed", true, 16, seed))
       draw = np.random.default_rng(41)
       for seed in range(1, 215):
           end = float(draw.uniform(16.5, 16.8))
           frames = int(draw.integers(1200, 1801))
           out.append(("rising", 15.2, end, frames, 16, seed))
       for seed in range(1, 215):
           end = float(draw.uniform(240.2, 240.5))
           frames = int(draw.integers(1200, 1801))
           out.append(("falling", 241.7, end, frames, 240, seed))
       return out


   def ramp(start, end, frames):
       true = np.full(LENGTH, end)
       true[:frames] = np.linspace(start, end, frames)
       return true


   def run(job):
       if job[0] == "fixed":
           _, true, loaded, seed = job
           gain, delays, _ = run_case(np.full(LENGTH, true), loaded, FRAMES, seed, 2,
                                      live_word(freeze=0), CHANNELS["reference"])
           return (f"fixed true {true:7.2f} loaded {loaded:3d} seed {seed:4d} "
                   f"cancellation {gain:6.2f} dB final delay {delays[-1]:8.3f}")
       kind, start, end, frames, loaded, seed = job
       gain, delays, _ = run_case(ramp(start, end, frames), loaded, FRAMES, seed, 2,
                                  live_word(freeze=0), CHANNELS["reference"])
       return (f"{kind} from {start:7.2f} to {end:8.4f} over {frames:4d} loaded {loaded:3d} seed {seed:3d} "
               f"cancellation {gain:6.2f} dB final delay {delays[-1]:8.3f}")


   if __name__ == "__main__":
       part, parts = int(sys.argv[1]), int(sys.argv[2])
       for job in jobs()[part::parts]:
           print(run(job), flush=True)

.. code-block:: python

   # c3b.py
   import sys
   import numpy as np
   from tests.branch.converge import run_case, CHANNELS
   from tests.branch.scenario import live_word

   LENGTH = 4300
   part, parts = int(sys.argv[1]), int(sys.argv[2])
   draw = np.random.default_rng(2405)
   cases = [(seed, float(draw.uniform(240.5, 241.0))) for seed in range(1, 2001)]
   for seed, true in cases[part::parts]:
       gain, delays, _ = run_case(np.full(LENGTH, true), 240, 4000, seed, 2, live_word(freeze=0),
                                  CHANNELS["reference"])
       print(f"band true {true:9.4f} loaded 240 seed {seed:4d} cancellation {gain:6.2f} dB "
             f"final delay {delays[-1]:8.3f}", flush=True)

.. code-block:: python

   # trace.py
   import sys
   import numpy as np
   import tests.branch.converge as converge
   from model.branch import Branch
   from tests.branch.converge import run_case, CHANNELS
   from tests.branch.scenario import live_word

   LENGTH = 4300


   class Tracing(Branch):
       def __init__(self, taps):
           super().__init__(taps)
           self.count = 0
           self.log = []

       def cycle(self, pins):
           out = super().cycle(pins)
           if self.count % 18 == 0:
               s = self.sources[0]
               self.log.append((s.delay / 65536.0, s.g, list(s.w), s.integ))
           self.count += 1
           return out


   converge.Branch = Tracing
   true, loaded, seed = float(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3])
   gain, delays, model = run_case(np.full(LENGTH, true), loaded, 4000, seed, 2, live_word(freeze=0),
                                  CHANNELS["reference"])
   print(f"true {true} loaded {loaded} seed {seed} cancellation {gain:.2f} dB")
   frames = list(range(0, 100, 10)) + list(range(100, 4300, 100))
   for f in frames:
       d, g, w, integ = model.log[f]
       print(f"frame {f:4d} delay {d:9.4f} |g| {abs(complex(*g)) / 16384:6.3f} "
             f"w {' '.join(f'({a:7d},{b:7d})' for a, b in w)} integ {integ:6d}")
   step = np.diff([entry[0] for entry in model.log])
   print(f"largest step per frame {step.max():.4f} at frame {int(step.argmax()) + 1}")
   top = [i for i, entry in enumerate(model.log) if entry[0] > 240.99]
   print(f"first frame at the upper limit: {top[0] if top else None}")

.. code-block:: python

   # summary.py
   import glob
   import re
   from collections import defaultdict

   import numpy as np

   fixed = defaultdict(list)
   ramps = defaultdict(list)
   band = []
   for name in sorted(glob.glob("part_*.txt")) + sorted(glob.glob("band_*.txt")):
       for line in open(name):
           f = line.split()
           gain = float(f[f.index("cancellation") + 1])
           final = float(f[-1])
           seed = int(f[f.index("seed") + 1])
           if f[0] == "fixed":
               fixed[(float(f[2]), int(f[4]))].append((gain, seed, final))
           elif f[0] == "band":
               band.append((gain, seed, float(f[2]), final))
           else:
               ramps[f[0]].append((gain, seed, float(f[4]), int(f[6]), final))
   for key in sorted(fixed):
       rows = sorted(fixed[key])
       g = np.array([r[0] for r in rows])
       finals = np.array([r[2] for r in rows])
       print(f"true {key[0]:7.2f} D {key[1]:3d}: {len(rows)} seeds, mean {g.mean():.3f} sd {g.std(ddof=1) if len(g) > 1 else 0:.3f} "
             f"median {np.median(g):.2f} min {g.min():.3f} max {g.max():.2f}; below 25: {(g < 25).sum()}, below 24.5: {(g < 24.5).sum()}")
       print("   lowest:", ", ".join(f"{r[0]:.3f} (seed {r[1]}, final {r[2]:.3f})" for r in rows[:5]))
       if key[0] < 16:
           left = finals > 16.5
           top = finals > 240.5
           print(f"   final delay above 16.5: {left.sum()}, above 240.5: {top.sum()}; gains at the top {g[top].min() if top.any() else 0:.2f} to {g[top].max() if top.any() else 0:.2f}; "
                 f"others {g[~top].min() if (~top).any() else 0:.2f} to {g[~top].max() if (~top).any() else 0:.2f}")
   for kind, rows in ramps.items():
       rows.sort()
       g = np.array([r[0] for r in rows])
       finals = np.array([r[4] for r in rows])
       top = finals > 240.5 if kind == "rising" else finals > 240.9
       print(f"{kind}: {len(rows)}, median {np.median(g):.2f}, min {g.min():.2f}, max {g.max():.2f}; final delay {finals.min():.3f} to {finals.max():.3f}; "
             f"below 24.5 dB: {(g < 24.5).sum()}; ended above {'240.5' if kind == 'rising' else '240.9'}: {top.sum()}")
       print("   lowest:", ", ".join(f"{r[0]:.2f} (seed {r[1]}, end {r[2]:.3f} over {r[3]}, final {r[4]:.3f})" for r in rows[:8]))
   if band:
       band.sort()
       g = np.array([r[0] for r in band])
       print(f"band 240.5 to 241.0: {len(band)}, median {np.median(g):.2f}, min {g.min():.2f}; below 25: {(g < 25).sum()}, below 24.5: {(g < 24.5).sum()}")
       print("   lowest:", ", ".join(f"{r[0]:.2f} (seed {r[1]}, true {r[2]:.4f}, final {r[3]:.3f})" for r in band[:8]))

.. code-block:: text

   for p in $(seq 0 13); do OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONPATH=. taskset -c $p python3 c3.py $p 14 > part_$p.txt & done
   for p in $(seq 0 13); do OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONPATH=. taskset -c $p python3 c3b.py $p 14 > band_$p.txt & done
   for a in "240.97 240 1444" "14.8 16 1" "15.2 16 2"; do PYTHONPATH=. taskset -c 14 python3 trace.py $a; done
   python3 summary.py

The fourteen parts of ``c3.py`` (14,493 realizations) were done in about 46 minutes, and each part
of ``c3b.py`` started when the part of ``c3.py`` on its core ended; all 2000 were done about four
minutes later. A realization takes about 4.4 s on one core.

Fractions just above one half
-----------------------------

.. list-table::
   :header-rows: 1

   * - True delay, D
     - Seeds
     - Mean
     - Standard deviation
     - Cancellation
     - Lowest
   * - 100.55, 101
     - 0 to 5999
     - 26.32 dB
     - 0.40 dB
     - 25.00 to 27.68 dB, median 26.30 dB
     - 25.00 dB (seed 4792), 25.05 dB (seed 1002), 25.09 dB (seed 5565)
   * - 215.55, 216
     - 0 to 5999
     - 26.32 dB
     - 0.40 dB
     - 25.08 to 27.79 dB, median 26.30 dB
     - 25.08 dB (seed 1002), 25.19 dB (seed 4105), 25.23 dB (seeds 1186 and 4792)
   * - 84.54, 85
     - 4792
     -
     -
     - 24.95 dB, final delay 84.573
     -

No realization is below 24.5 dB. The figure depends mostly on the draw of the basis: seeds 1002 and
4792 are among the lowest at both 100.55 and 215.55, and seed 4792 gives the lowest figure measured
in the conditions, 24.95 dB at 84.54 with D = 85, below the old 25 dB limit. Run c1's 2000
realizations at fractions of 0.40 to 0.60 had their lowest at 25.27 dB, and that minimum did not
bound these draws. 24.5 dB lies 0.45 dB below 24.95 dB and 4.5 standard deviations below the mean
at these fractions.

The last half sample of the range
---------------------------------

Above 240.5 the nearest D would be 241, which cannot be loaded, so D is 240 and the true delay is
more than half a sample above it.

.. list-table::
   :header-rows: 1

   * - True delay
     - Seeds
     - Median
     - Below 24.5 dB
     - Lowest
   * - 240.97
     - 0 to 1999
     - 42.23 dB
     - 5 (0.25%)
     - 18.49 dB (seed 1444), 18.72 dB (seed 667), 18.95 dB (seed 887), 19.67 dB (seed 51),
       22.85 dB (seed 865); final delays 240.945 to 240.957
   * - drawn from 240.5 to 241.0 (seed 2405), D = 240
     - 1 to 2000
     - 28.45 dB
     - 2 (0.1%)
     - 18.65 dB (seed 215 at 240.9369), 20.45 dB (seed 556 at 240.9636); the next is 25.16 dB

The trace of seed 1444 at 240.97, read every 100 frames: the source becomes active after its bank
has filled, between frames 200 and 300, and from frame 300 to frame 2600 the delay reads 240.10 to
240.32, 0.65 to 0.87 sample early, while the gain falls from 1.23 to 0.17. From frame 2700 the
delay moves to the true delay, first passes 240.99 at frame 3044 and ends at 240.956, with the gain
at 0.18 and the Q part of tap 0 at or within 0.5% of its limit (-131072) from frame 3000 on. This is the acquisition slip of the
specification's Known weaknesses, which it showed only on the three-tap channel.

Echoes below the lower limit
----------------------------

D = 16, seeds 1 to 16 at each true delay. A source has left 16 when its final delay is above 16.5.

.. list-table::
   :header-rows: 1

   * - True delay
     - Left 16
     - Final delay above 240.5
     - Cancellation
   * - 15.6
     - 0
     - 0
     - 9.73 to 10.50 dB, final delays 16.000 to 16.091
   * - 15.2
     - 9
     - 5 (seeds 2, 7, 8, 11, 14)
     - 0.19 to 1.44 dB at the upper limit; 1.98 to 3.61 dB for the others, of which seeds 3, 4, 5
       and 13 ended between 20.2 and 148.0
   * - 14.8
     - 16
     - 16, final delays 240.559 to 241.000
     - 0.10 to 0.27 dB
   * - 14.0
     - 16
     - 16, final delays 240.815 to 241.000
     - 0.10 to 0.28 dB

The trace of seed 1 at 14.8, read every 10 frames up to frame 100 and every 100 frames after it:
the delay starts to move between frames 20 and 30, the gain reads 0.45 at frame 40 and 0.14 at
frame 70, and a tap reads its limit at frame 80. The integrator reads 26,388 (0.40 sample) at frame
1100. Over every frame, the delay's largest rise in one frame is 0.4753 sample (frame 1066), and it
first passes 240.99 at frame 1067. There the integrator unwinds, from 1,221 at frame 2100 to -207
at frame 2200, and the delay reads 240.73 to 241.00 to the end, with D = 240. Seed 2 at 15.2 reads
16.00 to 16.32 up to frame 1900 with the gain at 0.11 to 0.17 from frame 300 to frame 1800, then
rises by up to 0.4357 sample a frame and first passes 240.99 at frame 2896. The traces' largest step of seed
1444, 224 samples in frame 1, is the load from the reset delay of 16 to 240.

Ramps that start at the load, 214 realizations each (end and duration drawn with seed 41, in the
order of ``c3.py``):

.. list-table::
   :header-rows: 1

   * - Ramp
     - D
     - Ended with D = 240
     - Cancellation
   * - 15.2 rising to 16.5 to 16.8 over 1,200 to 1,800 frames
     - 16
     - 4 (seeds 24, 65, 150, 208; 0.14 to 0.18 dB, final delays 240.018 to 241.000)
     - median 27.20 dB; the other 210 at 25.56 to 30.02 dB, final delays 16.537 and up
   * - 241.7 falling to 240.2 to 240.5 over 1,200 to 1,800 frames
     - 240
     - all, final delays 240.272 to 240.548
     - 25.51 to 32.24 dB, median 27.66 dB

An echo that starts more than half a sample below the lower limit and comes back into the range
leaves a source that has run to the upper limit there; one that starts above the upper limit and
comes back is followed into the range in every realization.

Specification, Convergence
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - limit
     - 25 dB in any noise realization; run c1's lowest 0.27 dB above it
     - 24.5 dB, 0.45 dB below the lowest realization measured (24.95 dB) and more than four
       standard deviations below the mean at the worst fraction; run c1's lowest 0.77 dB above it
   * - true delays
     - 16 to 241, D nearest or at the range limit next to it
     - 16 to 240.5, D nearest; 240.5 to 241 stated apart with the rate of the slip
   * - acquisition slip
     - on the three-tap channel only
     - also on the reference channel, with its rate
   * - echo below the lower limit
     - 15.6 stays at 16
     - also more than half a sample below: the fractions that run to the upper limit, and that
       only a load brings the source back, where bit 30 of readback word 0 (``at_limit``, release
       1.6) shows it
   * - integrator limit (Updates)
     - keeps the delay from a range limit
     - for an echo within the range

Not run
-------

- The RTL in these conditions. The model is the specified algorithm and the RTL follows it bit for
  bit on the unit bench's locked vectors.
- Ramps other than the two above, and echoes below the lower limit with more than 16 seeds.
- The three-tap channel, other phases of the complex gain and other bases.
